Second pass: port buffers and bump-fed drop
===========================================

After the first whole sign-off run, the flow was run again from placement
with a buffer on every port that switches, and with the bank block on the
M4 track grid. The routed database then went through the sign-off
command's layout, timing and deck groups, with the drop analysis fed at
the bump patches that the flow generates (``signoff/bbrx.power.toml``, 8 VDD
and 6 VSS bumps of 16 um on a 50 um grid, 144 and 108 feed points). The
function, logic and project groups were not part of this run.

.. list-table::
   :header-rows: 1

   * - Item
     - First run
     - This run
   * - Setup at SS, wlan / cellular / shift
     - +16.1 / +224.5 / +655.9 ps
     - +42.7 / +262.4 / +653.5 ps
   * - Hold, worst (FF, shift)
     - +9.3 ps
     - +5.6 ps
   * - Ports with no buffer (electrical)
     - 40
     - 0
   * - Static drop, VDD / VSS
     - 1.14%, fed over whole M9 pins
     - 1.65% / 1.70%, fed at the bumps
   * - Port skew
     - 15.8 ps
     - 13.3 ps
   * - Router violations, DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Placed cells
     - 63,338
     - 63,129

Every check of the three groups passed: placement, macros, grid, routing,
power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc,
constrained, exceptions and equivalence. The worst drop sits at the FIFO
macro under the notch corner (VDD, 11.6 mV) and at a memory clock buffer in
the bank block (VSS, 11.9 mV)::

    drop/VDD  1.6534 % (at most 2), 11.6 mV at u_ingest.u_fifo.u_ram
    drop/VSS  1.6993 % (at most 2), 11.9 mV at clock_memory7419

Not run on this database: the gate-level simulation, coverage, mutants,
crossings, faults and the record, so the design is not signed off.
