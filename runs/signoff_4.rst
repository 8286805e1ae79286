Fourth pass: closure under the frozen outline
=============================================

This pass holds the sign-off of the third pass (runs/signoff_3) under the
specification's new goals and closes the weaknesses that its record listed.
The RTL, the constraints and the layout scripts did not change, and every
clean build in this pass gave the final DEF of the third pass byte for byte.
What changed is what the sign-off reads and what ``make signoff`` runs:

- The locked limits gained three goals: ``die_area_um2`` at most 33,320 um2
  (the frozen outline), and at least 1.0 vector operations and 2.0
  correlations per core cycle in the cellular workload.
- ``make signoff`` now also runs the proof from the RTL to the stitched
  netlist, ``make equivalence-final`` (the final netlist against the
  stitched one), ``make paths`` (worst paths and the slack of each
  interface), ``make switch-delays`` (the switch on the final netlist with
  the layout's delays) and ``make bench-runs`` (every bench run with the
  quiet port assertions). The run record on the clock switch gives the
  switch results.
- Four planted faults were added, one for each new check.
- The timing models are written without the flow's port driver. They came
  out byte for byte the same.

Runs
----

The first clean run of this pass (a clone of commit a53d3d1, empty build
folder, 53 min) failed two checks::

    FAIL  lock         1 of 2 items passed, 0 s
            fail files: 1 of 1 locked files are missing or changed: signoff/bbrx.limits.toml
    ERROR faults       9 of 10 items passed, 293 s
            error late_wlan_gate_enable: the command fails without the fault: make[1]: *** [Makefile:279: switch-delays] Error 2
    SIGNOFF FAIL bbrx (not signed off): 28 passed; failed: lock, faults; not applicable: frozen, antenna, rebuilt, levels

The lock check compares the project with the locked folder beside it, and
that clone stood in a folder whose neighbour held an older copy of the
limits. The clone of the release run stands beside the current lock, where
the check passes. The fault failed because its command named a run folder
that only the fault's build makes, so on a clean copy the command failed
too. A run folder without its own delay files now takes the default ones
(commit 16bd35f), and ``--only faults`` then caught all ten faults.

The release run (runs/release_1_0) is the second clean run of this pass and
the one that the figures below come from. Its ``make signoff`` gave::

    PASS  rtl          7 of 7 items passed, 1149 s
            note: not a full proof: 96 of 34599 compare points rest on 20000 random cycles (...)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 348 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

and every project check after it passed on the same database (listed in
runs/release_1_0)::

    equivalence-final: 45992 of 45992 compare points proved in 5 s
    SCAN PASS: 16 chains, 11303 flops, 828 shift cycles at 10 ns
    clock check at SS: pass
    check-floorplan: pass
    RESET PASS: op_ready=1 sym_valid=0 hreadyout=1 hresp=0
    bench-runs: 11 runs, 0 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Third pass
     - This pass
   * - Setup at SS, wlan / cellular / shift
     - +42.7 / +262.4 / +653.5 ps
     - +42.7 / +262.4 / +653.5 ps
   * - Hold, worst (FF, shift, into the FIFO macro)
     - +5.6 ps
     - +5.6 ps
   * - Die area against the frozen outline
     - not a goal
     - 33,319.4 of 33,320 um2
   * - Cellular workload, vector operations / correlations per cycle
     - 1.0 / 2.0, not a goal
     - 1.0 / 2.0
   * - Equivalence, RTL to final netlist
     - 96 to 552 of 34,599 points on random runs
     - proved in full through the stitched netlist
   * - Quiet ports of the switch
     - crossing reason by argument
     - four assertions in all 11 runs, caught on a planted fault
   * - Switch on the final netlist with delays, SS / FF
     - not run
     - switch times 6.78 and 6.25 ns / 5.30 and 6.43 ns, no mismatch
   * - Planted faults caught
     - 6 of 6
     - 10 of 10

Equivalence
-----------

