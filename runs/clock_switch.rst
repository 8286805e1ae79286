Clock switch during the workload
================================

The core clock is switched by ``u_clkctl.u_switch``, which gates each
synthesizer clock with its own ICG and merges the gated clocks in one gate.
``op_ready`` and ``sym_valid`` go quiet on ``core_quiet`` before the old
branch stops and come back at the 8th edge of the new source. This record
holds the switch runs of the testbench on the frozen RTL, in Verilator (the
sign-off bench) and in the four-state simulator.

From release 2.1 the switch run is the one of the section *Switch during
the sustained workload* below. The sections that follow it record the earlier
run at 12 passes, on which releases 1.0 to 2.0 rest.

Switch during the sustained workload
------------------------------------

``+test=switch`` starts on ``clk_cl`` before any sample and then runs the
cellular workload of ``+test=workload_cell``: samples at 15.36 MS/s, 50
passes in each interval, which is two correlations in every ``clk_cl`` cycle,
and an operation offered in every neighbour cycle. Once the line is full it
switches to ``clk_wl`` and back twice, with gaps of 180, 470, 1,230 and
310 ns between the writes, each 9 to 44 ns after a sample enters. It runs on
until two rows are stored and loaded back, with a sync. A cellular interval is
50 ``clk_cl`` or 71.6 ``clk_wl`` cycles, and a switch stops ``clk_core`` for
at most 6 ``clk_cl`` cycles, so at most one sample waits and no pass is cut.
The run checks ``PASSES`` against 50 per interval with ``CUTS`` at 0, two
complete switches each way, the symbols against the model and the quiet
ports. The power-on switch to ``clk_cl`` is checked like the others but left
out of the figures.

The figures below are the longest switch each way. The runs with the
layout's delays are ``make switch-delays`` in the clean clone of release 2.1
(runs/release_2_1), on each level's final netlist.

.. list-table::
   :header-rows: 1

   * - Level and run
     - ``clk_wl`` to ``clk_cl``
     - ``clk_cl`` to ``clk_wl``
     - Symbol halves, mismatches
     - ``CUTS``
   * - ``bbrx24_rev2``, RTL (sign-off bench)
     - 5.327 ns
     - 5.625 ns
     - 2,732, 0
     - 0
   * - ``bbrx24_rev2``, SS delays
     - 6.710 ns
     - 6.816 ns
     - 2,854, 0
     - 0
   * - ``bbrx24_rev2``, FF delays
     - 5.240 ns
     - 6.641 ns
     - 2,844, 0
     - 0
   * - ``bbrx_eco1``, RTL (sign-off bench)
     - 6.033 ns
     - 5.925 ns
     - 2,188, 0
     - 0
   * - ``bbrx_eco1``, SS delays
     - 6.243 ns
     - 6.754 ns
     - 2,240, 0
     - 0
   * - ``bbrx_eco1``, FF delays
     - 6.259 ns
     - 6.150 ns
     - 2,212, 0
     - 0

In the SS run of ``bbrx24_rev2`` one sample entered while ``clk_core`` was
stopped, and the others came 2.1 to 65.1 ns before a stop. The run does not
assert that a sample waits across every stop, because the stop lasts only 2
to 3.5 ns and the write lands within a few ns of its aim.

Switch of ``bbrx_eco1`` on a 1 fs grid
---------------------------------------

``make switch-fine CONFIG=bbrx_eco1`` in the clean clone of release 2.1
(1ad576f), on the final netlist and extraction of that release: the same
run with delays written to 0.001 ps, a 1 fs time grid and ``clk_wl`` at
exactly 909.091 ps, with the merge gate's shortest phases against half that
period. Each corner took 71 to 75 s.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_wl`` to ``clk_cl``
     - ``clk_cl`` to ``clk_wl``
     - Symbol halves, mismatches
     - Shortest merge phase, high / low
   * - SS delays
     - 6.245 ns
     - 6.521 ns
     - 2,244, 0
     - 477.892 / 431.199 ps
   * - FF delays
     - 6.260 ns
     - 6.327 ns
     - 2,250, 0
     - 465.721 / 443.370 ps

