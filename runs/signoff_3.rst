Third pass: the whole sign-off on one database
==============================================

This pass ran the sign-off command whole on the database of the second pass
(runs/signoff_2), with nothing rebuilt in between, and then the project's
own checks on the same database. It is the first run in which every group
(function, logic, timing, layout, decks and project) judged one database
after the RTL freeze.

The first run was made with ``--record``. It passed 28 checks and failed
two, gatesim and record, each only because its own row was still in the
pending list::

    FAIL  gatesim      22 of 23 items passed, 1001 s
            fail pending/*: nothing fails under the pending row bbrx:gatesim: remove the row
    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row bbrx:record: remove the row
            note: 20 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL bbrx (not signed off): 28 passed; failed: gatesim, record; not applicable: frozen, antenna, rebuilt, levels

The gate-level runs now pass on the finished testbench, on the synthesized
and on the final netlist, from three random starts and from all ones. We
committed ``runs/signoff.csv``, emptied the pending list and ran
``make signoff`` again. It took 35 min and gave::

    PASS  gatesim      23 of 23 items passed
    PASS  record       1 of 1 items passed
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

We then ran ``make signoff`` once more from a clean clone of the commit
that records this pass, with an empty build folder. It rebuilt every stage
from synthesis to GDS and the hand-off views (about 12 min of stages), gave
the same final DEF byte for byte, and again ended in ``SIGNOFF PASS bbrx: 30
passed``, with every own check passing, in 41 min 30 s in all.

The four checks that do not apply are frozen (no ECO yet), antenna (the kit
has no antenna rules), rebuilt (no view is committed) and levels (the block
is flat).

Figures
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Second pass
     - This pass
   * - Setup at SS, wlan / cellular / shift
     - +42.7 / +262.4 / +653.5 ps
     - +42.7 / +262.4 / +653.5 ps
   * - Hold, worst (FF, shift, into the FIFO macro)
     - +5.6 ps
     - +5.6 ps
   * - Gate-level runs, synthesized and final netlists
     - not run
     - 22 of 22 runs, four starts each
   * - Coverage, lines / branches
     - not run
     - 100% / 100% (5 points excluded with reasons)
   * - Mutants, all / control
     - not run
     - 30 of 30 / 19 of 20
   * - Crossings, structure, faults
     - in runs of their own
     - pass, pass, 6 of 6 faults caught
   * - Static drop, VDD / VSS
     - 1.65% / 1.70%
     - 1.65% / 1.70%
   * - Port skew at SS, worst (scan_clk)
     - 13.3 ps
     - 13.3 ps (3.4 ps on clk_wl and clk_cl)
   * - Power on the workload (TT)
     - not run
     - 62.35 mW (estimate)
   * - DRC, LVS, router violations
     - 0, pass, 0
     - 0, pass, 0

Own checks
----------

``make signoff`` then ran the project's scripts on the final database, all
of which passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
   * - Scan shift, stitched netlist and final netlist
     - 16 chains, 11,303 flops, 0 wrong and 0 unknown bits
     - every chain
   * - Insertion from either pin, SS
     - 247.2 ps wlan, 248.7 ps cellular
     - 350 ps
   * - Pin to root, SS
     - 41.2 ps wlan, 42.6 ps cellular
     - 70 ps
   * - Tree, SS
     - 194.2 ps wlan, 194.3 ps cellular
     - 250 ps
   * - Skew, SS / TT / FF
     - 28.2 / 22.8 / 21.8 ps
     - 80 ps
   * - Mode match at the 167 port registers, SS / TT / FF
     - 1.5 / 1.1 / 1.0 ps
     - 25 ps
   * - SLVT share
     - 8.3% (5,242 of 63,129), no SLVT flop
     - 32%
   * - Utilization over the L core, final
     - 52.5% (cells and taps 9,666.8 um2, macros 3,043.0 um2)
     - 53%
   * - Four-state reset check
     - no unknown control output
     - none

The clock check now extracts the routed database, where the second pass
used wires estimated from the placement. The figures moved by less than
2 ps. Scan shift ran on the final netlist for the first time, through the
3,476 hold buffers of repair.

What was not checked
--------------------

- The equivalence of the final netlist with the RTL rests partly on
  simulation: 552 of 34,599 compare points (dwell sums in the correlators)
  are backed by 64 random runs of 20,000 cycles, not by a proof. Against
  the synthesized netlist every point is proved.
- The DRC deck runs on a draw of 69 of the die's 345 windows of 10 um. Two
  more draws (``--only drc --seed 2`` and ``--seed 3``, 16 and 17 min) also
  passed. We did not count how far the three draws overlap, so part of the
  die may still be unchecked. In each draw about 50,000 markers lay in 16
  rules that stock blocks also break, and these were not judged.
- Both memories have typical timing and power views only, so their timing
  at SS and FF, the power and the drop are estimates.
- The power comes from a run without cell delays, so glitch power is left
  out.
- One control mutant survives: ``~rst_n`` stuck at 0 in a slice's clock
  enable. In two-state logic it changes nothing, since each of the slice's
  valid bits enables the clock that clears it. The term matters only from an
  unknown start, which the mutant runs, in two states, can't show.
- Hold at FF is met by 5.6 ps, on the sample port into the FIFO macro in
  shift mode.
