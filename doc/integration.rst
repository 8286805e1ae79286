BBRX integration notes
======================

BBRX is the spread-spectrum receiver baseband of the combo modem, delivered as
one flat hard block on ASAP7. There is one instance per chip. Its outline is
an L with a 3:2 bounding box and the north-east quarter cut out for the front
end's decimator, next to the radio. The bounding box is 223.56 x 149.04 um
and the notch 111.78 x 74.52 um, fixed at the RTL freeze. Port and register behaviour is specified in *BBRX interface*, and
the design in *BBRX specification*.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Port
     - Source
     - Frequency
     - Notes
   * - ``clk_wl``
     - WLAN synthesizer
     - 1,100 MHz
     - 50% duty cycle, since the shortest ``clk_core`` phase is half its
       period
   * - ``clk_cl``
     - cellular synthesizer
     - 768 MHz
     - asynchronous to ``clk_wl``
   * - ``clk_smp``
     - front end, forwarded with the samples
     - 44 MHz (WLAN), 15.36 MHz (cellular)
     - asynchronous
   * - ``hclk``
     - fabric
     - 250 MHz
     - asynchronous
   * - ``scan_clk``
     - tester
     - 100 MHz
     - scan shift only

The synthesizers and the front end must share a reference, so that a sample
interval is 25 core cycles in WLAN and 50 in cellular. ``clk_core`` is made
inside the block by a glitch-free switch between ``clk_wl`` and ``clk_cl``,
and it is not a port.

Both synthesizer clocks must run from a ``CLKSEL`` write until ``CLKSTAT``
bit 1 has fallen, because each branch of the switch turns off and on in its
own clock's domain. The applied source must also run when ``core_rst_n`` is
released.

Clock latency at the core ports
-------------------------------

The operation port and the soft-symbol port are timed against the mean
arrival of ``clk_core`` at their port registers. Insertion delay is at most
350 ps from either synthesizer pin, and the two modes agree within 25 ps at
every port register. A single latency therefore serves both modes, and the
sequencer and the channel decoder can time these ports against it. Their own
clocks from the same synthesizer pins should be balanced to that latency.

The mean latency at the 167 port registers, from the synthesizer pin and
without derates, is given below for the final database with extracted
parasitics (clock check of ``make signoff`` in the release run, run record
*Release 1.0*). The timing models carry the full tree delay at each clock
pin as well.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``wlan`` (from ``clk_wl``)
     - ``cellular`` (from ``clk_cl``)
     - Largest difference at one register
   * - SS
     - 220.8 ps
     - 222.3 ps
     - 1.5 ps
   * - TT
     - 169.1 ps
     - 170.2 ps
     - 1.1 ps
   * - FF
     - 141.6 ps
     - 142.6 ps
     - 1.0 ps

Port timing
-----------

The block is signed off with the input and output delays below. Minimum
delays are 0 unless stated.

.. list-table::
   :header-rows: 1

   * - Ports
     - Reference
     - WLAN
     - Cellular
   * - ``op_valid``, ``op_data``, ``sym_ready`` (in)
     - mean ``clk_core`` arrival at the port registers
     - 410 ps
     - 585 ps
   * - ``op_ready``, ``sym_valid``, ``sym_data`` (out)
     - mean ``clk_core`` arrival at the port registers
     - 365 ps
     - 520 ps
   * - AHB-Lite, ``hresetn`` included (in and out)
     - mean ``hclk`` arrival
     - 1.8 ns
     - 1.8 ns
   * - sample port, ``smp_rst_n`` included (in)
     - ``clk_smp`` pin
     - 50% of the period (11.36 ns)
     - 50% of the period (32.55 ns)

In scan shift every port is timed at 40% of the ``scan_clk`` period (4.0 ns),
in and out, against the mean ``scan_clk`` arrival.

The sample port is timed against the ``clk_smp`` pin, because the front end
forwards that clock with the data. ``core_rst_n`` is asynchronous and has no
budget. All ports are timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF
load, and a neighbour with a weaker driver or a longer wire must buffer.

The worst slack of each interface on the final database, with extracted
parasitics, is given below for each mode and corner in picoseconds. It comes
from ``make paths`` in the release run (run record *Release 1.0*). A port
group that a mode holds by case analysis is not timed there (none). The scan
enable and test mode are held in every mode, and ``core_rst_n`` has a
recovery check only.

