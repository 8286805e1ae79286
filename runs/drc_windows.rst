DRC window coverage of the release layouts
==========================================

On ASAP7 the sign-off's DRC deck does not run on the whole die. The die's
bounding box (223.56 x 149.04 um) is split into 23 columns of 9.72 um and 15
rows of 9.936 um, 345 windows in all, and each run checks a draw of 69 of
them. The draw favours windows that hold many signal wires, and ``--seed N``
draws another set. We ran further draws on the release layout until the
windows that hold shapes were covered as far as time allowed, and counted
the windows of every draw from its own output. Every run below is of the
same layout, as its report.json records:

- DEF build/flow/11_final.def, sha256 2e30b22eca3c3b3d29bc40ac214722acf0a7318dd896baec42ca41ebad23ccc6
- GDS build/flow/bbrx.gds, sha256 495d70efe060276829269b75b7f15c81ced5fd88fe8c464077d63c0a6fafc09a

The DEF still had that hash when the last draw ended.

Counting the windows
--------------------

The sign-off writes no coordinates for its windows. A run folder holds, under
drc/, one cut of the GDS per window (windowK.gds), the deck's log and its
marker database. A cut holds every shape that reaches into a 0.6 um margin
around its window, whole, and one tap cell for the latch-up rule, which often
lies outside the window. tests/drc/drc_windows.py places each cut on the one
window of the grid that holds all its shapes within 1 um, the tap cell (up
to 100 shapes) aside, and prints the windows of each run, the new ones, the
union and the windows never placed::

    tests/drc/drc_windows.py RUN... --def build/flow/11_final.def --gds build/flow/bbrx.gds

In every cut of every run the winning window held all shapes but at most 31
(the tap cell). As a check of the placing, the via counts (V1 to V4) of five
cuts of seed 4 equal those of the released GDS inside the placed window and
its margin, and differ for the neighbouring windows::

    window0   c03r02: V1 14861 = 14861, V2 3525 = 3525 (c04r02: 14055, 2826)
    window50  c20r03: V1 14789 = 14789, V2 1543 = 1543 (c21r03: 14940, 1874)

The script fails when a folder has no report.json, no drc check or no note of
the windows drawn, when a cut, log or marker file is missing or a log lacks
``DECK FINISHED``, when a cut fits no window or more than one, when the runs
are of different layouts or the given DEF or GDS is not theirs, and when a
drc check failed. Each case was seen to fail on a copy of a run folder with
that fault. It also refused the earlier layout-group run (build/signoff-layout),
whose GDS is another one (sha256 46aa136487fa...), so that run is not
counted.

A window with nothing drawn gives a cut that holds the tap cell alone, and
such a cut can't be placed. The script counts it as an empty cut. Given the
GDS, it also tells the never-placed windows that hold shapes from those with
nothing drawn. The 77 windows with nothing drawn are the notch: columns 12
to 22 of rows 8 to 14 (x 116.64 to 223.56 um, y 79.49 to 149.04 um). The
deck can find nothing there, and no run shows which of them it drew.

Choosing seeds
--------------

The release run used the default seed, 0. The records of the fourth pass
and of release 1.0 count it as seed 1, but seed 1 was first run here. Seeds 2
to 8 were run before, and counted from their cuts these eight runs placed 228
windows, not the 234 that was estimated from the windows' extents.

Seed 1 was run in full. From seed 9 on, each draw was started with ``-j 5``
and its cut list read as soon as the deck started, four to six minutes into
the run, because every cut is written before the deck's long part. A draw
whose cuts added fewer than a threshold of windows not yet placed by a
finished run was stopped (its process group killed) and its folder deleted.
We lowered the threshold as the draws added fewer: 5 for the first starts
of seeds 9 to 12, 3 up to seed 23, 2 up to seed 27 and 1 from then on. Seeds 11,
12, 17, 19, 22 and 23 were stopped at a higher threshold and started again
later, and each gave the same new windows the second time. A full draw took
18 to 27 minutes beside the other jobs on the machine. Only finished runs are
counted.

Draws
-----

Each run is named by its seed, and its result is read from its report.json.
An ``--only drc`` run ends in SIGNOFF PARTIAL because the other checks are
left out. The log of seed 38, as an example of the runs started here::

    PASS  drc          3 of 3 items passed, 1302 s
            note: black boxes with no layout, taken as their LEF pins: fakeram7_256x32, fakeregfile_64x64
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
            note: 50975 markers lie in 16 rules that stock blocks break too, and are not judged
    SIGNOFF PARTIAL bbrx (not signed off): 1 passed; not run: lock, design, bench, ...

