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
   * - clock switch, RTL and final netlist with delays
     - simulation
     -
     -
     -
     -
     -
     -
     - clock_switch
