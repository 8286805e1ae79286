Revision 2 of bbrx24
====================

Revision 2 is a new base-layer layout of the 24-tap configuration on the
footprint of ``bbrx24``, built with ``CONFIG=bbrx24_rev2``. It changes three
things against release 1.2's ``bbrx24_eco1``: the ``clk_core`` merge is a
NOR3 followed by a NOR3 whose edges were matched in runs/merge_attempts,
HWCFG is in the base layers and reads 0x218, and 20 groups of spare cells
are placed over the core. Everything else, from the RTL to the outline, the
pins, the constraints and the flow scripts, is that of ``bbrx24``. This
record covers the first complete layout and the checks that decided it. The
release run is in runs/release_2_0.

Sources
-------

The revision builds from a copy of ``rtl/``, ``tb/`` and ``sim/`` in
``build/bbrx24_rev2/src`` with four patches: the two of ECO 1 with revision
2 set in the package and in the testbench model, ``eco/rev2_clock_merge.patch``
and ``eco/rev2_neighbour_drive.patch``. The first stage of the merge keeps
the released gate's name and pins (``u_clkctl.u_switch.u_merge.u_cell``,
branches on A, B and C), because ``constraints/clocks.sdc`` names them, and
the second stage is ``u_out``. With the same constraint files the case
analysis of each mode still turns off the other branch.

The testbench reads HWCFG as 0x00000218 in ``random_ops`` and ``resets``,
with the checks of ECO 1 (both resets, the first cycle after each reset,
writes ignored). The planted fault ``hwcfg_revision_inverted``, which turns
each revision bit's select round (0xD18), is caught by ``random_ops``.

Synthesis gave 58,423 cells, 12,965 registers and 11,751.8 um2, against
58,362 cells for ``bbrx24_eco1``'s patched RTL.

Floorplan and spare cells
-------------------------

``flow/spares.tcl`` (``SPARE_AREA`` = 1,200 um2) lays a 7 x 4 grid of
34.6 um squares over the core box and puts a group in each of the 20
squares whose centre is in the L core, in the nearest free run of a row. A
group is 14 RVT cells in one row (a TIELOx1, three NAND2x1, three NOR2x1,
three INVx1, a BUFx2, an AO21x1, an OAI21x1 and an SDFHx1), fixed before
global placement. Four groups fall in the bank-pair channels, where their
grid points land on the banks. The floorplan check on the final DEF:

::

   utilization 51.4% (target 53%) ...
   spare cells: 20 groups on a 7 x 4 grid, at most 1.3 um from their points; 280 of the 67869 cells and 26.8 um2 of the cell area above
   off-chain: spare_00.flop, a spare flop whose inputs stay tied until a metal change uses it
   check-floorplan: pass

With one spare cell unfixed (``tests/cases/unfix_spare.tcl``, the fault
``unfixed_spare``) it prints ``MISS: spare cell spare_00.nand_0 is not
fixed`` and fails. Without the setting the same DEF fails with 20 ``scan
flop spare_NN.flop is on no chain``, which is the case of finding R3. The
flow's setup check passes with the spares, since each spare flop is clocked
from the core root and the tree builder hangs it on a leaf.

Clock tree
----------

The merge cells are NOR3x2 SLVT, abutting at the clock entry, with the tie
cell beside them and a BUFx16f SLVT root 3 um west. The second stage's
rising edge passes three PMOS in series, so the rising latency from the
synthesizer pin to the root grew by about 15 ps at SS against the OR3x4.
Every leaf buffer is swapped to SLVT after the tree is built, and the 15
leaves of the port registers and the 5 buffers that drive them become
BUFx12f SLVT (``CLOCK_LEAF_FLAVOR``, ``CLOCK_PORT_LEAF``). The SLVT share
rose from 9.8% in ``bbrx24`` to 10.5%, with no SLVT flop.

Stage reports in the ``wlan`` mode at SS (pin to root, tree, skew), from
the release build:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps), FF
     - Pin to root (ps)
     - Insertion (ps)
     - Skew (ps)
   * - placed (ideal clocks)
     - +29.5
     - +21.1 (SS)
     -
     -
     -
   * - clock tree
     - +23.2
     - -22.2
     - 59.1
     - 231.8 to 264.3
     - 32.5
   * - repaired
     - +26.6
     - +10.0
     - 59.1
     - 231.8 to 264.3
     - 32.5
   * - global route
     - +18.0
     - +8.6
     - 61.1
     - 243.4 to 290.1
     - 46.7
   * - final (extracted)
     - +26.3
     - +9.0
     - 59.8
     - 228.7 to 273.3
     - 44.6

The clock check on the final database (``make clock-check`` with extracted
wires) gives:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mode
     - Pin to root (ps)
     - Tree (ps)
     - Insertion (ps)
     - Skew (ps)
     - Mean port-register latency (ps)
     - Against the published figure
   * - SS
     - ``wlan``
     - 57.0
     - 203.3
     - 273.3
     - 42.5
     - 233.5
     - +3.4 of 230.1
   * - SS
     - ``cellular``
     - 59.6
     - 203.4
     - 276.2
     - 42.5
     - 236.3
     - +6.2
   * - TT
     - ``wlan``
     - 40.8
     - 157.4
     - 208.1
     - 33.4
     - 177.3
     - +1.2 of 176.1
   * - TT
     - ``cellular``
     - 42.9
     - 157.5
     - 210.4
     - 33.4
     - 179.5
     - +3.4
   * - FF
     - ``wlan``
     - 32.4
     - 132.9
     - 173.6
     - 28.5
     - 147.7
     - +0.4 of 147.3
   * - FF
     - ``cellular``
     - 34.2
     - 133.0
     - 175.6
     - 28.5
     - 149.6
     - +2.3