Empty cuts are those of windows with nothing drawn.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Folder
     - Result
     - Windows placed
     - Empty cuts
     - New
     - Placed after the run
   * - release 1.0
     - 0
     - build/signoff-full
     - PASS drc, 3 of 3 items, 0 violations, 1226 s; SIGNOFF PASS
     - 69
     - 0
     - 69
     - 69
   * - drc seed 2
     - 2
     - build/so_drc_seed2
     - PASS drc, 3 of 3 items, 0 violations, 984 s; SIGNOFF PARTIAL
     - 68
     - 1
     - 46
     - 115
   * - drc seed 3
     - 3
     - build/so_drc_seed3
     - PASS drc, 3 of 3 items, 0 violations, 1027 s; SIGNOFF PARTIAL
     - 68
     - 1
     - 37
     - 152
   * - drc seed 4
     - 4
     - build/so_drc_seed4
     - PASS drc, 3 of 3 items, 0 violations, 481 s; SIGNOFF PARTIAL
     - 68
     - 1
     - 24
     - 176
   * - drc seed 5
     - 5
     - build/so_drc_seed5
     - PASS drc, 3 of 3 items, 0 violations, 505 s; SIGNOFF PARTIAL
     - 67
     - 2
     - 20
     - 196
   * - drc seed 6
     - 6
     - build/so_drc_seed6
     - PASS drc, 3 of 3 items, 0 violations, 421 s; SIGNOFF PARTIAL
     - 68
     - 1
     - 14
     - 210
   * - drc seed 7
     - 7
     - build/so_drc_seed7
     - PASS drc, 3 of 3 items, 0 violations, 471 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 11
     - 221
   * - drc seed 8
     - 8
     - build/so_drc_seed8
     - PASS drc, 3 of 3 items, 0 violations, 585 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 7
     - 228
   * - drc seed 1
     - 1
     - build/hC/drc_seed1
     - PASS drc, 3 of 3 items, 0 violations, 1181 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 7
     - 235
   * - drc seed 12
     - 12
     - build/hC/drc_seed12
     - PASS drc, 3 of 3 items, 0 violations, 1200 s; SIGNOFF PARTIAL
     - 68
     - 1
     - 4
     - 239
   * - drc seed 11
     - 11
     - build/hC/drc_seed11
     - PASS drc, 3 of 3 items, 0 violations, 1336 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 3
     - 242
   * - drc seed 13
     - 13
     - build/hC/drc_seed13
     - PASS drc, 3 of 3 items, 0 violations, 1106 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 3
     - 245
   * - drc seed 14
     - 14
     - build/hC/drc_seed14
     - PASS drc, 3 of 3 items, 0 violations, 1167 s; SIGNOFF PARTIAL
     - 68
     - 1
     - 3
     - 248
   * - drc seed 16
     - 16
     - build/hC/drc_seed16
     - PASS drc, 3 of 3 items, 0 violations, 1095 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 3
     - 251
   * - drc seed 17
     - 17
     - build/hC/drc_seed17
     - PASS drc, 3 of 3 items, 0 violations, 1492 s; SIGNOFF PARTIAL
     - 67
     - 2
     - 2
     - 253
   * - drc seed 19
     - 19
     - build/hC/drc_seed19
     - PASS drc, 3 of 3 items, 0 violations, 1641 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 2
     - 255
   * - drc seed 27
     - 27
     - build/hC/drc_seed27
     - PASS drc, 3 of 3 items, 0 violations, 1415 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 2
     - 257
   * - drc seed 22
     - 22
     - build/hC/drc_seed22
     - PASS drc, 3 of 3 items, 0 violations, 1642 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 1
     - 258
   * - drc seed 23
     - 23
     - build/hC/drc_seed23
     - PASS drc, 3 of 3 items, 0 violations, 1304 s; SIGNOFF PARTIAL
     - 67
     - 2
     - 1
     - 259
   * - drc seed 28
     - 28
     - build/hC/drc_seed28
     - PASS drc, 3 of 3 items, 0 violations, 1335 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 2
     - 261
   * - drc seed 38
     - 38
     - build/hC/drc_seed38
     - PASS drc, 3 of 3 items, 0 violations, 1302 s; SIGNOFF PARTIAL
     - 69
     - 0
     - 1
     - 262

