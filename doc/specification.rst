BBRX specification
==================

BBRX is the spread-spectrum receiver baseband of the cellular (WCDMA) and WLAN
(802.11b DSSS and CCK) combo modem. It takes 10-bit I/Q samples of two antennas
from the front end and finds the cellular pilot or the WLAN preamble with a
matched-filter bank and a two-threshold trigger. It then stores the samples
that follow into vector memory, where a 16-slice SIMD datapath runs the
despreading, channel estimation and CCK correlation. The modem's RV32
sequencer drives the datapath with decoded operations, and soft symbols leave
for the channel decoder on a 32-bit valid/ready port. The split into a
configurable acquisition unit and a programmable vector processor follows
*Software Reconfigurable Baseband ASSP for Dual Mode UMTS/WLAN 802.11b
Receiver*, section III.

There is one instance per chip. We implement it flat on ASAP7 as one level,
top module ``bbrx``, and sign it off at 1.1 GHz at SS (0.63 V, 100 C). At
about 50,000 cells and nine macros the whole block places and routes in
minutes, and a partition would only add budgets across the crossbar and
clock paths that the floorplan has to keep short anyway.

Port and register behaviour is specified in *BBRX interface*. Where that
note states a rule or a number, this one refers to it by section.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Drives
   * - ``clk_wl``
     - WLAN synthesizer pin
     - 0.909 ns (1,100 MHz)
     - clock switch, then ``clk_core``
   * - ``clk_cl``
     - cellular synthesizer pin
     - 1.302 ns (768 MHz)
     - clock switch, then ``clk_core``
   * - ``clk_core``
     - clock switch output
     - as selected
     - datapath, matched filter, macros, port registers
   * - ``clk_smp``
     - forwarded by the front end
     - 22.727 ns (WLAN), 65.104 ns (cellular)
     - sample capture, FIFO write side
   * - ``hclk``
     - fabric
     - 4.0 ns
     - AHB-Lite slave, register file
   * - ``scan_clk``
     - tester
     - 10.0 ns
     - scan flops in shift

The source clocks are asynchronous to each other in phase. The synthesizers
and the front end share a reference, so a WLAN sample interval is 25 core
cycles and a cellular one is 50. Both modes take four samples per chip (44
MS/s at 11 Mcps, 15.36 MS/s at 3.84 Mcps). The ASSP of the reference paper
took only two per chip in WLAN (section III, Table 3).

``clk_core`` is not a port. It is built by the clock switch
(``u_clkctl.u_switch``) described below.

We sign off three modes on one database and one clock tree:

- ``wlan``, with case analysis on the switch so that only ``clk_wl`` reaches
  ``clk_core``,
- ``cellular``, the same for ``clk_cl``,
- ``shift``, with ``test_mode`` and ``scan_en`` held high and ``scan_clk``
  timing the chains.

Every crossing is bounded with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. Clock groups are not used, because they would remove
the bound.

Units
-----

``TAPS`` (in ``bbrx_pkg``) is the correlator length and the parameter that
moves size most. It was planned at 24 and is accepted from 16 to 32. The
first synthesis gave 52,606 cells at 16 and 56,487 at 24 (see the run record
on sizing). We build the same RTL at two lengths, and one setting chooses
between them: ``bbrx_pkg`` takes ``TAPS`` from the macro ``BBRX_TAPS``, 16
when it is not defined, and the build gives that macro to synthesis,
simulation, equivalence and the layout alike.

.. list-table::
   :header-rows: 1

   * - Configuration
     - ``TAPS``
     - Correlations per core cycle
     - Complex taps per core cycle
   * - ``bbrx`` (release 1.0)
     - 16
     - 2
     - 32
   * - ``bbrx24``
     - 24
     - 2
     - 48

The requirements state the sustained rate as two 24-tap complex correlations
per core cycle, which ``bbrx24`` meets. ``bbrx`` sustains two 16-tap
correlations per core cycle. The cell counts below are the plan's estimates
for ``TAPS`` = 24; the measured ones are in the run record on sizing.

.. list-table::
   :header-rows: 1

   * - Instance
     - Unit
     - Cells (est.)
   * - ``u_clkctl``
     - clock switch, test muxes, reset synchronizers
     - 300
   * - ``u_ingest``
     - sample capture, FIFO control, FIFO macro wrapper ``u_fifo``
     - 500
   * - ``u_mf``
     - delay line, two correlators, code registers, pass sequencer, dwell
       accumulators, magnitude squared
     - 17,500
   * - ``u_trig``
     - thresholds, search window, peak search
     - 700
   * - ``u_store``
     - store unit and address generator
     - 800
   * - ``u_vmem``
     - eight bank wrappers, bank arbitration, address, read and carry
       registers
     - 1,200
   * - ``u_xbar``
     - load rotate and store rotate
     - 2,300
   * - ``u_slice[0:15]``
     - ALU, barrel shifter, 8x8 multiplier, input registers, accumulators,
       clock gate
     - 16 x 1,200
   * - ``u_xchg``
     - broadcast and butterfly networks
     - 1,500
   * - ``u_opif``
     - operation port, decode, issue
     - 800
   * - ``u_symout``
     - soft-symbol collector and port
     - 400
   * - ``u_ahb``
     - AHB-Lite slave, register file, status holding registers
     - 2,000

