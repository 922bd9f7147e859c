Runs
====

Each row is one run of the flow or of sign-off on the commit named. WNS
and hold are at SS (setup) and at the worst corner (hold), in ps, from
the flow's own report unless the row says sign-off. Area is standard-cell
area without fill. The records below the table give cause and fix.

========================= =========== ========= ====== ====== ====== ======== ===== ===========
Run                       Level       Stage     WNS    TNS    Hold   Overflow DRC   Cell area
========================= =========== ========= ====== ====== ====== ======== ===== ===========
bank-place-1              gmf_bank    place     +41.8  0      -7     \-       \-    1,914 um2
bank-final-1              gmf_bank    final     +21.1  0      +12.4  0        0     2,289 um2
bank-signoff-1            gmf_bank    sign-off  +32.5  0      +12.0  0        0     2,289 um2
top-place-1               top         place     +29.3  0      -7.7   \-       \-    8,963 um2
top-place-2               top         place     -27.8  -27.8  -7.4   \-       \-    8,875 um2
top-route-1               top         route     -2.8   -5.0   +10.0  0        \-    10,551 um2
top-final-1               top         final     +0.4   0      +10.4  0        \-    10,635 um2
top-signoff-1             top         sign-off  -3.7   -9.7   -55.5  0        \-    10,635 um2
top-signoff-2             top         sign-off  +6.5   0      +7.8   0        0     11,180 um2
========================= =========== ========= ====== ====== ====== ======== ===== ===========

Records
-------

- ``first_pass.rst``: the first pass at full size of both levels