Both corners passed the testbench with 0 errors and 0 timing checks missed
after power-on. The low phase misses 454.545 ps by 23.346 ps at SS and
11.175 ps at FF; the clock-edge report of the same layout gives 431.05 ps
at SS. The OR3x4 merge falls slower than it rises at both corners, so the
low phase is the short one at both.

Earlier run at 12 passes
------------------------

``+test=switch`` of releases 1.0 to 2.0 runs the WLAN workload and switches once each way in the
middle of it:

- Samples arrive at 44 MS/s (``clk_smp`` free at 22.727 ns) through both
  switches, so after the first switch the core runs WLAN samples on
  ``clk_cl``.
- Each sample gets 12 passes. A WLAN sample interval is 25 ``clk_wl`` cycles
  but only 17.4 ``clk_cl`` cycles, so the workload's 25 passes would be cut
  on ``clk_cl``. 12 passes fit in either clock with room for the switch stop
  (at most 7.81 ns against 22.7 ns per sample), and the run checks that
  ``PASSES`` equals the model's count with ``CUTS`` at 0.
- The sequencer offers one operation in every cycle, with the store unit
  writing rows and the sequencer loading stored samples back into the slices.
  The neighbour models leave the old clock when they see ``op_ready`` low and
  follow the new one.
- The first ``CLKSEL`` write (to ``clk_cl``) starts 300 ns after the second
  stored row, with sample 125 entering and 3,130 operations taken. The second
  (back to ``clk_wl``) follows 1.5 us after the first switch, with sample 193
  entering and 7 rows stored.

Over the window from the first write to 800 ns after the second switch the
core took 2,109 operations other than NOP in 2,127 neighbour cycles (0.99 a
cycle). ``op_ready`` was low at 18 of those edges, in the two quiet gaps, and
an operation was taken at every other edge.

Results
-------

