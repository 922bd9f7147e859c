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
top-budgets-1             flat        route     \-     \-     \-     \-       \-    \-
g-bank-4                  gmf_bank    final     +0.9   0      +12.0  0        0     2,102 um2
g-bank-9                  gmf_bank    ECO       +23.0  0      +12.7  0        1305  2,141 um2
g-bank-11                 gmf_bank    final     +45.0  0      +12.3  0        0     2,089 um2
g-top-1                   top         final     +1.5   0      +10.9  0        0     11,164 um2
g-top-2                   top         final     -56.4  -64.9  +12.0  0        0     11,100 um2
closure-1 (partition)     gmf_bank    sign-off  +67.5  0      -28.9  0        0     2,031 um2
closure-1 (top)           top         sign-off  PASS   0      PASS   0        3     11,130 um2
bank-signoff-3            gmf_bank    sign-off  +67.5  0      +12.0  0        0     2,031 um2
bank-release-1            gmf_bank    sign-off  +67.5  0      +12.0  0        0     2,031 um2
top-signoff-5             top         sign-off  -3.0   -3.0   +9.3   0        3     10,726 um2
top-checks-2              flat        final     +1.7   0      -0.9   \-       \-    \-
top-eco-1                 top         final     -2.7   -5.9   +11.8  0        0     11,154 um2
top-grid-1                top         final     +4.7   0      +10.2  0        0     10,962 um2
top-grid-1 (sign-off)     top         slack     +6.2   0      +10.3  \-       \-    \-
top-nocell-1              top         final     +10.3  0      -9.3   0        0     10,621 um2
top-nocell-2              top         final     -12.4  -339.9 +2.3   0        0     10,367 um2
top-grid-2                top         final     +4.4   0      +11.1  0        0     10,983 um2
top-grid-2 (sign-off)     top         slack     +7.0   0      +10.8  \-       \-    \-
closure-2 (partition)     gmf_bank    sign-off  +67.5  0      +12.0  0        0     2,031 um2
closure-2 (top)           top         sign-off  +7.0   0      +10.8  0        4     10,585 um2
closure-2 (flat)          flat        final     +21.8  0      +1.4   \-       \-    \-
release-1 (partition)     gmf_bank    sign-off  +67.5  0      +12.0  0        0     2,031 um2
release-1 (top)           top         sign-off  +7.0   0      +10.8  0        4     10,585 um2
top-checks-3              flat        final     +21.8  0      +1.4   \-       \-    \-
top-budgets-2             flat        final     \-     \-     \-     \-       \-    \-
bank-budgets-1            gmf_bank    sign-off  +34.1  0      +12.0  0        1     1,990 um2
top-pins-1                top         DRC       \-     \-     \-     \-       0     \-
bank-signoff-4            gmf_bank    sign-off  +32.5  0      +11.5  0        0     1,991 um2
top-slack-1               top         slack     +2.0   0      +9.1   \-       \-    \-
top-checks-4              flat        final     \-     \-     \-     \-       \-    \-
rel5 (partition)          gmf_bank    sign-off  +43.8  0      +11.9  0        0     1,941 um2
rel5 (top)                top         sign-off  +3.1   0      +6.9   0        0     \-
rel5 (flat)               flat        final     +9.1   0      +0.9   \-       \-    \-
bank-record-5             gmf_bank    sign-off  +43.8  0      +11.9  0        \-    1,941 um2
top-eco-2                 top         final     +8.3   0      +6.3   0        \-    11,143 um2
top-eco-2 (sign-off)      top         slack     +9.0   0      +6.5   \-       \-    \-
top-eco-2 (flat)          flat        final     +14.0  0      +0.4   \-       \-    \-
rel6 (partition)          gmf_bank    sign-off  +43.8  0      +11.9  0        0     1,941 um2
rel6 (top)                top         sign-off  +9.0   0      +6.5   0        0     10,744 um2
rel6 (flat)               flat        final     +14.0  0      +0.4   \-       \-    \-
narrow-1                  gmf_bank    final     +52.1  0      +12.2  \-       \-    2,223 um2
narrow-2                  gmf_bank    final     -21.6  -1176  +10.8  \-       \-    2,158 um2
rel7 (partition)          gmf_bank    sign-off  +43.8  0      +11.9  0        0     1,941 um2
rel7 (top)                top         sign-off  +9.0   0      +6.5   0        0     10,744 um2
rel7 (flat)               flat        final     +14.0  0      +0.4   \-       \-    \-
narrow-3                  gmf_bank    final     +3.9   0      +11.9  \-       \-    2,103 um2
bank-record-6             gmf_bank    sign-off  +36.6  0      +11.7  0        \-    1,987 um2
top-record-1              top         sign-off  +9.8   0      +9.8   0        \-    10,323 um2
rel8 (partition)          gmf_bank    sign-off  +36.6  0      +11.7  0        0     1,987 um2
rel9 (partition)          gmf_bank    sign-off  +43.8  0      +11.9  0        0     1,941 um2
rel9 (top)                top         sign-off  +9.0   0      +6.5   0        0     10,744 um2
rel9 (flat)               flat        final     +14.0  0      +0.4   \-       \-    \-
record-9-bank             gmf_bank    sign-off  +43.8  0      +11.9  0        0     1,941 um2
record-9-top              top         sign-off  +9.0   0      +6.5   0        0     10,744 um2
n3-ir                     gmf_bank    ir        \-     \-     \-     \-       \-    2,103 um2
tap-1                     gmf_bank    final     +32.0  0      +12.4  \-       \-    2,084 um2
dev-bank-2                gmf_bank    final     +24.7  0      +12.2  \-       \-    2,025 um2
dev-top-1                 top         final     +11.1  0      +11.1  \-       \-    10,229 um2
trial-w4                  gmf_bank    final     +20.9  0      +11.9  \-       \-    2,059 um2
trial-w5                  gmf_bank    final     +23.7  0      +3.0   \-       \-    2,057 um2
dev-top-3                 top         final     -0.6   -0.6   +3.1   \-       0     10,514 um2
dev-top-3 (sign-off)      top         slack     +2.3   0      +3.1   \-       \-    \-
dev-top-5                 top         final     +11.4  0      +10.8  \-       0     10,228 um2
dev-bank-6                gmf_bank    final     +26.2  0      +9.4   \-       0     2,022 um2
dev-top-4                 top         final     +5.1   0      +9.7   \-       0     9,669 um2
dev-top-4 (sign-off)      top         slack     +8.7   0      +7.6   \-       \-    \-
dev-top-4 (flat)          flat        final     +19.4  0      +9.4   \-       \-    \-
record-10-bank            gmf_bank    sign-off  +40.3  0      +8.1   0        0     1,906 um2
record-10-top             top         sign-off  +8.7   0      +7.6   0        0     9,271 um2
rel10 (partition)         gmf_bank    sign-off  +40.3  0      +8.1   0        0     1,906 um2
rel10 (top)               top         sign-off  +8.7   0      +7.6   0        0     9,271 um2
rel10 (flat)              flat        final     +20.8  0      +4.9   \-       \-    \-
spares-1                  gmf_bank    final     +2.4   0      +0.8   0        0     2,096 um2
spares-2                  gmf_bank    final     -25.2  -78.6  -10.9  0        0     2,035 um2
spares-3                  top         route     -1.7   -1.7   -2.4   0        \-    10,618 um2
spares-4 (partition)      gmf_bank    final     +26.2  0      +9.4   0        0     2,041 um2
spares-4 (top)            top         final     +6.4   0      +8.0   0        0     9,739 um2
rel12 (partition)         gmf_bank    sign-off  +40.3  0      +8.7   0        0     1,925 um2
rel12 (top)               top         sign-off  +8.9   0      +7.6   0        0     9,341 um2
rel12 (flat)              flat        final     +21.9  0      +5.8   \-       \-    \-
eco-1                     ECO top     final     +5.6   0      +8.0   0        0     9,739 um2
eco-signoff-1             ECO top     sign-off  +7.6   0      +7.6   0        0     9,341 um2
eco-signoff-2             ECO top     sign-off  +7.6   0      +7.6   0        0     9,341 um2
eco-checks-1              flat (ECO)  final     +20.6  0      +5.9   \-       \-    \-
record-12-bank            gmf_bank    sign-off  +40.3  0      +8.7   0        0     1,925 um2
record-12-top             top         sign-off  +8.9   0      +7.6   \-       \-    9,341 um2
rel13 (partition)         gmf_bank    sign-off  +40.3  0      +8.7   0        0     1,925 um2
rel13 (top)               top         sign-off  +8.9   0      +7.6   0        0     9,341 um2
rel13 (ECO top)           ECO top     sign-off  +7.6   0      +7.6   0        0     9,341 um2
rel13 (flat, ECO)         flat (ECO)  final     +20.6  0      +5.9   \-       \-    \-
n4-bank-1                 gmf_bank_n4 final     +1.0   0      +7.2   0        0     2,471 um2
n4-top-1                  top_n4      ECO       -12.0  -359.8 +9.9   0        3     8,773 um2
n4w-bank-1                gmf_bank_n4 ECO       -158.5 -338.6 +9.2   0        \-    2,409 um2
n4w-bank-2                gmf_bank_n4 final     +12.7  0      +7.5   0        0     2,427 um2
n4-top-2                  top_n4      final     -1.7   -1.7   +6.5   0        0     8,407 um2
n4-top-3                  top_n4      final     +1.8   0      +8.7   0        0     8,489 um2
n4-bank-signoff-1         gmf_bank_n4 sign-off  +29.7  0      -1.4   0        0     2,227 um2
n4-checks-1               flat (n4)   final     +18.6  0      +6.3   \-       \-    \-
n4p-bank-signoff-2        gmf_bank_n4 sign-off  +30.0  0      +6.2   0        0     2,245 um2
n4p-top-1                 top_n4      final     -5.3   -5.3   +6.1   0        0     8,278 um2
n4p-top-1 (sign-off)      top_n4      slack     -1.5   -1.5   \-     \-       \-    \-
n4p-top-2                 top_n4      final     +1.7   0      +6.1   0        0     8,278 um2
n4p-top-2 (sign-off)      top_n4      slack     +5.2   0      +3.9   \-       \-    \-
n4p-record-bank           gmf_bank_n4 sign-off  +30.0  0      +6.2   0        0     2,245 um2
n4p-record-top            top_n4      sign-off  +5.2   0      +3.9   0        0     7,885 um2
rel20 (partition)         gmf_bank_n4 sign-off  +30.0  0      +6.2   0        0     2,245 um2
rel20 (top)               top_n4      sign-off  +5.2   0      +3.9   0        0     7,885 um2
rel20 (flat)              flat (n4)   final     +7.7   0      +3.9   \-       \-    \-
fix-1 (partition)         gmf_bank_n4 final     +28.0  0      +4.1   0        0     2,485 um2
fix-1 (top)               top_n4      final     +10.8  0      +8.2   0        0     8,501 um2
reset-eco-1               ECO top     final     -213.6 -612.4 +8.0   0        0     9,341 um2
reset-eco-2               ECO top     final     -34.9  -34.9  +8.0   0        0     9,341 um2
reset-eco-3               ECO top     final     -21.1  -21.1  +8.0   0        0     9,341 um2
reset-eco-4               ECO top     final     -3.0   -3.0   +8.0   0        0     9,341 um2
reset-eco-5               ECO top     final     +6.3   0      +8.0   0        0     9,341 um2
reset-eco-6               ECO top     final     +6.2   0      +8.0   0        0     9,341 um2
n4-top-4                  top_n4      final     +12.0  0      +7.8   0        0     8,395 um2
flat-n4-old               flat (n4)   final     +15.9  0      +7.8   \-       \-    \-
flat-n4-new               flat (n4)   final     +15.9  0      +7.8   \-       \-    \-
signoff-21 (partition)    gmf_bank_n4 sign-off  +30.0  0      +6.2   0        0     2,245 um2
signoff-21 (top)          top_n4      sign-off  +10.0  0      +6.7   0        0     8,001 um2
signoff-21 (flat)         flat (n4)   final     +16.0  0      +6.7   \-       \-    \-
signoff-14 (partition)    gmf_bank    sign-off  +40.3  0      +8.7   0        0     1,925 um2
signoff-14 (top)          top         sign-off  +8.9   0      +7.6   0        0     9,341 um2
signoff-14 (ECO top)      ECO top     sign-off  +9.0   0      +7.6   0        0     9,341 um2
signoff-14 (flat, ECO)    flat (ECO)  final     +20.5  0      +5.4   \-       \-    \-
flat-8-old                flat (ECO)  final     +20.5  0      +14.6  \-       \-    \-
n4-lead-1                 top_n4      final     +3.7   0      +7.4   0        0     8,319 um2
n4-lead-2                 top_n4      final     +9.2   0      +8.4   0        0     8,410 um2
n4-lead-2 (flat)          flat (n4)   final     +6.0   0      -0.4   \-       \-    \-
n4-lead-3                 top_n4      final     +14.5  0      +6.9   0        0     8,362 um2
n4-lead-3 (flat)          flat (n4)   final     -6.9   -10.9  +7.0   \-       \-    \-
n4-lead-4 (flat)          flat (n4)   final     -7.8   -13.8  +8.4   \-       \-    \-
n4-lead-5 (flat)          flat (n4)   final     -7.3   -8.3   +8.2   \-       \-    \-
n4-lead-6                 top_n4      final     -2.0   -2.0   +6.9   0        0     8,326 um2
n4-lead-8                 top_n4      final     +13.1  0      +7.7   0        0     8,543 um2
n4-lead-8 (flat)          flat (n4)   final     +14.2  0      +7.7   \-       \-    \-
rel14 (partition)         gmf_bank    sign-off  +40.3  0      +8.7   0        0     1,925 um2
rel14 (top)               top         sign-off  +8.9   0      +7.6   0        0     9,341 um2
rel14 (ECO top)           ECO top     sign-off  +9.0   0      +7.6   0        0     9,341 um2
rel14 (flat, ECO)         flat (ECO)  final     +20.5  0      +5.4   \-       \-    \-
rel22 (partition)         gmf_bank_n4 sign-off  +30.0  0      +6.2   0        0     2,245 um2
rel22 (top)               top_n4      sign-off  +7.1   0      +5.8   0        0     8,149 um2
rel22 (flat)              flat (n4)   final     +13.6  0      +5.5   \-       \-    \-
========================= =========== ========= ====== ====== ====== ======== ===== ===========

