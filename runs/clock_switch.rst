Clock switch during the workload
================================

The core clock is switched by ``u_clkctl.u_switch``, which gates each
synthesizer clock with its own ICG and merges the gated clocks in one gate.
``op_ready`` and ``sym_valid`` go quiet on ``core_quiet`` before the old
branch stops and come back at the 8th edge of the new source. This record
holds the switch runs of the testbench on the frozen RTL, in Verilator (the
sign-off bench) and in the four-state simulator.

Conditions
----------

``+test=switch`` runs the WLAN workload and switches once each way in the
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

- The simulator applied every IOPATH entry (1,042,017 at SS) and every
  timing check (477,040) to all 63,007 cells, and 210,118 of 210,202
  INTERCONNECT entries. The 84 left over are the wires into the block's own
  output pins, 0.01 ps each.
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

Commands
--------

- Four-state simulator, every run with the quiet port checker:
  ``make bench-runs`` (logs in ``build/bench/NAME.log``).
- Sign-off bench, Verilator, every run of design.json, and the planted
  faults: the sign-off command in ``make signoff``.
- Switch with the layout's delays: ``make switch-delays`` (logs in
  ``build/switch/switch_slow.log`` and ``switch_fast.log``).
- Clock gate enables and pulse widths: ``make paths``.

Not checked
-----------

- The sign-off bench runs neither the quiet port assertions nor the phase
  measurement, because it refuses a bench that reaches inside the design.
- The netlists have no switch module, so the gate-level runs carry neither,
  and the run with delays measures phases with its own probe.
- The run with delays switches once each way, in ``+test=switch`` only.
  The stress cases ran at zero delay only.