The units add up to 47,200 cells.

.. list-table:: Macros
   :header-rows: 1

   * - Macro
     - Count
     - Wrapper
     - LEF outline
     - Use
   * - ``fakeram7_256x32``
     - 8
     - ``bbrx_vbank``
     - 8.36 x 42.0 um
     - vector memory banks ``u_vmem.u_bank[0:7]``
   * - ``fakeregfile_64x64``
     - 1
     - ``bbrx_fifo_ram``
     - 8.36 x 28.0 um
     - two-clock sample FIFO ``u_ingest.u_fifo``

The kit's Liberty for both macros is typical only, so their timing carries a
10% derate and figures that rest on it are estimates. The kit ships no
usable model of the register file, so the project keeps one with the macro's
ports. Clock gates and synchronizers also sit behind wrappers (``bbrx_icg``,
``bbrx_sync``, ``bbrx_reset_sync``).

Sample ingest
~~~~~~~~~~~~~

``u_ingest`` registers the four 10-bit values at the ``clk_smp`` pin and writes
one sample instant per FIFO entry (40 bits used, the rest written as zero).
The FIFO pointers are Gray coded and cross each way through two-stage
synchronizers. The read side tells the matched filter how many samples are
waiting. A sample that finds the FIFO full is dropped and sets the sticky
overflow flag.

Matched-filter bank
~~~~~~~~~~~~~~~~~~~

The delay line spans the last 4·``TAPS`` sample instants of both antennas,
which is ``TAPS`` chips at four samples per chip. It shifts once for each
sample that the ingest delivers, behind its own clock gate, and each new
sample is a new alignment. The three oldest instants are never read, so the
line stores 4·(``TAPS`` - 1) + 1 of them.

Each of the two correlators reads every fourth entry of one antenna, chosen
by ``MFCTRL``. Its adder trees therefore take operands from the whole length
of the line, in groups of eight taps. A tap is ±1±j, so a term is a sign
choice and a swap of I and Q, and no multiplier is needed. A term has a
magnitude of at most 1,024, and so has each of its I and Q parts.

The code registers hold ``TAPS`` + 49 chips for each correlator, the
core-side copy of ``CODE0`` and ``CODE1``. A working code window of the same
length is loaded from the code register when an interval starts and shifts by
one chip for each pass. The taps read its lowest ``TAPS`` chips, so pass p sees
chips p to p + ``TAPS`` - 1 and no 50-way chip multiplexer sits in front of the
trees.

The pass sequencer starts the passes when a sample enters the line and runs
one pass per correlator per core cycle, fully pipelined, up to the pass count
in ``MFCTRL`` (25 in WLAN, 50 in cellular). Each pass tests a new code phase at
the newest alignment, and no two passes repeat, so the bank sustains two
distinct correlations per core cycle in both modes. Passes are cut only when
two or more samples are waiting. The FIFO's synchronizer makes WLAN sample
intervals of 24 and 26 core cycles, and cutting on one waiting sample would
lose pass 24, the last pass of the WLAN count. Run and cut passes are
counted in ``PASSES`` and ``CUTS``, and the reference model cuts alike. The
exact rule is in *BBRX interface*, section Correlation.

A code longer than ``TAPS`` chips accumulates coherently in up to eight dwell
accumulators per correlator, each adding the pass that meets the next ``TAPS``
chips of the code as they enter the line. Start, segment and release rules are
in *BBRX interface*, section Dwell accumulators.

A pass sum reaches at most ``TAPS`` x 1,024 in I, in Q and in magnitude, and
a three-segment dwell three times that. The sums are held in ``SUM_W`` and
``DWELL_W`` bits with sign (table below). The magnitude squared of a pass, at
most (32 x 1,024)² = 2^30 at the largest accepted ``TAPS``, fits 32 bits
unsigned and is never saturated. The magnitude squared of a dwell saturates to
0xFFFFFFFF when it reaches 2^32. That needs a three-segment dwell of 22 taps
or more, so ``bbrx`` never saturates and ``bbrx24`` does on a strong, well
aligned code.

