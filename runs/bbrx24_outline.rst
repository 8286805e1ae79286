bbrx24 outline and first placement
==================================

The derivative keeps the L of ``bbrx`` (a 3:2 bounding box without its
north-east quarter), the same margins, macro block, pin plan and regions.
Only the die size changes, through ``DIE_WIDTH`` and ``DIE_HEIGHT`` in
``flow/bbrx24.mk``. The width is a multiple of two sites (0.108 um) and the
height a multiple of two rows (0.54 um), so that the notch edges fall on the
site and row grids.

Synthesis
---------

The first synthesis at ``TAPS`` = 24 (``make synth CONFIG=bbrx24``, same
script and constraints as ``bbrx``):

.. list-table::
   :header-rows: 1

   * - Configuration
     - Cells
     - Registers
     - Cell area (um²)
   * - bbrx (TAPS 16)
     - 55,136
     - 11,340
     - 10,978
   * - bbrx24 (TAPS 24)
     - 58,626
     - 12,965
     - 11,761

Sizing
------

Utilization is counted as in ``bbrx``: cells, taps and macros (by their LEF
outlines, 3,043 um²) over the L core. ``bbrx`` grew from 50.9% at
placement to 52.5% on the final layout (hold buffers and the clock tree), a
factor of 1.031. To end near 53% the derivative has to place near 51.3%.

We placed once on a trial outline of 231.66 x 154.44 um (L core
26,003.9 um²) and measured 10,264.9 um² of cells and taps, 51.2%. Scaling
that by 1.031 gives 13,727 um² on the final layout, which needs an L core of
25,900 um² for 53%. The nearest outline on the grids is 230.904 x 153.9 um
(ratio 1.5003), with an L core of 25,825.6 um² and a die of 26,652 um² of L
(35,536 um² of bounding box).

.. list-table::
   :header-rows: 1

   * - Database (make check-floorplan CONFIG=bbrx24)
     - Cells and taps (um²)
     - Utilization
   * - trial outline, placed
     - 10,264.9
     - 51.2%
   * - 230.904 x 153.9 um, placed
     - 10,275.3
     - 51.6%
   * - 230.904 x 153.9 um, final (signoff_1 database)
     - 10,617.7
     - 52.9%

The final layout ends at 52.9%, inside the 50 to 55% band of the floorplan
check. The matched filter (6,833 registers) stays whole in the south-east
quarter with the ingest, and no other unit's register lands there.

Static drop over the south-east quarter
---------------------------------------

The worst VDD drop of ``bbrx`` (1.65%) lies in the south-east quarter, at
the FIFO macro, and that quarter is where the derivative grows. Before the
outline was fixed we estimated the quarter's drop from ``bbrx``'s power by
unit (power and drop from the release 1.0 sign-off run, placed cell counts
from both configurations) with ``tests/power/quarter_drop.py``. Each unit's
power is scaled by its cell count, and the quarter's worst drop by its power
density, because the bumps stay on the same 50 um grid.

.. list-table::
   :header-rows: 1

   * - Unit in the quarter
     - bbrx power (mW)
     - Cell ratio
     - bbrx24 estimate (mW)
   * - ``u_ingest`` (with the FIFO)
     - 3.299
     - 0.992
     - 3.272
   * - correlator trees (``u_corr``, both)
     - 2.083
     - 1.428
     - 2.975
   * - clock tree and top-level cells
     - 1.600
     - 1.177
     - 1.885
   * - dwell accumulators
     - 0.822
     - 1.016
     - 0.835
   * - dwell and pass squares
     - 1.270
     - 1.03
     - 1.311
   * - delay line
     - 0.212
     - 1.512
     - 0.320
   * - other matched-filter cells
     - 0.361
     - 0.8
     - 0.290

The quarter's power rises from 9.65 to 10.89 mW (x1.129) and its area by
x1.067, so its power density by x1.058. The estimated worst drop in the
quarter is 1.75% on VDD and 1.34% on VSS, against 2%. That is not near
enough to the limit to justify a denser grid, which would also be a change
that only ``bbrx24`` reads, so the grid stays that of ``bbrx``. The sign-off
ir check on the final database judges it.

First placement timing
----------------------

At the first placement (ideal clocks, SS) the worst wlan path of the
derivative is the slice multiplier, as in ``bbrx`` (+29.3 ps against
+28.5 ps). The correlator's register classes, the first thing to read at
this size, come from ``make correlator-paths`` on the placed databases of
both configurations (wlan constraints, SS, wires estimated from the
placement):

.. list-table::
   :header-rows: 1

   * - Class (endpoint registers)
     - bbrx setup / hold (ps)
     - bbrx24 setup / hold (ps)
   * - first tree stage (group sums)
     - +37.4 / +205.0
     - +50.4 / +202.1
   * - second tree stage (group sums and dwell base)
     - +51.4 / +120.1
     - +46.0 / +113.8
   * - squares
     - +52.0 / +72.3
     - +41.5 / +102.6
   * - dwell accumulators
     - +133.6 / +72.2
     - +140.8 / +72.0
   * - delay line
     - +128.4 / +64.8
     - +157.2 / +64.8

The third group sum costs the second stage about 5 ps, and every class keeps
more than 40 ps at placement, ahead of a clock tree that improved setup in
``bbrx``. The delay line's hold is the same as in ``bbrx``. No class needed
sizing, SLVT or a carry-save second stage, so the RTL and flow settings stay
those of ``bbrx``, and the pass latency is unchanged.
