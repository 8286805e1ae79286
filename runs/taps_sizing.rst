First synthesis and the choice of TAPS
======================================

``TAPS`` sizes the delay line and both correlators, and the plan sets it once
from the first synthesis to come nearest 50,000 cells, within 16 to 32. We
synthesized the complete RTL (every unit and all nine macros) at the slow
corner with registers kept, at ``TAPS`` = 24 and at ``TAPS`` = 16, with the
same script and constraints (the project's synthesis step, four threads).

.. list-table::
   :header-rows: 1

   * - TAPS
     - Cells
     - Registers
     - Cell area (um2)
     - Worst slack, ideal clocks (ps)
   * - 24
     - 56,487
     - 12,962
     - 11,674
     - -175
   * - 16
     - 52,606
     - 11,337
     - 10,903
     - -194

Every step of eight taps moves about 1,900 cells (the delay line by 32
entries of 42 bits and both adder trees by eight terms), so no value in the
accepted range comes nearer 50,000 than 16. We set ``TAPS`` = 16. The code
registers then hold 65 chips, the delay line 64 sample instants, and a
dwell segment is 16 chips.

The units came out larger than the plan's estimates (slices about 1,570
cells each against 1,200, the symbol collector about 3,000 against 400, the
matched filter about 20,700 against 17,500 at ``TAPS`` = 24). Most of the
difference is registers that the plan fixes (the 16-word symbol queue, the
configuration and status copies) and the inverter that the kit's
inverting-output flop needs behind many registers. Nothing was padded.

The worst slack above comes from synthesis with ideal clocks and wire loads
estimated by fan-out, before any repair; placed timing is in the placement
record.