.. list-table:: Sizes that follow the correlator length
   :header-rows: 1

   * - Item
     - Rule
     - ``TAPS`` = 16
     - ``TAPS`` = 24
   * - delay line span, sample instants
     - 4·``TAPS``
     - 64
     - 96
   * - delay line entries stored
     - 4·(``TAPS`` - 1) + 1
     - 61
     - 93
   * - new samples before the first result
     - 4·``TAPS``
     - 64
     - 96
   * - chips in each code register
     - ``TAPS`` + 49
     - 65
     - 73
   * - code register bits stored, of five words (160 bits)
     - 2·(``TAPS`` + 49)
     - 130
     - 146
   * - groups of eight taps in each adder tree
     - ``TAPS`` / 8
     - 2
     - 3
   * - largest pass sum (I or Q)
     - ``TAPS`` x 1,024
     - 16,384
     - 24,576
   * - ``SUM_W``, pass sum width with sign
     - bits for ``TAPS`` x 1,024
     - 16
     - 16
   * - largest three-segment dwell sum (I or Q)
     - 3 x ``TAPS`` x 1,024
     - 49,152
     - 73,728
   * - ``DWELL_W``, dwell sum width with sign
     - bits for 3 x ``TAPS`` x 1,024
     - 17
     - 18
   * - largest dwell magnitude squared before saturation
     - (3 x ``TAPS`` x 1,024)²
     - 2.42e9
     - 5.44e9, saturates

The adder trees and the squares are each pipelined in at least two stages.
Each result goes to the trigger with its sample index, code phase and
correlator.

After a core reset, a sample-side reset or a FIFO overflow, the bank keeps
the trigger disarmed and its accumulators clear until the line holds only new
samples (4·``TAPS`` of them), so no result mixes old and new samples or reads
unknown ones.

Trigger
~~~~~~~

``u_trig`` takes up to four results per cycle (two passes, two dwell results)
in a fixed order. The scheme is the two-threshold test of the reference paper
(section III). A result at or above the first threshold opens a search window,
the strongest result inside it is kept with its sample index and code phase,
and at the window's end the peak is tested against the second threshold.

On sync the trigger gives a code-aligned sync index, the peak index less four
times the code phase. A code of ``TAPS`` + 49 chips peaks in several passes,
and pass p peaks 4p samples after pass 0, so a delay counted from the raw peak
index would move the stored block by up to 196 samples (pass 49) with
whichever pass won. The trigger also gives its lag, the samples from the sync
index to the interval that closed the window, in 17 bits. The first threshold
is tested as results arrive, so the candidates registered in the cycle of an
arm or a stop, tested with the old THR1, are dropped, as are the candidates
of the cycle before, which the load takes the place of. The rules are in
*BBRX interface*, section Trigger.

Store unit
~~~~~~~~~~

``u_store`` counts the programmed delay from the sync index and then writes
samples into the sample-buffer region of vector memory in one of three write
modes (cellular, WLAN low rate, WLAN high rate), as the store unit of the
reference paper does (section III). Words gather into a row of eight, and a
whole row is written in one cycle that the datapath leaves free of memory
access. When no free cycle comes within 8 cycles, the store unit forces a
one-cycle hold on the next memory operation. The unit finds its first sample
by counting, in 17 bits, the samples that have entered since the sync index,
starting from the trigger's lag. The sync can come up to 65,534 intervals
plus four times the code phase after the sync index, so a 16-bit comparison
of indices would misjudge delays and windows above 32,767.

The fastest mode fills a row in 16 sample intervals (400 core cycles), so one
waiting row and one filling row are enough. The committed-row count is a
status register and a condition that ``WAIT`` tests. A row that would
overwrite one the sequencer has not released sets the sticky overrun flag.
Modes, row addressing and flags are in *BBRX interface*, section Store unit.

Vector memory
~~~~~~~~~~~~~

Eight banks of 256 x 32 are word-interleaved, so a row of eight words is 16
halfwords, one for each slice. A load of 16 halfwords from any halfword
address gives each bank its own row, the start row or the next one for banks
below the start word.

An odd offset needs nine words, two of them from the start bank. A carry
register keeps the upper of the two start-bank words of the previous odd load,
so a stream of loads that moves up one row per load runs at one load per cycle
at any offset. Any other odd-offset load takes a second bank access. A
memory write (a ``STORE`` or a store-unit row) clears the carry register,
because a write between two loads of a stream would otherwise let the second
load return the stale word.

The banks have no bit mask, so a store writes whole words with a per-bank
write enable and its rotate is by words. The macro output is unknown after a
cycle without a read, so the read register captures only the banks that were
read.

.. list-table:: Load pipeline
   :header-rows: 1

   * - Cycle
     - Stage
     - Placed in
   * - 1
     - address register
     - bank channels
   * - 2
     - bank access
     - macros
   * - 3
     - read register
     - bank channels
   * - 4
     - rotate into the slice input registers
     - channels, wires to the slices