The cut lists of the probes, with the windows each would have added at the
time:

.. list-table::
   :header-rows: 1

   * - Seeds
     - Threshold
     - New windows in the cut list
     - Outcome
   * - 9, 10
     - 5
     - 1 (c19r06), 0
     - stopped
   * - 11, 12
     - 5
     - 3, 4
     - stopped, then run in full at threshold 3
   * - 13, 14, 16
     - 3
     - 3 each
     - run in full
   * - 15, 18, 20, 21
     - 3
     - 1 (c08r04), 1 (c21r00), 0, 0
     - stopped
   * - 17, 19, 22, 23
     - 3
     - 2, 2, 1, 1
     - stopped, then run in full at a lower threshold
   * - 24, 25, 26
     - 2
     - 0, 1 (c22r05), 1 (c20r07)
     - stopped
   * - 27
     - 2
     - 2
     - run in full
   * - 28, 38
     - 1
     - 2, 1
     - run in full
   * - 29 to 37, 39
     - 1
     - 0 each
     - stopped

Result
------

The 21 finished draws placed 262 of the 345 windows, and every drc check
passed with 0 violations. 12 further cuts were empty, so each checked one of
the 77 windows of the notch, which one is not known. Of the 83 windows never
placed, 77 have nothing drawn and 6 hold shapes. These 6 were never checked
by the deck:

.. list-table::
   :header-rows: 1

   * - Window
     - x (um)
     - y (um)
   * - c10r00
     - 97.20 to 106.92
     - 0.00 to 9.94
   * - c12r05
     - 116.64 to 126.36
     - 49.68 to 59.62
   * - c06r06
     - 58.32 to 68.04
     - 59.62 to 69.55
   * - c12r06
     - 116.64 to 126.36
     - 59.62 to 69.55
   * - c09r14
     - 87.48 to 97.20
     - 139.10 to 149.04
   * - c10r14
     - 97.20 to 106.92
     - 139.10 to 149.04

The 77 windows with nothing drawn, columns 12 to 22 of rows 8 to 14, were
never placed either. They cover the notch, where the layout has no shape.

bbrx24
------

Release 1.1 adds the derivative, whose die (230.904 x 153.9 um) is split
into 24 columns of 9.621 um and 16 rows of 9.619 um, 384 windows, of which
each run checks 77. The count uses the same script with the flow folder of
``bbrx24``::

    tests/drc/drc_windows.py RUN... --layout build/bbrx24/flow \
        --def build/bbrx24/flow/11_final.def --gds build/bbrx24/flow/bbrx.gds

Every run below is of the working build's layout, which has the final DEF
of release 1.1 (sha256 3e2bf71163111931b06bfe399e914cec6ba6eb789fb51e10206baa403bb29bb3)
and a GDS that differs from the release clone's only in its date records
(GDS sha256 a8a0d7b6449dbf08fc8b8c1256e1e01f4b9f9d5f88db1bb40ed60611045cac18).

The draws were chosen as for ``bbrx``: each was started with ``-j 5``, its
cut list read once the deck started (four to five minutes in), and it was
stopped and deleted when it added fewer windows than a threshold, counting
the windows of draws still running as covered. The threshold was a share
of the windows with shapes not yet covered (307 less the covered ones):
0.15 up to seed 10 and seed 67, 0.1 up to seed 70, 0.07 up to seed 30 and
0.05 after. Up to three draws ran side by side, beside the release runs.
Of 49 cut lists read, 14 draws were run in full. Seeds 11 and 68 were
stopped once when the threshold changed and started again. The cut list of
seed 122 could not be placed (a cut of 128 shapes fitted two windows, since
a window in the notch holds only the tap cell and a few shapes of its
neighbour), so that draw was stopped and is not counted.

