BBRX interface
==============

This note gives what is seen at the ports and registers of BBRX, the dual-mode
receiver baseband. It is written so that the block can be verified from it.
Times count in cycles of the clock named for each port. ``TAPS``, the
correlator length, is 16 in ``bbrx`` and 24 in ``bbrx24``, so a code holds
``TAPS`` + 49 chips, 65 or 73. The rules below hold for both, each with its
own ``TAPS``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk_wl``
     - in
     -
     - WLAN synthesizer, 1,100 MHz
   * - ``clk_cl``
     - in
     -
     - cellular synthesizer, 768 MHz
   * - ``core_rst_n``
     - in
     - asynchronous
     - core reset, low active
   * - ``clk_smp``
     - in
     -
     - sample clock from the front end, 44 MHz or 15.36 MHz
   * - ``smp_rst_n``
     - in
     - ``clk_smp``
     - sample-side reset, low active, synchronous
   * - ``smp_valid``
     - in
     - ``clk_smp``
     - a sample instant is present
   * - ``smp_a_i``, ``smp_a_q``, ``smp_b_i``, ``smp_b_q``
     - in
     - ``clk_smp``
     - 10-bit two's complement I and Q of antennas a and b
   * - ``op_valid``, ``op_data[63:0]``
     - in
     - ``clk_core``
     - decoded vector operation from the sequencer
   * - ``op_ready``
     - out
     - ``clk_core``
     - operation accepted when high with ``op_valid``
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - ``hclk``
     - AHB-Lite slave inputs, ``hresetn`` synchronous
   * - ``hrdata[31:0]``, ``hreadyout``, ``hresp``
     - out
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``sym_valid``, ``sym_data[31:0]``
     - out
     - ``clk_core``
     - soft-symbol word to the channel decoder
   * - ``sym_ready``
     - in
     - ``clk_core``
     - the decoder takes the word when high with ``sym_valid``
   * - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15:0]``
     - in
     - ``scan_clk``
     - scan shift, held low in functional operation
   * - ``scan_out[15:0]``
     - out
     - ``scan_clk``
     - scan chain outputs

``clk_core`` is the switch output. It is not a port, but ``op_*`` and ``sym_*``
are timed against it, and it runs from ``clk_wl`` or ``clk_cl`` as the
applied select gives. A transfer on a valid/ready port happens at a rising
``clk_core`` edge at which both signals are high.

Sample port
-----------

At each rising edge of ``clk_smp`` with ``smp_valid`` high and ``smp_rst_n``
high, the four 10-bit values form one sample instant. It enters the 64-entry
sample FIFO unless the FIFO is full. A sample that finds the FIFO full is
dropped, and the sticky overflow flag (``STATUS`` bit 8) is set in the core
within a few ``clk_core`` cycles. The core then also discards every sample
that was queued before the gap, so that the delay line restarts with samples
from after it only. It may take a few queued samples before it sees the
overflow, and it may discard up to six samples that arrive after the gap, at
either sample rate. Six are lost when a sample arrives in the core cycle in
which the core starts to empty the FIFO: the port refuses it as full and
raises the overflow flag again, so the core empties the FIFO once more and
the delay line restarts a second time.

The core takes samples from the FIFO in order. Each one enters the delay line
and gets the next sample index, a 16-bit count that starts at 0 with the first
sample after a core reset and wraps.

Operation port
--------------

``op_ready`` is a register output and does not depend on ``op_valid`` in the
same cycle. Operations are executed in the order accepted, and their results
are those of a strictly sequential execution. The datapath holds an operation
back (and ``op_ready`` falls) where a register that it reads or writes has an
older write pending, so results never depend on timing. An operation with an
unknown opcode acts as ``NOP``.

.. list-table:: Operation word
   :header-rows: 1

   * - Bits
     - Field
     - Use
   * - 63:58
     - opcode
     - table below
   * - 57:42
     - mask
     - lanes (slices) that the operation writes; bit i is slice i
   * - 41:40
     - dest
     - input register written (R0 to R3)
   * - 39:38
     - srca
     - first input register read
   * - 37:36
     - srcb
     - second input register read
   * - 35
     - acc
     - accumulator (A0 or A1)
   * - 34:32
     - func
     - function
   * - 31:20
     - addr
     - halfword address in vector memory
   * - 19:0
     - imm
     - immediate

Each slice has four 16-bit input registers R0 to R3 and two 24-bit
accumulators A0 and A1. ``a`` and ``b`` below are the values of ``srca`` and
``srcb`` in the lane. Arithmetic wraps unless saturation is named.

