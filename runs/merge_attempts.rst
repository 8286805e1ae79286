Two-stage clock merge of revision 2
===================================

Revision 2 of ``bbrx24`` replaces the OR3x4 merge gate with a NOR3 (the
three gated clocks on A, B and C) followed by a second NOR3 (one input from
the first and the other two on a TIELOx1), so that each edge crosses one
three-PMOS stack and one single NMOS. The source
is an exact 50% clock, so the rise and fall delays from the ``clk_wl`` pin to
the merge output must agree to a small fraction of a picosecond at SS, TT
and FF. The match was searched with the timer on the released final
database of ``bbrx24`` before any layout, in three attempts, and a fourth was
needed because the best point of the third missed the latency that the
neighbours balance to.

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

Attempt 4: the latency in a rebuilt tree
----------------------------------------

The NOR3xp33 SL pair of attempt 3 (on input A) was built into the revision's placement
(``flow/cts.tcl`` with the merge and root set by ``CLOCK_MERGE`` and
``CLOCK_ROOT_BUFFER`` on a copy of ``6_placed.odb``, then
``flow/check_clocks.tcl`` at SS, TT and FF with placement estimates). The
BUFx4 root cannot drive the trunk, so the tree builder put a BUFx16f behind
it, and that stage and the merge's slower rising edge added about 30 ps to
the port registers. Against the published means the ``wlan`` figures were:

.. list-table:: Mean port-register latency after the tree, ``wlan``, against 230.1 / 176.1 / 147.3 ps
   :header-rows: 1

   * - Merge and root
     - SS
     - TT
     - FF
   * - released ``bbrx24`` tree (OR3x4, BUFx16f), same method
     - -0.4
     - -1.5
     - -2.2
   * - NOR3xp33 pair, BUFx4 root
     - +31.7
     - +20.3
     - +14.4
   * - NOR3xp33 pair, BUFx4 then BUFx16f
     - +29.6
     - +17.3
     - +11.2
   * - NOR3xp33 pair, BUFx16f root (71.4 ps from pin to root, over 70)
     - +55.1
     - +38.0
     - +29.3
   * - NOR3x2 SL pair on B, BUFx16f root
     - +18.1
     - +8.7
     - +3.5
   * - the same, every leaf buffer SLVT
     - +11.1
     - +4.5
     - +1.0
   * - the same, and BUFx12f SLVT at the 15 leaves of the port registers
     - +4.8
     - -0.1
     - -2.1
   * - the same, and BUFx12f SLVT at the 5 buffers that drive those leaves
     - -0.9
     - -3.3
     - -4.2

The NOR3xp33 points miss the 10 ps that the neighbours allow by 20 ps or
more, so the phase-best point cannot go into the layout. The search of
attempt 2 was taken up again for the BUFx16f root, which keeps the tree of
the release. The NOR3x2 pairs are weakly loaded by the stage net (about
1 ps per fF at SS against 9.5 for NOR3xp33), so their match survives routing.
Trials on the released database (``flow/merge_trial.tcl``, 126 points of
NOR3x2 and NOR3x1 stages on A, B and C at 0 to 0.6 fF) gave:

.. list-table:: NOR3x2 SL pair on B, BUFx16f root, no stage wire, ``clk_wl``, in ps
   :header-rows: 1

   * - Corner
     - Fall less rise
     - Merge high / low
     - Lowest port low phase
     - Mean latency change on the released tree
   * - SS
     - -0.49
     - 454.05 / 455.04
     - 443.43
     - +17.53
   * - TT
     - -0.32
     - 454.22 / 454.86
     - 445.78
     - +12.08
   * - FF
     - 0.66
     - 455.21 / 453.88
     - 446.91
     - +9.22

The L/SL pair on A at 0.6 fF came to 0.49 ps at the worst corner but cost
3.4 ps more latency at SS, and a BUFx24 root cost 2 ps more latency with the
same match. Letting the tree builder pick SLVT leaf cells itself gave another
tree, with the means 29 to 40 ps late, so the leaves are swapped after the
tree is built (``CLOCK_LEAF_FLAVOR``, ``CLOCK_PORT_LEAF``), which keeps its
shape.

Chosen point
------------

NOR3x2_ASAP7_75t_SL in both stages, the first stage's output on input B of
the second (A and C on the tie cell), the two cells abutting at the clock
entry with the tie cell beside them, a BUFx16f_ASAP7_75t_SL root 3 um west,
SLVT leaf buffers, and BUFx12f_ASAP7_75t_SL leaves and leaf drivers at the
port registers. On
the final database of ``bbrx24_rev2`` (``make clock-edges`` at SS, TT and FF,
extracted wires, in the release build of runs/release_2_0) the merge output
gives:

.. list-table:: Final database, in ps
   :header-rows: 1

   * - Corner
     - Clock
     - Merge rise / fall
     - Fall less rise
     - Merge high / low
     - Lowest port low phase
   * - SS
     - ``clk_wl``
     - 47.60 / 46.79
     - -0.81
     - 453.74 / 455.35
     - 447.63
   * - TT
     - ``clk_wl``
     - 35.05 / 34.60
     - -0.45
     - 454.10 / 454.99
     - 447.64
   * - FF
     - ``clk_wl``
     - 23.23 / 23.86
     - 0.63
     - 455.17 / 453.92
     - 447.91
   * - SS
     - ``clk_cl``
     - 49.76 / 48.53
     - -1.22
     - 649.82 / 652.26
     - 644.54

The shortest merge phase is 453.74 ps (high, at SS), 0.81 ps under the
limit, against 431.0 ps in release 1.2. With the routed wires the SS figure
came out 0.32 ps further from zero than the trial on the released database.
SS and FF lean opposite ways, so no load or pin of the trials brings both
under 0.49 ps, and the miss stays open in ``signoff/pending``. The mean
port-register latencies are in the revision's record (runs/bbrx24_rev2).

Not checked
-----------

- In attempts 1 to 3 the gated clock nets and the stage net are placement
  estimates and a lumped load, not an extraction. Only the chosen point was
  placed, routed and extracted.
- Attempt 2 left out the port registers and drew its zeros by linear
  interpolation between two loads. Attempt 3 showed that this was off by up
  to 0.3 ps for the NOR3xp33 pairs.
- The switch runs with delays of the chosen point are in the revision's
  record.