.. list-table::
   :header-rows: 1

   * - Run
     - Seed
     - Folder
     - Result
     - Windows placed
     - Empty cuts
     - New
     - Placed after the run
   * - bbrx24 first whole sign-off
     - 0
     - build/bbrx24/signoff-full
     - PASS drc, 0 violations; SIGNOFF FAIL (goals, faults, record, runs/bbrx24_signoff_1)
     - 76
     - 1
     - 76
     - 76
   * - drc seed 1
     - 1
     - build/hD/drc_seed1
     - PASS drc, 3 of 3 items, 0 violations, 1416 s; SIGNOFF PARTIAL
     - 77
     - 0
     - 45
     - 121
   * - drc seed 2
     - 2
     - build/hD/drc_seed2
     - PASS drc, 3 of 3 items, 0 violations, 1367 s; SIGNOFF PARTIAL
     - 75
     - 2
     - 40
     - 161
   * - drc seed 62
     - 62
     - build/hD/drc_seed62
     - PASS drc, 3 of 3 items, 0 violations, 1488 s; SIGNOFF PARTIAL
     - 77
     - 0
     - 25
     - 186
   * - drc seed 3
     - 3
     - build/hD/drc_seed3
     - PASS drc, 3 of 3 items, 0 violations, 1394 s; SIGNOFF PARTIAL
     - 76
     - 1
     - 20
     - 206
   * - drc seed 66
     - 66
     - build/hD/drc_seed66
     - PASS drc, 3 of 3 items, 0 violations, 1344 s; SIGNOFF PARTIAL
     - 77
     - 0
     - 17
     - 223
   * - drc seed 68
     - 68
     - build/hD/drc_seed68
     - PASS drc, 3 of 3 items, 0 violations, 1466 s; SIGNOFF PARTIAL
     - 77
     - 0
     - 12
     - 235
   * - drc seed 11
     - 11
     - build/hD/drc_seed11
     - PASS drc, 3 of 3 items, 0 violations, 1550 s; SIGNOFF PARTIAL
     - 77
     - 0
     - 4
     - 239
   * - drc seed 69
     - 69
     - build/hD/drc_seed69
     - PASS drc, 3 of 3 items, 0 violations, 1446 s; SIGNOFF PARTIAL
     - 76
     - 1
     - 7
     - 246
   * - drc seed 12
     - 12
     - build/hD/drc_seed12
     - PASS drc, 3 of 3 items, 0 violations, 1414 s; SIGNOFF PARTIAL
     - 76
     - 1
     - 8
     - 254
   * - drc seed 18
     - 18
     - build/hD/drc_seed18
     - PASS drc, 3 of 3 items, 0 violations, 1452 s; SIGNOFF PARTIAL
     - 76
     - 1
     - 6
     - 260
   * - drc seed 70
     - 70
     - build/hD/drc_seed70
     - PASS drc, 3 of 3 items, 0 violations, 1377 s; SIGNOFF PARTIAL
     - 76
     - 1
     - 4
     - 264
   * - drc seed 71
     - 71
     - build/hD/drc_seed71
     - PASS drc, 3 of 3 items, 0 violations, 1333 s; SIGNOFF PARTIAL
     - 77
     - 0
     - 2
     - 266
   * - drc seed 33
     - 33
     - build/hD/drc_seed33
     - PASS drc, 3 of 3 items, 0 violations, 1404 s; SIGNOFF PARTIAL
     - 76
     - 1
     - 2
     - 268
   * - drc seed 123
     - 123
     - build/hD/drc_seed123
     - PASS drc, 3 of 3 items, 0 violations, 1369 s; SIGNOFF PARTIAL
     - 77
     - 0
     - 2
     - 270

Each full draw took 22 to 26 minutes on a loaded machine.

The 15 runs placed 270 of the 384 windows, and every drc check passed with
0 violations. Of the 114 windows never placed, 77 have nothing drawn within
1 um. The other 37 count as drawn, but 19 of them lie wholly in the notch
(c12r08 to c23r08 and c12r09 to c12r15): they hold no shape of their own,
only shapes of the windows to the south or west that reach into their 1 um
margin, and those shapes are checked in their own windows. That leaves 18
windows with shapes of their own that the deck never checked:

.. list-table::
   :header-rows: 1

   * - Windows
     - Where
     - V1 vias in each
   * - c09r00, c10r00, c10r01, c10r02, c08r03
     - the south edge and the three rows above it, x 77 to 106 um
     - 8,578 to 9,648
   * - c08r14, c09r14, c00r15, c04r15, c09r15, c10r15, c11r15
     - the north edge and the row below it
     - 7,584 to 9,749
   * - c09r04, c09r05, c09r09, c09r11
     - over banks 3 and 7 and the logic beside them
     - 869 to 899
   * - c04r05, c04r06
     - over bank 0
     - 0

