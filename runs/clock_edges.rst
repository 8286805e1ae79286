Rise and fall of the core clock path
====================================

Each synthesizer clock reaches ``clk_core`` through its own clock gate in
the switch (``u_gate_wl`` and ``u_gate_cl``, ICGx2) and one OR3x4 cell, the
merge gate ``u_clkctl.u_switch.u_merge``, which also takes the gated scan
clock. The merge gate's output is the root of the one clock tree, which
reaches the port registers through five or six buffers. With the final
layout's delays the switch run gave a ``clk_core`` low phase of 431 ps in
``bbrx`` and 432 ps in ``bbrx24`` at SS (record *Clock switch during the
workload*, section Switch with the layout's delays), against 454.5 ps for
half the ``clk_wl`` period. This record gives the rise and fall delay of
every cell on those paths, so that a later revision of the base layers can
balance the two edges.

How the figures were taken
--------------------------

The final databases of release 1.1 were timed, the rebuilt 11_final of both
configurations, whose DEF files have the release hashes 2e30b22e... and
3e2bf711.... The wires were extracted with the platform's rules, as for
the stage reports. Only the five clocks are defined and propagated, without
mode constraints, derates or a driving cell at the clock pins, which are
the conditions under which the switch run's delay file is written. Both
branches of the switch therefore keep their arcs. At SS the late delays are
used and at FF the early ones, as the simulator reads that file.

The timer gives, at each pin, the arrival of a rising and of a falling edge,
each counted from the source edge that causes it. With a 50% source the
high phase at a pin is half the period plus the fall arrival less the rise
arrival, and the low phase is half the period less that difference. The
same run on the SPEF of the hand-off views gave the same figures within
0.1 ps.

Command: ``make clock-edges`` (``CONFIG=bbrx24`` for the derivative), which
runs ``flow/report_clock_edges.tcl`` at SS and FF. A session took 8 to 10
seconds. Its report holds the tables below, the FF tables, and the edges of
every port register for both clocks.

Results
-------

Phases of ``clk_core`` fed by ``clk_wl``, high / low in ps. The port
registers are the 167 registers that the operation and symbol ports feed or
are fed by, found as the clock check finds them. In both configurations
they include the second stage of the core reset synchronizer
(``u_clkctl.u_reset_core.stage2``), whose output reaches ``op_ready``.

.. list-table::
   :header-rows: 1

   * - Pin
     - ``bbrx`` SS
     - ``bbrx`` SS, switch run
     - ``bbrx`` FF
     - ``bbrx`` FF, switch run
     - ``bbrx24`` SS
     - ``bbrx24`` FF
   * - merge gate output
     - 478.0 / 431.0
     - 479 / 431
     - 465.7 / 443.3
     - 466 / 444
     - 478.0 / 431.0
     - 465.7 / 443.3
   * - ``op_ready_q`` clock pin
     - 488.4 / 420.6
     - 489 / 421
     - 474.4 / 434.6
     - 475 / 435
     - 489.7 / 419.3
     - 473.3 / 435.7
   * - ``sym_valid_q`` clock pin
     - 487.9 / 421.1
     - 488 / 422
     - 474.0 / 435.0
     - 474 / 436
     - 488.5 / 420.5
     - 473.2 / 435.8
   * - shortest low phase of the port registers
     - 418.0 (``u_symout.free_count[1]`` to ``[4]``)
     -
     - 434.4 (``u_opif.head_op[12]`` and others)
     -
     - 415.9 (``u_reset_core.stage2``), 417.7 (``u_symout.sym_data[30]``)
     - 435.2 (``u_reset_core.stage2``)

The timer's figures agree with the switch run of ``bbrx`` within the
simulator's 1 ps steps. For ``bbrx24`` the switch run gave 432 ps at the
merge gate, and the timer 431.0 ps. Other port registers than the two that
the switch run watches go lower, by up to 2.6 ps in ``bbrx`` and 3.4 ps in
``bbrx24`` below ``op_ready_q`` at SS.

``clk_cl`` fed through its own branch and input B loses about as much
(23.9 ps at the merge gate) from its 651 ps half period: at SS its low
phase is 627.1 ps (``bbrx``) and
626.9 ps (``bbrx24``) at the merge gate, and 614.2 to 617.2 ps and 611.8 to
616.6 ps at the port registers. The tree after the merge gate has the same
delays for both clocks, because the timer keeps one slew per pin and edge.

Which cells make the difference
-------------------------------

The branch from each pin to the merge gate is balanced: the clock gate's
rise and fall differ by 0.1 ps at SS (0.4 ps the other way at FF), and the
wires by less. The merge gate
alone makes the 23.5 ps at its output. It rises in 19.4 ps and falls in
42.8 ps from input A at SS (11.4 and 22.9 ps at FF), and its falling output
slew is 26.9 ps against 14.6 ps rising. In the kit's cell netlist OR3x4 is a
three-input NOR followed by an inverter. Its output falls when the NOR node
rises, through three PMOS in series of three fins each, while the other
edge needs only one NMOS of the same size.

The tree adds 10 to 15 ps more at SS. Most of it comes from the first two
buffers: the root buffer (BUFx16f), which takes the merge gate's slow
falling edge, and the first trunk buffer (BUFx16f in ``bbrx``, BUFx12f in
``bbrx24``). At SS their falling delays exceed their rising ones by about
4 ps each. The buffers after them add 2 to 7 ps in all, most where the leaf
buffer is a BUFx4 (1 to 3 ps), as at the registers with the shortest
phases. The wires change the difference by less than 1 ps.

Fall less rise on the path to ``op_ready_q``, in ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - ``bbrx`` SS
     - ``bbrx`` FF
     - ``bbrx24`` SS
     - ``bbrx24`` FF
   * - clock gate ``u_gate_wl`` (ICGx2) and wires
     - 0.1
     - -0.4
     - 0.1
     - -0.4
   * - merge gate (OR3x4), A to Y
     - 23.4
     - 11.6
     - 23.4
     - 11.6
   * - root buffer (BUFx16f)
     - 3.9
     - 1.6
     - 4.1
     - 1.6
   * - first trunk buffer
     - 4.3
     - 4.4
     - 4.4
     - 4.3
   * - the rest of the tree
     - 2.2
     - 2.7
     - 3.2
     - 1.7
   * - total at ``op_ready_q``
     - 33.9
     - 19.9
     - 35.2
     - 18.8

The merge gate's own 23.4 ps is what a revision has to remove first. How
much of the tree's part would go with it depends on how much comes from the
slow falling slew at the root rather than from the buffers themselves,
which these figures do not separate.

Cells of bbrx at SS
-------------------

From each synthesizer pin to the merge gate output, in ps from the pin.
The slews are those at the cell's output.

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``u_clkctl.u_switch.u_gate_wl.u_cell``
     - ICGx2_ASAP7_75t_SL
     - 0.2 + 11.3
     - 0.2 + 11.5
     - 11.5
     - 11.7
     - 8.6 / 7.1
   * - ``u_clkctl.u_switch.u_merge.u_cell``, A to Y
     - OR3x4_ASAP7_75t_SL
     - 0.1 + 19.4
     - 0.1 + 42.8
     - 31.1
     - 54.6
     - 14.6 / 26.9
   * - ``u_clkctl.u_switch.u_gate_cl.u_cell``
     - ICGx2_ASAP7_75t_SL
     - 0.2 + 12.0
     - 0.2 + 12.0
     - 12.2
     - 12.2
     - 10.0 / 8.1
   * - ``u_clkctl.u_switch.u_merge.u_cell``, B to Y
     - OR3x4_ASAP7_75t_SL
     - 0.2 + 20.2
     - 0.2 + 44.1
     - 32.6
     - 56.5
     - 14.6 / 26.9

From the merge gate output to ``u_opif.op_ready_q``, in ps from the merge
gate output:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``clock_root7415``
     - BUFx16f_ASAP7_75t_SL
     - 0.5 + 24.3
     - 0.5 + 28.2
     - 24.8
     - 28.7
     - 47.2 / 39.3
   * - ``clkbuf_leaf_1__2317_``
     - BUFx16f_ASAP7_75t_SL
     - 23.7 + 34.1
     - 23.1 + 39.0
     - 82.6
     - 90.8
     - 43.1 / 39.5
   * - ``clkbuf_3_3_0__2317_``
     - BUFx6f_ASAP7_75t_SL
     - 6.0 + 25.9
     - 6.0 + 28.1
     - 114.4
     - 124.9
     - 26.0 / 22.4
   * - ``clkbuf_5_9__f__2317_``
     - BUFx6f_ASAP7_75t_SL
     - 3.0 + 26.6
     - 3.0 + 26.7
     - 144.0
     - 154.5
     - 33.5 / 27.5
   * - ``clkbuf_leaf_92__2317_``
     - BUFx6f_ASAP7_75t_L
     - 4.1 + 32.8
     - 4.1 + 32.8
     - 181.0
     - 191.4
     - 31.8 / 25.4
   * - ``u_opif.op_ready_q$_DFF_P_/CLK``
     - clock pin
     - 0.7
     - 0.7
     - 181.7
     - 192.1
     - 31.9 / 25.5

From the merge gate output to ``u_symout.sym_valid_q``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``clock_root7415``
     - BUFx16f_ASAP7_75t_SL
     - 0.5 + 24.3
     - 0.5 + 28.2
     - 24.8
     - 28.7
     - 47.2 / 39.3
   * - ``clkbuf_leaf_0__2317_``
     - BUFx16f_ASAP7_75t_SL
     - 22.5 + 31.6
     - 22.0 + 36.6
     - 79.0
     - 87.3
     - 34.4 / 31.9
   * - ``clkbuf_3_0_0__2317_``
     - BUFx6f_ASAP7_75t_SL
     - 9.0 + 24.2
     - 9.0 + 26.7
     - 112.2
     - 123.0
     - 22.3 / 19.6
   * - ``clkbuf_5_1__f__2317_``
     - BUFx6f_ASAP7_75t_SL
     - 2.1 + 27.5
     - 2.1 + 27.3
     - 141.8
     - 152.4
     - 35.3 / 28.5
   * - ``clkbuf_leaf_17__2317_``
     - BUFx6f_ASAP7_75t_L
     - 2.0 + 35.1
     - 2.0 + 34.3
     - 178.9
     - 188.7
     - 36.6 / 28.8
   * - ``u_symout.sym_valid_q$_DFF_P_/CLK``
     - clock pin
     - 1.2
     - 1.2
     - 180.0
     - 189.9
     - 36.7 / 29.0

From the merge gate output to ``u_symout.free_count[4]``, the port register
with the shortest low phase:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``clock_root7415``
     - BUFx16f_ASAP7_75t_SL
     - 0.5 + 24.3
     - 0.5 + 28.2
     - 24.8
     - 28.7
     - 47.2 / 39.3
   * - ``clkbuf_leaf_0__2317_``
     - BUFx16f_ASAP7_75t_SL
     - 22.5 + 31.6
     - 22.0 + 36.6
     - 79.0
     - 87.3
     - 34.4 / 31.9
   * - ``clkbuf_3_0_0__2317_``
     - BUFx6f_ASAP7_75t_SL
     - 9.0 + 24.2
     - 9.0 + 26.7
     - 112.2
     - 123.0
     - 22.3 / 19.6
   * - ``clkbuf_5_0__f__2317_``
     - BUFx6f_ASAP7_75t_SL
     - 1.2 + 24.4
     - 1.2 + 24.7
     - 137.9
     - 148.9
     - 29.2 / 24.1
   * - ``clkbuf_leaf_10__2317_``
     - BUFx4_ASAP7_75t_L
     - 2.3 + 40.4
     - 2.3 + 42.3
     - 180.6
     - 193.5
     - 31.4 / 27.4
   * - ``u_symout.free_count[4]$_DFF_P_/CLK``
     - clock pin
     - 0.5
     - 0.5
     - 181.1
     - 194.1
     - 31.4 / 27.4

Cells of bbrx24 at SS
---------------------

From each synthesizer pin to the merge gate output:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``u_clkctl.u_switch.u_gate_wl.u_cell``
     - ICGx2_ASAP7_75t_SL
     - 0.2 + 11.4
     - 0.2 + 11.5
     - 11.6
     - 11.7
     - 8.8 / 7.2
   * - ``u_clkctl.u_switch.u_merge.u_cell``, A to Y
     - OR3x4_ASAP7_75t_SL
     - 0.1 + 19.6
     - 0.1 + 43.0
     - 31.3
     - 54.8
     - 14.8 / 27.1
   * - ``u_clkctl.u_switch.u_gate_cl.u_cell``
     - ICGx2_ASAP7_75t_SL
     - 0.2 + 11.7
     - 0.2 + 11.7
     - 11.8
     - 11.9
     - 9.4 / 7.6
   * - ``u_clkctl.u_switch.u_merge.u_cell``, B to Y
     - OR3x4_ASAP7_75t_SL
     - 0.2 + 20.2
     - 0.2 + 44.2
     - 32.2
     - 56.2
     - 14.8 / 27.1

From the merge gate output to ``u_opif.op_ready_q``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``clock_root8698``
     - BUFx16f_ASAP7_75t_SL
     - 0.5 + 23.5
     - 0.5 + 27.6
     - 24.1
     - 28.1
     - 42.2 / 35.8
   * - ``clkbuf_1_0__f__2349_``
     - BUFx12f_ASAP7_75t_SL
     - 22.8 + 25.5
     - 22.3 + 30.5
     - 72.4
     - 80.9
     - 20.7 / 19.5
   * - ``clkbuf_leaf_2__2349_``
     - BUFx12f_ASAP7_75t_SL
     - 2.9 + 22.4
     - 2.9 + 23.1
     - 97.7
     - 106.9
     - 28.6 / 24.1
   * - ``clkbuf_5_3_0__2349_``
     - BUFx6f_ASAP7_75t_SL
     - 4.1 + 17.1
     - 4.1 + 18.9
     - 118.9
     - 129.9
     - 9.1 / 9.2
   * - ``clkbuf_6_1__f__2349_``
     - BUFx6f_ASAP7_75t_SL
     - 0.2 + 23.9
     - 0.2 + 23.5
     - 143.0
     - 153.5
     - 34.8 / 28.3
   * - ``clkbuf_leaf_150__2349_``
     - BUFx4_ASAP7_75t_L
     - 2.7 + 45.4
     - 2.6 + 46.5
     - 191.1
     - 202.7
     - 39.0 / 33.2
   * - ``u_opif.op_ready_q$_DFF_P_/CLK``
     - clock pin
     - 1.0
     - 1.0
     - 192.0
     - 203.7
     - 39.1 / 33.3

From the merge gate output to ``u_symout.sym_valid_q``:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``clock_root8698``
     - BUFx16f_ASAP7_75t_SL
     - 0.5 + 23.5
     - 0.5 + 27.6
     - 24.1
     - 28.1
     - 42.2 / 35.8
   * - ``clkbuf_1_0__f__2349_``
     - BUFx12f_ASAP7_75t_SL
     - 22.8 + 25.5
     - 22.3 + 30.5
     - 72.4
     - 80.9
     - 20.7 / 19.5
   * - ``clkbuf_leaf_1__2349_``
     - BUFx16f_ASAP7_75t_SL
     - 3.2 + 25.7
     - 3.2 + 26.9
     - 101.3
     - 111.0
     - 29.6 / 26.2
   * - ``clkbuf_5_0__f__2349_``
     - BUFx8_ASAP7_75t_SL
     - 5.4 + 35.1
     - 5.4 + 36.5
     - 141.8
     - 152.9
     - 34.4 / 30.2
   * - ``clkbuf_leaf_7__2349_``
     - BUFx6f_ASAP7_75t_L
     - 2.9 + 36.8
     - 2.9 + 36.3
     - 181.6
     - 192.1
     - 42.4 / 33.4
   * - ``u_symout.sym_valid_q$_DFF_P_/CLK``
     - clock pin
     - 1.6
     - 1.6
     - 183.2
     - 193.7
     - 42.6 / 33.6

From the merge gate output to ``u_clkctl.u_reset_core.stage2``, the port
register with the shortest low phase:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Rise, wire + cell
     - Fall, wire + cell
     - Cumulative rise
     - Cumulative fall
     - Output slew, rise / fall
   * - ``clock_root8698``
     - BUFx16f_ASAP7_75t_SL
     - 0.5 + 23.5
     - 0.5 + 27.6
     - 24.1
     - 28.1
     - 42.2 / 35.8
   * - ``clkbuf_1_1__f__2349_``
     - BUFx12f_ASAP7_75t_SL
     - 23.9 + 28.4
     - 23.3 + 33.2
     - 76.3
     - 84.7
     - 30.8 / 27.4
   * - ``clkbuf_2_0_0__2349_``
     - BUFx8_ASAP7_75t_SL
     - 7.0 + 30.2
     - 6.9 + 32.5
     - 113.5
     - 124.0
     - 22.5 / 21.6
   * - ``clkbuf_5_7_0__2349_``
     - BUFx6f_ASAP7_75t_SL
     - 0.9 + 17.0
     - 0.9 + 18.7
     - 131.4
     - 143.7
     - 10.4 / 10.1
   * - ``clkbuf_6_3__f__2349_``
     - BUFx12f_ASAP7_75t_SL
     - 0.5 + 21.1
     - 0.5 + 21.2
     - 152.9
     - 165.3
     - 27.2 / 23.1
   * - ``clkbuf_leaf_173__2349_``
     - BUFx4_ASAP7_75t_L
     - 2.9 + 34.3
     - 2.9 + 37.0
     - 190.1
     - 205.2
     - 20.0 / 18.9
   * - ``u_clkctl.u_reset_core.stage2$_DFF_PN0_/CLK``
     - clock pin
     - 0.3
     - 0.3
     - 190.4
     - 205.5
     - 20.1 / 19.0

Not checked
-----------

- The phases come from the timer's delays with an ideal 50% source. The
  switch run with delays was not repeated on these databases.
- The clock pins have no driving cell here, as in the switch run's delay
  file, and the slews at the merge gate output are the worst of its three
  inputs. The sign-off modes drive every input through BUFx4 and hold the
  unused branches by case analysis. The phases were not taken under those
  conditions.
- The typical corner was not run.
- No other merge cell or tree buffer was tried. The figures describe the
  released layouts only.