.. list-table:: Worst slack at SS, setup / hold (ps)
   :header-rows: 1

   * - Interface
     - ``wlan``
     - ``cellular``
     - ``shift``
   * - operation port in
     - 93.0 / 61.8
     - 301.2 / 61.9
     - 5,320.5 / 59.5
   * - operation port out (``op_ready``)
     - 221.4 / 130.8
     - 449.4 / 130.8
     - 5,400.5 / 138.6
   * - soft symbols out
     - 181.5 / 117.9
     - 409.4 / 117.9
     - 5,360.5 / 109.7
   * - soft symbols in (``sym_ready``)
     - 52.2 / 82.5
     - 260.4 / 82.6
     - 5,279.8 / 80.2
   * - AHB-Lite in
     - 1,471.1 / 79.9
     - 1,471.1 / 79.9
     - 5,085.7 / 58.2
   * - AHB-Lite out
     - 947.9 / 207.8
     - 947.9 / 207.8
     - 4,532.5 / 188.6
   * - sample port
     - 10,317.5 / 11,323.8
     - 30,235.0 / 32,512.3
     - 5,186.4 / 54.9
   * - ``core_rst_n`` (recovery)
     - 881.9 / none
     - 1,274.9 / none
     - 881.9 / none
   * - ``scan_in``
     - 5,708.6 / none
     - 5,708.6 / none
     - 5,368.4 / 21.1
   * - ``scan_out``
     - 5,631.1 / none
     - 5,631.1 / none
     - 5,305.4 / 97.3

.. list-table:: Worst slack at TT, setup / hold (ps)
   :header-rows: 1

   * - Interface
     - ``wlan``
     - ``cellular``
     - ``shift``
   * - operation port in
     - 213.0 / 33.1
     - 421.2 / 33.3
     - 5,441.4 / 31.3
   * - operation port out (``op_ready``)
     - 303.2 / 82.6
     - 531.3 / 82.7
     - 5,489.3 / 81.9
   * - soft symbols out
     - 265.3 / 69.5
     - 493.3 / 69.5
     - 5,451.3 / 68.7
   * - soft symbols in (``sym_ready``)
     - 180.8 / 50.1
     - 389.0 / 50.3
     - 5,409.3 / 48.2
   * - AHB-Lite in
     - 1,666.9 / 49.9
     - 1,666.9 / 49.9
     - 5,280.7 / 34.2
   * - AHB-Lite out
     - 1,328.6 / 136.8
     - 1,328.6 / 136.8
     - 4,923.1 / 120.8
   * - sample port
     - 10,444.5 / 11,321.9
     - 30,362.0 / 32,510.4
     - 5,351.5 / 28.7
   * - ``core_rst_n`` (recovery)
     - 892.0 / none
     - 1,285.0 / none
     - 892.0 / none
   * - ``scan_in``
     - 5,809.6 / none
     - 5,809.6 / none
     - 5,478.9 / 14.4
   * - ``scan_out``
     - 5,761.0 / none
     - 5,761.0 / none
     - 5,443.1 / 61.3

.. list-table:: Worst slack at FF, setup / hold (ps)
   :header-rows: 1

   * - Interface
     - ``wlan``
     - ``cellular``
     - ``shift``
   * - operation port in
     - 276.2 / 15.1
     - 484.4 / 15.2
     - 5,506.0 / 14.3
   * - operation port out (``op_ready``)
     - 352.8 / 54.9
     - 580.8 / 54.9
     - 5,539.0 / 54.7
   * - soft symbols out
     - 317.3 / 46.3
     - 545.3 / 46.3
     - 5,503.5 / 46.1
   * - soft symbols in (``sym_ready``)
     - 248.2 / 27.2
     - 456.4 / 27.3
     - 5,478.0 / 26.4
   * - AHB-Lite in
     - 1,773.2 / 34.1
     - 1,773.2 / 34.1
     - 5,387.3 / 23.4
   * - AHB-Lite out
     - 1,543.2 / 95.9
     - 1,543.2 / 95.9
     - 5,142.6 / 82.4
   * - sample port
     - 10,515.7 / 11,311.1
     - 30,433.2 / 32,499.6
     - 5,444.2 / 5.3
   * - ``core_rst_n`` (recovery)
     - 895.9 / none
     - 1,288.9 / none
     - 895.9 / none
   * - ``scan_in``
     - 5,865.4 / none
     - 5,865.4 / none
     - 5,540.1 / 9.6
   * - ``scan_out``
     - 5,833.9 / none
     - 5,833.9 / none
     - 5,521.5 / 41.6