The runs from top-checks-3 to top-checks-4 are no whole ``make
signoff``; the section "After release 1.0" of ``closure.rst`` names the
build that each read. Runs rel5, rel6 and rel7 are ``make signoff`` on
clean checkouts of commits 1cf80eb, eeb8e1d and 943f126 (section
"Closing runs"): rel5 failed the top's electrical check on one pin, and
rel6 and rel7 passed every level and check, rel7 with rel6's layouts
byte for byte and one more control mutant caught. Their top rows are sign-off's, their
flat rows the check step's flat timing with sign-off's extraction, hold
at FF. Run bank-record-5 is the ``--record`` run of the partition's
figures on rel5's build. Run top-eco-2 is the ECO of commit eeb8e1d on
rel5's routed database in a scratch tree; its sign-off row is the slack
and electrical checks alone, and its flat row the project's flat timing
with sign-off's extraction. Runs narrow-1 and narrow-2 are the partition's
flow alone at 137.808 and 138.24 um wide in a scratch tree; the first
stopped on its insertion limit, and both were set aside. Run narrow-3 is
both levels' flow at 138.672 um in a scratch tree, recorded by runs
bank-record-6 and top-record-1 (``--record`` runs of the placement,
routing, power, slack, size, constrained and exceptions checks), and
rel8 is ``make signoff`` of that tree, whose partition sign-off failed
its drop check (VSS 0.515%, limit 0.5%); rel8 was stopped there and the
width was not taken.
Run top-checks-3 is the flat timing on closure-2's layouts with every
register clocked in shift; top-pins-1 ran sign-off's DRC alone, and
top-slack-1 its slack check alone.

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

