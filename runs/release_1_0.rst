Release 1.0
===========

Release 1.0 of BBRX is commit 16bd35f ("Let a switch run folder without
delay files take the default ones"). We cloned that commit into a new
folder with an empty build folder, ran ``make signoff`` and then
``signoff run signoff/bbrx.toml --release`` in the same clone. Both passed
with nothing open, and ``signoff/pending`` is empty.

The build rebuilt every stage from synthesis to GDS and gave the final DEF of
the third and fourth passes byte for byte, so the database is the one that
runs/signoff_3 and runs/signoff_4 describe.

Sign-off
--------

``make signoff`` took 58 min 46 s in all (the layout stages, the views, the
switch with delays, the sign-off command and the project's checks). The
command's lines::

    PASS  rtl          7 of 7 items passed, 1149 s
            note: not a full proof: 96 of 34599 compare points rest on 20000 random cycles (...)
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 348 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The release run took 35 min 39 s and gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        18 of 18 items passed, 260 s
    PASS  coverage     6 of 6 items passed, 272 s
    PASS  gatesim      22 of 22 items passed, 916 s
    PASS  slack        63 of 63 items passed, 954 s
    PASS  drc          3 of 3 items passed, 1186 s
    PASS  rtl          7 of 7 items passed, 1285 s
            note: not a full proof: 96 of 34599 compare points rest on 20000 random cycles (...)
    PASS  ir           2 of 2 items passed, 1329 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  faults       10 of 10 items passed, 271 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS bbrx: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report marks the run as a release, with no check left out.

The four checks that do not apply are frozen (no ECO), antenna (the kit has
no antenna rules), rebuilt (no view is committed) and levels (the block is
flat).

Project checks
--------------

``make signoff`` ran these on the same database after the sign-off command.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Switch on the final netlist with the layout's delays, SS and FF
     - pass: switch times 6.783 and 6.249 ns at SS, 5.301 and 6.430 ns at
       FF; 2,022 and 2,036 symbol halves, no mismatch; no phase across a
       switch shorter than the running clock's
   * - RTL to stitched netlist, with the synthesis hints
     - proved
   * - Final netlist to stitched netlist
     - 45,992 of 45,992 compare points proved in 5 s
   * - Worst paths and interface slack, every mode at SS, TT and FF
     - no negative slack; wlan setup +34.2 ps, shift hold +5.3 ps; the
       narrowest clock pulse has +341.7 ps of slack
   * - Scan shift, stitched and final netlists
     - 16 chains, 11,303 flops, 0 wrong and 0 unknown bits on each
   * - Clock tree at SS, extracted
     - insertion 248.7 ps (pin to root 42.6, tree 194.3), skew 28.2 ps,
       modes within 1.5 ps at the 167 port registers (1.1 at TT, 1.0 at FF)
   * - SLVT share
     - 8.3% (5,242 of 63,129), no SLVT flop
   * - Floorplan and utilization
     - pass, 52.5% over the L core
   * - Four-state reset check
     - pass
   * - Bench runs with the quiet port assertions
     - 11 of 11 pass; switch phases 455 ps high and low

Hand-off views
--------------

``make views`` built these into ``build/views`` in the same run.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - Size
   * - GDS
     - ``bbrx.gds``
     - 115.5 MB
   * - LEF abstract, cut to the L outline
     - ``bbrx.lef``
     - 43.6 kB
   * - Liberty, each mode at each corner
     - ``bbrx_{wlan,cellular,shift}_{slow,typical,fast}.lib``
     - 660 to 690 kB each
   * - logical netlist
     - ``bbrx.v``
     - 12.0 MB
   * - physical netlist
     - ``bbrx_physical.v``
     - 38.2 MB
   * - parasitics
     - ``bbrx.spef``
     - 83.2 MB
   * - constraints of each mode
     - ``bbrx_{wlan,cellular,shift}.sdc``
     - 77 to 96 kB each

What was not checked
--------------------

The weaknesses of runs/signoff_4 stand: the sign-off's own RTL check is a
partial proof (the project's chain is complete), the quiet port assertions
run in four-state simulation only, the low phase of ``clk_core`` with the
layout's delays is shorter than half the ``clk_wl`` period although no switch
shortens it, the DRC deck sees a draw of 69 of 345 windows (228 over
eight draws, all passing, as counted from their cuts in the DRC window record), the memories have typical views only, and hold is
met by 5.6 ps.