The switch time is measured as the testbench measures it, from the end of the
``CLKSEL`` write to the rise of ``op_ready`` less 7 periods of the new source.
The phases of ``clk_core`` are timed by the quiet port checker from every
edge that it sees between the write and the 4th neighbour edge after the
ports return. The limits are 6 periods of ``clk_cl`` (7.812 ns) and half a
``clk_wl`` period (454.5 ps, which the 1 ps grid gives as 454 or 455 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``clk_wl`` to ``clk_cl``
     - ``clk_cl`` to ``clk_wl``
     - Limit
   * - Switch time
     - 5.095 ns
     - 6.225 ns
     - 7.812 ns
   * - Shortest high phase of ``clk_core``
     - 455 ps
     - 455 ps
     - 454.5 ps
   * - Shortest low phase of ``clk_core``
     - 455 ps
     - 455 ps
     - 454.5 ps
   * - ``clk_core`` stopped low in the gap
     - 2,515 ps
     - 1,797 ps
     - at least one new period

The shortest phases are those of ``clk_wl`` itself, so the switch adds no
shorter one.

The output stream of the whole run is compared with the reference model.

.. list-table::
   :header-rows: 1

   * - Compared with the model
     - Verilator
     - Four-state
   * - Soft-symbol halves
     - 1,984
     - 2,036
   * - Mismatched symbol words
     - 0
     - 0
   * - Stored rows, ``ROWS`` against the model
     - 9, equal
     - 9, equal
   * - Loads of stored samples
     - 108
     - 103

The two simulators start from different values (Verilator from seeded
random values, the four-state simulator from unknown), and their counts
differ slightly. Both streams match the model.

Back-to-back writes and resets in a switch
------------------------------------------

``+test=switch_stress`` queues symbols behind a held ``sym_ready``, so that
``sym_valid`` is high outside the switches, and then runs five cases. Each
prints a NOTE line with its outcome. The four-state runs gave the lines below. The sign-off runs cannot see
``clk_core`` and print the same lines without the phases.

.. list-table::
   :header-rows: 1

   * - Case
     - Quiet gaps
     - Ends on
     - Shortest phases (high, low)
     - Outcome
   * - two writes 4 ns apart (to ``clk_cl`` and back)
     - 2
     - ``clk_wl``
     - 455, 455 ps
     - pass
   * - three writes in a row
     - 1
     - ``clk_cl``
     - 455, 455 ps
     - pass
   * - core reset 2.5 ns into ``clk_cl`` to ``clk_wl``
     - 1
     - ``clk_wl``
     - 455, 455 ps
     - pass
   * - ``hresetn`` 1 ns into ``clk_wl`` to ``clk_cl``
     - 1
     - ``clk_cl``
     - 455, 455 ps
     - pass
   * - ``hresetn`` and ``core_rst_n`` together on ``clk_cl``
     - 1
     - ``clk_wl``
     - 455, 455 ps
     - pass

Three writes take one switch only, because the kept request already equals
the applied source when the first switch ends.

Quiet port assertions
---------------------

Each half of ``core_quiet`` comes from one synthesizer branch and reaches
``op_ready_q`` and ``sym_valid_q`` on ``clk_core``. The quiet port checker
(``bbrx_tb_quiet_check``) is bound into the switch and reads its signals by
name. It takes a branch to drive ``clk_core`` while that branch's ICG holds
its enable high, latched in the low phase of its synthesizer clock, and
copies both latches to know it. ``clk_core`` is stopped while both are shut.

.. list-table::
   :header-rows: 1

   * - Assertion
     - Holds that
   * - ``quiet_wl_shut``, ``quiet_cl_shut``
     - at two successive ``clk_core`` edges driven by the other branch, the
       half of the shut branch is the same
   * - ``quiet_wl_edge``, ``quiet_cl_edge``
     - a half changes only at an edge of its own clock that its gate passes to
       ``clk_core``, or while ``clk_core`` is stopped

The checks start one edge after each branch has been reset and are off in
``test_mode``. They passed in all eleven runs in four-state simulation
(``make bench-runs``). A copy of
the checker with counters added showed that they are not vacuous: in the
four-state switch run the conditions of ``quiet_wl_shut`` and
``quiet_cl_shut`` held at 1,191 and 4,760 ``clk_core`` edges, and those of
``quiet_wl_edge`` and ``quiet_cl_edge`` at 1,706 and 3,329 synthesizer
edges.

The sign-off bench cannot carry the checker, because its design check
refuses a bench that reaches inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/bbrx_tb.sv:98 bind bbrx_clkswitch

The checker therefore lives in ``tb/bbrx_tb_quiet.sv``, which the simulator's
file list ``tb/bbrx_tb.f`` includes and design.json's bench does not. The
sign-off runs print the switch times and the model counts, but neither the
phases nor the assertions. ``make bench-runs`` runs all eleven runs with the
checker in four-state simulation, in CI and in ``make signoff``.

The planted fault ``switch_count_kept_while_shut``
(``tests/cases/switch_shut_count.patch``) lets the ``clk_wl`` branch keep its
count while its gate is shut. When the select returns to ``clk_wl``,
``wl_quiet`` falls while ``clk_cl`` still drives the core. ``+test=switch``
then fails in the four-state simulator with::

    ERROR: tb/bbrx_tb_quiet.sv:54: quiet check: wl_quiet moved between two clk_core edges of the clk_cl branch
    ERROR: tb/bbrx_tb_quiet.sv:65: quiet check: wl_quiet changed at a clk_wl edge that its gate held back while clk_cl drove clk_core

These come 6 ns before the first error of the testbench's own port checks
(``op_ready fell on a clock edge of source 0``). The sign-off command's
fault check plants the patch in a copy and runs ``make bench-run
TEST=switch``, which must fail with ``quiet check: wl_quiet``. The same
change on the ``clk_cl`` branch, tried once by hand and not kept, was caught
by ``quiet_cl_shut`` and ``quiet_cl_edge`` in ``+test=switch_stress``, which
is the only run that switches to ``clk_cl`` twice.

The sign-off's gate-level runs (``--only gatesim``, every run on the
synthesized and the final netlist) and its mutants (30 of 30, 19 of 20 in
control logic) still pass with the changed testbench.

Switch with the layout's delays
-------------------------------

