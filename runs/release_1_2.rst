Release 1.2
===========

Release 1.2 of BBRX is commit e6ef28a ("Record that a clean clone with the
ECO levels rebuilds bbrx and bbrx24 to the final DEFs of release 1.1 byte
for byte, and the ECO levels' views"). It holds the two ECO levels of ECO 1,
``bbrx_eco1`` and ``bbrx24_eco1``: the release 1.1 layouts of ``bbrx`` and
``bbrx24`` with the read-only register HWCFG added (runs/eco_1). ``rtl/`` and
``tb/`` are as in release 1.1, and ``bbrx`` and ``bbrx24`` still build to
their release 1.1 layouts.

The release was built in a new clone of that commit with an empty build
folder, by these steps in this order, all in that clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - ``make signoff CONFIG=bbrx_eco1``, from the empty build folder:
       synthesis and layout of ``bbrx``, the patched synthesis, the ECO
       stage, the views, the equivalence proof, the switch with delays, the
       sign-off command and the project's checks
     - 67 min 53 s
     - ``SIGNOFF PASS bbrx_eco1``, every project check passed
   * - at the same time, the layout stages of the other level (``make gds
       routed-picture eco-picture views CONFIG=bbrx24_eco1``), which built
       ``bbrx24`` first
     - 14 min 15 s
     - built
   * - ``make signoff CONFIG=bbrx24_eco1``, once the sign-off command of
       ``bbrx_eco1`` had ended
     - 64 min 40 s
     - ``SIGNOFF PASS bbrx24_eco1``, every project check passed
   * - ``signoff run signoff/bbrx24_eco1.toml --release``
     - 53 min 14 s
     - ``SIGNOFF PASS bbrx24_eco1``, marked as a release, nothing left out
   * - ``signoff run signoff/bbrx_eco1.toml --release``
     - 47 min 26 s
     - ``SIGNOFF PASS bbrx_eco1``, marked as a release, nothing left out

Every stage's inputs are hashed by content, so each ``make signoff`` used
the layouts just built. The first start of ``make signoff
CONFIG=bbrx_eco1`` carried ``--release`` into its sign-off command, against
the order above. It was stopped after 43 s and started again without it.
By then it had synthesized the patched RTL, and the stage's hash kept that
netlist, which equals the working build's byte for byte. During the release
the machine also ran the ``make port-reference`` and ``make
metal-revision`` analyses of runs/eco_1 on this repository's build, so the
times are longer than on an idle machine. The clone had no change at the
end: the ECO pictures that it wrote into ``doc/`` equal the committed ones
byte for byte.

The record in ``runs/signoff.csv`` was written before, by the runs of
runs/eco_1. Here it was checked, not written: the record check passed with
28 of 28 figures in each run. The sign-off figures of the clone equal those
of that build, all 162 of each level, except the simulator's own run time.
Each ``make paths`` report is the same file byte for byte.

Databases
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized netlist, sha256
     - Final DEF, sha256
     - Same as
   * - ``bbrx`` (base of ``bbrx_eco1``)
     - ``df1e23a9...ce26``
     - ``2e30b22e...ccc6``
     - release 1.1, byte for byte, both files
   * - ``bbrx24`` (base of ``bbrx24_eco1``)
     - ``40b75179...76cb``
     - ``3e2bf711...9bb3``
     - release 1.1, byte for byte, both files
   * - ``bbrx_eco1``
     - ``ad62a883...dbd7`` (patched RTL)
     - ``d1a887c6...29df``
     - the working build of runs/eco_1, byte for byte, both files
   * - ``bbrx24_eco1``
     - ``48ff6690...fe22`` (patched RTL)
     - ``92bc521e...e30f``
     - the working build of runs/eco_1, byte for byte, both files

The GDS files are not equal byte for byte to those of the working build, on
which the DRC draws of the ECO windows ran (runs/drc_windows). Compared
record by record, they differ only in the dates of the library and cell
records: 256 records in ``bbrx_eco1`` and 254 in ``bbrx24_eco1``.

bbrx_eco1
---------

``make signoff CONFIG=bbrx_eco1`` gave::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 112 s
    PASS  structure    7 of 7 items passed, 136 s
    PASS  design       14 of 14 items passed, 171 s
    PASS  bench        18 of 18 items passed, 311 s
    PASS  coverage     6 of 6 items passed, 380 s
    PASS  equiv        6 of 6 items passed, 392 s
    PASS  placement    4 of 4 items passed, 414 s
    PASS  grid         7 of 7 items passed, 453 s
    PASS  frozen       6 of 6 items passed, 491 s
    PASS  crossings    9 of 9 items passed, 515 s
    PASS  macros       11 of 11 items passed, 596 s
    PASS  electrical   19 of 19 items passed, 706 s
    PASS  parasitics   3 of 3 items passed, 708 s
    PASS  slack        63 of 63 items passed, 717 s
    PASS  corners      14 of 14 items passed, 718 s
    PASS  lvs          7 of 7 items passed, 726 s
    PASS  routing      6 of 6 items passed, 1135 s
    PASS  gatesim      22 of 22 items passed, 1232 s
    PASS  rtl          7 of 7 items passed, 1391 s
            note: not a full proof: 560 of 34599 compare points rest on 20000 random cycles (...)
    PASS  power        7 of 7 items passed, 1468 s
    PASS  drc          3 of 3 items passed, 1519 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1522 s
    PASS  ir           2 of 2 items passed, 1684 s
    PASS  constrained  26 of 26 items passed, 1863 s
    PASS  clocks       27 of 27 items passed, 1864 s
    PASS  exceptions   3 of 3 items passed, 1864 s
    PASS  sdc          33 of 33 items passed, 1864 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       11 of 11 items passed, 908 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release run gave::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 178 s
    PASS  size         2 of 2 items passed, 181 s
    PASS  structure    7 of 7 items passed, 197 s
    PASS  bench        18 of 18 items passed, 312 s
    PASS  coverage     6 of 6 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 410 s
    PASS  placement    4 of 4 items passed, 499 s
    PASS  grid         7 of 7 items passed, 525 s
    PASS  frozen       6 of 6 items passed, 640 s
    PASS  crossings    9 of 9 items passed, 640 s
    PASS  macros       11 of 11 items passed, 798 s
    PASS  parasitics   3 of 3 items passed, 848 s
    PASS  electrical   19 of 19 items passed, 849 s
    PASS  slack        63 of 63 items passed, 871 s
    PASS  gatesim      22 of 22 items passed, 873 s
    PASS  corners      14 of 14 items passed, 874 s
    PASS  lvs          7 of 7 items passed, 944 s
    PASS  power        7 of 7 items passed, 1099 s
    PASS  ir           2 of 2 items passed, 1450 s
    PASS  rtl          7 of 7 items passed, 1485 s
            note: not a full proof: 560 of 34599 compare points rest on 20000 random cycles (...)
    PASS  routing      6 of 6 items passed, 1497 s
    PASS  drc          3 of 3 items passed, 1513 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1543 s
    PASS  exceptions   3 of 3 items passed, 1870 s
    PASS  constrained  26 of 26 items passed, 1870 s
    PASS  clocks       27 of 27 items passed, 1870 s
    PASS  sdc          33 of 33 items passed, 1871 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       11 of 11 items passed, 952 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Its report.json has ``"release": true`` and an empty ``not_run`` list.

bbrx24_eco1
-----------

``make signoff CONFIG=bbrx24_eco1`` gave::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 120 s
    PASS  design       14 of 14 items passed, 147 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  bench        18 of 18 items passed, 286 s
    PASS  coverage     5 of 5 items passed, 320 s
    PASS  equiv        6 of 6 items passed, 386 s
    PASS  placement    4 of 4 items passed, 427 s
    PASS  grid         7 of 7 items passed, 482 s
    PASS  frozen       6 of 6 items passed, 501 s
    PASS  crossings    9 of 9 items passed, 555 s
    PASS  macros       11 of 11 items passed, 729 s
    PASS  parasitics   3 of 3 items passed, 781 s
    PASS  electrical   19 of 19 items passed, 782 s
    PASS  slack        63 of 63 items passed, 792 s
    PASS  corners      14 of 14 items passed, 794 s
    PASS  lvs          7 of 7 items passed, 892 s
    PASS  gatesim      22 of 22 items passed, 1005 s
    PASS  power        7 of 7 items passed, 1070 s
    PASS  routing      6 of 6 items passed, 1182 s
    PASS  ir           2 of 2 items passed, 1415 s
    PASS  drc          3 of 3 items passed, 1555 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1576 s
    PASS  rtl          7 of 7 items passed, 1665 s
            note: not a full proof: 607 of 39484 compare points rest on 20000 random cycles (...)
    PASS  constrained  26 of 26 items passed, 1928 s
    PASS  clocks       27 of 27 items passed, 1928 s
    PASS  exceptions   3 of 3 items passed, 1928 s
    PASS  sdc          33 of 33 items passed, 1929 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1252 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx24_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The release run gave::

    PASS  lock         1 of 1 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 145 s
    PASS  structure    7 of 7 items passed, 167 s
    PASS  design       14 of 14 items passed, 219 s
    PASS  bench        18 of 18 items passed, 326 s
    PASS  equiv        6 of 6 items passed, 425 s
    PASS  coverage     5 of 5 items passed, 442 s
    PASS  placement    4 of 4 items passed, 491 s
    PASS  frozen       6 of 6 items passed, 542 s
    PASS  grid         7 of 7 items passed, 558 s
    PASS  crossings    9 of 9 items passed, 613 s
    PASS  parasitics   3 of 3 items passed, 787 s
    PASS  electrical   19 of 19 items passed, 787 s
    PASS  slack        63 of 63 items passed, 803 s
    PASS  corners      14 of 14 items passed, 808 s
    PASS  macros       11 of 11 items passed, 847 s
    PASS  lvs          7 of 7 items passed, 865 s
    PASS  gatesim      22 of 22 items passed, 1082 s
    PASS  routing      6 of 6 items passed, 1287 s
    PASS  power        7 of 7 items passed, 1297 s
    PASS  drc          3 of 3 items passed, 1458 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 1491 s
    PASS  rtl          7 of 7 items passed, 1508 s
            note: not a full proof: 121 of 39484 compare points rest on 20000 random cycles (...)
    PASS  ir           2 of 2 items passed, 1577 s
    PASS  constrained  26 of 26 items passed, 1780 s
    PASS  clocks       27 of 27 items passed, 1780 s
    PASS  sdc          33 of 33 items passed, 1780 s
    PASS  exceptions   3 of 3 items passed, 1780 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1380 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx24_eco1: 31 passed; not applicable: antenna, rebuilt, levels

Its report.json has ``"release": true`` and an empty ``not_run`` list. Its
rtl check left 121 of the 39,484 compare points to random cycles, against
607 in the run of ``make signoff``.

Project checks
--------------

Each ``make signoff`` ran these on the same database after the sign-off
command, and every one passed, with the figures of runs/eco_1.

.. list-table::
   :header-rows: 1

   * - Check
     - ``bbrx_eco1``
     - ``bbrx24_eco1``
   * - ECO stage (cells added; start cells removed, moved, resized; nets
       rerouted and new; new router markers)
     - 18; 0, 0, 0; 17 and 14; 0
     - 19; 0, 0, 0; 18 and 15; 0
   * - Patched RTL against the final netlist
     - 670 of 670 compare points proved
     - 670 of 670 compare points proved
   * - Switch on the final netlist with the layout's delays
     - 6.783 and 6.249 ns at SS, 5.301 and 6.430 ns at FF; 0 testbench
       errors and no timing check missed after power-on at either corner
     - 6.137 and 5.366 ns at SS, 5.958 and 5.187 ns at FF; the same
   * - Worst paths and interface slack, every mode at SS, TT and FF
     - no negative slack, every report equal to runs/eco_1's
     - the same
   * - Scan shift on the final netlist, with the base's chains
     - 16 chains, 11,303 flops, no wrong or unknown bit
     - 16 chains, 12,928 flops, no wrong or unknown bit
   * - Clock tree, extracted, at SS, TT and FF
     - insertion 248.7 ps at SS, skew 28.2 ps, modes within 1.5 ps at the
       167 port registers
     - insertion 256.8 ps at SS, skew 25.6 ps, modes within 1.1 ps
   * - SLVT share
     - 8.3%, no SLVT flop
     - 9.8% (6,552 cells), no SLVT flop
   * - Floorplan and utilization
     - pass, 52.5% over the L core
     - pass, 52.9%
   * - Four-state reset check
     - pass
     - pass
   * - Bench runs with the quiet port assertions, on the patched RTL
     - 11 of 11 pass
     - 11 of 11 pass

The switch with the layout's delays also gives the ``clk_core`` low phase
that stays open in ``signoff/pending``. At the merge gate it is 431 ps in
``bbrx_eco1`` and 432 ps in ``bbrx24_eco1`` at SS, against the
specification's 454.5 ps. At FF it is 444 ps in both.
Neither release run printed anything about that row, and each report has
``"release": true`` and an empty ``not_run`` list: the row's key is the
project's own, and the sign-off command judges only its own checks. So the
release passed with the miss still open, as the README says.

Hand-off views
--------------

``make signoff`` built the views of each level (``make views``), in
``build/bbrx_eco1/views`` and ``build/bbrx24_eco1/views``. Each has the same
18 files as release 1.1 gave: the GDS, the abstract and outline LEF, the
logical and physical netlists, the SPEF, the SDC of each mode and a timing
model of each mode at SS, TT and FF, each written in a session with its
corner alone and from constraints without a driving cell.

DRC windows
-----------

The release runs draw the deck's windows with the default seed, as the
working build's first draw did. Further draws on the working build's ECO
layouts checked every window that the ECO's cells and nets reach: 25 of 25
in ``bbrx_eco1`` (6 draws) and 40 of 40 in ``bbrx24_eco1`` (7 draws), with 0
violations in each (runs/drc_windows). Those layouts equal the clone's in
every shape, since the GDS files differ only in their dates.

What was not checked
--------------------

- The ``clk_core`` low phase with the layout's delays (431 and 432 ps at SS
  against 454.5 ps) is a miss in every level. It stays in
  ``signoff/pending`` under a key of the project's own, because the ECO
  keeps the clock tree (runs/clock_edges).
- The sign-off's own RTL check is a partial proof in both levels: 560 of
  34,599 compare points of ``bbrx_eco1`` and 607 of 39,484 of
  ``bbrx24_eco1`` (121 in its release run) rest on random cycles. The project's proof from the
  patched RTL to the final netlist is full in both.
- The gate-level runs and the equivalence proofs hold ``scan_en`` and
  ``test_mode`` at 0. The scan-enable network was timed apart
  (runs/scan_enable).
- The DRC deck checks a draw of about a fifth of the windows a run.
  Outside the windows that the ECO reaches, the layouts are those of
  release 1.1, whose draws left the windows listed in runs/drc_windows
  unchecked.
- The memories have typical views only, so the drop, power and memory
  timing figures are estimates.
- Hold is met by 6.6 ps in ``bbrx_eco1`` and 8.3 ps in ``bbrx24_eco1``.
- The operation and symbol port slacks count from a reference register that
  a change of a few thousandths of a picosecond in the mean clock arrival
  can move (runs/eco_1).
- The metal change to another revision was run and proved on the working
  build, but its database was not signed off (runs/eco_1).
