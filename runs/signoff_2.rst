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

The flow's own stage reports on the final database (extracted wires, 5%
late derate) give the clock figures: at SS pin to root 43.3 ps (wlan) and
44.8 ps (cellular), tree 174 to 204 ps, insertion at most 249 ps, clk_core
skew 29.7 ps, and the two modes within 1.6 ps at all 167 port registers
(1.2 ps at TT, 1.0 ps at FF). SLVT is 8.3% of instances with no SLVT flop.
A clean build from an empty build folder took 10 min 48 s to the final DEF
and gave it the same sha256.

Not run on this database: the gate-level simulation, coverage, mutants,
crossings, faults and the record, so the design is not signed off.
