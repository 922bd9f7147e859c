Integration notes
=================

This page is for the team that places foremast-gmf in the die and for
the owner of the partition abstract.

Hand-off views
--------------

============================ =================================================
View                         Made by
============================ =================================================
Partition GDS, LEF           ``make finish-gmf_bank`` (``build/gmf_bank/``)
Partition Liberty            One view per corner (SS, TT, FF), each written in a
                             session with one corner loaded and without a
                             driving cell on ``clk``
Netlists, SPEF               ``6_final.v`` and ``6_final.spef`` of each level
Constraints                  ``constraints/`` by level and mode
Top GDS                      The top's final stage, merged with the partition
============================ =================================================

Partition port budgets
----------------------

The budgets count from the mean clock arrival at the partition's
registers. The outside part of each is the far register's clock-to-output
or setup time plus buffered wire at about 0.45 ps/um at SS, with the 5%
late derate.

============================== ========= ==================================== ==========
Ports                          Direction Far end                              Budget
============================== ========= ==================================== ==========
``req_rd_*``                   in        Request station, halfway north        400 ps
``req_wr_*``, ``rst``          in        Write station beside the row          360 ps
``scan_in``                    in        Previous chain segment                360 ps
``rsp_data``, flags            out       Response station at mid height        380 ps
``rsp_wr_*``, ``scan_out``     out       Write station beside the row          350 ps
============================== ========= ==================================== ==========

Every minimum delay is 0, so the partition repairs its own hold against
any arrival after the mean clock edge.

Pins and placement
------------------

All partition pins lie on the west edge of the master, on M4 and M6,
alternating, in one fixed order from north to south: request and response
pins in the north half, ``clk`` at 86.4 um, write pins, reset and scan
ports in the south half. East partitions are placed R0 and west partitions
MY, so every copy faces the spine. Partition rows must lie on a multiple
of 0.192 um so that the pins stay on the top's tracks.

The partition's supply pins are its M6 straps. The top joins them from
M7. The top's supply is fed from bumps on M9 at a 30 um pitch, VDD and
VSS alternating; ``flow/foremast_gmf/bumps.tcl`` writes their positions.

Rules at the ports
------------------

- The weight loader must discard every accepted descriptor whose expert
  has not yet seen ``arr_first`` when ``arr_link_up`` falls.
- The array sends its buffer depth as ``arr_credit`` pulses after every
  rise of ``arr_link_up``.
- Both clocks must run during their resets, for at least the minimum
  lengths in ``interface.rst``.
