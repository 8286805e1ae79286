Scan enable and capture on the release layouts
==============================================

``scan_en`` enters at a pin on the south edge and reaches the SE pin of every
scan flop (11,303 in ``bbrx``, 12,928 in ``bbrx24``) and the test enable of
the 35 clock gates that it opens in shift. The shift mode holds it at 1 by
case analysis, so sign-off has never timed that net or told whether it is a
proper buffer tree. The flow constraints leave it free, and the flow's repair
steps, from scan stitching on, built the tree that the layout carries.

We timed the final databases of release 1.1 (the rebuilt 11_final of both
configurations, whose DEF files have the release hashes 2e30b22e... and
3e2bf711...) with the shift mode's constraints as released and then with
``scan_en`` free. The script reads ``constraints/shift.sdc`` unchanged and
then removes the case analysis on ``scan_en``, so that only ``test_mode``
stays held. ``scan_en`` then keeps the tester's budget that the shift mode
gives every test input: 4,000 ps of input delay at most and 0 ps at least,
counted from the register nearest the scan clock's mean arrival, in a
10 ns period. The wires were extracted as for the stage reports, and each
corner ran in a session of its own. No constraint file changed.

Command: ``make scan-enable`` (``CONFIG=bbrx24`` for the derivative), which
runs ``flow/report_scan_enable.tcl`` at SS and FF. A session took 11 to 14
seconds.

Scan enable tree
----------------

``scan_en`` has a real buffer tree in both configurations, built of buffers
and inverter pairs. It is not balanced: the SE pins sit between 2 and 19
stages from the pin, which the 10 ns shift period easily allows.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bbrx``
     - ``bbrx24``
   * - End pins (scan flop SE, clock gate SE)
     - 11,338 (11,303, 35)
     - 12,963 (12,928, 35)
   * - End pins timed in the shift mode as released
     - 0
     - 0
   * - Buffers and inverters
     - 693 (324 buffers, 369 inverters)
     - 755 (359 buffers, 396 inverters)
   * - Stages from the pin to an end pin
     - 2 to 19
     - 2 to 18
   * - Loads of the port net, largest fanout of a tree net
     - 2, 45
     - 1, 46
   * - Delay from the input delay to the latest SE pin, SS / FF
     - 1,771.3 / 874.8 ps
     - 1,632.2 / 816.4 ps
   * - Transition at that pin, SS / FF
     - 102.3 / 50.6 ps
     - 112.9 / 62.1 ps
   * - Slowest transition at any end pin, SS / FF
     - 174.0 / 84.6 ps
     - 180.7 / 86.3 ps
   * - Max slew violations on the tree (limit 320 ps), tightest pin at SS
     - 0, 181.1 ps
     - 0, 191.4 ps
   * - Max capacitance violations on the tree, tightest output at SS
     - 0, 11.2 of 46.1 fF
     - 0, 12.9 of 46.1 fF

The largest cells are 13 BUFx8 in each configuration, and most branches are
BUFx3 buffers and INVx2 or INVx3 pairs. In ``bbrx`` one branch starts with
two hold buffers at the pin, which the flow's hold repair added because the
flow constraints time ``scan_en`` too. The worst hold path at FF runs
through them.

SE pins
-------