.. list-table:: Operations
   :header-rows: 1

   * - Code
     - Name
     - Effect in each lane i with mask bit i set
   * - 0x00
     - NOP
     - nothing
   * - 0x01
     - LOAD
     - dest = halfword at (addr + i) mod 4096
   * - 0x02
     - STORE
     - word k (0 to 7) = {R[srca] of lane 2k+1, R[srca] of lane 2k} goes to word
       address (addr[11:1] + k) mod 2048 when mask bit 2k or 2k+1 is set;
       addr bit 0 is ignored
   * - 0x03
     - ALU
     - dest = a op b, func 0 add, 1 subtract (a - b), 2 and, 3 or, 4 xor,
       5 signed maximum, 6 signed minimum, 7 move (a)
   * - 0x04
     - ALUI
     - as ALU with imm[15:0] for b; func 7 gives dest = imm[15:0]
   * - 0x05
     - SHIFT
     - dest = a shifted by imm[3:0] (func 0 to 3) or by b[3:0] (func 4 to 7):
       left, arithmetic right, logical right, rotate left
   * - 0x06
     - MAC
     - A[acc] = A[acc] + p, or A[acc] - p when func bit 0 is set
   * - 0x07
     - MUL
     - A[acc] = p, or -p when func bit 0 is set
   * - 0x08
     - ACCRD
     - dest = A[acc] shifted right arithmetically by min(imm[4:0], 23),
       saturated to 16 bits
   * - 0x09
     - ACCCLR
     - A[acc] = 0
   * - 0x0A
     - BCAST
     - dest = a of lane imm[3:0]
   * - 0x0B
     - BFLY
     - dest = a of lane (i xor imm[3:0])
   * - 0x0C
     - SYM
     - for k = 0 to 7 in order, where imm[k] is set, the word
       {R[srca] of lane 2k+1, R[srca] of lane 2k} goes to the symbol output;
       the mask is ignored
   * - 0x0D
     - WAIT
     - held until (committed rows - imm[15:0]) mod 65536 < 32768
   * - 0x0E
     - RELEASE
     - released rows = imm[15:0]

Bits that an operation does not name are ignored, such as the upper
immediate bits of WAIT, SYM, SHIFT, BCAST, BFLY and ACCRD.

The product ``p`` is the signed 8-bit by signed 8-bit product, sign-extended
to 24 bits, of the low byte of ``a`` (high byte when func bit 1 is set) and
the low byte of ``b`` (high byte when func bit 2 is set).

Operation timing
~~~~~~~~~~~~~~~~

An accepted operation issues in the cycle after it is accepted unless it is
held. The table gives the issue-to-issue distance at which a dependent
operation runs without a hold. Independent operations issue one per cycle, so
the datapath sustains one vector operation per ``clk_core`` cycle.

.. list-table::
   :header-rows: 1

   * - Producer
     - Consumer
     - Distance in cycles
   * - ALU, ALUI, SHIFT
     - reader or writer of dest
     - 1
   * - ACCRD, BCAST, BFLY
     - reader or writer of dest
     - 2
   * - LOAD
     - reader or writer of dest
     - 4 (5 for a load that needs a second bank access)
   * - MAC, MUL, ACCCLR
     - ACCRD of the same accumulator
     - 3
   * - MAC, MUL, ACCCLR
     - MAC, MUL or ACCCLR of the same accumulator
     - 1

Other holds:

- A LOAD from an odd halfword offset (addr bit 0 set) reads nine words, two of
  them from one bank. When the lower of those two words is held in the carry
  register (it was the upper one of the previous load, so the load is one row,
  16 halfwords, above it), the load takes one cycle. Otherwise a memory
  operation in the next cycle is held for one cycle. Every memory write, by a STORE or by the
  store unit, clears the carry register.
- WAIT holds every later operation until its condition holds.
- SYM is held until the symbol queue (16 words) has room for all its words.
- A store-unit row write that found no free memory cycle for 8 cycles holds
  the next memory operation for one cycle.

Soft-symbol port
----------------

Words leave in the order that SYM operations put them in, one per cycle at
most. ``sym_data`` is held while ``sym_valid`` is high and ``sym_ready`` low.
``sym_valid`` falls without a transfer only around a clock switch and in a
core reset.

AHB-Lite registers
------------------