The load-to-use latency is four cycles, and the architecture fixes it, so the
crossbar path cannot be pipelined further. The fourth stage is the tightest
wire of the core and sets the floorplan around the banks.

Rotate crossbar
~~~~~~~~~~~~~~~

``u_xbar`` turns the 256-bit row by the halfword offset onto the slices
(steps of 8, 4 and 2 halfwords, then the single-halfword step, in which lane
0 takes the carried word). The store rotate turns the words by 1, 2 and 4
banks. Both sit in the channels of the bank block.

Slices
~~~~~~

Each of the 16 slices has a 16-bit ALU, a barrel shifter, an 8x8 signed
multiplier, four 16-bit input registers (R0 to R3) and two 24-bit accumulators
(A0, A1). The multiplier takes two pipeline stages, and the accumulator update
(``acc <= acc + product`` or ``acc - product``) completes in one cycle, so a
chain of ``MAC`` operations on one accumulator issues once per cycle. A one-stage
multiplier would not fit the stage budget below.

Each slice runs behind a clock gate, enabled while it has a masked
operation in flight. ``scan_en`` opens it.

Exchange networks
~~~~~~~~~~~~~~~~~

``u_xchg`` holds two registered networks across the 16 lanes: broadcast of one
lane to all, and butterfly (lane i takes lane i xor k). The butterfly serves
CCK correlation over the 8-chip CCK code by fast Walsh transform, as described
in *Design and Implementation of an Integrated High-Speed Wireless Data
Access Control and Baseband Transceiver IP*, section 2. The reference ASSP
has two such interconnection units beside its slices (section III).

Operation port and issue stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_opif`` holds a two-entry queue in front of the issue stage, so ``op_ready``
can come from a register and still take one operation per cycle. The issue
stage decodes the head and issues it in the next cycle unless it is held.

The interlocks keep a scoreboard for R0 to R3 and for each accumulator. A
register is busy while an older write to it is in flight, and the distances
at which dependent operations run without a hold are given in *BBRX
interface*, section Operation timing. The issue stage also holds for the
second access of a split load, for a forced store-unit row, for ``WAIT`` and
for ``SYM`` until the symbol queue has room. ``op_ready`` is also low while
the ports are quiet around a clock switch and after a core reset until the
configuration update has landed.

Symbol collector
~~~~~~~~~~~~~~~~

``u_symout`` holds a 16-word queue. A ``SYM`` operation puts up to eight words
into it in order, and one word per cycle moves to an output register that
drives ``sym_valid`` and ``sym_data``. The port word waits in that register
through a clock switch while ``sym_valid`` is low.

AHB slave and crossings
~~~~~~~~~~~~~~~~~~~~~~~

``u_ahb`` is the AHB-Lite slave with the register file and the status
holding registers. The core works on a copy of the configuration, and
status reaches the bus through a holding register.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Scheme
   * - samples, ``clk_smp`` to ``clk_core``
     - FIFO macro with Gray pointers
   * - configuration, ``hclk`` to ``clk_core``
     - core-side copy loaded at one edge on a synchronized update request,
       acknowledged back to ``hclk``
   * - status, ``clk_core`` to ``hclk``
     - toggle handshake with a holding register, refreshed continuously
   * - clock select, ``hclk`` to ``clk_wl`` and ``clk_cl``
     - two-stage synchronizers in the switch

A register write that would change the set being taken waits until the
update has ended, so the core never loads a half-written set.

The ECO 1 levels (``bbrx_eco1`` and ``bbrx24_eco1``) add HWCFG at 0x04C, a
read-only register of constants on ``hclk`` that gives ``TAPS`` and the
revision. It was added to the routed layouts of release 1.1 as a functional
ECO. Each ``hrdata`` bit that HWCFG sets takes an OR gate with the decoded
HWCFG read in front of its port buffer, and no cell of the release is removed
or moved. Each revision bit is an AND-OR gate on ``hrdata`` [11:8] whose
second input comes from one of a tie-high and a tie-low cell placed side by
side (``g_revision[n].u_bit``). A later revision is set by a metal-only
change that moves that input to the other cell of the pair, with no change to
the base layers. The update
sequence and its automatic start after either reset are in *BBRX interface*,
section Configuration update.

Clock switch
~~~~~~~~~~~~

The switch gates each synthesizer clock with an ICG whose enable comes
through a two-stage synchronizer in that clock's own domain. The two branches
are cross-coupled, so one is off before the other turns on. A third ICG
passes ``scan_clk`` when ``test_mode`` is high and holds both synthesizer
branches off. One gate combines the three gated clocks, so the test mux adds
no stage. The ``clk_smp`` and ``hclk`` roots each have a test mux, so one
tree per domain serves all modes.