The zero-delay runs can't show a glitch that the cells and wires make at the
merge gate. ``make switch-delays`` therefore runs ``+test=switch`` on the
final netlist with the final layout's delays, once with the slow corner's
delays (SS) and once with the fast corner's (FF). The timer writes one SDF
file per corner from the final database and its extracted parasitics, with
only the clocks defined, so that no case analysis drops the arcs of the
branch that is off. The whole bench runs on the whole netlist, and nothing
is cut.

- The simulator applied every IOPATH entry (1,042,017 at SS) to all 63,007
  cells, and 210,118 of 210,202 INTERCONNECT entries. The 84 left over are
  the wires into the block's own output pins, 0.01 ps each.
- It annotated all 477,040 timing checks, but a check with a negative limit
  is applied on delayed copies of the cell's pins. At SS 59,217 checks
  (42,573 at FF) share a copy that is delayed further than their own limit
  needs, and 11,303 cannot be met together with the other checks of their
  pin. What these leave unchecked was measured, as described under timing
  checks with negative limits below.
- The kit's clock gate model with its timing is used, and the memories are
  the models of ``sim/``, timed at their pins from the SDF file.
- The run starts the flops from random values, as the sign-off command's
  netlist runs do, because a netlist started from unknown values keeps its
  core stuck. The kit's flop tables in the run's copy of the cell models keep
  a flop's state while its clock is unknown at power-on.
- The testbench credits a port edge to a clock edge at the same instant,
  which holds at zero delay only. Its errors of that kind (5 at SS, 4 at FF)
  are left to a probe (``tests/switch/bbrx_switch_probe.sv``), which checks
  the same port rules against the clock edges at the two port registers.
  Any other testbench error fails the run.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
     - Limit
   * - Switch time, ``clk_wl`` to ``clk_cl``
     - 6.783 ns
     - 5.301 ns
     - 7.812 ns
   * - Switch time, ``clk_cl`` to ``clk_wl``
     - 6.249 ns
     - 6.430 ns
     - 7.812 ns
   * - Symbol halves compared with the model, mismatches
     - 2,022, 0
     - 2,036, 0
     - no mismatch
   * - Insertion from the ``clk_wl`` pin to ``op_ready_q``
     - 213 ps
     - 130 ps
     - 350 ps

The shortest phases of ``clk_core`` are given in picoseconds as high / low,
on the running clock and across each switch.

.. list-table::
   :header-rows: 1

   * - Pin
     - SS, ``clk_wl`` running
     - SS, across the switches
     - FF, ``clk_wl`` running
     - FF, across the switches
   * - merge gate output
     - 479 / 431
     - 479 / 431
     - 466 / 444
     - 466 / 444
   * - ``op_ready_q`` clock pin
     - 489 / 421
     - 489 / 421
     - 475 / 435
     - 475 / 435
   * - ``sym_valid_q`` clock pin
     - 488 / 422
     - 488 / 422
     - 474 / 436
     - 474 / 436

No phase across a switch is shorter than the same pin's phase on the running
clock, which is what the probe asserts, so the switch makes no glitch with
the layout's delays. Every low phase of a running clock, however, is shorter
than half the ``clk_wl`` period at these pins, by 23.5 ps at the merge gate
and 33.5 ps at the port registers at SS. The merge gate (OR3x4) rises in
19.5 ps and falls in 42.8 ps at SS, and the tree adds about 10 ps more of the
same. A real gate fed a clock of exactly 50% duty cycle can't keep both
phases at half the period, so the limit of the requirements holds in the
zero-delay runs only, and at the gate level we judge the switch against the
running clock. The narrowing itself is judged by the timer's pulse width
check in ``make paths``: the narrowest low pulse at any clock pin is
410.6 ps at SS against 69.0 ps that the cell needs.

A planted delay file (``make switch-fault``) holds the enable of the
``clk_wl`` branch's gate 4 ns late. The run then fails with a low phase of
155 ps at the merge gate, against the running clock's 431 ps, and with ports
quiet for only 4 ``clk_core`` edges. The sign-off command's fault check
repeats this on every run. The testbench's own model compare did not catch
that fault, so the probe is what guards it.