Every end pin is timed once ``scan_en`` is free, and every slack is
positive. Figures are in ps, ``bbrx`` / ``bbrx24``. The port registers are
those of the operation and symbol ports, found as the clock check finds
them; the other flops are grouped by unit (the first level of the instance
name). The clock gates are the slice and matched-filter gates whose test
enable is ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - port registers
     - 166 / 166
     - +4,756.0 / +4,360.7
     - +5,233.5 / +5,057.6
     - +265.5 / +628.2
     - +122.7 / +291.0
   * - clock gates
     - 35 / 35
     - +4,378.0 / +4,130.2
     - +5,023.9 / +4,940.7
     - +332.2 / +440.1
     - +162.9 / +218.6
   * - ``u_ahb``
     - 740 / 772
     - +3,895.6 / +4,383.1
     - +4,810.5 / +5,056.5
     - +90.3 / +218.9
     - +46.5 / +97.7
   * - ``u_ingest``
     - 134 / 134
     - +4,190.8 / +4,885.9
     - +4,956.7 / +5,302.9
     - +125.3 / +153.4
     - +69.3 / +64.8
   * - ``u_mf``
     - 5,240 / 6,833
     - +3,832.3 / +4,319.6
     - +4,766.8 / +5,022.7
     - +123.2 / +87.0
     - +61.2 / +35.5
   * - ``u_opif``
     - 89 / 89
     - +4,337.3 / +4,076.7
     - +5,036.1 / +4,889.2
     - +259.5 / +523.2
     - +122.0 / +239.9
   * - ``u_slice``
     - 2,768 / 2,768
     - +4,332.0 / +4,081.5
     - +5,030.6 / +4,894.1
     - +122.4 / +222.7
     - +46.1 / +95.0
   * - ``u_store``
     - 446 / 446
     - +4,976.8 / +4,575.5
     - +5,327.6 / +5,151.3
     - +126.6 / +354.0
     - +55.1 / +155.0
   * - ``u_symout``
     - 516 / 516
     - +4,568.8 / +4,448.9
     - +5,147.8 / +5,101.2
     - +147.3 / +539.8
     - +60.9 / +236.5
   * - ``u_trig``
     - 271 / 271
     - +4,103.0 / +4,602.1
     - +4,919.6 / +5,169.0
     - +100.1 / +224.4
     - +46.6 / +99.4
   * - ``u_vmem``
     - 658 / 658
     - +4,486.3 / +3,957.6
     - +5,108.2 / +4,830.4
     - +125.4 / +347.6
     - +53.8 / +152.9
   * - ``u_xchg``
     - 275 / 275
     - +4,335.5 / +4,078.0
     - +5,032.8 / +4,892.1
     - +202.3 / +490.0
     - +93.9 / +223.4
   * - all
     - 11,338 / 12,963
     - +3,832.3 / +3,957.6
     - +4,766.8 / +4,830.4
     - +90.3 / +87.0
     - +46.1 / +35.5

The worst setup path runs the full depth of the tree, 19 cells, to a delay
line flop of ``bbrx`` at SS::

    Startpoint: scan_en (input port clocked by scan_clk)
    Endpoint: u_mf.u_line.entry[60][13]$_DFF_P_
                      251.2  251.2   clock network delay (propagated)
                     4000.0 4251.2 ^ input external delay
     2   14.6   68.0   23.0 4274.2 ^ scan_en (in)
     3   14.0   79.9   66.2 4340.4 ^ rebuffer4955/Y (BUFx2_ASAP7_75t_SL)
    33   41.9   92.9   97.1 4437.5 ^ rebuffer4471/Y (BUFx8_ASAP7_75t_R)
    ...
    28   30.8  102.1  110.2 6019.8 ^ load_slew7742/Y (BUFx5_ASAP7_75t_R)
               102.2    2.3 6022.1 ^ u_mf.u_line.entry[60][13]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                      -56.6 9854.4   library setup time
                            3832.3   slack (MET)

The worst hold path is the shortest branch, two inverters from the pin, in
``bbrx24`` at FF::

    Endpoint: u_mf.u_line.entry[17][27]$_DFF_P_
                      137.2  137.2   clock network delay (propagated)
                        0.0  137.2 v input external delay
     1    9.7   20.9    5.6  142.9 v scan_en (in)
     3   11.7   44.0   24.8  167.7 ^ rebuffer7372/Y (INVx2_ASAP7_75t_R)
     7    8.0   49.1   37.3  205.0 v rebuffer3200/Y (INVx1_ASAP7_75t_R)
                49.1    0.6  205.6 v u_mf.u_line.entry[17][27]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
                      156.9  156.9   clock network delay (propagated)
                        3.2  170.1   library hold time
                              35.5   slack (MET)

Capture
-------