The merge gate of releases 1.0 to 1.2 is an OR3 (a NOR3 and an inverter),
whose output falls through the NOR3's three series PMOS and rises through
the inverter alone, so its fall is 23.5 ps slower at SS. Because
``clk_wl`` has an exact 50% duty cycle, every ps of that mismatch is taken
from one phase of ``clk_core``. Revision 2 (``bbrx24_rev2``) merges with a
NOR3 followed by a NOR3 with one input used and the others tied low. It is
still a pure OR of the three gated clocks behind the same wrapper, so the
switch's behaviour below is unchanged, but each edge now crosses one
three-PMOS stack and one single NMOS, and the two edges from the
``clk_wl`` pin differ by at most 0.81 ps at SS, TT and FF. The sizes, the input used and the root buffer
were chosen by trials at SS, TT and FF, recorded with their figures.

The applied select is an ``hclk`` register in the switch. The switch takes a
new select only when idle, and a ``CLKSEL`` write made during a switch is held
until that switch is done. ``hresetn`` never starts a switch. The applied
select returns to ``clk_wl`` only at an ``hclk`` edge at which ``hresetn`` is
low and ``core_rst_n``, synchronized into ``hclk``, is low too, so the two
resets must overlap for at least 3 ``hclk`` cycles. Both branches are off
during a core reset, so this change cannot glitch ``clk_core``.

Around each switch ``op_ready`` and ``sym_valid`` go quiet on the switch's
``core_quiet``. The quiet window and the neighbours' share of it are in *BBRX
interface*, section Clock switch. The switch flops are not scanned.

Resets
~~~~~~

There is one reset per domain, asserted low. ``core_rst_n`` is asynchronous
and reaches ``clk_core``, the switch and both synthesizer domains through
release synchronizers of their own. ``hresetn`` and ``smp_rst_n`` are released
by their senders in step with ``hclk`` and ``clk_smp``. They are used directly
as synchronous resets and timed as port inputs, so a transfer in the first
cycle after either ends is taken. Datapath flops have no reset. Control flops
use a synchronous reset, because the kit's scan flops have no asynchronous
one.

A reset of one domain alone does the following.

.. list-table::
   :header-rows: 1

   * - Reset
     - Inside the block
   * - ``core_rst_n``
     - Both switch branches turn off in their own domains, so ``clk_core``
       stops. ``op_ready`` and ``sym_valid`` fall as the reset is asserted,
       without a clock. The FIFO's core side is reset and holds the sample
       side empty, and no samples are taken. When the reset ends, its
       ``hclk`` copy (``core_run_hclk``) rises after two ``hclk`` edges and
       ``branch_run`` one edge later, and only then are the branches released
       by their own synchronizers. The applied select can change at a
       power-on only while ``core_run_hclk`` is low, so it has reached both
       branch synchronizers before either branch restarts. The applied source
       then comes back through the normal sequence, the synchronous resets act
       on the first core edges, and a configuration update starts by itself. ``op_ready`` and the trigger wait for that update. The register
       file, the applied select and vector memory are kept.
   * - ``hresetn``
     - The register file and the AHB slave take their reset values. A switch
       in progress completes, and none starts. When the reset ends, an update
       starts by itself and carries the reset values to the core as a stop.
   * - ``smp_rst_n``
     - The FIFO's sample side resets and holds both sides empty until the
       core side has acknowledged. The delay line restarts, and an open
       search window closes without a sync.
   * - ``hresetn`` and ``core_rst_n`` together
     - Both of the above. When ``hresetn`` and ``core_run_hclk`` are low at
       three ``hclk`` edges in a row, the applied select returns to
       ``clk_wl``. The power-on reset always does this, and a shorter core
       reset inside a long ``hresetn`` may.

The observable outcome, the minimum lengths and the requests that meet a
reset are in *BBRX interface*, sections Resets and Requests that meet.

Budgets
-------

Cycle at SS
~~~~~~~~~~~

``clk_wl`` sets the budget. ``clk_cl`` leaves about 380 ps more in each
stage.

.. list-table::
   :header-rows: 1

   * - Item
     - ps
   * - period
     - 909
   * - setup uncertainty
     - -30
   * - scan flop clock-to-output
     - about -95
   * - scan flop setup
     - about -35
   * - 5% derates, early and late
     - about -45
   * - logic and wire between neighbouring flops
     - about 700
   * - skew between distant branches of the tree
     - up to -80
   * - logic and wire between distant branches
     - about 620

The banks' clock-to-output is 218 ps, 240 ps with the 10% derate, and their
setup 50 ps, 55 ps with it. That leaves about 570 ps from a bank to its read
register and about 680 ps from an address register to the bank (estimates,
from the typical-only Liberty). The read and address registers sit at the
bank pins, so neither stage is tight.

