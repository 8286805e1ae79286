Release 1.1
===========

Release 1.1 of BBRX is commit 3f3ff2f ("Count the DRC windows that the draws
on bbrx's release layout checked"). It holds both configurations: ``bbrx``
as released in 1.0 and the derivative ``bbrx24`` with 24-tap correlators.

We cloned that commit into a new folder with an empty build folder and ran,
in the same clone and in this order:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - layout stages of both configurations side by side (``make gds
       power-sources routed-picture views equivalence``, with
       ``CONFIG=bbrx24`` for the derivative)
     - 15 min 9 s
     - both built
   * - ``make signoff``
     - 63 min 48 s
     - ``SIGNOFF PASS bbrx``, every project check passed
   * - ``make signoff CONFIG=bbrx24``
     - 71 min 23 s
     - ``SIGNOFF PASS bbrx24``, every project check passed
   * - ``signoff run signoff/bbrx24.toml --release``
     - 57 min 18 s
     - ``SIGNOFF PASS bbrx24``, marked as a release, nothing left out
   * - ``signoff run signoff/bbrx.toml --release``
     - 42 min 8 s
     - ``SIGNOFF PASS bbrx``, marked as a release, nothing left out

Every stage's inputs are hashed by content, so ``make signoff`` found the
layouts just built and went on to the switch with delays, the sign-off
command and the project's checks. The machine was shared with DRC draws of
``bbrx24`` on another build (DRC window record) during the whole release,
so the times are longer than on an idle machine. ``signoff/pending`` is
empty, and the clone had no change at the end.

The record in ``runs/signoff.csv`` was written before, by ``make signoff``
with ``SIGNOFF_FLAGS=--record`` on a clean clone of 12ed3a7 (layouts built
at 860e5fb, which differs only in ``tb/`` and ``doc/``), and committed as
5653921. Here it was checked, not written: the record check passed with 28
of 28 figures in each of the four runs.

Databases
---------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Synthesized netlist, sha256
     - Final DEF, sha256
     - Same as
   * - ``bbrx``
     - ``df1e23a9...ce26``
     - ``2e30b22e...ccc6``
     - release 1.0, byte for byte, both files
   * - ``bbrx24``
     - ``40b75179...76cb``
     - ``3e2bf711...9bb3``
     - the working build of runs/bbrx24_signoff_1 and the clone of 12ed3a7, byte for byte

So the shared scripts, now driven by each configuration's settings, leave
``bbrx`` as released. The GDS files are not equal byte for byte to those of
the working build, on which the DRC window draws ran: compared record by
record, they differ only in the dates of the library and cell records (254
records in ``bbrx``, 252 in ``bbrx24``).

bbrx
----

``make signoff`` gave::

    PASS  slack        63 of 63 items passed, 1366 s
    PASS  rtl          7 of 7 items passed, 1505 s
            note: not a full proof: 552 of 34599 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 1865 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1986 s
    PASS  mutants      2 of 2 items passed, 2027 s
    PASS  clocks       27 of 27 items passed, 2720 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 480 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 301 s
    PASS  coverage     6 of 6 items passed, 312 s
    PASS  slack        63 of 63 items passed, 1052 s
    PASS  gatesim      22 of 22 items passed, 1366 s
    PASS  rtl          7 of 7 items passed, 1451 s
            note: not a full proof: 552 of 34599 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 1596 s
    PASS  ir           2 of 2 items passed, 1723 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 399 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report.json has ``"release": true`` and an empty ``not_run`` list.

The four checks that do not apply are frozen (no ECO), antenna (the kit has
no antenna rules), rebuilt (no view is committed) and levels (the block is
flat). The figures are those of release 1.0, with 32 complex taps per core
cycle in each workload run. The project's checks all passed: the switch
with delays (6.783 and 6.249 ns at SS, 5.301 and 6.430 ns at FF, no
mismatch, 0 testbench errors, no timing check missed after power-on, the
switch and port registers timed on the run's delays), equivalence of the
final netlist (45,992 of 45,992 points), paths, scan shift on both netlists
(11,303 flops), the clock check, the SLVT share, the floorplan check, the
reset check and the 11 bench runs.

bbrx24
------

``make signoff CONFIG=bbrx24`` gave::

    PASS  coverage     5 of 5 items passed, 549 s
    PASS  slack        63 of 63 items passed, 1425 s
    PASS  drc          3 of 3 items passed, 2264 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 2316 s
    PASS  mutants      2 of 2 items passed, 2480 s
    PASS  rtl          7 of 7 items passed, 2536 s
            note: not a full proof: 609 of 39484 compare points rest on 20000 random cycles (...)
    PASS  clocks       27 of 27 items passed, 3025 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 549 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx24: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 473 s
    PASS  coverage     5 of 5 items passed, 574 s
    PASS  gatesim      22 of 22 items passed, 1861 s
    PASS  slack        63 of 63 items passed, 1900 s
    PASS  rtl          7 of 7 items passed, 1935 s
            note: not a full proof: 609 of 39484 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 1983 s
    PASS  ir           2 of 2 items passed, 2383 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 521 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx24: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report.json has ``"release": true`` and an empty ``not_run`` list.

The goals include 48 complex taps per core cycle in each mode, measured at
48.0 in the WLAN and cellular workload runs. The main figures: setup +29.9
ps (wlan), +245.0 ps (cellular) and +718.3 ps (shift) at SS, hold +8.3 ps
(FF, shift), static drop 1.85% on VDD at the FIFO macro and 1.60% on VSS,
63.60 mW on the workload at TT (estimate), 58,617 synthesized cells, line
and branch coverage 100%, mutants 100% and 95% (control). The one control
survivor is the same as in ``bbrx`` (``~rst_n`` stuck at 0 in a slice's
clock enable), which no two-state run can tell apart.

Hand-off views
--------------

``make views`` built the same 18 files for each configuration, in
``build/views`` and ``build/bbrx24/views``: the GDS, the abstract and
outline LEF, the logical and physical netlists, the SPEF, the SDC of each
mode and a timing model of each mode at SS, TT and FF. Each timing model is
written in a session with its corner alone. As a check that the fast models
carry fast delays, the clock-to-output of ``sym_valid`` in ``wlan`` at the
smallest load is 205.9 ps at FF against 355.2 ps at SS for ``bbrx``, and
209.9 ps against 360.3 ps for ``bbrx24``.

Project checks of bbrx24
------------------------

``make signoff CONFIG=bbrx24`` ran these on the same database after the
sign-off command, and every one passed, with the same figures as on the
clone of 12ed3a7.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Switch on the final netlist with the layout's delays, SS and FF
     - switch times 6.137 and 5.366 ns at SS, 5.958 and 5.187 ns at FF;
       2,336 symbol halves, no mismatch; 0 testbench errors and no timing
       check missed after power-on; 63,355 looser and 12,928 infeasible
       negative-limit checks at SS (51,053 and 12,928 at FF), the switch and
       port registers timed on the run's delays in every mode
   * - RTL to stitched netlist, with the synthesis hints
     - proved (``CONFIG=bbrx24`` gives the reference at 24 taps)
   * - Final netlist to stitched netlist
     - 52,492 of 52,492 compare points proved
   * - Worst paths and interface slack, every mode at SS, TT and FF
     - no negative slack; wlan setup +23.0 ps (correlator first stage,
       ``window`` to ``sum_q``), hold +8.1 ps (``scan_in`` in shift at FF)
   * - Scan shift, stitched and final netlists
     - 16 chains, 12,928 flops, no wrong or unknown bit on each
   * - Clock tree, extracted
     - insertion 256.8 ps at SS (pin to root 42.6, tree 201.9), skew
       25.6 ps, modes within 1.1 ps at the 167 port registers (0.8 at TT
       and FF)
   * - SLVT share
     - 9.8% (6,552 of 67,106), no SLVT flop
   * - Floorplan and utilization
     - pass, 52.9% over the L core
   * - Four-state reset check
     - pass
   * - Bench runs with the quiet port assertions
     - 11 of 11 pass

The three worst setup paths at SS and hold paths at FF of ``bbrx24``, from
``make paths``:

.. list-table::
   :header-rows: 1

   * - Mode
     - Worst setup at SS (class)
     - Worst hold at FF (class)
   * - ``wlan``
     - +23.0, +23.7, +24.6 ps, the correlators' first tree stage into the
       group sums (register to register)
     - +9.0, +9.6, +9.7 ps, delay line entries and a first-stage carry
       (register to register)
   * - ``cellular``
     - +244.1, +274.3 ps from ``sym_ready`` into the symbol queue's free
       count, +281.0 ps from ``op_valid`` (input port)
     - as in ``wlan``
   * - ``shift``
     - +717.7 ps and +743.0 ps in the core reset synchronizer and the
       switch, +742.8 ps on a bounded crossing
     - +8.1 ps from ``scan_in[0]`` and ``scan_in[12]`` (input port), +9.0 ps
       in the delay line

The worst slack of each interface at SS, TT and FF is in *BBRX integration
notes*, section The derivative bbrx24.

What was not checked
--------------------

- The sign-off's own RTL check is a partial proof in both configurations
  (552 of 34,599 points of ``bbrx`` and 609 of 39,484 of ``bbrx24`` rest on
  random cycles: the correlators' squarer multipliers and carry-save sums).
  The project's chain, RTL to stitched netlist and stitched to final
  netlist, is a full proof in both.
- The quiet port assertions run in four-state simulation only, because the
  sign-off bench refuses a bench that reaches into the design.
- With the layout's delays every low phase of ``clk_core`` is shorter than
  half the ``clk_wl`` period (at SS 431 ps at the merge gate in ``bbrx``, 432
  ps in ``bbrx24``, and down to 420 ps at the port registers), because the
  merge gate falls slower than it rises. No switch adds a shorter phase, and
  the pulse width check passes.
- The scan enable pins of the port registers are held constant in every
  mode, so no timing check covers them. The switch record lists what the
  simulator's delayed copies leave unchecked elsewhere (nothing).
- The DRC deck checks a draw of a fifth of the windows a run. Further
  draws with other seeds, all passing with 0 violations, checked 262 of the
  345 windows of ``bbrx`` (21 draws) and 270 of the 384 of ``bbrx24`` (15
  draws). Windows with shapes of their own that no draw checked: 6 on
  ``bbrx`` and 18 on ``bbrx24``, listed in the DRC window record.
- The memories have typical views only, so the drop, power and memory
  timing figures are estimates.
- Hold is met by 5.6 ps in ``bbrx`` and 8.3 ps in ``bbrx24``.
- The arm sweep of ``acquire_wlan`` places its samples from a latency of 43
  ``clk_wl`` periods that was measured, not derived, and its own span checks
  confirm it at both sizes.
