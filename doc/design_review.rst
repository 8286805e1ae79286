BBRX design review
==================

The plan of BBRX was reviewed against the requirements before design work
began. The review worked concrete cases through the plan and recomputed its
budgets, and it kept only faults that it could show with a failing case. Its
findings are grouped by ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). The plan was fixed as stated below, and
*BBRX specification* is the fixed plan.

Findings P1 to P5 came later, from reading the plan against the requirements.
They are settled in *BBRX interface*. Findings D1 to D5 came from the same
kind of review of the derivative ``bbrx24`` (``TAPS`` = 24), before its
outline was fixed. Findings E1 to E5 came from the review of ECO 1, which
adds the HWCFG register to the routed layouts of release 1.1. E2 was checked
and is not a fault. Findings R1 to R5 came from the review of revision 2 of
``bbrx24``, a new base-layer layout with a balanced clock merge, HWCFG and
spare cells on the footprint of ``bbrx24``. Findings F1 to F3 are the faults
that release 2.1 repairs, found in simulation of the RTL of both delivered
levels, and the repair of F1 changes the reset release of the clock switch.

The last column names the testbench run (by its ``+test=`` plusarg) or the
flow run that covers each finding, with its result. Every testbench run
passes on the RTL in the sign-off command's bench check, from a zero start,
and in the simulator from random and all-ones starts, and on the synthesized and
final netlists in the sign-off command's gatesim check. A later change to
the architecture gets the same review.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 36 20

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - O1
     - A load from halfword 16r + 5 spans words 8r + 2 to 8r + 10. With one
       row address for all banks, lanes 11 to 15 read row r instead of
       r + 1, and bank 2 would have to give both rows in one cycle.
     - high
     - Each bank gets its own row, the next row for banks below the start
       word. A carry register keeps the split bank's upper word, so an ascending
       row stream loads once per cycle at any offset. Any other odd-offset
       load takes one extra cycle.
     - ``+test=random_ops`` (passes)
   * - O2
     - Passes that only moved the sample phase within one window repeated
       the previous interval's work (8 new of 25). A cellular interval of 50
       cycles could not be filled from 32 combinations, and the long-code
       accumulators reached under 3% of alignments.
     - high
     - A pass is one code phase at the newest alignment. The code register
       holds ``TAPS`` + 49 chips and pass p uses chips p to p + ``TAPS`` -
       1, so no two passes repeat. Pass counts of 25 and 50, and dwell
       accumulators for long codes.
     - ``+test=workload``, ``+test=workload_cell``, ``+test=acquire_wlan``,
       ``+test=acquire_cell`` (passes)
   * - O3
     - With every WLAN cycle used, a switch to ``clk_cl`` while 44 MS/s
       still arrive fills the 64-entry FIFO in 4.8 us, and it never drains.
     - medium
     - Passes start when a sample arrives and the rest of the interval is
       cut when samples wait. Cuts are counted, and the model cuts alike.
       Switch runs use a pass count that both clocks sustain. P4 later
       changed when a cut happens.
     - ``+test=switch`` (passes)
   * - L3
     - A full FIFO had no defined behaviour, so samples could be lost without
       a trace.
     - medium
     - A sample that finds the FIFO full is dropped and sets a sticky
       overflow flag.
     - ``+test=overflow`` (passes)
   * - O4
     - A complete store row could wait up to 100 cycles, so a sequencer
       pacing itself by sample count loads last lap's data. The store unit
       could also overwrite unread rows while the datapath is stalled.
     - medium
     - A row is written within 8 cycles, with a forced one-cycle hold only
       then. The committed-row count is a status register and a ``WAIT``
       condition, and an overrun flag is set against the rows that the
       sequencer has released. Both orders are given in *BBRX interface*.
     - ``+test=workload`` (store writing, no stall), ``+test=overflow``
       (overrun) (passes)
   * - L1
     - A second select write 4 ns after the first reaches the switch while
       the new branch is turning on. Both branches pulse and ``clk_core``
       shows a phase of tens of picoseconds. ``hresetn`` clearing the select
       register does the same.
     - high
     - The switch takes a new select only when idle, and a write during a
       switch is held. The applied select lives in the switch with a busy
       bit. ``hresetn`` never starts a switch, and ``core_rst_n`` turns both
       branches off in their own domains.
     - ``+test=switch_stress`` (passes), and ``make switch-delays``, the
       switch on the final netlist with the layout's delays at SS and FF
       (passes, no phase shorter than the running clock's)
   * - L2
     - During a switch ``clk_core`` stops for 1.8 to 3.9 ns while
       ``op_ready`` and ``sym_valid`` keep their values, so neighbours on
       their own clocks duplicate a symbol or lose an operation. A core reset
       with the clock stopped does the same.
     - high
     - Both ports go quiet around every switch, from the old source's last
       edge to the 8th edge of the new one. The core reset forces them low
       without a clock.
     - ``+test=switch``, ``+test=switch_stress``, ``+test=resets`` (passes),
       with the quiet port assertions of ``make bench-runs`` (pass, and fail
       on a planted fault)
   * - L4
     - After ``smp_rst_n`` alone the delay line still holds 95 old instants,
       and an armed trigger can sync across the gap. At power-on the unknown
       delay line reaches the trigger. A short core reset leaves the FIFO
       pointers offset.
     - medium
     - Each FIFO side is held empty until the other acknowledges its reset.
       After a core or sample reset or an overflow the trigger stays
       disarmed and the accumulators clear until 4·``TAPS`` new samples have
       entered.
     - ``+test=resets``, four-state reset simulation (both pass)
   * - L5
     - Release synchronizers on ``hresetn`` and ``smp_rst_n`` keep the logic
       in reset for two more edges, so an AHB transfer or a sample in the
       first cycle after the reset is lost.
     - medium
     - The senders release both in step with their clocks, so they are used
       as synchronous resets and timed as port inputs. Only ``core_rst_n``
       has release synchronizers.
     - ``+test=resets`` (passes)
   * - B1
     - Pin to root through an ICG, an OR and a separate test mux costs 75 to
       120 ps at SS, and an ASAP7 tree of this size 260 to 300 ps, so 350 ps
       fails. Asking for SLVT first for the tree also makes flops SLVT and
       breaks the 32% limit.
     - high
     - Insertion is split into 70 ps pin to root (test mux merged into the
       switch's output gate, SLVT cells beside the pins), 250 ps of tree
       (SLVT clock buffers only, M5 and M6 with a non-default rule) and
       30 ps for derates.
     - first clock-tree run with the insertion, skew and mode-match script,
       SLVT share script (first clock tree: insertion at most 276.7 ps at
       SS; final database, third pass: insertion at most 248.7 ps at SS,
       pin to root 42.6 ps, tree 194.3 ps, skew 28.2 ps, modes within
       1.5 ps at every port register, SLVT 8.3%)
   * - B2
     - The stage budget of 820 ps counted the registers as logic. With the
       scan flop's clock-to-output and setup and the derates it is about
       700 ps (620 ps between distant branches), and a one-stage 8x8
       multiplier misses it.
     - high
     - Budget restated. The multiplier takes two stages ahead of the
       single-cycle accumulate.
     - placed timing at SS (first placement: WNS +28.5 ps in wlan, +312 ps
       in cellular; routed and extracted, third pass: +42.7 ps and
       +262.4 ps)
   * - B3
     - The south-east quarter was given 24,300 cells and the FIFO, 61% local
       utilization for the most wire-dense logic. Macro area came from
       Liberty (2,981 um²) instead of the LEF outlines (3,043 um²), and the
       taps were left out.
     - medium
     - Only the ingest and the matched filter stay in that quarter, with
       room to spill west under the lower bank row. Trigger and store move
       beside the memory. Region areas are stated, and the outline uses the
       LEF areas and the taps.
     - floorplan check script in CI, first placement's density map
       (passes in CI; first placement at 50.9% over the L core, final
       database 52.5%)
   * - B4
     - Fed over the whole M9 pins, the drop reads under 1% and proves
       nothing. Fed at one bump-sized point at about 1.5 W/mm², it reads
       about 2.9%.
     - medium
     - Sign-off is fed at 16 um patches on the M9 straps, each rail on a
       50 um grid. The 2% is not shared with a parent level, because the
       block is flat and holds the whole path from bump to cell.
     - sign-off's ir check with the stated ``power.sources`` (1.65% VDD,
       1.70% VSS, in the whole sign-off run of the third pass)
   * - P1
     - A 65-chip cellular code peaks in several passes, pass p 4p samples
       after pass 0. Counting the store delay from the peak's sample index
       moves the stored block by up to 196 samples with whichever pass won.
     - medium
     - The sync index is the peak index less 4 x code phase, and the delay
       counts from it. A delay of W + 4P + 8 or more is never late.
     - ``+test=acquire_cell`` (passes)
   * - P2
     - A write that lands between two odd-offset loads of a stream leaves
       the old word in the carry register, and the second load returns it.
     - high
     - Every memory write, by a ``STORE`` or a store-unit row, clears the
       carry register.
     - ``+test=random_ops`` (passes)
   * - P3
     - The applied clock select had no defined power-on value, since it must
       survive a core reset and ``hresetn`` never starts a switch.
     - high
     - It returns to ``clk_wl`` only when ``hresetn`` and ``core_rst_n`` are
       asserted together for at least 3 ``hclk`` cycles, as at power-on. A
       reset of one domain alone keeps it.
     - ``+test=switch_stress``, four-state reset simulation (both pass)
   * - P4
     - The FIFO's synchronizer makes sample intervals of 24 and 26 cycles.
       Cutting whenever one sample waits loses pass 24, and with it the
       second dwell segment.
     - medium
     - Passes are cut only when two or more samples wait.
     - ``+test=jitter`` (passes)
   * - P5
     - After a reset of one domain alone, the core-side configuration copy
       and the register file disagree.
     - medium
     - An update starts by itself after either reset ends. After a core
       reset ``op_ready`` stays low and the trigger idle until it lands.
     - ``+test=resets`` (passes)
   * - D1
     - The arm sweep of ``acquire_wlan`` uses ``TAPS``/2 passes with the arm
       written at a fixed time. At 24 taps (12 passes) the arm lands about 4
       cycles before the last pass, so trial 0 syncs on phase 7 or 8 and the
       check for ``passes`` + 1 fails. The sweep had only run at 16.
     - high
     - Every bench run is checked at 24 taps, and a run whose timing was
       worked out at 16 is reworked so that it tests the same case at either
       size, never loosened.
     - all eleven bench runs at ``TAPS`` 24, bit-exact to the model, in the
       sign-off of ``bbrx24`` (pass at ``TAPS`` 16 and 24 in the sign-off bench and in four-state
       simulation; the sweep's first arm lands 4 cycles after the last pass
       at either size)
   * - D2
     - At 24 taps a three-segment dwell sums 72 terms of up to 1024, so its
       square reaches 5.4e9, above 2^32. The bench's three-segment dwell used
       amplitude 100, coverage excluded the saturating line as needing 22
       taps or more, and the model's saturation was never compared with the
       RTL.
     - medium
     - The saturation is driven at 24 taps (three segments at a large
       amplitude, checking peak magnitude, peak information and sync index),
       and the exclusion is left out of the configuration of ``bbrx24``.
     - a three-segment dwell at full amplitude in ``+test=acquire_cell``,
       coverage of ``bbrx24`` without the exclusion (at 24 taps the peak reads ``0xFFFFFFFF`` at phase 48 as in the
       model, and at 16 it stays below 2^32; branch coverage of ``bbrx24``
       100% without the exclusion; an RTL copy that wraps instead of
       saturating fails the run)
   * - D3
     - The IR estimate scaled the VSS worst (in the bank block) by the
       block-average 7%. The VDD worst (1.65%) is at the FIFO macro in the
       south-east quarter with two VDD bumps, where the matched filter grows
       by about 23% in cells and its trees by half, so the local drop can
       pass 2%.
     - medium
     - The drop is estimated from the power of ``bbrx`` by unit before the
       outline is fixed, and the grid over that quarter is made denser if it
       nears 2%.
     - estimate in the outline's run record (1.75% VDD in the quarter, grid
       kept), then the ir check of the ``bbrx24`` sign-off with the stated
       sources (1.85% VDD at the FIFO macro, 1.60% VSS, first whole run)
   * - D4
     - Sizing the outline for 53% at first placement ends near 54.7% on the
       final layout, since release 1.0 grew from 50.9% placed to 52.5% final.
     - medium
     - Size for 53% final, about 51.3% at placement.
     - the floorplan check on the final DEF of ``bbrx24`` (51.6% placed,
       52.9% final over an L core of 25,825.6 um², outline 230.904 x
       153.9 um)
   * - D5
     - The named timing fixes (a carry-save second stage in the shared
       correlator, SLVT in the shared repair script, a pipeline stage) would
       change the netlist and DEF of ``bbrx``, which release 1.0 fixes.
     - medium
     - Changes for the derivative alone go into flow settings that only
       ``bbrx24`` reads or RTL that only ``TAPS`` above 16 elaborates. None
       was needed: the second tree stage kept +46.0 ps at placement.
     - ``bbrx`` rebuilt with the shared scripts: the synthesized netlist and
       the final DEF have the sha256 of release 1.0 (from a clean clone: synthesized netlist and final DEF equal to
       release 1.0's by sha256)
   * - E1
     - Resynthesizing the read path would sweep gates that fed only the
       changed ``hrdata`` bits and remove start cells, which the frozen
       placement forbids, and rewiring a new cone to the port net would drop
       the port buffer that the electrical check asks for.
     - high
     - The ECO only adds cells. Each ``hrdata`` bit that HWCFG sets takes an
       OR gate (AND-OR for the revision bits 8 to 11) with the decoded HWCFG
       read in front of its existing port buffer, and the goal on removed
       cells is zero.
     - the frozen, electrical and equiv checks of ``bbrx_eco1`` and
       ``bbrx24_eco1`` (no start cell removed, moved or resized, 14 and 15
       cells added, port buffers kept), and the patched RTL proved equal to
       each final netlist (670 of 670 points; runs/eco_1)
   * - E2
     - The lock rule seemed to ask for a locked limits file of each ECO
       level's own, so the lock check would fail.
     - none
     - Not a fault. A configuration of another name that includes the base
       configuration's locked limits passes the lock check.
     - the lock check of each ECO level in CI and in its sign-off (1 of 1
       items, with ``bbrx24.limits.toml`` and its outline goal)
   * - E3
     - The DRC deck checks about a fifth of the windows in a run, so the
       ECO's shapes (the AHB slave, the west-edge ``hrdata`` buffers and the
       rerouted nets) would each be checked with about 20% chance, and the
       window draws of release 1.1 were made on the old shapes.
     - medium
     - The windows that the ECO's cells and its new and rerouted nets reach
       are listed, and further seeds are drawn until each has been checked.
     - ``make eco-windows`` on each ECO layout: the 25 windows that the ECO
       reaches in ``bbrx_eco1`` checked by 6 draws, the 40 of
       ``bbrx24_eco1`` by 7, 0 violations in every draw (runs/drc_windows)
   * - E4
     - Two more full benches and early checks on routed ECO databases would
       take CI to 45 to 60 minutes.
     - medium
     - CI runs the ECO levels' lock, design and bench checks and the early
       check on the resynthesized patched netlist. Their routing and every
       other check stay in ``make signoff``.
     - a timed ``make test`` on a clean clone: 17 steps passed in 31 min on a
       machine shared with a whole sign-off and three DRC draws, the three
       groups side by side (an earlier clean-clone run took 19 min 24 s), and
       in 12 min 38 s on a clean clone of the release 1.2 records with an
       empty ``HOME`` and no other run on the machine; with revision 2's
       group added, 22 steps in 16 min 0 s on a clean clone beside a whole
       layout and sign-off
   * - E5
     - The testbench counts 0x04C among its unused addresses and expects
       zero there in ``random_ops``, so the patched design fails the bench at
       both sizes. A read in every reset cannot hold for ``hresetn``, since
       the port takes no transfer then.
     - high
     - The unused entry moves to 0x050. HWCFG joins the read-only checks and
       is read during the core and sample resets and in the first cycle after
       each of the three resets.
     - ``random_ops`` and ``resets`` of both ECO levels in four-state
       simulation and in the sign-off's bench (18 of 18), and the fault
       ``hwcfg_wrong_taps`` that the bench catches (runs/eco_1)
   * - R1
     - A NOR3 merge followed by a NOR3 with one input used still falls late,
       because the second stage sees the first stage's slow rising slew on
       one edge only: a NOR3x1 pair with a BUFx6f root was worked out at
       2 ps late at SS, a low phase of 452.4 ps.
     - high
     - The match is tuned, not assumed: sizes, input pin, root buffer and
       the load between the stages are searched together at SS, TT and FF on
       the released database, each structure tried is a recorded attempt,
       and after three the best one goes into the layout, listed as a miss
       if it misses.
     - four attempts in runs/merge_attempts (the fourth because the best
       point of the third put the port registers 30 ps late), and the
       clock-edge report on the final database of ``bbrx24_rev2``: fall
       less rise -0.81, -0.45 and +0.63 ps at SS, TT and FF, shortest merge
       phase 453.74 ps, a miss of 0.81 ps listed in ``signoff/pending``
   * - R2
     - The switch run with the layout's delays rounds every delay and the
       source to 1 ps, so it cannot resolve a match under a picosecond: a
       matched merge can read 454 ps and fail, and a 0.9 ps mismatch can round
       away.
     - high
     - The edge match is judged on the timer's clock-edge report at 0.01 ps,
       and the switch run with delays is repeated on a 1 fs grid with an
       exact 909.091 ps source, at the merge output and at the port
       registers.
     - ``make switch-fine`` on ``bbrx24_rev2`` at SS and FF: merge output
       453.628 ps high at SS and 453.918 ps low at FF, port registers down to
       447.775 ps, bit exact, 0 timing checks missed (runs/release_2_0); the
       1 ps runs read 454 and 455 ps there
   * - R3
     - The kit has no scan flop with a reset, a spare scan flop with a tied
       clock counts as an unclocked register in the flow's setup check, and
       the floorplan check fails a scan flop on no chain.
     - medium
     - The spare flop is the kit's SDFHx1 without reset, clocked from the
       nearest ``clk_core`` leaf, with D, SI and SE tied, and the floorplan
       check names the spare flops as off-chain with the reason.
     - the flow's setup check and the floorplan check on ``bbrx24_rev2``
       (20 groups of 14 cells, every spare flop off-chain and on a leaf of
       the core tree), and the fault ``unfixed_spare`` that the floorplan
       check catches
   * - R4
     - Putting HWCFG into the shared ``rtl/``, ``sim/`` and ``tb/`` files
       breaks the ECO patches, so the ECO levels would no longer rebuild and
       CI's ECO benches would fail.
     - medium
     - The revision applies the same ``eco/`` patches with revision 2, and
       its own patches, to its own copy of the sources. The shared files and
       the released patches stay as they are.
     - CI's ECO benches, and ``bbrx``, ``bbrx24``, ``bbrx_eco1`` and
       ``bbrx24_eco1`` rebuilt from a clean clone to their released final
       DEFs byte for byte (2e30b22e..., 3e2bf711..., d1a887c6...,
       92bc521e...)
   * - R5
     - The neighbours balance their clocks to the mean port-register latency
       that the integration notes publish for ``bbrx24``, and an extra merge
       stage, a new tree and another root move it by 10 to 25 ps, while only
       insertion and the mode match are checked.
     - medium
     - The revision keeps the mean port-register latency within 10 ps of the
       published figures at every corner, and publishes its own.
     - the clock check of ``bbrx24_rev2`` against 230.1, 176.1 and 147.3 ps:
       +4.1, +2.8 and +3.1 ps (``wlan``), +7.5, +5.4 and +5.2 ps
       (``cellular``) at SS, TT and FF on the layout of release 2.1, with
       SLVT leaves and larger leaves and leaf drivers at the port registers
       (runs/bbrx24_rev2, runs/release_2_1); it fails on the planted fault
       ``delayed_clock_root``
   * - F1
     - A core reset of 2.3 to 2.8 ``hclk`` cycles inside a long ``hresetn``
       moves the applied select after the ``clk_cl`` branch has restarted on
       the old one, both branches turn on, and ``clk_core`` has a 423 ps low
       phase.
     - high
     - The branches leave the core reset one ``hclk`` edge after the bus
       side's synchronized copy rises (``branch_run``), so a power-on select
       has settled before either restarts. ``hclk`` must run for the core to
       leave reset.
     - ``core_reset_overlap`` in ``edge_cases``: 7 of 24 resets failed on
       release 2.0, none now (runs/repairs_2_1)
   * - F2
     - An arm that lands while pass results flow opens a window on results
       judged with the THR1 of before the arm.
     - medium
     - The trigger drops the results of the arm's cycle as well as those of
       the cycle before.
     - ``arm_stop_threshold`` in ``edge_cases`` (19 of 25 tries synced on
       release 2.0, none now) and the arm sweep of ``acquire_wlan``
   * - F3
     - A DELAY of 32,768 or more counts as late, and a window of 32,768
       intervals or more makes a late store wait for the index to wrap.
     - medium
     - The store unit counts the samples since the sync index in 17 bits,
       from the trigger's exact lag.
     - ``store_late_range`` in ``edge_cases`` (every case failed on release
       2.0 at 16 taps)