The fourth load stage has to carry the rotate and the wire from the channels
to the farthest slice in about 620 ps. The ``MAC`` loop is a 24-bit add and a
select local to the slice. An 8x8 multiplier is not expected to fit 700 ps
in one stage, so it takes two.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Both clocks enter at the notch corner, about 110 um from the west-edge port
registers and 180 um from the farthest sinks, yet insertion delay is capped at
350 ps from either synthesizer pin. We split it as follows.

.. list-table::
   :header-rows: 1

   * - Segment
     - Budget (ps)
     - How it is met
   * - pin to root
     - 70
     - SLVT switch cells beside the pins, one gate deep after the ICG
   * - root to sinks
     - 250
     - clock buffers on M5 and M6 with a non-default rule, SLVT buffers where
       needed, no SLVT flops
   * - derates
     - 30
     - the 5% late derate adds 16 ps to 320 ps, the rest is margin
   * - total
     - 350
     -

Skew is at most 80 ps in each mode. The two modes must agree within 25 ps at
every port register, because the neighbours time those ports against a single
latency. The branches from the two pins to the combining gate are matched
(same cells, same length), and all after that gate is common, so only a
mismatch between two 70 ps branches and between their input slews separates
the modes.

Clock switch latency
~~~~~~~~~~~~~~~~~~~~

The select change lands on the old source's synchronizer at any phase. In the
worst case its second stage changes two old periods later and the old branch
stops there. The new branch's synchronizer then sees the old branch off within
one new period, its second stage follows one period later, and the ICG opens
for the next edge, which is three new periods in all.

.. list-table::
   :header-rows: 1

   * - Direction
     - 2 old periods (ns)
     - 3 new periods (ns)
     - Total (ns)
     - 6 periods of ``clk_cl`` (ns)
   * - ``clk_wl`` to ``clk_cl``
     - 1.818
     - 3.906
     - 5.724
     - 7.812
   * - ``clk_cl`` to ``clk_wl``
     - 2.604
     - 2.727
     - 5.331
     - 7.812

Gate delays add tens of picoseconds. One more synchronizer stage on each side
would add 0.909 + 1.302 = 2.211 ns and break the limit from ``clk_wl`` to
``clk_cl``, so no stage may be added on this path.

The ICGs change their enable only in the clock's low phase, so each branch
passes whole pulses, and the output is low between the last old pulse and the
first new one for at least a new period. No phase of ``clk_core`` is then
shorter than the shortest phase of a source, which is 454.5 ps for
``clk_wl`` at a 50% duty cycle.

FIFO depth
~~~~~~~~~~

After a switch to ``clk_cl`` while 44 MS/s still arrive, a WLAN pass count
of 25 would consume only 768 / 25 = 30.72 MS/s. The FIFO would then fill at a
net 13.3 MS/s and overflow after 4.8 us, so no depth absorbs a lasting rate
mismatch. The cut rule does, because it takes a new sample as soon as two are
waiting. At that rate a pass count above 17 loses passes to cuts (768 / 44 =
17.45 core cycles per sample).

The depth then only has to cover short stalls.

.. list-table::
   :header-rows: 1

   * - Cause
     - Entries
   * - ``clk_core`` stopped in a switch, at most 7.81 ns against 22.7 ns per
       sample
     - 1
   * - samples that may wait before passes are cut
     - 2
   * - read pointer seen late by the write side, up to 3 ``clk_smp`` cycles
     - 3
   * - total
     - 6
   * - FIFO macro
     - 64

The macro is set by the requirements. Overflow remains possible only when
``clk_core`` runs far below the sample rate, and the sticky flag reports it.

Floorplan
---------

Outline
~~~~~~~

The outline is an L with a 3:2 bounding box and the north-east quarter cut
out for the front end's decimator, next to the radio. The first estimate
takes 47,700 cells, 500 above the sum of the unit table.

.. list-table::
   :header-rows: 1

   * - Item
     - um²
   * - cells, 47,700 x 0.174 um²
     - 8,300
   * - scan, repair and clock tree (about 12%)
     - 1,000
   * - banks, 8 x 8.36 x 42.0 um
     - 2,809
   * - FIFO macro, 8.36 x 28.0 um
     - 234
   * - tap cells
     - 130
   * - total placed
     - 12,473
   * - L-shaped core at 53%
     - 23,534
   * - bounding box (4/3 of the L)
     - 31,379

A 3:2 box of that area is about 217 x 145 um, and the notch about 108 x 72 um.
Utilization counts cells, taps and macros over the L-shaped core, not over the
bounding box.