Resets
------

All resets are asserted low.

- ``core_rst_n`` is asynchronous. The block synchronizes its release.
- ``hresetn`` and ``smp_rst_n`` must be released in step with ``hclk`` and
  ``clk_smp``, within the port budgets above. A transfer in the first cycle
  after either ends is taken.

At power-on:

1. Assert ``hresetn`` and ``core_rst_n`` together for at least 3 ``hclk``
   cycles, with ``hclk`` running, and with ``clk_wl`` and ``clk_cl`` both
   running, at least two cycles each while ``core_rst_n`` is low, since each
   switch branch is reset by its own clock. This returns the block's clock
   selection to ``clk_wl``.
2. Assert ``smp_rst_n`` for at least 4 ``clk_smp`` cycles, with ``clk_smp``
   running.
3. Release the resets in any order, with ``hclk`` and ``clk_wl`` running for
   the release of ``core_rst_n``.
4. ``op_ready`` rises once the configuration update that starts by itself
   after the resets has landed. The sequencer waits for it.

A reset of one domain alone keeps the clock selection. A core reset inside
a long ``hresetn`` may return it to ``clk_wl``, by the rule in *BBRX
interface*, section Resets, and ``clk_core`` restarts cleanly either way. After ``hresetn``
alone ``CLKSEL`` reads 0 while ``CLKSTAT`` bit 0 still gives the applied
source, and the trigger and store unit are stopped. The full rules are in
*BBRX interface*, section Resets.

Clock switch
------------

1. Write ``CLKSEL`` with the new source.
2. Poll ``CLKSTAT`` bit 1 until it falls.

The switch takes at most 6 cycles of ``clk_cl`` (7.81 ns) in either direction.
Around it ``op_ready`` and ``sym_valid`` are low from the old source's last
edge through the first 8 edges of the new source, and the first transfer can
take place at the 9th edge. The sequencer and the channel decoder must have
switched their own clocks within those 8 quiet cycles, which last 7.27 ns on
``clk_wl`` and 10.42 ns on ``clk_cl``. The exact rule is in *BBRX
interface*, section Clock switch.

When the front end changes its sample rate, we recommend a pulse on
``smp_rst_n`` so that the delay line restarts and no correlation mixes the
two rates. The pass count in ``MFCTRL`` should not exceed the core cycles per
sample (25 in WLAN, 50 in cellular, 17 while ``clk_cl`` runs and 44 MS/s
arrive), or the surplus passes are cut and counted in ``CUTS``.

Configuration update
--------------------

The core works on a copy of the configuration, which it takes at one
clock edge.

1. Write ``MFCTRL``, ``THR1``, ``THR2``, ``WINDOW``, ``DELAY``, ``STORECFG``,
   ``CODE0`` and ``CODE1`` as needed.
2. Write ``CTRL`` with the arm bit to start an update that carries the arm,
   or write ``UPDATE`` to load the set alone (it acts as a stop).
3. ``CLKSTAT`` bit 3 stays high until the core has taken the set. Writes made
   meanwhile get wait states, so software need not poll.

Details are in *BBRX interface*, section Configuration update.

Firmware should take the correlator length from HWCFG (0x04C) bits [7:0]
rather than from a build constant. It tells how many chips word 4 of
``CODE0`` and ``CODE1`` holds (chips 64 to ``TAPS`` + 48), which pass counts
suit a code length, and how many new samples (4 x ``TAPS``) pass before the
first result. HWCFG exists in the delivered levels, ``bbrx_eco1`` (revision
1) and ``bbrx24_rev2`` (revision 2). In ``bbrx`` and ``bbrx24`` 0x04C reads
zero, which firmware can take as the sign of a block without HWCFG.

Pins
----