Run top-budgets-1 is ``make check-budgets`` on the layouts of
top-signoff-4 (commit 3c9176e), whose figures derive the partition's new
minimum budgets. The g- runs are trial builds of the budget and clock
changes in scratch trees: g-bank-4 put the partition's tree over its
250 ps share, g-bank-9 stopped at the ECO with 1,305 M1 spacing faults,
g-bank-11 is the narrowed partition, g-top-1 the top on it, and g-top-2
the trial of early input flops, taken back. Run closure-1 is ``make
signoff`` on a clean checkout of commit a951284; its partition run failed
on hold in shift mode (fixed in c67a386), and its top run passed slack
and failed on IR drop, three V0.M1.AUX.3 markers and the partition's
failed run. Run bank-signoff-3 is the partition's whole sign-off at
c67a386, which passed, and bank-release-1 its ``--release`` run on the
same build, which passed too. Run top-signoff-5 is the top's whole
sign-off at 87e4a2e on a clean checkout, whose partition run is
bank-signoff-3. It ended SIGNOFF FAIL on slack and ir, with drc open
(three V0.M1.AUX.3 markers, listed) and levels passed, and wrote its
figures to ``runs/signoff.csv`` (``--record``). Run top-checks-2 is the
check steps of ``make signoff`` on the layouts of top-signoff-5 with its
extraction: flat FF hold -0.9 ps and the budget check fail, slvt,
insertion, scan, reset, latency and both floorplan checks pass.