The modes agree within 2.8 ps at every port register (limit 25 ps). With
only the leaf buffers swapped to SLVT and the port leaves enlarged, the
extracted cellular mean at SS was 242.0 ps, 11.9 ps over, so the buffers
that drive the port leaves were enlarged too (runs/merge_attempts, attempt
4). The upsized port branches raised the skew from 30 to 42.5 ps at SS,
within the 80 ps limit. With a delay cell planted at the merge output
(fault ``delayed_clock_root``) the check fails on the latency.

Operation port in the switch run with delays
--------------------------------------------

The first switch run with the layout's delays at SS missed 5,643 setup and
hold checks after power-on, all on the operation port registers
(``u_opif.next_op`` and ``u_opif.head_op``), while the switch itself was bit
exact. The testbench's sequencer drives ``op_data`` 100 ps after the
synthesizer edge, and the port registers capture about 233 ps after it, so
an input path of 110 to 135 ps puts the change inside their window. The
constraints allow a change no earlier than the mean port-register latency
(``set_input_delay -min 0`` against it), so a neighbour balanced as the
integration notes ask never drives that early. In ``bbrx24`` the same paths
carried two hold buffers (``op_data[0]`` to ``next_op[0]``: 195 ps at SS,
against 154 ps in the revision), which is why its 1 ps runs passed.
``eco/rev2_neighbour_drive.patch`` moves the drive of the sequencer and the
symbol decoder to 250 ps after the edge, inside the ports' input window at
every corner (230 to 640 ps at SS, 147 to 557 ps at FF). The run then
missed no check. The released levels keep their testbench and their runs.

Sign-off and project checks
---------------------------

The first whole run was ``make signoff CONFIG=bbrx24_rev2
SIGNOFF_FLAGS=--record`` on a clean clone of c77349d (runs/release_2_0
gives the steps and times). The sign-off command passed every check but one,
the faults check, whose two new entries stopped with an error, not a catch:

- ``delayed_clock_root`` named a text that the passing clock check prints
  too. It now names the miss line (``mean port-register latency``).
- ``cut_scan_chain``: the fault's builder could not read a scan flop whose
  output is open, as each spare flop's is. It now reads one and follows no
  chain from it.

With both fixed (aa349a6) the faults check passed 13 of 13, among them
``unfixed_spare``, ``hwcfg_revision_inverted`` and ``delayed_clock_root``.
The project's checks, which the failed command had kept from running, then
ran one by one on the same build and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence, RTL to stitched netlist
     - 670 of 670 compare points
   * - equivalence, stitched to final netlist
     - 52,572 of 52,572 compare points
   * - switch with the layout's delays, 1 ps grid, SS and FF
     - bit exact (2,344 symbol halves), 0 timing checks missed after
       power-on, shared checks pass
   * - switch with the layout's delays, 1 fs grid, SS and FF
     - bit exact (2,286 symbol halves), 0 timing checks missed; merge
       453.628 ps high at SS and 453.918 ps low at FF, a miss of 0.917 and
       0.627 ps against 454.545 ps
   * - paths in every mode at every corner
     - no violated path
   * - scan shift, stitched and final netlists
     - 16 chains, 12,928 flops, 0 wrong bits
   * - clock check, extracted, SS, TT and FF
     - pass (table above)
   * - SLVT share
     - 10.5%, no SLVT flop
   * - floorplan check on the final DEF
     - pass, 52.8% over the L core, 20 spare groups
   * - four-state reset check
     - pass
   * - bench runs in four-state simulation
     - 11 of 11
   * - clock edges at SS, TT and FF
     - shortest merge phase 453.74 ps at SS (runs/merge_attempts)

The sign-off figures, recorded in ``runs/signoff.csv``: setup +33.1 ps
(``wlan``), +267.5 ps (``cellular``) and +642.9 ps (``shift``) at SS, hold
+7.7 ps (FF, ``wlan``), 58,414 synthesized cells, 63.65 mW on the workload
at TT, a drop of 1.85% (VDD) and 1.60% (VSS), 0 DRC violations in the drawn
windows, LVS pass and 0 router violations.

Worst paths at SS from ``make paths`` (``wlan``)::

    wlan_slow: worst slack of each interface (ps)
      interface      setup                    hold
      operation in   69.9                     55.1
      operation out  179.0                    223.3
      symbols out    194.3                    94.4
      symbols in     57.3                     84.2

The 1 fs runs show that the 1 ps runs misread the merge phases by up to
1.4 ps (454 and 456 ps at SS against 453.628 and 455.463 ps), and that the
switch times of the 1 ps runs differ from those of the 1 fs runs because the
1 ps source runs at 910 ps, so the switches land at other phases of the two
clocks (7.55 ns against 6.25 ns from ``clk_wl`` to ``clk_cl`` at SS, both
under the 7.81 ns limit).

Not checked
-----------

- The merge phase misses the limit by 0.81 ps (timer) and 0.917 ps
  (1 fs run). It stays in ``signoff/pending``.
- The DRC draws are listed in runs/release_2_0 with the windows that no draw
  reached.
- The spare cells are not used in any simulation.
- Hold is met by 7.7 ps, with the memories' typical views at every corner.

