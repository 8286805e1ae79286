Two-stage clock merge of revision 2
===================================

Revision 2 of ``bbrx24`` replaces the OR3x4 merge gate with a NOR3 (the
three gated clocks on A, B and C) followed by a second NOR3 (one input from
the first and the other two on a TIELOx1), so that each edge crosses one
three-PMOS stack and one single NMOS. The source
is an exact 50% clock, so the rise and fall delays from the ``clk_wl`` pin to
the merge output must agree to a small fraction of a picosecond at SS, TT
and FF. The match was searched with the timer on the released final
database of ``bbrx24`` before any layout, in three attempts.

How the figures were taken
--------------------------

In the revision's RTL the first stage keeps the released gate's name and
pins (``u_clkctl.u_switch.u_merge.u_cell``), which the mode constraints name,
and the second stage is ``u_out``. The trial script below works on the
released database the other way round: the released gate ``u_cell`` stays in
place as the second stage with its extracted root net, and a new
``u_first`` takes the gated clocks. In this record "first stage" and
"second stage" are used, and a pin is always the second stage's input.

``flow/merge_trial.tcl`` reads the released database, extracts it as the
clock-edge report does and defines only the clocks, at the exact
synthesizer periods (909.091 ps and 1302.083 ps). It then rebuilds the merge
in memory. ``u_cell`` keeps the released gate's place and its extracted root
net, ``u_first`` abuts it on the side of the clock gates in the same row,
and the gated clock nets and the new nets are estimated from that
placement. The inter-stage wire is a lumped capacitance set on the net with
``set_load`` (pin capacitance not included, no resistance). A trial swaps
the masters, the input pin of ``u_cell`` and the root buffer's master
(``clock_root8698``) and sets that load. The clock tree is the released
one.

SS and TT take the late delays and FF the early ones, as the switch runs
read them. TT uses the late side because no run reads an early delay file
at TT and the clock check counts late arrivals at every corner. The choice
matters: at FF the mean port-register arrival is 143.61 ps early against
154.73 ps late in the first attempt, because the early side takes the
smallest pin capacitances. The mean latency is the late rising arrival, as
the clock check counts it, and its change is taken against the released
OR3x4 in the same session (219.88 ps SS, 169.60 ps TT, 142.65 ps FF by this
method, without the mode constraints that give the published 230.1, 176.1
and 147.3 ps). A trial takes about 0.6 s, or 1.5 s with the 167 port
registers.

Command: ``flow/merge_trial.tcl`` at each corner, one session a corner,
with the lists of masters, pins, roots and loads in ``MERGE_FIRST``,
``MERGE_SECOND``, ``MERGE_PIN``, ``MERGE_ROOT`` and ``MERGE_LOAD``.

Attempt 1: the starting point of review R1
------------------------------------------

NOR3x1_ASAP7_75t_SL in both stages, the second stage on A, a BUFx6f_ASAP7_75t_SL
root and no inter-stage wire. The review expected the merge to fall about
2 ps late at SS. The timer does not confirm it: the merge falls 0.60 ps
early at SS and 1.02 ps early at TT, and 0.13 ps late at FF. The point is
close at each corner, but the corners disagree by 1.15 ps.

.. list-table:: Attempt 1, ``clk_wl``, in ps
   :header-rows: 1

   * - Corner
     - Merge rise / fall
     - Fall less rise
     - Merge low phase
     - Port registers, mean rise / fall
     - Lowest port low phase
     - Mean latency change
   * - SS
     - 41.93 / 41.33
     - -0.60
     - 455.15
     - 250.51 / 253.48
     - 448.38
     - +30.63
   * - TT
     - 31.01 / 29.99
     - -1.02
     - 455.57
     - 188.02 / 193.46
     - 447.91
     - +18.42
   * - FF
     - 19.80 / 19.93
     - 0.13
     - 454.42
     - 143.61 / 149.88
     - 447.88
     - +12.08

``clk_cl`` fell early by 0.81, 1.31 and 0.51 ps at SS, TT and FF, and its
lowest port low phase was 645.08, 644.70 and 645.01 ps.

Attempt 2: search over sizes, flavours, pin, root and load
----------------------------------------------------------

Every pair of NOR3xp33, NOR3x1 and NOR3x2 in R, L and SL (81 pairs), each
input of the second stage, BUFx4, BUFx6f and BUFx16f (SL) roots and inter-stage
wires of 0.1 and 1.0 fF, at the merge output only (``MERGE_PORTS=0``), 1,458
trials a corner. The zero of the fall less rise was then found for each
point by linear interpolation in the load.