The top-eco- and top-grid- runs are scratch builds of the closure fixes
that the commits after 2e52c08 hold. Run top-eco-1 is the new ECO alone
on the routed layout of top-signoff-5: the inner paths read +15.9 ps
after the reroute against +2.2 ps before. Run top-grid-1 adds the M8 and
M9 straps and rebuilds the top, and its sign-off row is sign-off's slack
check alone. Runs top-nocell-1 and top-nocell-2 bar AOI21x1 and OAI21x1
from the spine, without and with the per-corner port references;
sign-off read hold at FF -0.3 ps on top-nocell-1. Run top-grid-2 is the
layout of commit 5145e09 built in a scratch tree: sign-off's slack check
passed (+7.0 ps, +10.8 ps), its ir check read VSS 1.92% and VDD 1.14%,
and flat timing with the flow's extraction passed (+17.2 ps setup at SS,
+2.0 ps hold at FF).

Run closure-2 is ``make signoff`` on a clean checkout of commit 7dd8411,
the release commit of tag v1.0, with the layouts of top-grid-2 byte for
byte. It passed 12 of its 14 steps: the partition's sign-off gave
SIGNOFF PASS (29 checks), the top's SIGNOFF OPEN (29 checks, drc open on
four V0.M1.AUX.3 markers, the listed rule), and the budget check failed
on the listed maxima. Flat timing, insertion, SLVT, scan, reset,
latency, both floorplan checks and the hand-off views passed. Its flat
row is the check step's flat timing with sign-off's extraction, hold at
FF.