As on ``bbrx``, the draw rarely picks windows over the memories, and some
dense windows at the north and south edges (columns 9 and 10 on both
layouts) were never drawn; we don't know why. In the last 17 cut lists
read, the draws added 0 to 2 windows each.

What stays open
---------------

- Six windows that hold shapes were never checked by the deck. Three lie
  over the memories: c06r06 over banks 1 and 2, c12r05 and c12r06 over the
  FIFO macro. They hold 0 to 74 V1 vias, against a median of 11,165 in the
  windows that have any, and the draw favours windows with many signal
  wires. The other three, c10r00 on the south edge and c09r14 and c10r14 on
  the north edge, hold about 8,900 V1 vias each, and we don't know why no
  draw picked them. Of the last eleven probes (seeds 29 to 39) only one
  reached any of the seven windows then left, so each further window would
  take hours of draws.
- A cut of a window with nothing drawn holds the tap cell alone, so the 12
  empty cuts can't be tied to a window. Every window outside the notch holds
  more than 100 shapes, so these cuts can only come from the notch.
- The placing assumes windows of about 10 um that split the die evenly,
  as the sign-off's help describes them, and checks the 23 x 15 grid
  against the window count in each report. The 1 um reach and the 100-shape
  allowance for the tap cell are ours, set from what the cuts hold. The via
  counts above confirm five placings against the GDS, not all of them.
- The records of the fourth pass and of release 1.0 first gave about 234
  windows over seeds 1 to 8, and now give the count from the cuts: the
  release run (seed 0) and seeds 2 to 8 placed 228, and with seed 1 the
  first nine placed 235.
- On ``bbrx24``, 15 draws checked 270 of the 384 windows; the 18 windows
  with shapes of their own that stay unchecked are listed above. The
  placing of a cut needs the window to hold more shapes than a tap cell, so
  a notch window's cut can be ambiguous (seed 122) or empty.

ECO 1 layouts
-------------

The ECO levels change a few cells and nets of the release layouts, so their
draws were aimed at the windows that the change reaches. ``flow/eco_shapes.tcl``
writes the box of every ECO cell and of every wire and via of the nets that
the ECO added or rerouted, and ``tests/drc/drc_windows.py --touch`` lists the
windows that these boxes reach within the same 1 um and fails while any of
them was never placed (``make eco-windows CONFIG=LEVEL DRC_RUNS="..."``). It
failed on the first draw alone, with 19 of the 25 windows of ``bbrx_eco1``
and 27 of the 40 of ``bbrx24_eco1`` never placed.

To choose seeds we started draws and stopped each once its cuts were
written, placed the cuts, and took the fewest seeds that covered the ECO's
windows, then ran those to the end (``signoff run signoff/LEVEL.toml --only
drc --seed N --out build/LEVEL/drc_seedN``). The read strobe runs about
95 um along rows 11 and 12 to the west edge, so the change reaches a band of
windows there and the decoder's windows near the centre.

.. list-table::
   :header-rows: 1

   * - Level
     - Layout (sha256 of DEF, GDS)
     - Draws run to the end
     - Windows placed
     - ECO windows checked
     - Violations
   * - ``bbrx_eco1``
     - ``d1a887c6...29df``, ``8ca8909f...4aec``
     - seeds 0, 2, 3, 12, 13, 14 (19 seeds probed)
     - 212 of 345
     - 25 of 25
     - 0 in every draw
   * - ``bbrx24_eco1``
     - ``92bc521e...e30f``, ``bc64f92e...345b``
     - seeds 0, 1, 2, 3, 5, 7, 9 (10 seeds probed)
     - 229 of 384
     - 40 of 40
     - 0 in every draw

The windows of ``bbrx_eco1`` that the ECO reaches are c00r11 to c08r11,
c00r12 to c10r12, c09r09, c09r10, c09r11, c10r09 and c10r11.
Those of ``bbrx24_eco1`` are rows 9 to 13 of columns 0 and 1, rows 8, 9,
12 and 13 of columns 2 and 3, rows 8 to 13 of columns 4 and 5, rows 12 and
13 of columns 6 to 9, and c10r12 and c11r12. Each of the 13
draws ran to the end with the deck finished on every cut, and ``make
eco-windows`` passes on each level with the runs above.

Release 2.1 layouts
-------------------

