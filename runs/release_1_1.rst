Release 1.1
===========

Release 1.1 holds both configurations: ``bbrx`` as released in 1.0 and the
derivative ``bbrx24`` with 24-tap correlators.

We cloned commit 860e5fb into a new folder with an empty build folder and
ran the layout stages of both configurations side by side there (``make gds
power-sources routed-picture views equivalence``, with ``CONFIG=bbrx24`` for
the derivative; 16 and 15 minutes). The testbench and documents for the
derivative then landed as 12ed3a7 ("Run the testbench at either correlator
length and record the derivative's review"), which changes only ``tb/`` and
``doc/``, and the clone was brought to it. Every stage's inputs are hashed
by content, so ``make signoff``, run for ``bbrx`` and then for ``bbrx24``
with ``SIGNOFF_FLAGS=--record``, found the layouts built and went on to the
switch with delays, the sign-off command and the project's checks. The
record that they wrote was committed in the clone and taken into the
project as 5653921, which changes ``runs/signoff.csv`` alone. The release
runs are to be made on a clean clone that holds it.

Databases
---------

.. list-table::
   :header-rows: 1

   * - Configuration
     - Final DEF, sha256
     - Same as
   * - ``bbrx``
     - ``2e30b22e...ccc6``
     - release 1.0, byte for byte
   * - ``bbrx24``
     - ``3e2bf711...bb3``
     - the working build of runs/bbrx24_signoff_1, byte for byte

The synthesized netlist of ``bbrx`` also has the sha256 of release 1.0
(``df1e23a9...ce26``), so the shared scripts, now driven by each
configuration's settings, leave ``bbrx`` as released.

bbrx
----

``make signoff SIGNOFF_FLAGS=--record`` took 76 min on a machine shared with
other runs and gave::

    PASS  rtl          7 of 7 items passed, 2404 s
            note: not a full proof: 552 of 34599 compare points rest on 20000 random cycles (...)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 531 s
    SIGNOFF PASS bbrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Record does not apply in a run that writes the record. The run renewed the
record with two new figures alone (``bench_complex_taps_per_cycle`` and its
cellular twin, 32 each); every other figure was that of release 1.0. The
project's checks all passed: the switch with delays (6.783 and 6.249 ns at
SS, 5.301 and 6.430 ns at FF, no mismatch, 0 testbench errors, no
timing check missed after power-on, the switch and port registers timed on
the run's delays), equivalence of the final netlist (45,992 of 45,992
points), paths, scan shift on both netlists (11,303 flops), the clock check,
the SLVT share, the floorplan check, the reset check and the 11 bench runs.

The release run of ``bbrx`` (``signoff run signoff/bbrx.toml --release``)
has not been made yet.

bbrx24
------

``make signoff CONFIG=bbrx24 SIGNOFF_FLAGS=--record`` on the same clone gave::

    PASS  coverage     5 of 5 items passed, 580 s
    PASS  slack        63 of 63 items passed, 1787 s
    PASS  rtl          7 of 7 items passed, 2146 s
            note: not a full proof: 609 of 39484 compare points rest on 20000 random cycles (...)
    PASS  drc          3 of 3 items passed, 2181 s
    PASS  ir           2 of 2 items passed, 2316 s
    PASS  mutants      2 of 2 items passed, 2351 s
    PASS  clocks       27 of 27 items passed, 3168 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       10 of 10 items passed, 562 s
    SIGNOFF PASS bbrx24: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The goals include 48 complex taps per core cycle in each mode, measured at
48.0 in the WLAN and cellular workload runs. The run wrote the first record
of ``bbrx24`` (28 figures). Its main figures: setup +29.9 ps (wlan),
+245.0 ps (cellular) and +718.3 ps (shift) at SS, hold +8.3 ps (FF, shift),
static drop 1.85% on VDD at the FIFO macro and 1.60% on VSS, 63.60 mW on the
workload at TT (estimate), 58,617 synthesized cells, line and branch
coverage 100%, mutants 100% and 95% (control). The one control survivor is
the same as in ``bbrx`` (``~rst_n`` stuck at 0 in a slice's clock enable),
which no two-state run can tell apart.

The release run of ``bbrx24`` (``signoff run signoff/bbrx24.toml
--release``) has not been made yet.

Project checks of bbrx24
------------------------

``make signoff CONFIG=bbrx24`` ran these on the same database after the
sign-off command, and every one passed.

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

- The release runs of both configurations, which cut release 1.1.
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
- The DRC deck checks a draw of 69 of 345 windows a run. On ``bbrx`` more
  draws were run with other seeds, all passing, and they do not yet cover
  every window that has shapes. On ``bbrx24`` only the draws of its
  sign-off runs were checked.
- The memories have typical views only, so the drop, power and memory
  timing figures are estimates.
- Hold is met by 5.6 ps in ``bbrx`` and 8.3 ps in ``bbrx24``.
- The arm sweep of ``acquire_wlan`` places its samples from a latency of 43
  ``clk_wl`` periods that was measured, not derived, and its own span checks
  confirm it at both sizes.