Run release-1 is ``signoff run --release`` at each level on the build of
closure-2. The partition gave SIGNOFF PASS with 29 checks. The top gave
SIGNOFF FAIL with 29 checks passed and drc failed on the same four
V0.M1.AUX.3 markers, since a release admits no open item.

Run rel9 is release 1.0.1: ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit c591607, whose flow files equal those of rel7, so its
layouts are rel7's byte for byte. Both levels were signed off with the
release bars in that run (gmf_bank SIGNOFF PASS, 29 checks; foremast_gmf
SIGNOFF PASS, 30 checks), and every project check passed. Runs
record-9-bank and record-9-top are ``signoff run --record`` at each level
on the same build, each with its own out folder, and wrote
``runs/signoff.csv``.

The runs from n3-ir to dev-top-4 belong to ``recovery.rst`` and were built
in scratch trees. Run n3-ir is run narrow-3 built again (c591607 at
138.672 um) with sign-off's power and ir checks alone, which failed
drop/VSS at 0.515% as rel8 did. Runs tap-1 to tap-5 are the SRAM branch
trials (tap-1 in the table; tap-2 to tap-5 read only their clock lead).
Run dev-bank-2 is the domain-wise chains and the trim, 139.536 um; dev-top-1
the top on it. Runs trial-w4 and trial-w5 are the partition four and five
steps narrower, with the trim and the strap offset; trial-w4's ir check
read 0.34% VDD and 0.31% VSS. Run dev-top-2 is the top on trial-w4, whose
ECO stopped on three unreached pins (no row); dev-top-3 is the same with a
free site beside each new cell, its sign-off row is ``--only
slack,electrical,clocks``. Run dev-top-5 is dev-top-3's flow on the
139.536 um partition. Run dev-bank-5 is trial-w4's ECO run again, whose repair put 546 of
the 574 trimmed buffers back (no row). Run dev-bank-6 adds the repair hook (commit 5bb73c4)
and dev-top-4 is the top on it, with sign-off's slack check and the
project's flat timing on the flow's extraction. Their layouts are those
of release 1.1 byte for byte (a CI build of 07dc6c1 gave the same DEFs).

