Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - synthesis, TAPS 24
     - synthesis
     - -175 (ideal)
     - -128,126
     -
     -
     -
     - 11,674 cells
     - taps_sizing
   * - synthesis, TAPS 16
     - synthesis
     - -194 (ideal)
     - -121,420
     -
     -
     -
     - 10,903 cells
     - taps_sizing
   * - placement 1, TAPS 16
     - detailed placement
     - +28.5 wlan, +312.0 cellular (ideal clocks)
     - 0
     - +21.7 (ideal)
     -
     -
     - 9,268 cells and taps, 50.9% of L core
     - placement_1
   * - route 1, first whole sign-off
     - GDS, whole sign-off
     - +16.1 wlan, +224.5 cellular (SS, extracted)
     - 0
     - +9.3 (FF)
     - 0
     - 0
     - 9,532 cells (63,338 placed)
     - signoff_1
   * - route 2, port buffers, bump-fed drop
     - GDS, layout, timing and decks
     - +42.7 wlan, +262.4 cellular (SS, extracted)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 9,539 cells (63,129 placed)
     - signoff_2
   * - route 2, whole sign-off on one database
     - GDS, whole sign-off (SIGNOFF PASS)
     - +42.7 wlan, +262.4 cellular, +653.5 shift (SS, extracted)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 9,539 cells (63,129 placed), 52.5% of L core
     - signoff_3
   * - route 2, closure pass, clean clone
     - GDS, whole sign-off, own checks
     - +42.7 wlan, +262.4 cellular, +653.5 shift (SS, extracted)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 9,539 cells (63,129 placed), 33,319.4 um2 die
     - signoff_4
   * - route 2, release 1.0, clean clone
     - GDS, whole sign-off and release run
     - +42.7 wlan, +262.4 cellular, +653.5 shift (SS, extracted)
     - 0
     - +5.6 (FF)
     - 0
     - 0
     - 9,539 cells (63,129 placed), 33,319.4 um2 die
     - release_1_0
   * - bbrx24 synthesis, TAPS 24
     - synthesis
     - -552 (ideal)
     - -596,618
     -
     -
     -
     - 11,761 cells
     - bbrx24_outline
   * - bbrx24 trial placement, 231.66 x 154.44 um
     - detailed placement
     - +27.2 wlan (ideal clocks)
     - 0
     - +24.8 (ideal)
     -
     -
     - 10,265 cells and taps, 51.2% of L core
     - bbrx24_outline
   * - bbrx24 placement, 230.904 x 153.9 um
     - detailed placement
     - +29.3 wlan, +309.6 cellular (ideal clocks)
     - 0
     - +22.7 (ideal)
     -
     -
     - 10,275 cells and taps, 51.6% of L core
     - bbrx24_outline
   * - bbrx24 route 1, first whole sign-off
     - GDS, whole sign-off (goals, faults, record failed)
     - +29.9 wlan, +245.0 cellular, +718.3 shift (SS, extracted)
     - 0
     - +8.3 (FF)
     - 0
     - 0
     - 10,486 cells (67,106 placed), 52.9% of L core
     - bbrx24_signoff_1
   * - bbrx and bbrx24, make signoff from a clean clone
     - GDS, whole sign-off of both (SIGNOFF PASS), own checks
     - bbrx: +42.7 wlan; bbrx24: +29.9 wlan, +245.0 cellular, +718.3 shift (SS, extracted)
     - 0
     - bbrx +5.6, bbrx24 +8.3 (FF)
     - 0
     - 0
     - bbrx24: 10,486 cells (67,106 placed), 52.9% of L core
     - release_1_1
   * - release 1.1, bbrx and bbrx24, clean clone of 3f3ff2f
     - GDS, make signoff and release run of both (SIGNOFF PASS)
     - bbrx: +42.7 wlan; bbrx24: +29.9 wlan, +245.0 cellular, +718.3 shift (SS, extracted)
     - 0
     - bbrx +5.6, bbrx24 +8.3 (FF)
     - 0
     - 0
     - bbrx24: 10,486 cells (67,106 placed), 52.9% of L core
     - release_1_1
   * - DRC window draws on the release layout of bbrx, 21 seeds
     - DRC only
     -
     -
     -
     -
     - 0 in every draw, 262 of 345 windows
     -
     - drc_windows
   * - DRC window draws on the release layout of bbrx24, 15 runs
     - DRC only
     -
     -
     -
     -
     - 0 in every draw, 270 of 384 windows
     -
     - drc_windows
   * - clock switch, RTL and final netlist with delays
     - simulation
     -
     -
     -
     -
     -
     -
     - clock_switch
   * - scan enable with scan_en free, bbrx and bbrx24 release layouts
     - timing only
     - SE pins: +3,832.3 (bbrx), +3,957.6 (bbrx24) at SS
     - 0
     - SE pins: +46.1, +35.5 (FF)
     -
     -
     -
     - scan_enable
   * - rise and fall of the clock cells, bbrx and bbrx24 release layouts
     - timing only
     - clk_core low phase 431.0 at the merge gate (SS)
     -
     -
     -
     -
     -
     - clock_edges
   * - ECO 1, bbrx_eco1 and bbrx24_eco1, make signoff in the working build
     - ECO stage, GDS, whole sign-off
     - bbrx_eco1: +42.7 wlan; bbrx24_eco1: +29.9 wlan (SS, extracted)
     - 0
     - bbrx_eco1 +6.6, bbrx24_eco1 +8.3 (FF)
     - 0
     - 0
     - 18 and 19 cells added, none removed or moved
     - eco_1
   * - ECO levels' port budget reference and metal-only revision 2, working build
     - timing and layout analyses, equivalence
     - op_ready setup 221.44 to 212.20 (bbrx wlan, SS) from the changed reference register
     -
     -
     -
     - 0 new router markers
     - 0 cells added, removed or moved; 2 nets rerouted
     - eco_1
   * - release 1.2, bbrx_eco1 and bbrx24_eco1, clean clone of e6ef28a
     - base layouts, ECO stage, GDS, make signoff and release run of both (SIGNOFF PASS)
     - bbrx_eco1: +42.7 wlan; bbrx24_eco1: +29.9 wlan (SS, extracted)
     - 0
     - bbrx_eco1 +6.6, bbrx24_eco1 +8.3 (FF)
     - 0
     - 0
     - 18 and 19 cells added, none removed or moved
     - release_1_2
   * - merge trials on the released bbrx24 database, and the tree rebuilt on the revision's placement
     - timing trials, clock trees
     - 
     -
     -
     -
     -
     - NOR3x2 pair chosen; port latency within 10 ps with SLVT and larger port leaves
     - merge_attempts
   * - bbrx24_rev2, first layout and sign-off, clean clone of c77349d
     - GDS, whole sign-off, project checks
     - +33.1 wlan (SS, extracted)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,472.7 um2 of cells, 20 spare groups
     - bbrx24_rev2
   * - release 2.0, bbrx24_rev2, clean clone of 2a3da91
     - release run
     - +33.1 wlan (SS, extracted)
     - 0
     - +7.7 (FF)
     - 0
     - 0
     - 10,472.7 um2 of cells
     - release_2_0
   * - bbrx24_rev2 and bbrx_eco1 with the repairs, new layouts, clean clone of 3b7ccd6
     - GDS, whole sign-off, project checks
     - +31.3 wlan / +30.8 wlan (SS, extracted)
     - 0
     - +9.1 / +9.5 (FF)
     - 0
     - 0
     - 10,572.2 / 9,566.8 um2 of cells
     - repairs_2_1, release_2_1
   * - first sample after a core reset with smp_rst_n low, RTL probe at both sample rates, commit 1566772
     - simulation
     -
     -
     -
     -
     -
     -
     - restart_probe
   * - scan enable with scan_en free, release 2.1 layouts of bbrx_eco1 and bbrx24_rev2
     - timing only
     - SE pins: +3,990.9 (bbrx_eco1), +4,123.1 (bbrx24_rev2) at SS
     - 0
     - SE pins: +25.0, +39.8 (FF)
     -
     -
     -
     - scan_enable
   * - clock switch of bbrx_eco1 on a 1 fs grid, release 2.1 layout
     - simulation
     - clk_core low phase 431.199 (SS), 443.370 (FF) at the merge
     -
     -
     -
     -
     -
     - clock_switch
   * - DRC window draws on the release 2.1 layouts, 12 runs of each level, clean clone of 2f68c16
     - DRC only
     -
     -
     -
     -
     - 0 in every draw, 253 of 345 (bbrx_eco1) and 267 of 384 (bbrx24_rev2) windows
     -
     - drc_windows
