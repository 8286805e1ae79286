First routed database and the first whole sign-off
==================================================

The placed design went through the clock trees, timing repair in every
mode at the slow and fast corners, global and detailed routing, fill and
the GDS stream, and then through the whole sign-off command
(``signoff run signoff/bbrx.toml``), unchanged from the first placement's
RTL.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - Setup slack at SS, wlan / cellular / shift
     - +16.1 ps / +224.5 ps / +655.9 ps
   * - Hold slack, worst (FF)
     - +9.3 ps
   * - clk_core insertion at SS (stage report)
     - 217 to 253 ps, pin to root 43.5 ps, tree 174 to 210 ps
   * - clk_core skew at SS (stage report)
     - 35.9 ps over 10,704 sinks
   * - Port skew (sign-off)
     - 15.8 ps
   * - Static IR drop (sign-off)
     - 1.14% (8.0 mV), but fed over the whole M9 pins, which proves nothing
   * - Power on the workload (sign-off)
     - 62.3 mW (macros 37.9 mW, clock 4.6 mW)
   * - Router violations, DRC, LVS
     - 0, 0 (50,264 stock markers), pass
   * - Placed cells, SLVT
     - 63,338, 8.7%

The sign-off verdict was FAIL. The items and what followed:

- ``electrical/port_buffers``: "40 ports meet logic with no buffer or pad
  between: core_rst_n, haddr[11], haddr[3], hrdata[0], ...". The flow put no
  buffer on the ports. A buffer on every port that switches goes in before
  timing repair, and the flow is run again from there.
- ``structure/unread_input``: ``op_data[19:16]`` are read by no operation.
  They are listed with that reason.
- ``crossings``: 928 crossings in each functional mode had no entry. The
  entries now list the synchronizers, the reset, the two qualified
  crossings (configuration copies and status holding register) and the
  quiet-port signal of the clock switch, whose reason is taken on trust.
- ``faults``: every declared fault failed without its fault, because the
  copy of the build that a fault gets holds only the files that it names,
  and the floorplan check rebuilt the flow. Each fault now names the files
  it needs and writes its bad input over the check's default input.
- ``ir``: the run was fed over the 22 M9 pin shapes of each rail ("static,
  with ideal supplies: VDD over its 22 pin shapes on M9"), because the
  configuration did not yet include the generated bump patches. That figure
  proves nothing about the bumps. The configuration now includes them (8 VDD
  and 6 VSS bumps of 16 um on a 50 um grid, 252 feed points), and the drop
  at the bumps is still to be measured.
- ``record``: no ``runs/signoff.csv`` yet.
- ``bench``, ``coverage``, ``mutants``, ``gatesim``: the run read the
  testbench while it was being changed for the mutant survivors; the
  acquire_wlan and random_ops failures are from that state. The same checks
  passed on the finished testbench in a run of their own (lock, design,
  bench, mutants and coverage: 30 of 30 and 19 of 20 mutants, 99.8% of
  lines, 99.3% of branches).

Not run in this pass: an ECO stage, and the project's own checks on the
final netlist.
