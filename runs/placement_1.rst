First placement at TAPS 16
==========================

The first run of the whole RTL through the flow (``make place``): synthesis
at the slow corner with registers kept, the L-shaped floorplan, the power
grid, the scan swap, global placement, stitching into 16 chains and detailed
placement. Timing is at SS with ideal clocks, scan flops, clock gates, the
5% derates and the specification's uncertainty, in the wlan and cellular
constraints.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Synthesized cells
     - 54,420 (11,337 registers)
   * - Die (bounding box)
     - 223.56 x 149.04 um, notch 111.78 x 74.52 um
   * - L core
     - 24,189 um2
   * - Utilization over the L core
     - 50.9% (cells and taps 9,268 um2, macros 3,043 um2)
   * - Placed cells, taps and macros aside
     - 58,491, 8.3% SLVT
   * - wlan, WNS and TNS
     - +28.5 ps (3.1% of 909 ps), 0
   * - cellular, WNS and TNS
     - +312.0 ps, 0
   * - Hold, ideal clocks
     - +21.7 ps

The worst wlan paths run from the issue stage into the slice input
registers::

    Startpoint: u_opif.issue_srcb[1]$_DFF_P_
    Endpoint:   u_slice[2] input register 3, bit 0
                                 28.5   slack (MET)
    Startpoint: u_mf.g_corr[0].u_pass_square.low_low_i[0]$_DFF_P_
                                 30.0   slack (MET)

The issue fields fan out to all sixteen slices, and the register read
select of the slices is the first thing each lane does with them. The
squarer's first stage is next. The cellular mode has 312 ps left on its
worst path (``sym_ready`` into the symbol queue).

The equivalence check proved the stitched netlist equal to the RTL in
functional mode (scan enable held low, scan outputs off both sides), and
the early sign-off run on the stitched DEF passed lock, placement, sdc,
constrained and exceptions. The floorplan check passed: macros in N or FN
on the grid, pins on their edges, 16 chains (14 core chains of 763 to 764
flops, one hclk chain of 570 and one sample chain of 37), routing layers
M1 to M7 for signals, and all 5,240 matched-filter registers inside the
south-east quarter.

Not checked in this run: clock trees, hold at the fast corner, routing,
IR drop and anything the whole sign-off judges.