Two causes stand out. A larger inter-stage load slows the first stage's
rising output through its PMOS stack, so the merge falls later, by 1.4 ps
per fF for the NOR3x1 SL pair and 9.5 ps per fF for the NOR3xp33 SL pair at
SS. The corners move differently with the load, so one load cannot zero
them all. Only three points were interpolated to within 0.4 ps at all three
corners, NOR3xp33 pairs (SL or L) on input B or C with the BUFx4 root at 0.2
to 0.4 fF. The NOR3x1 SL pair on A stayed at 0.54 ps or more with every root.

Attempt 3: the load refined on the NOR3xp33 pairs
-------------------------------------------------

Because the NOR3xp33 pairs are steep in the load, attempt 2's interpolation
was not trusted. The load was swept from 0.10 to 0.50 fF in 0.05 fF steps
for NOR3xp33 in SL and L in each stage (mixed flavours included, to tilt
the corners against each other), on B and C, with the BUFx4_ASAP7_75t_SL
root, with the port registers (72 trials a corner).

.. list-table:: Attempt 3, worst ``clk_wl`` fall less rise over SS, TT and FF, in ps
   :header-rows: 1

   * - First / second stage
     - Pin
     - Load (fF)
     - SS
     - TT
     - FF
   * - NOR3xp33 SL / SL
     - C
     - 0.25
     - 0.26
     - 0.01
     - -0.27
   * - NOR3xp33 L / L
     - C
     - 0.20
     - 0.24
     - -0.30
     - -0.37
   * - NOR3xp33 SL / SL
     - B
     - 0.35
     - 0.39
     - -0.27
     - -0.26
   * - NOR3xp33 SL / L
     - C
     - 0.45
     - -0.03
     - -0.47
     - -0.14

The mixed pairs did no better. The best of them, SL then L on C at
0.45 fF, left TT 0.47 ps early.

Best point on the phase alone
-----------------------------

NOR3xp33_ASAP7_75t_SL in both stages, the stage net on input C of
the second stage (A and B on the tie cell), a BUFx4_ASAP7_75t_SL root and 0.25 fF
of wire between the stages.

.. list-table:: NOR3xp33 pair on C with a BUFx4 root, in ps
   :header-rows: 1

   * - Corner
     - Clock
     - Merge rise / fall
     - Fall less rise
     - Merge high / low
     - Lowest port low phase
     - Mean latency change
   * - SS
     - ``clk_wl``
     - 45.80 / 46.07
     - 0.26
     - 454.81 / 454.28
     - 450.43
     - +66.18
   * - TT
     - ``clk_wl``
     - 32.82 / 32.83
     - 0.01
     - 454.56 / 454.53
     - 448.18
     - +40.95
   * - FF
     - ``clk_wl``
     - 23.89 / 23.62
     - -0.27
     - 454.28 / 454.81
     - 448.88
     - +27.44
   * - SS
     - ``clk_cl``
     - 46.76 / 47.46
     - 0.70
     - 651.74 / 650.35
     - 646.49
     - +66.23
   * - TT
     - ``clk_cl``
     - 33.61 / 33.99
     - 0.38
     - 651.42 / 650.66
     - 644.31
     - +41.01
   * - FF
     - ``clk_cl``
     - 24.84 / 24.83
     - -0.01
     - 651.03 / 651.05
     - 645.12
     - +27.49

The 0.25 fF is wire alone. With the two cells abutting in one row the
placement estimate of the stage net was 0.055 fF, and with the first stage
four rows (1.08 um) above the second it was 0.230 fF, so the stage net needs
about a micron of wire. The two cells and the root buffer must be fixed side
by side at the clock entry and the stage net routed first, with a set
length, and the extracted capacitance of that net on the revision's
database is the figure that counts.

What limits it:

- The corners do not meet. The best point still leaves 0.27 ps at SS and
  FF with opposite signs, so one phase is short by that much at one corner
  (454.28 ps at SS, against 454.545 ps).
- The match is steep in the load: about 9.5 ps per fF at SS, so the stage
  net must be held within about 0.03 fF to stay within 0.3 ps.
- A BUFx4 root on the released tree, which was built for a BUFx16f, raises
  the mean port-register latency by 66 ps at SS, 41 ps at TT and 27 ps at
  FF, far beyond the 10 ps allowed. The revision's tree must be rebuilt
  behind this root with a lower target latency, and the latency and the
  phases measured again there.
- The port registers lose a further 3.9 to 6.4 ps of low phase in the
  released tree. The limit holds at the merge output, and these are reported only.

Not checked
-----------

- The gated clock nets and the stage net are placement estimates and a
  lumped load, not an extraction. The chosen point has not been placed,
  routed or timed with a rebuilt tree.
- Attempt 2 left out the port registers and drew its zeros by linear
  interpolation between two loads. Attempt 3 showed that this was off by up
  to 0.3 ps for the NOR3xp33 pairs.
- No switch run with delays was made.