Transfers are 32 bits wide. ``hsize`` is not decoded and every write replaces
the whole register. Reads and writes complete with no wait state, except as
said below. Addresses not listed read as zero and ignore writes. Bits outside
the named fields read as zero and ignore writes. CTRL and UPDATE read as
zero. Reset values apply on ``hresetn``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x000
     - ID
     - RO
     - 0x42425258
     - constant
   * - 0x004
     - CLKSEL
     - RW
     - 0
     - [0] requested source, 0 ``clk_wl``, 1 ``clk_cl``
   * - 0x008
     - CLKSTAT
     - RO
     -
     - [0] applied source, [1] switch busy, also high from a core reset
       until the core runs on the applied source again, [2] core in reset,
       [3] configuration update pending
   * - 0x010
     - MFCTRL
     - RW
     - 0x00001219
     - [5:0] pass count (0 acts as 1, above 50 as 50),
       [8] antenna of correlator 0 (0 a, 1 b), [9] antenna of correlator 1,
       [13:12] dwell segments (0 and 1 off, 2, 3)
   * - 0x014
     - THR1
     - RW
     - 0xFFFFFFFF
     - first threshold
   * - 0x018
     - THR2
     - RW
     - 0xFFFFFFFF
     - second threshold
   * - 0x01C
     - WINDOW
     - RW
     - 16
     - [15:0] search window in sample intervals (0 acts as 1)
   * - 0x020
     - DELAY
     - RW
     - 0
     - [15:0] store delay in samples
   * - 0x024
     - STORECFG
     - RW
     - 0x007F0000
     - [1:0] write mode (0 cellular, 1 WLAN low rate, 2 and 3 WLAN high rate),
       [4] antenna of the WLAN modes, [15:8] first row, [23:16] rows minus one
   * - 0x028
     - CTRL
     - WO
     -
     - [0] arm, [1] stop; the write starts an update that carries the command
   * - 0x02C
     - UPDATE
     - WO
     -
     - any write starts an update
   * - 0x030
     - STATUS
     - RO, core
     -
     - [3:2] trigger state (0 idle, 1 searching, 2 window open, 3 synced),
       [4] delay line filled, [5] storing, from the first stored sample
       until an arm or a stop, [8] overflow, [9] overrun,
       [10] late
   * - 0x034
     - PEAKMAG
     - RO, core
     -
     - magnitude squared of the peak
   * - 0x038
     - PEAKINFO
     - RO, core
     -
     - [15:0] peak sample index, [21:16] code phase, [24] correlator,
       [25] dwell result
   * - 0x03C
     - SYNCIDX
     - RO, core
     -
     - [15:0] code-aligned sample index of the last sync
   * - 0x040
     - ROWS
     - RO, core
     -
     - [15:0] committed rows
   * - 0x044
     - PASSES
     - RO, core
     -
     - passes run since the core reset (each pass is one correlation on
       each correlator)
   * - 0x048
     - CUTS
     - RO, core
     -
     - passes cut since the core reset
   * - 0x04C
     - HWCFG
     - RO
     - 0x00000110, 0x00000118 or 0x00000218
     - [7:0] ``TAPS``, [11:8] revision: 1 in ``bbrx_eco1``, 2 in
       ``bbrx24_rev2``. 0x04C reads zero in ``bbrx`` and ``bbrx24``
   * - 0x100 to 0x110
     - CODE0
     - RW
     - 0
     - chips of correlator 0, chip 16w + n in bits [2n+1:2n] of word w
       (w = 0 to 4)
   * - 0x120 to 0x130
     - CODE1
     - RW
     - 0
     - chips of correlator 1, as CODE0

A chip is two bits: bit 0 set makes its I part -1, bit 1 set makes its Q part
-1, and a clear bit gives +1.

Each code has eight word addresses, of which the five words 0 to 4 exist at
both lengths. They hold chips 0 to ``TAPS`` + 48. The bits of word 4 above
the last chip read as zero and ignore writes, and so do the words at 0x114 to
0x11C and 0x134 to 0x13C.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Chips
     - Bits stored
     - Word 4 (0x110, 0x130)
   * - 16
     - 0 to 64
     - 130
     - [1:0], chip 64
   * - 24
     - 0 to 72
     - 146
     - [17:0], chips 64 to 72

HWCFG holds constants only. It reads with no wait state and an OKAY response
during a core or sample reset and in the first cycle after any reset ends,
and a write to it completes with no wait state and leaves it unchanged. The
firmware takes ``TAPS`` from it, to fill word 4 of the codes, to choose pass
counts for a code length and to wait for the first result after 4 x ``TAPS``
new samples. Each revision bit comes from a pair of tie cells in the layout,
so a metal-only change can set another revision (see *BBRX specification*,
section AHB slave and crossings).

