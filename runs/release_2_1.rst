Release 2.1
===========

Release 2.1 of BBRX is commit 1ad576f ("Merge branch 'main' of /work/main",
which holds the recorded sign-off figures of commit 7850f0b). It holds the two
delivered levels with the three repairs of runs/repairs_2_1:

- ``bbrx_eco1``, ``TAPS`` 16, HWCFG 0x110, a new layout of ``bbrx`` from
  synthesis with HWCFG in the base layers, on the footprint of ``bbrx``. It
  takes the place of release 1.2's ECO layout of the same name. The merge gate
  and the clock tree are those of ``bbrx``.
- ``bbrx24_rev2``, ``TAPS`` 24, HWCFG 0x218, a new layout with the settings
  of release 2.0 (runs/bbrx24_rev2), on the footprint of ``bbrx24``.

Release 1.2's functional ECO cannot carry the repairs, since they add
registers (the store unit's 17-bit count, the trigger's lag, ``branch_run``)
and change the clock switch's reset release, so both levels were laid out
again. The ECO flow and its metal-only revision moved to ``eco/release_1_2/``
and run at commit e6ef28a.

Steps
-----

All in one new clone with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make signoff CONFIG=bbrx24_rev2 SIGNOFF_FLAGS=--record``: synthesis
       of the patched sources, the layout to GDS, the views, the equivalence
       proof, the stitched layout of ``bbrx24`` for the frozen check, the
       switch with delays, the sign-off command, the project's checks, the
       clock edges, the 1 fs switch run and the picture
     - 3b7ccd6
     - 38 min 35 s
     - ``SIGNOFF PASS bbrx24_rev2: 30 passed``; every project check passed
   * - ``make signoff CONFIG=bbrx_eco1 SIGNOFF_FLAGS=--record``, the layout of
       ``bbrx_eco1`` and the stitched layout of ``bbrx`` built beside the
       first step
     - 3b7ccd6
     - 25 min 27 s
     - ``SIGNOFF PASS bbrx_eco1: 30 passed``; every project check passed
   * - the recorded figures committed; ``signoff run
       signoff/bbrx24_rev2.toml --release``
     - 1ad576f
     - 25 min 5 s
     - ``SIGNOFF PASS bbrx24_rev2: 31 passed``, marked as a release (``release`` true, ``not_run`` empty)
   * - ``signoff run signoff/bbrx_eco1.toml --release``
     - 1ad576f
     - 21 min 5 s
     - ``SIGNOFF PASS bbrx_eco1: 31 passed``, marked as a release (``release`` true, ``not_run`` empty)

The commits between 3b7ccd6 and 1ad576f change documents, the recorded
figures and two pictures only, which no build stage reads. The final DEFs of
the clone are byte for byte those of the working build from which the
repairs were developed.

Databases
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Synthesized netlist, sha256
     - Final DEF, sha256
   * - ``bbrx_eco1``
     - ``2a969434...b6b5`` (patched sources)
     - ``3e189ef1...2c41``
   * - ``bbrx24_rev2``
     - ``69d910d7...31db`` (patched sources)
     - ``f51f1eb1...5f27``

Sign-off
--------

From the record runs (``make signoff``), every group of both levels:

.. code-block:: text

   PASS  frozen       4 of 4 items passed
   PASS  bench        19 of 19 items passed
   PASS  coverage     6 of 6 items passed       (bbrx_eco1; 5 of 5 in bbrx24_rev2)
   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  faults       11 of 11 items passed      (bbrx_eco1; 13 of 13 in bbrx24_rev2)
   SIGNOFF PASS bbrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record
   SIGNOFF PASS bbrx24_rev2: 30 passed; not applicable: antenna, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bbrx_eco1``
     - ``bbrx24_rev2``
   * - setup, wlan / cellular / shift at SS
     - +30.8 / +254.0 / +708.1 ps
     - +31.3 / +247.9 / +711.4 ps
   * - hold, worst at FF
     - +9.5 ps
     - +9.1 ps
   * - switch during the sustained workload, RTL, wl to cl / cl to wl
     - 6.033 / 5.925 ns
     - 5.327 / 5.625 ns
   * - the same with delays at SS and FF
     - 6.243 / 6.754 ns, 6.259 / 6.150 ns
     - 6.710 / 6.816 ns, 5.240 / 6.641 ns
   * - symbol halves, mismatches (bench, SS, FF)
     - 2,188 / 2,240 / 2,212, 0
     - 2,732 / 2,854 / 2,844, 0
   * - shortest merge phase at SS (clock edges)
     - 431.05 ps low
     - 453.83 ps high (453.723 ps in the 1 fs run)
   * - coverage, mutants all / control
     - 100%, 100% / 100%
     - 100%, 100% / 100%
   * - equivalence stitched = final
     - 46,068 points
     - 52,648 points
   * - scan flops, chains
     - 11,321, 16
     - 12,946, 16
   * - IR drop, power (estimates)
     - 1.68%, 62.13 mW
     - 1.86%, 63.98 mW
   * - synthesized cells, placed cells
     - 55,168, 63,302
     - 58,633, 67,806

Against release 2.0, ``bbrx24_rev2`` moved by at most a few ps: setup
+33.1 to +31.3 ps, hold +7.7 to +9.1 ps, the merge's fall less rise at SS
from -0.81 to -0.71 ps and the shortest merge phase from 453.74 to
453.83 ps. The mean port-register latency is +4.1, +2.8 and +3.1 ps
(``wlan``) and +7.5, +5.4 and +5.2 ps (``cellular``) from the published
figures at SS, TT and FF, against +3.4 to +6.2 ps before. The 20 spare groups
lie where they did.

Open and unchecked
------------------

- The ``clk_core`` phase misses 454.545 ps at both levels (``signoff/pending``):
  431.05 ps in ``bbrx_eco1``, whose merge is the OR3x4 of ``bbrx``, and
  453.83 ps in ``bbrx24_rev2``.
- The DRC deck ran on the sign-off's draw only: 69 of 345 windows in
  ``bbrx_eco1`` and 77 of 384 in ``bbrx24_rev2``.
- The rtl check leaves 93 and 117 compare points to random cycles.
- The scan-enable network with ``scan_en`` free was not timed again.
- ``bbrx_eco1`` has no 1 fs switch run; its merge phase is from
  ``make clock-edges`` on the same layout in the working build.
- CI on a clean clone of 1ad576f, ``.ci/run`` with an empty HOME: 23 of 23
  steps passed in 9 min 48 s. It ran beside the first release run of
  ``bbrx24_rev2``, which the machine's memory limit stopped after 3 minutes;
  that run was made again alone (the time above).