.. list-table::
   :header-rows: 1

   * - Interface
     - Pins
     - Edge
   * - synthesizer clocks
     - ``clk_wl``, ``clk_cl``
     - notch inner corner, side by side
   * - sample port and core reset
     - ``clk_smp``, ``smp_rst_n``, ``smp_valid``, ``smp_a_i``,
       ``smp_a_q``, ``smp_b_i``, ``smp_b_q``, ``core_rst_n``
     - notch inner edges
   * - operation port
     - ``op_valid``, ``op_data[63:0]``, ``op_ready``
     - west, south half
   * - AHB-Lite
     - ``hclk``, ``hresetn``, ``hsel``, ``haddr``, ``htrans``, ``hwrite``,
       ``hsize``, ``hwdata``, ``hready``, ``hrdata``, ``hreadyout``,
       ``hresp``
     - west, north half
   * - soft symbols
     - ``sym_valid``, ``sym_data[31:0]``, ``sym_ready``
     - south
   * - scan clock and mode
     - ``scan_clk``, ``test_mode``
     - notch
   * - scan data
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - south, east of the symbol port

Signal pins and routing stay on M1 to M7.

Power
-----

The block has one supply pair, VDD and VSS. M8 and M9 over the block carry
its power mesh only, and the chip's bumps land on the M9 mesh. The block
therefore holds the whole on-die path from bump to cell, and the static IR
drop limit of 2% per rail is all its own.