The sign-off's ``rtl`` check compares the final netlist with the RTL without
the synthesis hints and backs the points that its solver leaves open with
64 random runs. On the same final netlist it left 96 points open in one run
and 552 in another (the dwell sums ``u_mf.g_corr[*].u_corr.dwell_*``). In
this pass it left 552 in the first clean run and 96 in the release run. The
first run's line was::

    PASS  rtl          7 of 7 items passed, 1195 s
            note: not a full proof: 552 of 34599 compare points rest on 20000 random cycles (u_mf.g_corr[0].u_corr.dwell_i[10], ...

The open points are all arithmetic: the squarers' multipliers
(``u_dwell_square``, ``u_pass_square``), the correlators' carry-save sum
registers and two bits of one slice multiplier. Synthesis builds these from
trees of full adders. The layout did not make them: the same check on the
stitched DEF, before repair, hold buffers and resizing, left 97 open, 93 of
them the same, and the cone of ``u_mf.g_corr[0].u_dwell_square.high_low_i[10]``
holds the same 137 logic cells in the synthesized, stitched and final
netlists. Which set stays open depends on whether the solver's second pass
ends within its time limit, which it did at 105 s of 120 s on a quiet
machine and did not, we infer, in the runs under load. With the synthesis
hints, the RTL against the final netlist is proved in 28 s, and without
them the proof gives no answer after 762 s.

We therefore prove the chain in two steps that the equivalence checker
decides in full. ``make equivalence`` proves the stitched netlist equal to
the RTL with the synthesis hints, as CI does, and ``make
equivalence-final`` proves the final netlist equal to the stitched one,
register by register, with ``scan_en`` free and the scan outputs compared,
so that the hold buffers in the chains are covered too::

    equivalence-final: 45992 of 45992 compare points proved in 5 s

A copy of the final netlist with one AND2 turned into an OR2 fails it
(planted fault ``final_gate_swapped``), and a hold buffer of a chain turned
into an inverter, tried once by hand, failed it at one point. The sign-off's
``rtl`` check still reports its open points, since it is the command's own.

Worst paths
-----------

``make paths`` times the final database one mode and corner a session, with
extracted parasitics. Its slack is our timer's with the project's
constraints and derates, and reads below the sign-off command's own (wlan
setup +34.2 against +42.7 ps, shift hold +5.3 against +5.6 ps).

.. list-table:: Three worst setup paths at SS
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - Class
     - Startpoint, endpoint
   * - wlan
     - 34.2
     - register to register, 8 cells
     - ``u_mf.g_corr[0].u_corr.window[24]``, ``sum_i[1][14]``
   * - wlan
     - 35.1
     - register to register, 12 cells
     - ``u_mf.g_corr[1].u_corr.window[3]``, ``sum_i[0][1]``
   * - wlan
     - 35.4
     - register to register, 19 cells
     - ``u_slice[14].mac_e3_keep``, ``accumulator[1][22]``
   * - cellular
     - 260.4
     - input port, 12 cells
     - ``sym_ready``, ``u_symout.free_count[3]``
   * - cellular
     - 261.8
     - input port, 12 cells
     - ``sym_ready``, ``u_symout.free_count[4]``
   * - cellular
     - 286.0
     - input port, 10 cells
     - ``sym_ready``, ``u_symout.head[3]``
   * - shift
     - 648.1
     - bounded crossing, 3 cells
     - ``u_clkctl.u_switch.applied``, ``u_sel_wl.stage1``
   * - shift
     - 717.0
     - register to register, 2 cells
     - ``u_clkctl.u_reset_wl.stage2``, ``u_switch.wl_keep``
   * - shift
     - 745.0
     - register to register, 1 cell
     - ``u_clkctl.u_reset_wl.stage1``, ``stage2``