Runs record-10-bank and record-10-top are ``signoff run --record`` at each
level on a clean-checkout build of commit 07dc6c1 (both SIGNOFF PASS); their
figures, which moved by more than the record check's 2%, were committed as
1fac405. Run rel10 is release 1.1: ``make signoff SIGNOFF_RELEASE=1`` on a
clean checkout of 1fac405, whose flows make had built in the same checkout
before the run (the commit after 07dc6c1 changes only ``runs/signoff.csv``,
and the DEFs equal those of the record runs and of dev-bank-6 and
dev-top-4). Both levels were signed off with the release bars (gmf_bank
29 checks, foremast_gmf 30, record included), and every project check
passed.

Runs spares-1 to spares-4 are builds of the working tree between commits
58e2876 and 30e1bfb (``spares.rst``): spare groups at placement with the
spare flops as tree sinks (spares-1), on the routed layout with the
flops on unsuitable clock nets (spares-2, its worst of several trials),
the top rebuilt on the changed partition views (spares-3, stopped at its
repair stage), and the stage of its own with the base views (spares-4,
commit 30e1bfb). Run rel12 is release 1.2: ``make signoff
SIGNOFF_RELEASE=1`` on a clean checkout of commit eed84c0 (``gmf_bank``
SIGNOFF PASS, 29 checks, ``foremast_gmf`` SIGNOFF PASS, 30 checks), and
every project check passed. Run eco-1 is the ECO stage on rel12's
layouts (``eco.rst``), eco-signoff-1 and eco-signoff-2
are the ECO level's whole sign-off runs on the working build of commit
b642fa0 (the first failed its levels check alone, the second gave
SIGNOFF PASS, 31 checks, and wrote the ECO's figures to ``signoff.csv``);
eco-checks-1 is the project's checks on the patched layout. Runs
record-12-bank and record-12-top are the ``--record`` runs of release
1.2's figures on the same build: the partition's whole run (SIGNOFF
PASS, 28 checks), and the top's placement, routing, power, slack, size,
constrained and exceptions checks, whose routing check was killed for
memory while eco-signoff-2 ran beside it (rel12's routing check passed
on the same layout), so that run's verdict is FAIL; the other checks
passed and wrote the figures.

Run rel13 is release 1.3: ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit 6c69282, which rebuilt release 1.2's layouts equal to
their digests, made the ECO and signed off all three levels with the
release bars (``gmf_bank`` 29 checks, ``foremast_gmf`` 30,
``foremast_gmf_eco`` 32), and every project check passed on both tops
(``eco.rst``, Sign-off).

Run fold-1 is a clean build of both levels and the ECO in a scratch
folder on commit 6cfc68e's scripts, in which the repair and spare stages
read and extract their layout through one procedure: the ECO stage found
the base equal to release 1.2's digests, and ``make release-digests
RELEASE=1.3`` wrote ``release_1.3.sha256`` unchanged.

Run eco-bench-2 is ``signoff run signoff/foremast_gmf_eco.toml --only
lock,design,bench,gatesim,coverage,mutants`` with the bench patch of 35
meeting cases (commit after fe5293b), on the working build whose ECO
netlist equals rel13's: all six checks passed (twelve runs in the
simulator and 24 gate-level items, lines 99.8%, branches 98.6%, mutants
28 of 30 and control 19 of 20).

