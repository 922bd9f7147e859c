foremast-gmf
============

foremast-gmf is the activation feeder between the token dispatch network
and one 128x128 FP8 weight-stationary systolic array, built in the ASAP7
PDK at 1.4 GHz. These pages describe the block.

====================================== ============================================================
Page                                   Contents
====================================== ============================================================
`Plan <plan.rst>`_                     The specification, with the floorplan, clocking and budgets
`Interface <interface.rst>`_           Ports, formats, register map and resets
`Units <units.rst>`_                   Modules, files, signals between units and the pipeline
`Design review <design_review.rst>`_   Faults found in the plan and the runs that cover them
`Integration <integration.rst>`_       Partition port budgets and notes for chip integration
====================================== ============================================================