Timing checks with negative limits
----------------------------------

The kit's flops and clock gates store from delayed copies of their data and
clock pins, and the simulator delays these copies so that setup and hold
limits below zero can be checked (IEEE 1800, section 31.9). Each copy has
one delay for a rising and one for a falling edge, and serves every check
of its pin and edge, the unconditional one and those under a condition of
the other pins. The most negative hold sets the delay, so the other checks
of that pin and edge sit on a copy delayed further than their own limit
needs. The simulator's summary counts these, and we call them looser. Where
the checks of one pin cannot all be met by one delay, the simulator counts
the check as infeasible and raises its negative hold to zero.

We classified the simulator's counts by annotating each group of registers
alone, and each data pin and edge of a group alone, from the run's SDF
file and reading back its summary. The groups add up exactly to the counts
of the switch run at both corners. The memories have no negative limits
and take no part.

To see what the checks leave unchecked we swept every data pin of every
kit register against its clock, from 100 ps before to 100 ps after the
edge in 1 ps steps, under each condition of the other pins, with the
run's own timing checks, and compared the flagged offsets with each
check's window of the SDF file. A point within 1 ps of a limit is left
out, because the simulator's 1 ps grid rounds the limits.

.. list-table::
   :header-rows: 1

   * - Class
     - Kind
     - Count SS / FF
     - What it leaves unchecked
     - How it is covered
   * - Scan flops, SDFHx1 and SDFHx2 (11,251)
     - looser
     - 58,937 / 42,437
     - nothing
     - swept windows flagged in full
   * - Scan flops
     - infeasible
     - 11,251 / 11,251
     - nothing, the window is wider
     - swept windows flagged in full
   * - Synchronizer stages on scan flops (50)
     - looser, infeasible
     - 270 / 132, 50 / 50
     - nothing
     - swept windows flagged in full
   * - Port registers ``op_ready_q``, ``sym_valid_q``
     - looser
     - 10 / 4
     - nothing
     - swept windows flagged in full, and the timer meets D and SI
   * - Port registers
     - infeasible
     - 2 / 2
     - nothing, the window is wider
     - swept windows flagged in full; SE is held in every mode and in the run
   * - Switch flops (15) and synchronizers (12), DFFHQNx1, and switch clock
       gates (3), ICGx2
     - none
     - 0 / 0
     - nothing
     - swept windows flagged in full, and the timer meets every pin that moves
   * - Other clock gates (35), ICGx2, and reset synchronizers (10),
       DFFASRHQNx1
     - none
     - 0 / 0
     - nothing
     - swept windows flagged in full

The looser checks are the negative holds of the rising D, SE and SI edges,
and a few falling ones, that share their copy with a more negative hold of
the same pin under another condition. Annotated pin by pin at SS, the scan
flops give 22,054 on the rising D edge, 20,060 on the rising SE edge,
20,339 on the rising SI edge and under 600 on each falling edge. These
counts add up to more than the whole group, because the pins also share the
delayed clock. From the SDF limits the copy is delayed further than a
looser check needs by 2.5 ps on D, 16.3 ps on SE and 1.7 ps on SI at the
median at SS (at most 22.4 ps), and by 2.3, 8.9 and 2.0 ps at FF. The
check's window moves with the copy, so the window itself stays at the
SDF limits, which is what the sweep shows.

The infeasible check is one per scan flop, on the scan enable under D high
and SI low. At ``op_ready_q`` its falling edge has a hold of -59.0 ps, which
needs the SE copy delayed by more than the 28.5 ps setup of the falling
edge under D low and SI high allows. With its hold raised to zero the check
flags from its setup to the clock edge, so it flags more than its window,
never less. The sweep found such extra flags on SE under D high and SI low
only, up to 26 ps beyond every window at SS and 8 ps at FF. The scan enable
is held low for the whole switch run, so they cannot fire there.

.. list-table::
   :header-rows: 1

   * - Sweep of every kit register (11,378)
     - SS
     - FF
   * - Points of a check's window that it did not flag
     - 0
     - 0
   * - Registers with flags beyond every window (SE under D high, SI low)
     - 1,222 rising, 556 falling
     - 2,738 rising, 1 falling

