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
