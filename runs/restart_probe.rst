First sample after a core reset with the sample-side reset also low
====================================================================

*BBRX interface*, section Resets, gives the first sample taken after a core
reset in which ``smp_rst_n`` is also low as edge max(H, j + 1), where j is
the edge after which ``smp_rst_n`` rises. Edges are the rising ``clk_smp``
edges counted from the rise of ``core_rst_n``. This record gives the runs
behind the rule for H that the section states.

How the figures were taken
--------------------------

``make restart-probe`` at commit 1566772, on the RTL with ``TAPS`` 16
(``bbrx``). The probe (``tests/reset/bbrx_restart_probe.sv``) tags each
sample with its own edge number and reads which sample the core side takes
first after ``core_rst_n`` rises. A sample is offered at every edge.

- Random tries, 1,500 per run, after a power-on reset: four runs at each of
  44 MS/s and 15.36 MS/s. A core reset lasts 5 ns to 8 ``clk_smp`` cycles
  (seeds 1 and 2) or 5 ns to 2 cycles (seeds 3 and 4), from a random point
  of the cycle. In four tries of five, ``smp_rst_n`` falls from 4 cycles
  before to 8 cycles after ``core_rst_n`` falls, stays low for at least 4
  cycles and rises after edge j, from -2 to 14. In the fifth the core reset
  is alone.
- Power-on resets, 40 runs at each rate, as in *BBRX integration notes*,
  section Power-on: ``hresetn`` and ``core_rst_n`` low together for 3 to 16
  ``hclk`` cycles (4 ns), ``smp_rst_n`` falling up to 3 ns later and rising
  after edge -2 to 6, at least 4 cycles after it fell. The sample side's
  synchronizers and write state start at random legal values, since the
  four-state simulation would otherwise start them unknown.
- ``tests/reset/restart_tally.py`` checks every result. Only a try with
  ``smp_rst_n`` low during the core reset falls under the rule; tries in
  which it fell after ``core_rst_n`` rose are printed and left out.

Span is the number of rising ``clk_smp`` edges while ``core_rst_n`` is low.
c0 is the last rising edge before ``core_rst_n`` falls, and c1, c2, ... the
edges after it.

Results
-------

7,808 results checked, no miss (``RESTART PASS``). Where j + 1 is below 7,
the first sample shows H itself:

.. list-table::
   :header-rows: 1

   * - Case
     - First edge that finds ``smp_rst_n`` low
     - First sample edge (tries)
   * - core reset alone
     -
     - 7 (1,198), 8 (1,276)
   * - span 2 or more
     - c-3, c-2, c-1
     - 7 (328), 8 (255)
   * - span 2 or more
     - c0, c1, c2
     - 10 (463), 11 (259)
   * - span 2 or more
     - c3 and later
     - 7 (267), 8 (237)
   * - span 1
     - c-3 to c1
     - 7 (95), 8 (183), 10 (126), 11 (114)
   * - span 1
     - c2
     - 5 (12), 6 (3), 11 (26)
   * - span 0
     - c-3 to c1
     - 5 (10), 6 (3), 8 (67), 9 (30), 10 (8), 11 (59)
   * - power-on
     - (random start)
     - 5 (3), 6 (1), 7 (24), 8 (33), 9 (3), 10 (7), 11 (7)

Reading:

- With a core reset of two or more edges, H is 10 or 11 exactly when the
  first edge that finds ``smp_rst_n`` low is c0, c1 or c2. At those edges
  the sample side still sees the core running, through its two-stage
  synchronizer of the core reset, and so holds its restart request through
  the core reset. At any other edge it is 7 or 8, as after a core reset
  alone.
- A core reset of one edge or none gives any first sample from 5 to 11,
  with a 9 at c-1 when it spans no edge. In these tries a first sample at 5
  or 6 came with j of 4 or 5, so there H was at most j + 1.
- The power-on reset gave 5 to 11, since the synchronizers start at random
  and the reset of 3 to 16 ``hclk`` cycles spans 0 to 3 edges. In four
  starts the first sample came one edge after j + 1, so H itself was 5 or 6.

The section's rule before this record said 10 or 11 whenever ``smp_rst_n``
fell with ``core_rst_n`` or later. Checked on the same runs with
``restart_tally.py --rule previous``, it fails: 769 misses in 4,460 results,
among them the tries of span 2 or more that first find ``smp_rst_n`` low at
c3 or later and take their first sample at edge 7 or 8.

``make restart-probe CONFIG=bbrx_eco1``, ``CONFIG=bbrx24_rev2`` and
``CONFIG=bbrx24`` at the same commit gave the same table and
``RESTART PASS``.

Not covered: core resets longer than 8 ``clk_smp`` cycles, sample rates
other than the two, and a ``clk_smp`` whose period changes. The probe runs
the RTL only, without the layout's delays.