The registers marked core are copies of core state. They are refreshed
continuously through a holding register and lag the core by a few ``hclk``
cycles. A read of one of them while the core is in reset (CLKSTAT bit 2) gets
a two-cycle ERROR response. A core reset clears PEAKMAG, PEAKINFO, SYNCIDX,
ROWS, PASSES and CUTS.

Configuration update
~~~~~~~~~~~~~~~~~~~~

The core works on its own copy of MFCTRL, THR1, THR2, WINDOW, DELAY, STORECFG
and the codes. A write to UPDATE or CTRL starts an update. The core then takes
all of them, and the command of a CTRL write, at one ``clk_core`` edge.
CLKSTAT bit 3 is high until the core has acknowledged. Within a sample
interval the antenna selects and the pass count apply from the next pass,
THR1 from the next result, THR2 from the next window close and the codes from
the next interval. A write to any of
these registers or to CTRL or UPDATE while an update is pending is held with
wait states until it ends, so the core never takes a half-written set.

An update is also started by itself when ``hresetn`` ends and when a core
reset ends, once the core runs. After a core reset ``op_ready`` stays low and
the trigger stays idle until that update has landed. An update that is not
started by CTRL acts as a stop. No update starts while the core is in reset,
and a pending one is then dropped, since the update at the end of the reset
covers it.

Commands:

- arm clears the sticky flags, the committed rows and the released rows,
  stops the store unit and starts a search;
- stop returns the trigger to idle and stops the store unit;
- arm and stop written together act as stop;
- a CTRL write with neither bit loads the set with no command, and the trigger
  and store unit go on.

An arm clears PEAKMAG and PEAKINFO, and a stop keeps them. SYNCIDX keeps the
last sync index through both.

A CTRL write while the core is in reset completes, but its command is lost:
the update at the end of the reset acts as a stop. An ``hresetn`` that falls
while an update is pending can leave the core with a mix of old and reset
values, which the update after ``hresetn`` replaces. CLKSTAT bit 2 (core in
reset) is high from the first ``hclk`` edge after ``core_rst_n`` falls until
the first status word captured after the core has left reset reaches the
``hclk`` side, so a status read never returns values from before the reset.

Acquisition
-----------

Correlation
~~~~~~~~~~~

The delay line holds the last 4·``TAPS`` sample instants (64 or 96). D[0] is
the newest, D[4·TAPS - 1] the oldest. Correlator c reads antenna
``MFCTRL[8+c]`` and its code chips c_0 to c_(TAPS+48). Pass p of the newest
alignment gives

   X = sum over k = 0 to TAPS-1 of D[4·(TAPS-1-k)] · conj(c_(p+k))

with I = sum(x_i·c_i + x_q·c_q) and Q = sum(x_q·c_i - x_i·c_q) for each term,
and the result is I² + Q² as a 32-bit unsigned number. It is at most
(``TAPS`` x 1,024)², so nothing here rounds or saturates.

When a sample enters the line, the passes of its interval run in order p = 0
to P-1, one per cycle for both correlators, where P is the pass count. If two
or more samples are waiting in the FIFO before the interval has run all its
passes, the passes left over are cut and added to CUTS. One waiting sample
never cuts an interval, so the jitter of the FIFO's synchronizer costs no
passes.

After a core reset, a reset of the sample side or a FIFO overflow, no pass
runs, no dwell runs and the trigger does not leave the searching state with a
window until 4·``TAPS`` new samples (64 or 96) have entered the line (STATUS
bit 4). The first results belong to the interval of the 4·``TAPS``-th new
sample. Passes that a restart drops are not counted in CUTS, and PASSES does
not move while the line fills.

Dwell accumulators
~~~~~~~~~~~~~~~~~~

With S dwell segments (2 or 3), a code of S·``TAPS`` chips is accumulated
coherently. When pass 0 of correlator c in interval s reaches THR1 and one of
its eight accumulators is free, the lowest free one starts with that pass's
complex sum. At interval s + 4·TAPS·m (m = 1 to S-1) it adds the complex sum
of pass TAPS·m. After the last segment it sends min(I² + Q², 0xFFFFFFFF) to
the trigger as a dwell result with sample index s + 4·TAPS·(S-1) and code
phase TAPS·(S-1), and the accumulator is free again. If the pass that it
needs does not run (a cut, or P too small), the accumulator is freed without
a result. S is read at each segment, so a dwell that is running when S is
lowered ends at its next segment, which adds its pass and sends the result
with that segment's sample index and code phase.

