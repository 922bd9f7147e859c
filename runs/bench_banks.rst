Benches for four and eight banks
================================

The partition bench, the top bench, the reference model and the three
netlist benches in ``scripts/`` take the sizes of the design under test
from defines, so one bench serves the eight-bank block and the four-bank
derivative. Sign-off's bench may neither override the design's
parameters nor look inside it, so each design file passes the defines in
``"bench": {"defines": [...]}``. A define that is not given takes its
eight-bank value.

=================== ==================== ======================= =============================================
Define              Eight banks          Four banks              Use
=================== ==================== ======================= =============================================
``GMF_TB_BANKS``    8                    4                       Pairs, bank numbers, scan chains
                                                                 (``4 * banks + 9``) and the ID's low byte
``GMF_TB_SETS``     2                    4                       SRAM sets of 256 rows in a partition
``GMF_TB_ROW_BITS`` 9                    10                      Partition row ports and the row field of
                                                                 ``ECC_LAST_ERROR``
``GMF_TB_DUT``      ``foremast_gmf``     ``foremast_gmf_n4``     Module of the design under test, top
``GMF_TB_DUT``      ``gmf_bank``         ``gmf_bank_n4``         Module of the design under test, partition
=================== ==================== ======================= =============================================

The three netlist benches read only ``GMF_TB_BANKS`` and ``GMF_TB_DUT``.
Elaboration stops with a message naming the defines for any other
combination, in the simulator and in Verilator.

What the benches check
----------------------

The reference model forms every bank row as ``(chunk div pairs) * 512 +
slot`` and the bank as ``half * pairs + (slot + chunk) mod pairs``, which
at eight banks give the slot and the old bank number. ``ECC_LAST_ERROR``
is expected with the row in bits ``[ROW_BITS-1:0]`` and the bank above
it. An SRAM upset flips one row in every set of every bank, which at
either bank count is all eight halves of slots ``r`` and ``r + 256``.
The ID is formed from ``REVISION`` and the bank count. The base bench
has revision 1, and ``eco/bench.patch`` changes only that constant to 2,
so the patched copy expects ``0x474D0208`` at eight banks and
``0x474D0204`` at four.

All runs keep their eight-bank cases, seeds and order of random draws.
The cases that only four banks need are added where the sizes ask for
them:

- The partition's ``basic`` run writes and reads all 1,024 rows, pairs
  an even read set with an odd write set in turn, and then writes
  distinct data to one row of each set (rows ``r``, ``r + 256``,
  ``r + 512`` and ``r + 768``) and reads them back to back in both
  orders, so that a wrong set decode returns another set's data.
- ``collide`` holds writes by reads on every set, ``random`` moves its
  hot set through all four, ``upset`` reads and rewrites the row in every
  set, and ``workload`` reads set ``k`` while it writes set ``k + 1``.
- The top's ``ecc`` run injects into chunks 2 and 3 of both halves, one
  slot at a time in all four banks, with modes 1 and 2 and one beat with
  errors in both halves, and reads ``ECC_LAST_ERROR`` after each. The
  expected fields are formed in the case itself and the model must agree
  with them, for example::

    ecc: slot 511 chunk 2, mode 2 in half 0 and 1 in half 1, ECC_LAST_ERROR row 1023 bank 1 uncorrectable 1 expected

Two changes of the partition bench came from the four-bank runs. After a
reset the ``reset`` run skips a random read of a row whose write the
reset may have cut off, where it had read such a row and failed on
row 794. The ``upset`` run rewrites sets 2 and 3 before its double upset,
because their single upset would otherwise make a triple error in one
word. Neither path is taken in the eight-bank runs.

``scripts/latency_tb.sv`` now forms the slot, chunk and pair of each read
from the gather order of its one panel instead of the issue register's
pair and row flops, whose widths change with the bank count. It still
probes the issue register's valid and read flops.

Eight banks, before and after
-----------------------------

You can repeat the comparison with ``signoff run signoff/LEVEL.toml
--only design,bench`` on release 1.2's RTL, before and after the change,
each with its own ``--out`` folder. The ECO level ran on the copy that
``make eco-source`` patched with the old and then the rebased
``eco/bench.patch``. The logs are kept in
``/var/cache/foremast-gmf/bench_n4/logs_before`` and ``logs_after``.