Run eco-budgets-1 is the project's budget check (``make check-budgets``)
on the patched top of the working build, whose layouts equal rel13's,
with sign-off's parasitics: every one of the 72 groups holds in both
modes at SS and FF. Release 1.3's ``make signoff`` did not run that
check on the patched top; ``scripts/signoff.sh`` runs it there in the
commits after b2eef6a.

Runs eqx-1 to eqx-3 are equivalence runs of the ECO's final netlist
against the patched RTL, on four threads: the taken spare flop renamed
with release 1.2's synthesis stages as hints (no answer), renamed with
the patched synthesis's stages (equal), and the patched stages without
the renaming (no answer); ``tools/README.rst`` gives their settings. Runs
arr-base and arr-eco are stand-alone OpenSTA runs at SS of rel12's top
and the ECO's with sign-off's SPEF and the func SDC, which print the
mean clk arrival and the register that the port budgets count from
(``eco.rst``, Sign-off); their slack is their own, not sign-off's.

The n4-* runs are the four-bank derivative's in the working build, and
n4w-* and n4p-* its runs in scratch trees of the same commits
(``derivative.rst``). Level top_n4 is ``foremast_gmf_n4``. Run
n4-checks-1 is the project's checks on run n4-top-3's layouts with the
flow's extraction. Runs n4p-record-bank and n4p-record-top are
``signoff run --record`` at the two derivative levels on the layouts of
commit d15eabc in a scratch tree (both SIGNOFF PASS), whose figures
release 2.0's record checks compare with. Run rel20 is ``make signoff
PRODUCT=foremast_gmf_n4 SIGNOFF_RELEASE=1`` on a clean checkout of
616442a, and fix-1 a trial of re-derived budgets in a scratch tree
(``derivative.rst``, Release 2.0). Runs v8-1 and v8-2 are clean
eight-bank builds of commits 24a9ec6 and d15eabc in a scratch tree, both
equal to ``release_1.2.sha256`` and ``release_1.3.sha256``.

