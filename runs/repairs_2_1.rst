Repairs of release 2.1
======================

Three faults were found in simulation of the RTL of both delivered levels,
``bbrx_eco1`` (``TAPS`` 16) and ``bbrx24_rev2`` (``TAPS`` 24), each with
inputs that *BBRX interface* allows. Each is mended at its cause in
``rtl/``, and each has a test that fails on the RTL of release 2.0 (commit
06bb1d0) and passes on the mended one. The mends change the netlist, so both
levels are laid out again from synthesis on their released footprints
(runs/release_2_1).

Arm judged with the old THR1
----------------------------

``u_trig`` compares every result with THR1 as it arrives and registers the
candidates. In the cycle of a configuration load the compare still used the
THR1 of before the load. The window stage dropped the candidates of the cycle
before the arm, as the load took its place, and in the next cycle, now
searching, opened a window on the results of the arm's own cycle. With THR1
raised to 0xFFFFFFFF by the arm, STATUS read 0x1C (synced) in most tries.

The mend clears both candidate valid bits in the cycle of an arm or a stop,
so the results of that cycle are dropped. The cycle before is still dropped
by the load, so two cycles of results are dropped at each arm or stop, and
*BBRX interface*, section Trigger, now says so.

- ``+test=arm_stop_threshold``: 25 arms at different phases of an interval.
  Release 2.0: 19 of 25 tries synced (``ERROR arm try 2: STATUS 0000001c,
  PEAKMAG 0000d674, PEAKINFO 0000008b with THR1 at FFFFFFFF``). Mended: 0 of
  25.
- The arm sweep of ``+test=acquire_wlan`` moves the arm by one pass per
  trial. On the mended RTL its outcomes are ``9 9 9 9 8 8 7 6 5 4 3 2 1 0 0
  0 0 0`` at 16 taps, the dropped close in two trials in a row. The sweep now
  requires exactly two, and fails on release 2.0's RTL (one) and on a trial
  change that drops three cycles.

Late test over half the index range
-----------------------------------

``u_store`` took its first sample as passed when ``target_index -
newest_index`` was zero or had bit 15 set. A target more than 32,767 samples
ahead then counted as entered, and one more than 32,767 behind as still to
come. The model had the same rule.

The mend counts, in 17 bits, the samples that have entered since the sync
index and compares that count with DELAY. The trigger gives its lag from the
sync index to the interval that closed the window (``sync_lag``), which is
exact at up to 65,534 intervals plus four times the code phase, and the store
unit adds the few samples that entered after that interval. The model now
compares DELAY with the samples since the sync index as well.

- ``+test=store_late_range``: DELAY 32,768, 54,446 and 65,535 with WINDOW 4,
  and WINDOW 33,823 with DELAY 16.

.. list-table::
   :header-rows: 1

   * - Case
     - Release 2.0 (16 taps)
     - Mended
   * - DELAY 32,768
     - STATUS 0x43C, late and storing, ROWS 2
     - STATUS 0x1C, ROWS 0
   * - DELAY 54,446 and 65,535
     - STATUS 0x43C
     - STATUS 0x1C
   * - WINDOW 33,823, DELAY 16
     - STATUS 0x1C, ROWS 0 after 48 samples
     - STATUS 0x43C, 2 to 3 rows after 48 samples

At 24 taps DELAY 32,768 passed on release 2.0 because the sync was decided a
few samples after the sync index; the other three cases failed there too.

Core reset inside hresetn
-------------------------

The power-on condition of ``u_switch`` is ``hresetn`` and
``core_run_hclk`` low at three ``hclk`` edges in a row. ``core_run_hclk`` is
the core reset synchronized into ``hclk`` and stays low for two ``hclk``
edges after ``core_rst_n`` rises, while the branch resets release after two
edges of their own, much faster clocks. A core reset of 2.3 to 2.8 ``hclk``
cycles inside ``hresetn`` therefore moved the applied select to ``clk_wl``
after the ``clk_cl`` branch had restarted on the old select. Both branches
then turned on, and ``clk_core`` had a low phase of 423 ps.

The mend releases the branch reset synchronizers from ``branch_run``, a flop
on ``hclk`` that follows ``core_run_hclk`` one edge later and is cleared at
once by ``core_rst_n``. The select can change only at an edge where
``core_run_hclk`` was low, so it has passed both branch synchronizers before
either branch leaves reset. The core now needs ``hclk`` to leave a core
reset, which *BBRX integration notes*, section Resets, states.

- ``+test=core_reset_overlap``: 24 core resets of 9.0 to 11.4 ns, each 0.1 ns
  after an ``hclk`` edge inside a 12-cycle ``hresetn``, with the core on
  ``clk_cl``. Release 2.0: 7 of 24 tries failed, at 10.20 to 11.15 ns
  (``clk_core phases of 455 ps high and 313 ps low``, the RTL's own phase
  assertion firing, the shortest low phase 47 ps). Mended: every phase at
  least 454 ps, and ``clk_core`` came back on ``clk_wl`` in all 24 tries, as
  *BBRX interface*, section Resets, gives for these lengths.

The three tests run in the sign-off bench as one run, ``+test=edge_cases``,
since the bench takes at most 12 runs. Each also runs alone by its own name.

Found on the way
----------------

- The sign-off's netlist runs, with random initial values, failed the new
  switch run at seeds 1 and 6 on both netlists and on the RTL. The
  testbench's bus model filled its transfer list before taking the bus, so
  the row poller's reads and a CLKSEL write overwrote each other's lists, and
  the switch run took the end time of the wrong transfer. The model now
  takes the bus first.
- The quiet-port check judged ``sym_valid`` 1 ps after ``op_ready`` fell. In
  the switch run with the layout's delays, where symbol words now flow at the
  switch, ``sym_valid`` fell a few ps later at the same ``clk_core`` edge. The
  check now judges it 300 ps later, still before the next edge.
- The sign-off allows 12 bench runs; the first whole run of
  ``bbrx24_rev2`` failed its design check with 14.
- The resets run stopped ``hclk`` before it released ``core_rst_n``. With
  the branch release now waiting for ``hclk``, ``clk_core`` never started in
  that window, so its check that ``op_ready`` stays low until the update
  after the reset has landed could not fail, and the sign-off's mutant of
  ``cfg_valid`` stuck at 1 survived. The run now stops ``hclk`` at the third
  ``hclk`` edge after the release, once the core runs, and the mutant fails
  it (``op_ready high before the configuration update landed``).