The outline is fixed from the first synthesis by the same arithmetic with the
measured cell area, and it joins the locked limits at RTL freeze. At
``TAPS`` = 16 synthesis gave 54,420 cells and 8,001 um² of cells, which with
the macros, the taps and the 12% gives an L core of 24,189 um², a 3:2 box of
223.56 x 149.04 um and a notch of 111.78 x 74.52 um (first placement run).

Regions
~~~~~~~

We take a cell as 0.195 um² (the 12% included). The bank block is two rows of
four banks in facing pairs with two pin channels, about 55 x 88 um, placed
across the line between the south band and the north-west arm.

.. list-table::
   :header-rows: 1

   * - Region
     - Holds
     - Cells (est.)
     - Placed um²
     - Given um²
     - Utilization
   * - notch corner, about 30 x 30 um at the inner corner
     - clock switch and root, sample capture, FIFO macro
     - 800
     - 390
     - 900
     - 43%
   * - south-east quarter, the rest
     - delay line, correlators, code registers
     - 17,500
     - 3,410
     - 6,970
     - 49%
   * - centre, bank block and a strip on its east side
     - eight banks, bank registers, rotate crossbar, trigger, store unit
     - 5,000
     - 3,780
     - 5,460
     - 69%
   * - west
     - sixteen slices (4 x 4), exchange networks, operation decoder, symbol
       collector
     - 21,900
     - 4,270
     - 9,400
     - 45%
   * - north-west corner
     - AHB slave and register file
     - 2,000
     - 390
     - 870
     - 45%

The centre's figure is high because its macros count in full. Its cells take
about 37% of the area between the macros, which suits the wire-dense
crossbar.

- Notch corner. ``clk_wl`` and ``clk_cl`` enter side by side at the inner
  corner, with the switch right behind them and the clock root there. The
  FIFO macro sits next to the sample pins.
- South-east quarter. The delay line lies next to the FIFO and the two
  correlators east of it, because the adder trees fan in from the whole line.
  The matched filter may spill west under the lower bank row, and nothing else
  shares the quarter.
- Centre. The banks face each other in pairs (pin edges toward a shared
  channel), with the address, read and carry registers and the rotate
  crossbar in the channels, and the trigger and store unit on the east side.
- West. The slices form a 4 x 4 array between the bank block and the west
  edge, with the operation decoder at the west edge in the middle and the
  symbol collector at the south edge below the slices.
- North-west. The AHB slave and register file sit next to their pins.

Macros are placed in N or FN orientation only, on the manufacturing grid,
with halos and soft blockages at the channel mouths. Signals route on M1 to
M7, and M8 and M9 carry power only.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
   * - ``clk_wl``, ``clk_cl``
     - notch inner corner, side by side
   * - sample port, ``clk_smp``, ``smp_rst_n``, ``core_rst_n``
     - notch inner edges
   * - operation port
     - west, south half
   * - AHB-Lite
     - west, north half
   * - soft-symbol port
     - south
   * - ``scan_clk``, ``test_mode``
     - notch
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south, east of the symbol port

The west edge carries 66 operation-port pins in its south half and 88 AHB
pins in its north half. At the densest they are about 0.8 um apart, some 17
M4 tracks a pin.

Clock tree
~~~~~~~~~~

The root stays at the notch corner and the path before it is one gate deep
after the ICGs. The west branches, which feed the operation and symbol port
registers, get the widest wires. The port registers of each port are kept
together near their edge so that their arrival stays close to the mean.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The grid has M1 and M2 rails, straps on M5 and M6, and an M8 and M9 mesh that
carries power only. The M5 straps also reach the macros' M4 supply pins.

The chip's bumps land on the M9 mesh, so the block holds the whole on-die path
from bump to cell and the 2% per rail is all its own. The ir check runs at the
typical corner, where 2% of 0.7 V is 14 mV.

We feed sign-off at bump-sized patches of 16 um on the M9 straps, VDD and VSS
each on a 50 um grid, given as ``power.sources``. Fed over the whole M9 pins,
the check would see almost no drop and prove nothing. The M9 straps of each rail are
placed so that each grid point lies on one.

The banks are the densest load. At 1.2 mW each (estimate) the bank block
draws 9.6 mW over about 4,840 um², about 2 W/mm² before any cell power. The
FIFO macro adds 0.6 mW (estimate). A 50 um grid puts about two feed points of
each rail over the bank block. Cell power comes from the workload's activity
in the sign-off power check.

Scan
----

Scan uses 16 chains on ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted by
``scan_clk`` with ``test_mode`` and ``scan_en`` high.

- Each chain stays inside one clock domain (``clk_core``, ``hclk`` or
  ``clk_smp``).
- The ``clk_core`` chains are balanced.
- The clock switch's flops and the reset synchronizers are not scanned.
- No chain ends on a synchronizer's first stage.