The accumulated sum has a magnitude of at most 3 x ``TAPS`` x 1,024, so only
a three-segment dwell at 22 taps or more can saturate. At 24 taps one does
when it meets a matched code whose samples have I and Q of magnitude 456 or
more, since 144 x 456 exceeds 65,536. At 16 taps no dwell saturates.

Trigger
~~~~~~~

The trigger takes, in each cycle, pass results of correlator 0 and 1 and then
dwell results of correlator 0 and 1, in that order. In the searching state the
first result that reaches THR1 (greater than or equal) opens a window at its
sample index s0. The window holds every result whose sample index lies in s0
to s0 + W - 1, the opening one included. A result replaces the peak only when
it is strictly greater. After the last result of interval s0 + W - 1 the peak
is compared with THR2: when it is greater or equal, the state becomes synced
and the sync index is peak index - 4·code phase (mod 65536); otherwise the
trigger searches again, from the next result on. A restart of the delay line
(see above) closes an open window without a sync. A dwell result comes in the
cycle of the pass that adds its last segment.

A window's peak starts with the result that opens it. PEAKMAG and PEAKINFO
keep the peak of the last window until the next one opens or an arm.

Results that reach the trigger in the cycle that ends at the ``clk_core`` edge
taking an arm or a stop, and in the cycle before it, are dropped. A window
that the results of the earlier cycle would close therefore ends without a
sync.

Store unit
~~~~~~~~~~

On a sync the store unit begins with the sample whose index is sync index +
DELAY. If that sample has already entered the line, the late flag is set and
storing begins with the next sample. The unit counts the samples that enter
after the sync index without wrapping, so the rule holds for every DELAY from
0 to 65,535 and every WINDOW, also when the sync comes more than 65,535
samples after the sync index. A delay of W + 4·P + 8 or more is never late
while the FIFO is not backed up.

From the first stored sample on, with n counting samples from it:

.. list-table::
   :header-rows: 1

   * - Mode
     - Samples taken
     - Words per sample
   * - 0, cellular
     - n mod 4 = 0
     - antenna a, then antenna b
   * - 1, WLAN low rate
     - n mod 4 = 0
     - antenna STORECFG[4]
   * - 2 and 3, WLAN high rate
     - n mod 2 = 0
     - antenna STORECFG[4]

A word is {Q, I}, each sign-extended to 16 bits, with I in bits [15:0]. Eight
words make a row. Row j after the arm goes to memory row (first + (j mod
rows)) mod 256,
as word k of that row in bank k (word address 8·row + k). Committed rows
(ROWS) counts rows written. A row that is written while committed rows -
released rows (mod 65536) is already equal to or above the region's row
count sets the sticky overrun flag, and is written all the same. The store
unit stops on an arm or a stop command; a part-filled row is then dropped. A
full row that still waits for a memory cycle is written after a stop and
dropped by an arm.

A row is written in a cycle in which no memory operation uses the banks. A
load issued after WAIT has seen the row counted sees the row's data. A load
of a row that is not yet counted may see old or new data, so the sequencer
must wait on the count.

Vector memory
-------------

The eight banks of 256 words are word-interleaved: word address w lies in bank
w mod 8, row w div 8. Halfword h is the low half of word h div 2 when h is
even and the high half when h is odd. Memory content is unknown after power-on
and is not changed by any reset.

Clock switch
------------

A write of CLKSEL is a request. When the switch is idle and the request
differs from the applied source, the applied source takes the request at the
``hclk`` edge that ends the write, CLKSTAT bit 1 rises, and the switch
starts. A request made while the switch is busy is kept and taken when the
switch is idle. CLKSTAT bit 1 stays high while a kept request differs from
the applied source, so two back-to-back switches show no idle cycle between
them. So back-to-back writes end on the last value written, through
complete switches only.

The switch proper runs from the ``hclk`` edge at which the applied source
changes to the first ``clk_core`` edge from the new source. It takes at most
6 cycles of ``clk_cl`` (7.81 ns) in either direction, and ``clk_core`` never
has a high or low phase shorter than half a ``clk_wl`` period (454.5 ps).

Quiet ports:

- ``op_ready`` and ``sym_valid`` are low from the last ``clk_core`` edge of the
  old source. A transfer at that last edge completes normally.
- They stay low for the first N = 8 edges of the new source and may rise at
  the 8th of them, so the first transfer can take place at the 9th.