The capture paths are the D pins of the flops and the enables of the clock
gates that ``scan_clk`` clocks in test mode (11,354 in ``bbrx`` and 12,979
in ``bbrx24``, of which 36 and 44 are tied to a constant). Contrary to what
we assumed, the shift mode as released already times them. The kit's scan
flops carry a setup and a hold check on D without a condition, beside the
two conditioned on SE low, and the timer keeps that check while SE is held
at 1. With ``scan_en`` free every D and enable slack stayed the same, apart
from one hold in ``bbrx24`` at FF that moved by 0.2 ps
(``u_mf.g_corr[0].u_dwell_square.high_high_i[16]``, 95.9 to 95.7 ps).

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - clock gate enables
     - 36 / 36
     - +8,919.8 / +8,892.6
     - +9,258.9 / +9,241.6
     - +204.6 / +206.1
     - +99.4 / +100.8
   * - ``u_ahb``
     - 742 / 774
     - +5,085.7 / +5,082.4
     - +5,387.3 / +5,385.1
     - +45.1 / +53.0
     - +15.2 / +19.0
   * - ``u_clkctl``
     - 13 / 13
     - +789.0 / +789.6
     - +855.2 / +854.9
     - +52.9 / +51.2
     - +19.1 / +17.7
   * - ``u_ingest``
     - 134 / 134
     - +5,186.4 / +5,120.5
     - +5,444.2 / +5,409.9
     - +54.7 / +67.4
     - +20.1 / +23.1
   * - ``u_mf``
     - 5,240 / 6,833
     - +8,855.2 / +8,844.0
     - +9,244.2 / +9,227.6
     - +41.6 / +41.3
     - +11.1 / +10.2
   * - ``u_opif``
     - 212 / 212
     - +5,320.5 / +5,300.7
     - +5,506.0 / +5,481.9
     - +59.5 / +64.9
     - +14.3 / +24.0
   * - ``u_slice``
     - 2,768 / 2,768
     - +8,856.4 / +8,848.5
     - +9,211.0 / +9,207.6
     - +65.5 / +69.7
     - +23.3 / +24.7
   * - ``u_store``
     - 446 / 446
     - +8,860.9 / +8,868.5
     - +9,263.0 / +9,267.6
     - +78.9 / +83.9
     - +29.4 / +25.1
   * - ``u_symout``
     - 559 / 559
     - +5,279.8 / +5,263.8
     - +5,478.0 / +5,468.8
     - +80.2 / +69.2
     - +26.4 / +27.1
   * - ``u_trig``
     - 271 / 271
     - +8,879.5 / +8,864.1
     - +9,239.3 / +9,235.0
     - +69.5 / +74.9
     - +24.9 / +23.1
   * - ``u_vmem``
     - 658 / 658
     - +8,939.9 / +8,942.5
     - +9,278.3 / +9,278.3
     - +56.8 / +65.2
     - +20.0 / +21.5
   * - ``u_xchg``
     - 275 / 275
     - +8,930.5 / +8,940.4
     - +9,272.6 / +9,274.5
     - +87.1 / +102.4
     - +35.8 / +41.5

The units fed from input ports (``u_ahb``, ``u_ingest``, ``u_opif``,
``u_symout``) carry the tester's 4,000 ps input delay. The worst setup of
``u_clkctl`` is the bounded crossing from the ``clk_wl`` branch into its
synchronizer on the bus side (909 ps bound), which has no hold check. The
worst hold of all is a step of the sample delay line, flop to flop, in
``bbrx24`` at FF::

    Startpoint: u_mf.u_line.entry[50][16]$_DFF_P_
    Endpoint: u_mf.u_line.entry[51][16]$_DFF_P_
                      132.0  132.0   clock network delay (propagated)
     2    1.2   16.0   37.2  169.2 v u_mf.u_line.entry[50][16]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                16.0    0.0  169.2 v u_mf.u_line.entry[51][16]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
                      160.2  160.2   clock network delay (propagated)
                      -14.7  155.4   clock reconvergence pessimism
                        3.6  159.1   library hold time
                              10.2   slack (MET)

