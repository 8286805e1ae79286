bbrx24, first whole sign-off
============================

The first layout of ``bbrx24`` (outline 230.904 x 153.9 um, record *bbrx24
outline and first placement*) went through the flow with the scripts and
settings of ``bbrx`` unchanged, and ``make signoff CONFIG=bbrx24`` ran the
whole sign-off on it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Stage (flow's own reports)
     - Setup wlan SS (ps)
     - Setup cellular SS (ps)
     - Hold, worst mode FF (ps)
     - Cells
   * - clock tree
     - +15.2
     - +282.0
     - -56.0 (shift)
     - 63,658
   * - repair
     - +25.4
     - +259.1
     - +8.3
     - 
   * - global route
     - +18.6
     - +240.5
     - 
     - 67,106
   * - final
     - +23.0
     - +244.1
     - +8.1
     - 67,106

Detailed routing ended with no violation of its own. As in ``bbrx`` it
counts the 96 end-of-line markers of the ports on the notch edges, which
the sign-off DRC does not see. Utilization is 52.9% on the final layout.

Sign-off
--------

::

   PASS  slack        63 of 63 items passed
   PASS  clocks       27 of 27 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     5 of 5 items passed
   ERROR goals        6 of 8 items passed
   ERROR faults       9 of 10 items passed
   ERROR record       0 of 1 items passed
   SIGNOFF FAIL bbrx24 (not signed off): 27 passed; failed: goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - bbrx24
     - bbrx, release 1.0
   * - setup slack, wlan / cellular / shift, SS
     - +29.9 / +245.0 / +718.3 ps
     - +42.7 / +262.4 / +653.5 ps
   * - hold slack, worst (FF, shift)
     - +8.3 ps
     - +5.6 ps
   * - IR drop, VDD / VSS
     - 1.85% (FIFO macro) / 1.60%
     - 1.65% / 1.70%
   * - power on the workload, TT
     - 63.60 mW (estimate)
     - 62.35 mW (estimate)
   * - coverage, lines / branches
     - 100% / 99.8%
     - 100% / 100%
   * - mutants, all / control
     - 100% / 95%
     - 100% / 95%

The three failures and what followed:

- goals: the testbench did not yet print ``FIGURE complex_taps_per_cycle``
  and its cellular twin, which the limits of ``bbrx24`` bound. The workload
  runs print them now.
- faults: the planted late operation inputs need ``make paths`` to pass on
  the clean copy first, and it stopped on a line that it could not read. In
  the session with the flow constraints at TT the timer warned that
  ``test_mode`` reaches the reference pin of its own input delay and cut that
  loop. ``test_mode`` selects the clock at every root and is static in every
  mode, so the path report now reads that warning as a plain line. ``make
  paths CONFIG=bbrx24`` then passed in every mode and corner, and a run of
  the faults alone gave ``PASS faults 10 of 10 items passed``.
- record: ``runs/signoff.csv`` had no row for ``bbrx24``. The next whole run
  records them.

The project's own checks, run on the same database after the sign-off
command: ``equivalence-final`` proved 52,492 of 52,492 points; scan shift
passed on the stitched and the final netlists (16 chains, 12,928 flops, no
wrong bit); the clock check passed at SS, TT and FF (insertion at most
256.8 ps, pin to root 42.6 ps, tree 201.9 ps, skew 25.6 ps, modes within
1.1 ps at every port register at SS); SLVT is 9.8%; the floorplan check and
the four-state reset check passed. The switch with the layout's delays passed
at SS and FF with 0 testbench errors and no timing check missed after
power-on. Its negative-limit checks were classified as for ``bbrx`` (63,355
looser and 12,928 infeasible at SS, 51,053 and 12,928 at FF, none on a pin of
the switch or the port registers that the timer does not meet).