- The neighbours must have switched their own clocks by then.

The switch time is thus the time from the applied-source change to the rise
of ``op_ready`` less 7 periods of the new source, when nothing else holds the
port.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Keeps
   * - ``core_rst_n``
     - core logic, the switch branches (both off, each at an edge of its own
       clock), the core side of the FIFO and, through it, the sample side
     - register file, applied source, vector memory
   * - ``hresetn``
     - register file, AHB slave
     - core copy of the configuration until the update that follows, applied
       source
   * - ``smp_rst_n``
     - sample side of the FIFO and, through it, the core side
     - everything else
   * - ``hresetn`` low at three ``hclk`` edges in a row at which the core
       reset is also seen low (below)
     - all of the above, and the applied source returns to ``clk_wl``
     -

- ``op_ready`` and ``sym_valid`` fall as soon as ``core_rst_n`` falls, with no
  clock, and stay low until the update after the reset has landed.
- During a core reset, and after it while the two FIFO sides agree that they
  are empty, the sample port takes no samples. After a core reset alone the
  first sample taken is the one at the 7th or 8th rising ``clk_smp`` edge
  after ``core_rst_n`` rises. It is the 7th when the first ``clk_smp`` edge
  after the core side leaves reset (11.7 to 18.5 ns after ``core_rst_n``
  rises) comes within two ``clk_core`` cycles of it, and the 8th otherwise.
- ``smp_rst_n`` must be low for at least 4 ``clk_smp`` cycles. The FIFO is then
  empty on both sides when it rises, and a sample in the first cycle after it
  is taken when no core reset has ended in the last 11 edges. When
  ``smp_rst_n`` is also low during a core reset and rises after edge j that
  follows the rise of ``core_rst_n``, the first sample taken is at edge
  max(H, j + 1). For a core reset that spans two or more rising ``clk_smp``
  edges, H is 10 or 11 when the first rising ``clk_smp`` edge that finds
  ``smp_rst_n`` low is the last edge before ``core_rst_n`` falls or one of
  the next two, and 7 or 8 otherwise. At those three edges the sample side
  still sees the core running, so it holds its restart request through the
  core reset, and the core side restarts only once the request has fallen
  and risen again. For a shorter core reset, and after the power-on reset of
  *BBRX integration notes*, from which the sample side starts in an unknown
  state, H is at most 11: the first sample is at an edge from j + 1 to
  max(11, j + 1). ``make restart-probe`` checks these rules.
- An AHB transfer in the first cycle after ``hresetn`` rises is taken.
- A reset of the sample side restarts the delay line (no result until
  4·``TAPS`` new samples).
- The applied source has no reset of its own because it must survive a core
  reset: the source comes back through a normal switch when the core reset
  ends.
- The ``hclk`` side sees the core reset through a synchronizer, whose output
  falls with ``core_rst_n`` and rises at the second ``hclk`` edge after
  ``core_rst_n`` rises. The applied source returns to ``clk_wl`` when
  ``hresetn`` is low at three ``hclk`` edges in a row at which that output is
  also low. A core reset that spans one ``hclk`` edge inside a long
  ``hresetn`` can therefore return the source, and the power-on reset of the
  integration notes always does. Otherwise the source is kept.
- The switch branches leave the core reset at the third ``hclk`` edge after
  ``core_rst_n`` rises, and then after two edges of their own clocks, so the
  applied source has settled before either branch restarts and ``clk_core``
  keeps its phases of 454.5 ps or more. ``hclk`` must run for the core to
  leave reset.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - store-unit row and memory operation in one cycle
     - the operation goes first; the row waits for a free cycle, at most 8
   * - AHB write of configuration and the core's use of it
     - the core uses the old set until the update lands, then the new one (the
       codes from the next interval)
   * - select write during a switch
     - kept and taken when the switch is idle
   * - two select writes during one switch
     - the last one is kept
   * - core reset during a switch
     - both branches off; the applied source comes up when it ends
   * - core reset and ``hresetn`` overlapping
     - the applied source returns to ``clk_wl`` or is kept, by the rule in
       Resets; ``clk_core`` restarts without a short phase either way
   * - ``hresetn`` during a switch
     - the switch completes; the request register returns to 0 but no switch
       starts until CLKSEL is written again
   * - FIFO full and a new sample
     - the sample is dropped, overflow is set
   * - store-unit row over unreleased rows
     - written, overrun is set
   * - RELEASE and a row write in one cycle
     - the order is free