The checks of the switch and of the port registers are timed a second time
by the timer. Every input pin of the 32 registers that is not a clock pin
is reported in each mode at SS and FF, on the extracted parasitics of the
hand-off views and again on the run's own SDF file. The worst slacks over
the modes on the extracted parasitics were as follows (ps).

.. list-table::
   :header-rows: 1

   * - Pin
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``op_ready_q`` D
     - 91.0
     - 313.5
     - 92.9
     - 34.6
   * - ``op_ready_q`` SI
     - 750.9
     - 819.4
     - 65.7
     - 22.2
   * - ``sym_valid_q`` D
     - 88.0
     - 266.9
     - 87.2
     - 26.7
   * - ``sym_valid_q`` SI
     - 657.1
     - 777.3
     - 95.1
     - 37.0
   * - ``u_gate_wl`` ENA
     - 571.0
     - 721.0
     - 208.6
     - 102.9
   * - ``u_gate_cl`` ENA
     - 975.0
     - 1,115.7
     - 187.4
     - 93.2
   * - Switch flops and synchronizers, worst D
     - 558.1
     - 729.1
     - 49.0
     - 16.6

On the run's own SDF file the worst slacks of this table differ by at most
10 ps. SE of both port registers, SE of the three switch clock gates and
ENA of ``u_gate_scan`` are constant in every mode, and the first stages of the
switch's synchronizers have no hold check, as their crossings are bounded.

``make switch-delays`` prints the classification and times the 32 registers
on the run's SDF file in every mode, which adds about a minute a corner. It
fails where a watched pin misses setup or hold, or where a group of the
switch or the port registers has a looser or infeasible check on a pin that
moves and that the timer does not meet. On the release database both
corners passed. Two bad inputs were tried:

- The planted fault of the WLAN gate's enable, 4 ns late, fails the timer
  at ``u_gate_wl`` ENA with a setup slack of -3,618 ps in both functional
  modes, beside the probe's errors.
- A copy of the SS delays in which the setup limits of D at both port
  registers and of ENA at ``u_gate_wl`` were raised to 800 ps, tried by hand
  and not kept. The simulator flagged 2,537 setup violations at
  ``op_ready_q``, 622 at ``sym_valid_q`` and 2 at ``u_gate_wl``, and the timer
  gave -676 and -680 ps at the port registers in wlan. Both failed the run.

The sweep was also seen to fail. With the rising D check taken out of a
copy of the flop model that the switch uses, all 27 switch flops and
synchronizers were reported with 8 to 15 ps of their rising D window
unchecked.

Commands
--------

- Four-state simulator, every run with the quiet port checker:
  ``make bench-runs`` (logs in ``build/bench/NAME.log``).
- Sign-off bench, Verilator, every run of design.json, and the planted
  faults: the sign-off command in ``make signoff``.
- Switch with the layout's delays: ``make switch-delays`` (logs in
  ``build/switch/switch_slow.log`` and ``switch_fast.log``).
- Clock gate enables and pulse widths: ``make paths``.
- Classification of the checks with negative limits and the timing of the
  switch and port registers: part of ``make switch-delays`` (tables in the
  run folder, ``sharing_CORNER.tsv`` and ``registers_MODE_CORNER.tsv``).
- Sweep of the check windows of every kit register, about 10 minutes a
  corner: ``tools/delay_windows.py`` on the run's SDF file and cell models.

Not checked
-----------

- The sign-off bench runs neither the quiet port assertions nor the phase
  measurement, because it refuses a bench that reaches inside the design.
- The netlists have no switch module, so the gate-level runs carry neither,
  and the run with delays measures phases with its own probe.
- The run with delays switches once each way, in ``+test=switch`` only.
  The stress cases ran at zero delay only.
- The timer never times the scan enable into the port registers, because
  every mode holds it by case analysis. Their SE checks, one of them
  infeasible, rest on the sweep and on the testbench holding ``scan_en``
  low.
- The sweep steps 1 ps and leaves out the 1 ps next to each limit. It is
  not part of ``make switch-delays``.