The drop is signed off with VDD and VSS each fed at 16 um patches on the M9
straps on a 50 um grid. The figure holds for bumps placed at least that
densely over the block, and the chip must not route over the block on M8 or
M9. Each vector bank is taken at 1.2 mW and the FIFO macro at 0.6 mW
(estimates, since the kit's SRAM models are typical only). The block's total
power comes from the sign-off power check on the workload.

Scan
----

The block has 16 scan chains on ``scan_in[15:0]`` and ``scan_out[15:0]``,
shifted at up to 100 MHz by ``scan_clk`` with ``test_mode`` and ``scan_en``
high. With ``test_mode`` high, ``scan_clk`` drives ``clk_core`` and the
``hclk`` and ``clk_smp`` trees inside the block. Each chain lies in one clock
domain. In functional operation ``scan_clk``, ``test_mode``, ``scan_en`` and
``scan_in`` must be held low. The chains are stitched by location after the
first placement, and their lengths, from the scan shift check of the release
run, are as follows.

.. list-table::
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0 to 6, 9 to 15
     - ``clk_core``
     - 763 or 764
   * - 7
     - ``hclk``
     - 570
   * - 8
     - ``clk_smp``
     - 40

The kit's scan flops have only an inverted output, so a chain inverts at
every flop, and a bit leaves a chain of odd length inverted. The clock switch and the reset synchronizers
are not scanned.

Hand-off views
--------------

``make views`` builds the views from a clean checkout into ``build/views``,
from the same final database as the sign-off run.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Corner
     - Leaves out
   * - GDS
     - ``bbrx.gds``
     - none
     - the memories' layout, which stays a black box on the LEF outline
   * - LEF abstract
     - ``bbrx.lef``
     - none
     - everything but the outline, the pins (signal pins on M4 and M5, VDD
       and VSS on the M9 straps) and the obstructions, which are cut to the
       L-shaped outline so that the notch stays free
   * - Liberty
     - ``bbrx_MODE_CORNER.lib`` for ``wlan``, ``cellular`` and ``shift``
     - ``slow``, ``typical`` and ``fast``, each written with that corner
       alone loaded
     - the path exceptions with ``-through`` or ``-to`` (the bounded
       crossings), so the models are tighter than sign-off there; the
       memories' arcs inside are typical at every corner
   * - logical netlist
     - ``bbrx.v``
     - none
     - fill and tap cells
   * - physical netlist
     - ``bbrx_physical.v``
     - none
     - nothing; it has every cell with its supply pins, for LVS at the parent
   * - parasitics
     - ``bbrx.spef``
     - one set of extraction rules for every corner
     - nothing
   * - constraints
     - ``bbrx_MODE.sdc``
     - slow
     - the comments and the port driving cells

The exported SDC is what the timer holds after reading a mode, with clocks
propagated. It has no comments, so the written reason for every exception is
in the sources in ``constraints/`` (``clocks.sdc`` and one file per mode).
The models and the exported SDC carry no driving cell, because the parent
drives the ports with its own cells. The memories' timing is typical only at
every corner, so figures that rest on it are estimates.

The clock switch results are in the run record on the clock switch, with the
switch times, the shortest ``clk_core`` phases and the quiet-port assertions
of the testbench's switch runs and the switch simulated on the final netlist
with the layout's delays.

Delivered levels
----------------

Release 2.1 delivers two levels, each a new layout of its configuration with
HWCFG in the base layers and the three repairs of the run record *Repairs of
release 2.1*:

- ``bbrx_eco1`` (``TAPS`` = 16, HWCFG 0x00000110) on the footprint of ``bbrx``,
  built with ``CONFIG=bbrx_eco1`` into ``build/bbrx_eco1``. It takes the
  place of release 1.2's ECO layout of the same name.
- ``bbrx24_rev2`` (``TAPS`` = 24, HWCFG 0x00000218) on the footprint of
  ``bbrx24``, built with ``CONFIG=bbrx24_rev2``. It takes the place of release
  2.0's layout of the same name.

The sign-off's frozen check holds each to the ports, pins, pin order and
outline of its footprint configuration. For the chip, the repairs change
three things:

- Both switch branches leave a core reset only at the third ``hclk`` edge
  after ``core_rst_n`` rises, so ``hclk`` must run for the core to leave a
  core reset, and the first ``clk_core`` edge comes up to 12 ns later than
  in release 2.0.
- A core reset inside a long ``hresetn`` may return the clock selection to
  ``clk_wl``, by the rule in *BBRX interface*, section Resets.
- Firmware sees the trigger drop the results of two cycles at an arm or a
  stop, and the late flag follow DELAY over its whole range.

The derivative bbrx24
---------------------

``bbrx24`` is the same block with 24-tap correlators (``TAPS`` = 24), built
with ``CONFIG=bbrx24`` into ``build/bbrx24``. Its ports, pin order, clocks,
modes, port budgets, resets, clock switch, configuration update and scan
ports are those of ``bbrx``, and its top module is also ``bbrx``, so the
views keep the same file names (``make views CONFIG=bbrx24`` writes them to
``build/bbrx24/views``, with the same corners and omissions as above). Its
register map is the same, with the longer code register described in
*BBRX interface*.

The outline is the same L, 230.904 x 153.9 um with a 115.452 x 76.95 um notch
at the north-east corner. The pins keep their edges and order. Those on the
south edge keep their places, those on the notch edges move with the notch
corner by (3.672, 2.43) um, and the operation and AHB-Lite pins spread over
the slightly longer halves of the west edge. The LEF abstract of
``bbrx24`` gives every pin's place.

The mean latency at the 167 port registers, from the synthesizer pin and
without derates, from the clock check of ``make signoff CONFIG=bbrx24`` on
the final database with extracted parasitics (release run, run record
*Release 1.1*, equal to the first whole run of ``bbrx24``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``wlan`` (from ``clk_wl``)
     - ``cellular`` (from ``clk_cl``)
     - Largest difference at one register
   * - SS
     - 230.1 ps
     - 231.1 ps
     - 1.1 ps
   * - TT
     - 176.1 ps
     - 176.9 ps
     - 0.8 ps
   * - FF
     - 147.3 ps
     - 148.1 ps
     - 0.8 ps

The worst slack of each interface on the final database of ``bbrx24``, with
extracted parasitics, comes from ``make paths CONFIG=bbrx24`` on the same
database.

.. list-table:: bbrx24, worst slack at SS, setup / hold (ps)
   :header-rows: 1

   * - Interface
     - ``wlan``
     - ``cellular``
     - ``shift``
   * - operation port in
     - 74.5 / 69.4
     - 281.0 / 67.9
     - 5,300.7 / 64.9
   * - operation port out (``op_ready``)
     - 99.8 / 136.8
     - 326.0 / 124.8
     - 5,284.3 / 124.7
   * - soft symbols out
     - 96.7 / 107.1
     - 323.0 / 98.9
     - 5,281.2 / 98.9
   * - soft symbols in (``sym_ready``)
     - 37.6 / 73.7
     - 244.1 / 72.2
     - 5,263.8 / 69.2
   * - AHB-Lite in
     - 1,476.8 / 73.2
     - 1,476.8 / 73.2
     - 5,082.4 / 56.2
   * - AHB-Lite out
     - 731.3 / 243.2
     - 731.3 / 243.2
     - 4,320.2 / 214.7
   * - sample port
     - 10,275.6 / 11,345.7
     - 30,193.1 / 32,534.2
     - 5,120.5 / 97.4
   * - ``core_rst_n`` (recovery)
     - 865.8 / none
     - 1,258.8 / none
     - 865.8 / none
   * - ``scan_in``
     - 5,703.8 / none
     - 5,703.8 / none
     - 5,359.3 / 20.6
   * - ``scan_out``
     - 5,583.2 / none
     - 5,583.2 / none
     - 5,278.3 / 104.9

.. list-table:: bbrx24, worst slack at TT, setup / hold (ps)
   :header-rows: 1

   * - Interface
     - ``wlan``
     - ``cellular``
     - ``shift``
   * - operation port in
     - 190.9 / 40.9
     - 399.1 / 41.1
     - 5,422.1 / 41.3
   * - operation port out (``op_ready``)
     - 218.7 / 78.0
     - 446.7 / 77.9
     - 5,397.8 / 70.9
   * - soft symbols out
     - 215.9 / 60.6
     - 443.8 / 60.6
     - 5,395.0 / 53.6
   * - soft symbols in (``sym_ready``)
     - 169.5 / 45.1
     - 377.7 / 45.3
     - 5,400.8 / 45.5
   * - AHB-Lite in
     - 1,670.5 / 44.5
     - 1,670.5 / 44.5
     - 5,281.5 / 34.3
   * - AHB-Lite out
     - 1,185.6 / 162.4
     - 1,185.6 / 162.4
     - 4,801.6 / 162.9
   * - sample port
     - 10,418.9 / 11,341.2
     - 30,336.4 / 32,529.7
     - 5,309.5 / 67.5
   * - ``core_rst_n`` (recovery)
     - 879.9 / none
     - 1,272.9 / none
     - 879.9 / none
   * - ``scan_in``
     - 5,806.6 / none
     - 5,806.6 / none
     - 5,475.7 / 14.6
   * - ``scan_out``
     - 5,728.5 / none
     - 5,728.5 / none
     - 5,404.7 / 58.7

.. list-table:: bbrx24, worst slack at FF, setup / hold (ps)
   :header-rows: 1

   * - Interface
     - ``wlan``
     - ``cellular``
     - ``shift``
   * - operation port in
     - 252.0 / 25.0
     - 461.0 / 26.1
     - 5,481.9 / 24.0
   * - operation port out (``op_ready``)
     - 285.8 / 51.4
     - 514.7 / 57.3
     - 5,471.9 / 51.3
   * - soft symbols out
     - 283.2 / 39.6
     - 512.1 / 52.2
     - 5,469.2 / 39.6
   * - soft symbols in (``sym_ready``)
     - 238.8 / 28.1
     - 447.9 / 29.1
     - 5,468.8 / 27.1
   * - AHB-Lite in
     - 1,774.3 / 27.8
     - 1,774.3 / 27.8
     - 5,385.1 / 19.1
   * - AHB-Lite out
     - 1,434.3 / 120.6
     - 1,434.3 / 120.6
     - 5,037.6 / 97.8
   * - sample port
     - 10,497.7 / 11,334.6
     - 30,415.2 / 32,523.1
     - 5,409.9 / 44.1
   * - ``core_rst_n`` (recovery)
     - 887.6 / none
     - 1,280.6 / none
     - 887.6 / none
   * - ``scan_in``
     - 5,863.6 / none
     - 5,863.6 / none
     - 5,537.1 / 8.1
   * - ``scan_out``
     - 5,811.7 / none
     - 5,811.7 / none
     - 5,507.9 / 43.7

The chains of ``bbrx24`` are 16 as in ``bbrx``: chain 6 holds the 602 flops
of ``hclk``, chain 9 the 40 of ``clk_smp``, and the other fourteen 877 or
878 flops of ``clk_core`` each (12,928 flops in all).

Revision 2 of bbrx24
--------------------

``bbrx24_rev2`` is a new layout of ``bbrx24`` that takes the place of release
1.2's ``bbrx24_eco1`` in the chip, laid out again in release 2.1 with the
repairs. It is built with ``CONFIG=bbrx24_rev2``
into ``build/bbrx24_rev2``, with its views in ``build/bbrx24_rev2/views``
under the same file names. Its outline, pins and pin order, ports, clocks,
modes, port budgets and constraints are those of ``bbrx24``: the sign-off's
frozen check compares its final layout with the placed layout of
``bbrx24``, built from the same floorplan scripts (ports, pins, pin order and
outline). The memories keep their places.

What changes for the chip:

- The ``clk_core`` merge gate is a NOR3 followed by a NOR3, whose rise and
  fall from the ``clk_wl`` pin agree within 0.71 ps at SS, TT and FF, against
  23.5 ps in release 1.2. The shortest ``clk_core`` phase at the merge
  output is 453.83 ps at SS by the timer (453.723 ps in the switch run on a
  1 fs grid), still under half the ``clk_wl`` period.
- HWCFG reads 0x00000218 (``TAPS`` = 24, revision 2), with the behaviour of
  ECO 1. Each revision bit keeps its tie-high and tie-low pair for a later
  metal change.
- 20 groups of spare cells lie on a grid over the core for later metal-only
  changes.

The mean latency at the 167 port registers, from the synthesizer pin and
without derates, is kept within 10 ps of the figures published for
``bbrx24`` above, which the neighbours balance to. From the clock check of
``make signoff CONFIG=bbrx24_rev2`` on the final database with extracted
parasitics (run record *Release 2.1*):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``wlan`` (from ``clk_wl``)
     - ``cellular`` (from ``clk_cl``)
     - Published for ``bbrx24`` (``wlan``)
   * - SS
     - 234.2 ps
     - 237.6 ps
     - 230.1 ps
   * - TT
     - 178.9 ps
     - 181.5 ps
     - 176.1 ps
   * - FF
     - 150.4 ps
     - 152.5 ps
     - 147.3 ps

Spare cells
~~~~~~~~~~~

Each group is 14 RVT cells abutted in one row, 4.968 um wide: a TIELOx1, three
NAND2x1, three NOR2x1, three INVx1, a BUFx2, an AO21x1, an OAI21x1 and an
SDFHx1, in that order from the west (instances ``spare_NN.tie``,
``spare_NN.nand_0`` to ``_2``, ``spare_NN.nor_0`` to ``_2``,
``spare_NN.inv_0`` to ``_2``, ``spare_NN.buf``, ``spare_NN.ao21``,
``spare_NN.oai21`` and ``spare_NN.flop``). Every gate input and the flop's
D, SI and SE are on the group's tie cell (net ``spare_NN.zero``), and every
output is open. The flop's clock comes from a leaf of the ``clk_core`` tree,
so a metal change that uses it needs no clock net. The kit has no scan flop
with a reset, so a reset is made from the group's gates when the flop is
used. The flops are on no scan chain. The 280 cells take 26.8 um2, 0.1% of
the core, and are counted in the cell count and the utilization.

The groups' lower-left corners, in um from the die's lower-left corner:

.. list-table::
   :header-rows: 1

   * - Group
     - x
     - y
     - Orientation
   * - ``spare_00``
     - 14.958
     - 19.980
     - R0
   * - ``spare_01``
     - 47.628
     - 19.980
     - R0
   * - ``spare_02``
     - 80.298
     - 19.980
     - R0
   * - ``spare_03``
     - 112.968
     - 19.980
     - R0
   * - ``spare_04``
     - 145.638
     - 19.980
     - R0
   * - ``spare_05``
     - 178.308
     - 19.980
     - R0
   * - ``spare_06``
     - 210.978
     - 19.980
     - R0
   * - ``spare_07``
     - 14.958
     - 57.780
     - R0
   * - ``spare_08``
     - 48.870
     - 57.780
     - R0
   * - ``spare_09``
     - 79.812
     - 57.780
     - R0
   * - ``spare_10``
     - 112.968
     - 57.780
     - R0
   * - ``spare_11``
     - 145.638
     - 57.780
     - R0
   * - ``spare_12``
     - 178.308
     - 57.780
     - R0
   * - ``spare_13``
     - 210.978
     - 57.780
     - R0
   * - ``spare_14``
     - 14.958
     - 95.850
     - MX
   * - ``spare_15``
     - 48.870
     - 95.850
     - MX
   * - ``spare_16``
     - 79.812
     - 95.850
     - MX
   * - ``spare_17``
     - 14.958
     - 133.650
     - MX
   * - ``spare_18``
     - 47.628
     - 133.920
     - R0
   * - ``spare_19``
     - 80.298
     - 133.650
     - MX