Runs reset-eco-1 to reset-eco-6 are the ECO stage's trials of the reset
change on release 1.2's top in a scratch folder, with the flow's own
extraction (``release_1.4.rst``); reset-eco-6 equals the ECO stage as
committed in e3c5759, and the build's ECO layout equals it byte for
byte. Run eco-bench-3 is ``signoff run signoff/foremast_gmf_eco.toml
--only lock,design,bench`` and ``--only coverage,mutants`` on the patched
copy of that commit (16 of 16 bench items, coverage 3 of 3, mutants 2 of
2). Run n4-top-4 is the derivative's top rebuilt from that copy in the
working build. Runs flat-n4-old and flat-n4-new are the project's flat
timing at func SS on n4-top-4's layouts with the flow's extraction, with
the top's SDC before and after the partitions' SRAM derate (commit
9d80fa2's flat check). Run slack-1 is ``make check-slack-LEVEL`` on the
five final layouts of the working build (commit a47d36f's check). Run
signoff-21 is ``make signoff PRODUCT=foremast_gmf_n4 SIGNOFF_RECORD=1``
on the working build, whose files that it read equal commit 9d80fa2's:
both levels SIGNOFF PASS, every project check but the budget check
passed. Run signoff-14 is the eight-bank ``make signoff SIGNOFF_RECORD=1``
on the working build of commit 1109c6b, whose ECO level's sign-off run
and last check steps were run by hand beside each other once release
1.2's top had passed (``README.md``, Releases). Run flat-8-old is the
project's flat timing at func SS alone (hold at SS) on signoff-14's
patched top with its sign-off parasitics and the top's SDC before the
partitions' SRAM derate. Run ci-14 is ``.ci/run`` on a clean checkout of
commit 4ffe6c4 with an empty HOME: 35 of 35 steps passed in 47 minutes,
and its build equals the DEFs and netlists of ``release_1.4.sha256`` and
``release_2.1.sha256``.

Runs n4-lead-1 to n4-lead-8 are the derivative's top with its partition
clock pins held to a target, in the working build, from commit 8a6e57a's
scripts with the lead and settings of each row (``release_2.2.rst``);
their flat rows are the project's flat timing with the flow's extraction.
n4-lead-1 and n4-lead-5 share one layout, and so do n4-lead-2 and
n4-lead-4; in the first of each pair the chain nets bore their buffers'
names, which cost them their parasitics in flat timing. Run n4-lead-7
stopped in its tree stage, and run n4-lead-8 is the layout of commit
8a6e57a.
Run rel14 is release 1.4's ``make signoff SIGNOFF_RELEASE=1`` on a clean
checkout of commit dc9de2f (``release_1.4.rst``).
Run rel22 is release 2.2's ``make signoff PRODUCT=foremast_gmf_n4
SIGNOFF_RECORD=1`` on a clean checkout of commit fb7e424, whose layouts
equal run n4-lead-8's, and run equiv-22 is ``make PRODUCT=foremast_gmf_n4
equiv`` on the working build with those layouts (``release_2.2.rst``).
Run ci-15 is ``.ci/run`` on a clean checkout of commit f2afca7 with an
empty HOME: 35 of 35 steps passed in 58 minutes, and its build equals the
DEFs and netlists of ``release_1.4.sha256`` and ``release_2.2.sha256``.

Records
-------

- ``first_pass.rst``: the first pass at full size of both levels
- ``full_pass.rst``: the whole sign-off of both levels and flat timing
- ``closure.rst``: each class of miss left by the whole sign-off, its
  cause, fix and the runs that decided it
- ``recovery.rst``: the hold buffers at their cause and the partition at
  62%, from release 1.0.1 to release 1.1
- ``spares.rst``: spare cells at both levels, release 1.2
- ``eco.rst``: the change in metal alone, release 1.3
- ``bench_banks.rst``: the benches for four and eight banks, and the
  eight-bank logs before and after
- ``derivative.rst``: the four-bank derivative, release 2.0
- ``release_1.4.rst``: the port registers cleared as the reset takes
  effect, the flat SRAM derate, the utilisation floor and the CI slack
  check, releases 1.4 and 2.1
- ``release_2.2.rst``: the derivative's partition clock pins held to a
  target, release 2.2