===================== ====== ============ ============ ==============================
Level                 Runs   Before       After        Logs
===================== ====== ============ ============ ==============================
``gmf_bank``          6      PASS, 9/9    PASS, 9/9    equal line for line
``foremast_gmf``      12     PASS, 16/16  PASS, 16/16  equal line for line
``foremast_gmf_eco``  12     PASS, 16/16  PASS, 16/16  equal line for line
===================== ====== ============ ============ ==============================

In every log only the simulator's closing lines differ: the source line
of ``$finish``, which moved with the added code, and Verilator's wall
time and speed. The figures are unchanged, among them
``slices_per_cycle 1.0000`` for the workload and ``0.2689`` for
random64. The after logs are those of the final bench, run again on
release 1.2's RTL once the four-bank changes were in.

On the current tree (commit 48a1468), whose RTL takes the bank count as
a parameter, the partition's six runs give the same logs again. The top and the ECO
level stop before the bench is built, with the same message for the
committed bench as for this one::

  error run: macro gmf_bank has no behavioural model: name one as model in its [[macro]]

The cause was not found. Two changes are the likely ones: commit
48a1468 moved the partition's ``[[macro]]`` entry, which has no model,
from ``signoff/foremast_gmf_common.toml`` into
``signoff/foremast_gmf.toml``, and since commit 8b8709e the RTL declares
``module `GMF_BANK_MODULE``. Giving the design file the RTL defines
(``GMF_BANK_MODULE=gmf_bank`` and the others) did not clear it. The
fault lies in the design and its settings, and it must be mended before
the eight-bank top can be signed off from the current tree.

Four banks
----------

The derivative's levels ran on the patched copy that ``make
derivative-source`` writes under ``build/foremast_gmf_eco/src``.

======================= ================ ==================================================
Level                   Check            Result
======================= ================ ==================================================
``gmf_bank_n4``         design, bench    PASS, 6 runs
``foremast_gmf_n4``     design, bench    PASS, 12 runs; ID ``0x474D0204``
``gmf_bank_n4``         coverage         PASS, lines 80 of 80, branches 16 of 16
``foremast_gmf_n4``     coverage         PASS, lines 99.8%, branches 98.6%
``gmf_bank_n4``         mutants          FAIL, 0 of 30 and 0 of 20 caught (see below)
``foremast_gmf_n4``     mutants          FAIL, 0 of 30 and 0 of 20 caught, in 825 s (see below)
======================= ================ ==================================================

The runs of each level take about 2 s together in Verilator (the top's
twelve) and 0.2 s (the partition's six), well inside the 40 s limit.
The workload prints ``FIGURE slices_per_cycle 1.0000`` at four banks as
at eight, above the derivative's goal of 0.75.

Mutants with macro module names
-------------------------------

Sign-off finds the design's top module by its name in the RTL and
replaces that file, renamed, with the mutated netlist. The RTL now
declares ``module `GMF_BANK_MODULE`` and ``module `GMF_TOP_MODULE``, so
the original module is compiled beside the mutated one, wins, and no
mutant is ever switched on. Every mutant then survives, at four banks and
also at eight on the same RTL (``gmf_bank``: 0 of 30 and 0 of 20, run
``so_bank8_mut_newrtl``). This is a fault of the design files, not of the
bench, and no bench change can answer it.

To measure the bench itself, the mutant check was also run on a scratch
copy of the derivative's patched RTL whose two module lines name the
module directly (``build/scratch_literal``, not part of the tree):

=================== ====================== =====================
Level               All modules            Control logic
=================== ====================== =====================
``gmf_bank_n4``     30 of 30               20 of 20
``foremast_gmf_n4`` 29 of 30 (1 proved     19 of 20
                    equivalent)
=================== ====================== =====================

The two survivors at the top are a clock gate's test enable stuck at 1,
which only costs power, and ``head_free`` stuck at 1 in a partition's
queue, which needs a write held at the bank head that the spine never
lets a write meet. The partition's own bench catches that class.

Not run
-------

- Gate-level simulation at four banks, and the latency, scan and reset
  checks on the derivative's netlists, which were not built. The three
  netlist benches were run on release 1.3's eight-bank netlists, where
  all three pass and the latency check still fails with the late-read
  SRAM of ``tests/cases``. At four banks the reset bench passes on the
  derivative's RTL and the scan bench elaborates with 25 chains.
- ``scripts/checks.mk`` still runs the netlist benches without defines
  and with 41 chains, so it checks only the eight-bank block.