The chains are stitched after placement, so their order follows the layout.
The split of chains between the domains follows the flop counts of the first
synthesis.

Verification
------------

This specification and a SystemVerilog reference model come before the RTL.
The self-checking testbench is written from this specification and *BBRX
interface*, independently of the RTL, and compares the output stream with the
model. Each run is chosen by a plusarg.

.. list-table::
   :header-rows: 1

   * - Run
     - Checks
   * - ``+test=workload``
     - WLAN at exactly 25 core cycles per sample, store unit writing. Prints
       ``FIGURE vector_ops_per_cycle``, ``FIGURE correlations_per_cycle``
       and ``FIGURE complex_taps_per_cycle`` (the correlations times
       ``TAPS``) over whole sample intervals in steady state, and gives the
       activity for power
   * - ``+test=workload_cell``
     - the same in cellular at 50 passes
   * - ``+test=switch``
     - the cellular workload at 50 passes from ``clk_cl``, switched to
       ``clk_wl`` and back twice at irregular points while stored rows are
       loaded back, with neighbour models that switch their own clocks.
       Output is bit-exact and ``CUTS`` stays at 0. Prints ``FIGURE
       switch_wl_to_cl_ns`` and ``FIGURE switch_cl_to_wl_ns`` (the longest
       switch each way), the passes per interval and the number of switches
       each way, and asserts the minimum phase and the quiet ports
   * - ``+test=switch_stress``
     - back-to-back select writes, each reset in mid-switch, minimum phase
   * - ``+test=acquire_wlan``
     - acquisition of a Barker-spread preamble, trigger, store delay, two
       dwell segments, an arm swept across the ``TAPS``/2 passes of one
       sample
   * - ``+test=acquire_cell``
     - acquisition of a pilot segment of ``TAPS`` + 49 chips, dwells of two
       and three segments, code-aligned sync index, and a three-segment dwell
       at full scale that saturates at 24 taps and stays below 2^32 at 16
   * - ``+test=resets``
     - each reset alone in mid-traffic, an access in the first cycle after
       each ends, the configuration update after each, and ``op_ready`` and
       ``sym_valid`` held low after a core reset while ``hclk`` stands with
       the core running
   * - ``+test=overflow``
     - FIFO overflow and store overrun
   * - ``+test=backpressure``
     - ``sym_ready`` low for long stretches and operations held at issue, so
       both ports stall
   * - ``+test=random_ops``
     - random operations with every rotate offset, odd offsets in and out of
       a stream, writes between loads, all exchange patterns
   * - ``+test=jitter``
     - sample intervals of 24 and 26 core cycles, no pass cut
   * - ``+test=edge_cases``
     - 24 core resets of 9.0 to 11.4 ns inside a long ``hresetn`` with the
       core on ``clk_cl``, every ``clk_core`` phase at least 454 ps and the
       core running again on the source that CLKSTAT gives; 25 arms at
       different phases of a sample interval while pass results flow, each
       after a stop that left THR1 at 0 and a write of THR1 = 0xFFFFFFFF,
       after which the trigger must stay searching with PEAKMAG and PEAKINFO
       at 0; DELAY of 32,768, 54,446 and 65,535 (not late, nothing stored
       yet) and a WINDOW of 33,823 with DELAY 16 (late, storing from the next
       sample). Each part also runs alone as ``+test=core_reset_overlap``,
       ``+test=arm_stop_threshold`` and ``+test=store_late_range``

Sign-off holds the printed figures to the specification's goals, at least
1.0 vector operation and 2.0 correlations per core cycle, and a switch of at
most 7.812 ns each way. For ``bbrx24`` it also holds the complex taps per core
cycle to at least 48 in each mode. The testbench and the model take ``TAPS``
from ``bbrx_pkg``, and every run passes at both lengths.

Beside the testbench, the project runs a scan shift simulation through each
chain and a short four-state simulation in which no control output is unknown
after reset. Sign-off repeats the testbench on the netlists and measures
coverage and mutants, and the equivalence checker proves the last netlist of
the CI flow equal to the RTL.

Open in this revision
---------------------

- The delivered levels ``bbrx_eco1`` and ``bbrx24_rev2`` are laid out with
  the repairs of release 2.1 and pass the sign-off command; the README gives
  their status.
- With the layout's delays the ``clk_core`` low phase of ``bbrx_eco1``,
  which keeps the OR3x4 merge gate of ``bbrx``, is 431 ps at SS against
  454.5 ps, because that gate falls 23.5 ps slower than it rises. The limit
  is met at zero delay only. Revision 2 of ``bbrx24`` balances the merge's
  two edges to within 0.71 ps, which leaves its shortest merge phase at
  453.83 ps at SS, still under the limit.
- The memories have typical-corner views only, so the figures that rest on
  their timing and power are estimates.
