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
bank-final-2              gmf_bank    final     +21.1  0      +12.4  0        0     2,289 um2
bank-signoff-2            gmf_bank    sign-off  +32.5  0      +12.0  0        0     2,289 um2
top-signoff-3             top         sign-off  +6.5   0      +7.8   0        93    11,180 um2
top-flat-1                flat        route     +27.8  0      -5.7   \-       \-    \-
top-final-3               top         final     +2.0   0      +9.9   0        0     11,177 um2
top-signoff-4             top         sign-off  +1.6   0      +5.5   0        93    11,177 um2
top-flat-2                flat        route     +17.8  0      +0.9   \-       \-    \-
top-flat-3                flat        route     +24.9  0      -1.7   \-       \-    \-
========================= =========== ========= ====== ====== ====== ======== ===== ===========

Runs bank-final-2 and bank-signoff-2 are on commit 07e6075 and later,
whose partition layout is the same byte for byte. Run top-signoff-3 is
the first whole top sign-off on commit 07e6075, and its DRC column counts
sign-off's markers in the sampled windows. Run top-cdc-1 (commit
ee6fc0b) ran only the structure and crossings checks, which passed. The
flat runs are the project's flat timing of both levels: top-flat-1 on
the layout of top-signoff-3 with sign-off's parasitics, top-flat-2 on
top-final-3 (commit bf3adb5) with the flow's extraction, and top-flat-3
on the same layout with the parasitics of sign-off run top-signoff-4.
Their hold column is at FF. Run top-signoff-4 is the whole top sign-off on commit 1c51956, with the
layout of top-final-3. Run top-checks-1 is ``make checks
CHECKS_STAGE=6_final`` on top-final-3 and bank-final-2; its figures
stand in the README.

Records
-------

- ``first_pass.rst``: the first pass at full size of both levels
- ``full_pass.rst``: the whole sign-off of both levels and flat timing