.. list-table:: Three worst hold paths at FF
   :header-rows: 1

   * - Mode
     - Slack (ps)
     - Class
     - Startpoint, endpoint
   * - wlan, cellular
     - 9.0
     - register to register
     - ``u_mf.u_line.entry[6][12]``, ``entry[7][0]``
   * - wlan, cellular
     - 9.5
     - register to register
     - ``u_mf.u_line.entry[6][0]``, ``entry[8][28]``
   * - wlan, cellular
     - 9.5
     - register to register
     - ``u_slice[0].mac_e3_keep``, ``accumulator[1][22]``
   * - shift
     - 5.3
     - input port to macro pin
     - ``smp_b_i[3]``, ``u_ingest.u_fifo.u_ram``
   * - shift
     - 5.3
     - input port to macro pin
     - ``smp_a_q[9]``, ``u_ingest.u_fifo.u_ram``
   * - shift
     - 5.7
     - input port to macro pin
     - ``smp_b_i[0]``, ``u_ingest.u_fifo.u_ram``

The worst slack of each interface in every mode, setup at SS and hold at FF,
is in the integration notes (section Port timing) and in the README. The
three switch clock gates have their enables timed as follows. Case analysis
holds the scan gate's enable in every sign-off mode, so the flow
constraints, which leave ``test_mode`` free, time it.

.. list-table:: Clock gate enables of the switch (ps)
   :header-rows: 1

   * - Gate
     - Timed in
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``u_gate_wl``
     - wlan, cellular
     - 571.0
     - 208.6
     - 721.0
     - 102.9
   * - ``u_gate_cl``
     - wlan, cellular
     - 975.0
     - 187.4
     - 1,115.7
     - 93.2
   * - ``u_gate_scan``
     - flow constraints
     - 5,329.2
     - 276.4
     - 5,493.3
     - 154.8

The narrowest clock pulse at any clock pin is a low phase of 410.6 ps at SS
(``u_slice[12].u_icg``) against 69.0 ps that the cell needs. It counts the
tree's slower falling edges, which the switch run with delays also shows.

Above 1.1 GHz
-------------

A speed grade of 1.2 GHz (833 ps) would take about 76 ps from every wlan
path at SS, and about 1,360 endpoints lie within that margin today, nearly
all register to register: about 970 slice input registers, 190 correlator
sums, 110 slice accumulators and products, and trigger and symbol queue
registers. Wires add at most 1% of their delay. The correlator paths are
only 8 to 12 cells deep, but three or four FAx1 sum outputs cost 90 to
127 ps each, and the slice accumulate paths are 19 to 22 cells with carry
chains of 7 to 11 full adders. We would first give those full-adder chains
SLVT and larger cells, since SLVT is at 8.3% of a 32% limit, and use the
15 to 32 ps of clock skew that the launching registers lose to useful skew.
Next would come a faster adder for the single-cycle accumulate and a copy of
the operand select register ``u_opif.issue_srcb`` for each group of slices,
which now drives all 16. A pipeline stage in the correlator adder tree would
be the last step, because it moves the trigger timing that the
specification states. ``sym_ready`` (+52.2 ps) is the only port within the
margin.

What was not checked
--------------------

- The sign-off command's ``rtl`` check remains a partial proof by its own
  design; the full proof is the project's two-step chain above.
- The quiet port assertions and the clock phase measurement run in the
  four-state simulator only (``make bench-runs``), because the sign-off
  bench refuses a bench that reaches inside the design.
- With the layout's delays every low phase of ``clk_core`` is shorter than
  half the ``clk_wl`` period (431 ps at the merge gate at SS), because the
  merge gate falls slower than it rises. The switch adds no shorter phase,
  and the pulse width check passes, but the 454.5 ps holds in the
  zero-delay runs only (run record on the clock switch).
- The DRC deck runs on a draw of 69 of the die's 345 windows. We ran five
  more draws on the final layout (``--only drc --seed N``, seeds 4 to 8, 7
  to 10 min each), and all passed with 0 violations. Counted later from
  their cuts (DRC window record), the release draw (seed 0) and seeds 2 to 8
  placed 228 different windows; the estimate first written here from the
  windows' extents was about 234. The rest of the die was not checked by
  these draws.
- Both memories have typical timing and power views only, so figures that
  rest on them are estimates.
- Hold is met by 5.6 ps, at FF in shift mode, on the sample port into the
  FIFO macro.
- One control mutant survives, ``~rst_n`` stuck at 0 in
  ``u_slice[8].clock_enable``, which is equivalent in two-state logic.