The script fails where an end pin of the tree is untimed, where a capture
pin that is not tied has no setup check, and on any negative slack or limit
violation on the tree. Run by hand on the clock tree database of ``bbrx``,
on wires estimated from the placement and before the repair stage, it
failed with 524 max slew violations on the tree at SS (566.5 ps against
320 ps at the worst SE pin) and one negative hold at a capture pin.

Not checked
-----------

- The typical corner was not run.
- The memories' input pins were left out of the capture classes. The worst
  slacks of the whole design in this mode, which cover them, are the same
  with ``scan_en`` held and free (setup +648.1 / +717.7 ps at SS, hold
  +5.3 / +8.1 ps at FF, ``bbrx`` / ``bbrx24``).
- Capture is timed at the scan clock's 10 ns only. The design has no
  at-speed capture, so no launch from shift into capture at ``clk_wl`` or
  ``clk_cl`` was timed.
- The tester's timing of ``scan_en`` is taken as the shift mode gives it
  for every test input. Whether a tester meets a minimum of 0 ps from the
  mean clock arrival was not checked.
- No simulation with the layout's delays drove ``scan_en``. The scan shift
  check and the switch run hold it constant.
- This run is not part of sign-off, whose shift mode still holds
  ``scan_en``. The figures above rest on the same extraction and libraries
  as the stage reports.

Release 2.1 layouts
-------------------

The same command on the final databases of release 2.1 (a clean clone of
1ad576f, whose final DEF files have the hashes 3e189ef1... for
``bbrx_eco1`` and f51f1eb1... for ``bbrx24_rev2``):
``make scan-enable CONFIG=bbrx_eco1`` at SS and FF, and
``make scan-enable CONFIG=bbrx24_rev2`` at SS, TT and FF. No database or
constraint file changed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bbrx_eco1``
     - ``bbrx24_rev2``
   * - End pins (scan flop SE, clock gate SE)
     - 11,356 (11,321, 35)
     - 12,981 (12,946, 35)
   * - End pins timed in the shift mode as released
     - 0
     - 0
   * - Buffers and inverters in the tree
     - 686
     - 761
   * - Stages from the pin to an end pin
     - 3 to 18
     - 4 to 17
   * - Loads of the port net, largest fanout of a tree net
     - 1, 44
     - 1, 44
   * - Delay from the input delay to the latest SE pin, SS / FF
     - 1,615.1 / 790.0 ps
     - 1,466.6 / 714.1 ps
   * - Slowest transition at any end pin, SS / FF
     - 165.3 / 98.0 ps
     - 183.7 / 87.9 ps
   * - Max slew and max capacitance violations on the tree
     - 0 and 0 at both corners
     - 0 and 0 at all three corners
   * - Worst SE setup slack, SS / FF
     - +3,990.9 / +4,856.9 ps
     - +4,123.1 / +4,923.1 ps
   * - Worst SE hold slack, SS / FF
     - +81.8 / +25.0 ps
     - +88.2 / +39.8 ps
   * - Worst SE setup and hold slack at TT
     -
     - +4,636.6 and +59.7 ps
   * - D and enable slacks that changed with ``scan_en`` free
     - 0 of 11,373 pins
     - 0 of 13,018 pins (20 spare flops untimed)
   * - Worst capture slack, setup (``u_clkctl``) / hold, SS
     - +781.9 / +45.3 ps
     - +791.2 / +43.2 ps
   * - Worst capture slack, setup (``u_clkctl``) / hold, FF
     - +851.6 / +12.1 ps
     - +856.4 / +9.7 ps

Every SE pin is timed once ``scan_en`` is free, and every slack is positive
at every corner run. The capture slacks are those that the shift mode as
released already gives. At SS the worst SE setup ends at
``u_slice[6].accumulator[1][3]`` in ``bbrx_eco1`` and at the delay line flop
``u_mf.u_line.entry[65][33]`` in ``bbrx24_rev2``, and the worst SE hold at
``u_symout.queue_word[1][12]`` and ``u_mf.u_line.entry[0][32]``.