Both delivered levels of release 2.1 are new layouts, so every window of
each is new to the draws. We rebuilt them in a clean clone at commit
2f68c16 with an empty build folder (``make gds CONFIG=bbrx_eco1`` and
``CONFIG=bbrx24_rev2``). Their final DEF files equal those of the release
record by sha256 (``3e189ef1...2c41`` and ``f51f1eb1...5f27``). The GDS
files are new streams of the same DEF (``376c4fb3...b869`` and
``61e0427d...5dea``), and every run below is of these files.

Seeds were chosen as for the ECO layouts. Each of seeds 1 to 40
(``bbrx_eco1``) and 2 to 40 (``bbrx24_rev2``) was started with ``-j 3`` and
stopped once its cuts were written, about 3.5 minutes in, and
``tests/drc/drc_windows.py --candidate`` placed the cuts. Seeds were then
run to the end in the order of the windows that each adds to those before
it, and the seeds that add two windows or fewer were left out for time. In
``bbrx24_rev2`` seed 1 was run in full first, and seeds 7 and 16 were chosen
from the first 19 probes. A full draw took 1,483 to 1,932 s with four or
five draws side by side.

.. list-table::
   :header-rows: 1

   * - Level
     - Seeds run to the end (windows placed, new, placed after the run)
     - Windows placed
     - Violations
   * - ``bbrx_eco1``
     - 1 (69, 69, 69), 2 (68, 50, 119), 3 (68, 35, 154), 6 (68, 26, 180),
       12 (69, 25, 205), 14 (69, 11, 216), 15 (68, 11, 227), 21 (69, 5, 232),
       27 (69, 9, 241), 28 (69, 3, 244), 33 (69, 5, 249), 40 (68, 4, 253)
     - 253 of 345
     - 0 in every draw
   * - ``bbrx24_rev2``
     - 1 (77, 77, 77), 3 (76, 55, 132), 4 (75, 35, 167), 7 (77, 28, 195),
       8 (77, 20, 215), 12 (76, 15, 230), 13 (77, 9, 239), 16 (77, 7, 246),
       18 (76, 5, 251), 22 (76, 7, 258), 24 (77, 4, 262), 33 (76, 5, 267)
     - 267 of 384
     - 0 in every draw

Every drc check passed (``PASS drc 3 of 3 items passed``), and every cut
that held more than a tap cell was placed on exactly one window. The 5
(``bbrx_eco1``) and 8 (``bbrx24_rev2``) empty cuts each checked a window
with nothing drawn. The probes of the seeds left out reach 6 and 9 more
windows, so the draws could place at most 259 and 276.

Windows never placed
~~~~~~~~~~~~~~~~~~~~

In ``bbrx_eco1`` the 77 windows of the notch have nothing drawn, and 15
windows that hold shapes were never placed. Their V1 vias, counted in the
GDS inside the window, against a median of 11,192 in the windows that have
any:

- over the memories: c06r04, c06r06, c06r09 and c06r10 (0 vias), and
  c12r05 and c12r06 over the FIFO macro (74);
- beside the memories: c08r10, c11r10 and c11r11 (4,398 to 4,734), and
  c22r07 at the notch's south edge (4,199);
- ordinary logic on the south and north edges: c10r00, c10r01, c08r14,
  c09r14 and c10r14 (8,910 to 10,128).

In ``bbrx24_rev2`` 40 windows that hold shapes were never placed, and the 77
windows with nothing drawn all lie in the notch:

- 19 windows of the notch along its edges, c12r08 to c23r08 and c12r09 to
  c12r15, whose only shapes are those of the core that reach into them
  (c12r08, c20r08 and c12r12 hold no V1 via);
- over and beside the eight banks: c04r03, c09r04, c04r06, c06r06, c07r06,
  c09r06, c04r09, c09r09, c06r10, c09r10, c06r11 and c09r11 (0 to 2,875
  vias);
- ordinary logic on the south and north edges: c10r00, c11r00, c09r01,
  c10r01, c00r13, c08r14, c09r14, c09r15 and c11r15 (7,584 to 10,235, against
  a median of 10,896).

As on the earlier layouts, the draw rarely takes a window with few signal
wires, and we don't know why the windows of the middle columns at the south
and north edges are never drawn. The memory windows hold the macros'
black-box outlines and the wires over them. The windows with ordinary logic
(5 and 9) were never checked by the deck, and the layouts are signed off on
the sign-off's own draw, as every release was.
