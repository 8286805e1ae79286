Release 2.0
===========

Release 2.0 of BBRX is commit 2a3da91 ("Record the sign-off figures of
bbrx24_rev2 from make signoff on a clean clone of c77349d"). It holds
``bbrx24_rev2``, revision 2 of the base layers of ``bbrx24``: a new layout on
the footprint of ``bbrx24`` with a balanced two-stage clock merge, HWCFG
reading 0x218 and 20 spare-cell groups (runs/bbrx24_rev2,
runs/merge_attempts). ``rtl/``, ``tb/`` and the patches of ECO 1 are as in
release 1.2, and the four released levels still build to their released
layouts.

The release was built in a new clone with an empty build folder, by these
steps in this order, all in that clone:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff CONFIG=bbrx24_rev2 SIGNOFF_FLAGS=--record``, from the
       empty build folder: synthesis of the patched sources, the layout to
       GDS, the views, the equivalence proof, the layout of ``bbrx24`` for
       the frozen check, the switch with delays, then the sign-off command
     - c77349d
     - 68 min 11 s
     - ``SIGNOFF FAIL``: 29 checks passed, the faults check stopped on two
       fault entries (below), record written; the project's checks after the
       command did not run
   * - the two fault entries fixed; ``signoff run signoff/bbrx24_rev2.toml
       --only faults``
     - aa349a6
     - 7 min 57 s
     - ``faults 13 of 13 items passed``
   * - the project's checks of ``make signoff``, each by its own target on
       the same build: ``equivalence-final``, ``paths``, ``scan-check`` on the
       stitched and the final netlist, ``clock-check`` (extracted),
       ``vt-check``, ``check-floorplan`` on the final DEF, ``reset-check``,
       ``bench-runs``, ``clock-edges``, ``switch-fine``, ``revision-picture``
     - aa349a6
     - 10 min 3 s
     - every one passed
   * - the recorded figures committed; ``signoff run
       signoff/bbrx24_rev2.toml --release``
     - 2a3da91
     - 62 min 45 s
     - ``SIGNOFF PASS bbrx24_rev2: 31 passed``, marked as a release, nothing left out
   * - ``make views CONFIG=bbrx24_rev2``
     - 2a3da91
     - 12 s
     - every stage's inputs unchanged; the 18 hand-off files in ``build/bbrx24_rev2/views``

Between the steps the commits changed only ``tests/cases/break_chain.tcl``,
``signoff/bbrx24_rev2.toml`` (the text that one fault looks for) and
``runs/signoff.csv``. No layout stage has these as inputs, and no stage ran
again. The two fault entries had stopped with an error, not a catch:
``delayed_clock_root`` named a text that the passing clock check also
prints, and the builder of ``cut_scan_chain`` could not read the spare
flops, whose outputs are open. During the release the machine also ran the
further DRC draws below, so the times are longer than on an idle machine.

Databases
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized netlist, sha256
     - Final DEF, sha256
     - Same as
   * - ``bbrx24`` (built for the frozen check)
     - ``40b75179...76cb``
     - ``3e2bf711...9bb3``
     - release 1.1, byte for byte, both files
   * - ``bbrx24_rev2``
     - ``a36bd571...a00e`` (patched sources)
     - ``58af9e22...6813``
     - new; GDS ``873ce7ad...39dd``

A clean clone of cd67fe7 rebuilt ``bbrx``, ``bbrx24``, ``bbrx_eco1`` and
``bbrx24_eco1`` from nothing (``make finish CONFIG=bbrx24_eco1`` and
``CONFIG=bbrx_eco1``) to the final DEFs of release 1.2 byte for byte:
``2e30b22e...ccc6``, ``3e2bf711...9bb3``, ``d1a887c6...29df`` and
``92bc521e...e30f``. The same clone, brought to 950a4ff (the records of
this release), ran the clock tree stage again for every level, since its
script had changed, and every final DEF kept its hash.

Sign-off
--------

The release run, ``signoff run signoff/bbrx24_rev2.toml --release``, gave
(notes left out)::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 122 s
    PASS  structure    7 of 7 items passed, 148 s
    PASS  design       14 of 14 items passed, 183 s
    PASS  bench        18 of 18 items passed, 354 s
    PASS  equiv        6 of 6 items passed, 423 s
    PASS  coverage     5 of 5 items passed, 494 s
    PASS  placement    4 of 4 items passed, 700 s
    PASS  frozen       4 of 4 items passed, 705 s
    PASS  grid         7 of 7 items passed, 836 s
    PASS  crossings    9 of 9 items passed, 965 s
    PASS  lvs          7 of 7 items passed, 1148 s
    PASS  parasitics   3 of 3 items passed, 1234 s
    PASS  electrical   19 of 19 items passed, 1235 s
    PASS  slack        63 of 63 items passed, 1245 s
    PASS  corners      14 of 14 items passed, 1246 s
    PASS  power        7 of 7 items passed, 1556 s
    PASS  routing      6 of 6 items passed, 1687 s
    PASS  macros       11 of 11 items passed, 1714 s
    PASS  gatesim      22 of 22 items passed, 1780 s
    PASS  rtl          7 of 7 items passed, 1912 s
    PASS  drc          3 of 3 items passed, 2406 s
    PASS  ir           2 of 2 items passed, 2497 s
    PASS  mutants      2 of 2 items passed, 2513 s
    PASS  clocks       27 of 27 items passed, 3221 s
    PASS  constrained  26 of 26 items passed, 3221 s
    PASS  exceptions   3 of 3 items passed, 3221 s
    PASS  sdc          33 of 33 items passed, 3222 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       13 of 13 items passed, 511 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx24_rev2: 31 passed; not applicable: antenna, rebuilt, levels

Its report.json has ``release`` true and an empty ``not_run`` list. Its 162
figures equal those of the first run's sign-off command except the
simulator's own run time, and the record check compared 28 of them with
``runs/signoff.csv``. The frozen check found no change of ports, pins, pin
order or outline against the final layout of ``bbrx24``.

Project checks
--------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence, RTL to stitched and stitched to final
     - 670 of 670 and 52,572 of 52,572 compare points
   * - switch with delays, 1 ps grid
     - SS and FF bit exact, 0 timing checks missed, shared checks pass
   * - switch with delays, 1 fs grid, exact 909.091 ps source
     - SS: merge 453.628 ps high and 455.463 ps low, port registers down to
       447.775 ps; FF: merge 455.173 ps high and 453.918 ps low; bit exact
       (2,286 symbol halves), 0 timing checks missed; the merge phase misses
       454.545 ps, as listed
   * - clock edges, 0.01 ps
     - fall less rise -0.81, -0.45 and +0.63 ps at SS, TT and FF
   * - clock check
     - insertion 273.3 ps, skew 42.5 ps, modes within 2.8 ps, mean
       port-register latency +3.4 (``wlan``) and +6.2 ps (``cellular``) from
       230.1 ps at SS, within 3.4 ps at TT and FF
   * - scan shift
     - 16 chains, 12,928 flops, stitched and final netlists
   * - SLVT, floorplan, reset, bench runs
     - 10.5%; pass with 20 spare groups; pass; 11 of 11

DRC windows
-----------

The die's bounding box is cut into 24 x 16 = 384 windows, of which 77 lie
in the notch with nothing drawn. Each draw of the deck checks 77 windows.
``tests/drc/drc_windows.py`` placed the cuts of the sign-off run and of
further draws (``signoff run ... --only drc --seed N``), all on this DEF
and GDS:

.. list-table::
   :header-rows: 1

   * - Run
     - Windows placed
     - New
     - Placed after the run
   * - sign-off run (seed 0, the same draw as the release run)
     - 76 and 1 empty cut
     - 76
     - 76
   * - seed 1
     - 77
     - 48
     - 124
   * - seed 2
     - 75 and 2 empty cuts
     - 40
     - 164
   * - seed 3
     - 76 and 1 empty cut
     - 25
     - 189
   * - seed 4
     - 75 and 2 empty cuts
     - 19
     - 208
   * - seed 5
     - 75 and 2 empty cuts
     - 14
     - 222

Every draw found 0 violations. 222 of the 307 windows with shapes were
checked, and these 85 with shapes were drawn in no run::

    c05r00 c09r00 c10r00 c11r00 c13r00 c16r00 c19r00 c21r00 c23r00 c00r01
    c10r01 c11r01 c22r01 c10r02 c11r02 c12r02 c16r02 c04r03 c07r03 c09r03
    c10r03 c11r03 c14r03 c01r04 c04r04 c06r04 c09r04 c10r04 c12r04 c17r04
    c04r05 c06r05 c07r05 c22r05 c23r05 c04r06 c05r06 c06r06 c09r06 c12r06
    c13r06 c15r06 c22r06 c04r07 c09r07 c13r07 c17r07 c20r07 c22r07 c12r08
    c13r08 c14r08 c15r08 c16r08 c17r08 c18r08 c19r08 c20r08 c21r08 c22r08
    c23r08 c09r09 c11r09 c12r09 c04r10 c06r10 c09r10 c12r10 c06r11 c09r11
    c12r11 c02r12 c12r12 c12r13 c08r14 c09r14 c10r14 c12r14 c00r15 c01r15
    c08r15 c09r15 c10r15 c11r15 c12r15

Twelve of them (row 8, columns 12 to 23) lie above the notch's lower edge
and hold only the shapes that reach over it. The others are spread over
the die. The last draws added 14 to 19 windows each, so covering all of
them would take several more hours of draws, which this release did not
spend.

Not checked
-----------

- The ``clk_core`` phase at the merge output misses half the ``clk_wl``
  period by 0.81 ps (timer) and 0.917 ps (1 fs run). It is in
  ``signoff/pending`` under the project's own key, which the sign-off
  command neither prints nor counts.
- The sign-off's rtl check rests 605 of 39,484 compare points on random
  cycles; the project's equivalence proofs are full.
- The memories have typical views only.
- The windows listed above as unchecked were drawn in no run.

CI (``.ci/run`` with an empty ``HOME``) on a clean clone of 950a4ff passed
22 of 22 steps in 15 min 31 s, beside the rebuild of the four released
levels above.
