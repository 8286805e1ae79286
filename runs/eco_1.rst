ECO 1: the HWCFG register
=========================

ECO 1 adds the read-only register HWCFG at 0x04C to the routed layouts of
release 1.1, as the levels ``bbrx_eco1`` and ``bbrx24_eco1``. HWCFG gives
``TAPS`` in bits [7:0] and the revision, 1, in bits [11:8]. The RTL and
testbench changes are the patches in ``eco/``, which make applies to a copy
of ``rtl/``, ``tb/`` and ``sim/`` in ``build/LEVEL/src``. ``rtl/`` and
``tb/`` stay as released, and ``bbrx`` and ``bbrx24`` still rebuild to the
final DEFs of release 1.1 (``2e30b22e...ccc6`` and ``3e2bf711...9bb3``).
A clean clone of commit 3226906, which holds the ECO levels and their make
targets, rebuilt both base configurations side by side with ``make finish``
in 11 min, and the synthesized netlists and final DEFs have those sha256
values byte for byte.

The RTL changes after the freeze because the firmware needs ``TAPS`` and has
no other way to read it. Release 1.1 reads zero at 0x04C, so the change is
add-only on the layout.

The ECO stage
-------------

``flow/eco.tcl`` starts from the base configuration's ``11_final.odb``,
locks every start cell and adds, by query:

- a decoder of the HWCFG read (``data_valid``, ``data_write`` and
  ``data_addr[11:2]``, whose flops give QN only): two AND4, two NOR2 and an
  AND4x2 that drives the read strobe about 95 um to the west edge;
- an OR2 in front of the port buffer of each ``hrdata`` bit that ``TAPS``
  sets (bit 4 in ``bbrx``, bits 3 and 4 in ``bbrx24``);
- an AO21 in front of the port buffer of each of ``hrdata[11:8]``, whose
  second input comes from one of a tie-high and a tie-low cell placed side
  by side (``u_ahb.u_regs.g_revision[n].u_bit``). The other cell's output
  stays open for a later metal change.

Each new cell takes the nearest free sites to its loads, only the fill under
it is removed, the changed nets are routed incrementally and the gaps are
filled again. The stage stops without a database if a start cell moved,
went or changed size, if another net's wires changed, or if the router left
a new marker or an open net. Its report, from ``make finish
CONFIG=bbrx_eco1`` and ``CONFIG=bbrx24_eco1``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bbrx_eco1``
     - ``bbrx24_eco1``
   * - cells added
     - 18 (5 decoder gates, 1 OR2, 4 AO21, 8 tie cells)
     - 19 (5 decoder gates, 2 OR2, 4 AO21, 8 tie cells)
   * - start cells removed, moved, resized
     - 0, 0, 0
     - 0, 0, 0
   * - fill cells removed and added
     - 47 and 5
     - 48 and 2
   * - existing nets rerouted
     - 17 (12 register outputs, 5 port buffer inputs)
     - 18 (12 register outputs, 6 port buffer inputs)
   * - new nets
     - 14
     - 15
   * - new router markers, open nets
     - 0, 0
     - 0, 0
   * - stage time
     - 21 s
     - 18 s

The router's own check finds 96 markers in both start databases (ports and
fixed metal at the notch, M4 and M5 line ends), and the same 96 after the
ECO. The sign-off's routing check, which is the one that counts, finds
none in either.

The sign-off's frozen check compared each final DEF with its base's: ports,
pins, pin order, outline, clock tree and placement passed with no change.
It counts 14 and 15 cells added, since it leaves out the four tie cells
with open outputs, and 31 and 33 nets rerouted, new nets included. The
goals in ``signoff/bbrx_eco1.toml`` and ``signoff/bbrx24_eco1.toml`` are
those counts, derived there from the patch.

Timing of the changed paths
---------------------------

``flow/report_eco.tcl`` times every path through an ECO cell, and every path
through the 17 or 18 register outputs that the decoder loads, in each mode
at SS and FF on extracted parasitics (worst slack in ps, setup at SS and
hold at FF):

.. list-table::
   :header-rows: 1

   * - Paths
     - ``bbrx_eco1`` setup
     - ``bbrx_eco1`` hold
     - ``bbrx24_eco1`` setup
     - ``bbrx24_eco1`` hold
   * - through the ECO cells, wlan and cellular
     - 952.1
     - 128.8
     - 763.1
     - 119.5
   * - through the ECO cells, shift
     - 4,531.8
     - 115.6
     - 4,351.8
     - 119.3
   * - through the registers that the decoder loads, wlan and cellular
     - 926.3
     - 25.9
     - 719.3
     - 20.4
   * - through the same registers, shift
     - 4,506.1
     - 25.9
     - 4,308.1
     - 20.4

The worst path through the ECO ends at ``hrdata[9]`` (``bbrx``) and
``hrdata[10]`` (``bbrx24``). The AHB-Lite output budget is 1.8 ns of the 4 ns
``hclk`` period. The extra load on the register outputs costs the worst
``hrdata`` path 21.6 ps in ``bbrx`` (947.9 to 926.3 ps) and 12.0 ps in
``bbrx24`` (731.3 to 719.3 ps) at SS.

Sign-off
--------

``make signoff CONFIG=bbrx24_eco1 SIGNOFF_FLAGS=--record`` built the ECO on
the rebuilt base, then ran the equivalence proof, the switch with the
layout's delays, the whole sign-off and the project checks, in 88 min 42 s
on a machine shared with DRC draws and a CI run::

    PASS  frozen       6 of 6 items passed, 707 s
    PASS  equiv        6 of 6 items passed, 883 s
    PASS  coverage     5 of 5 items passed, 1268 s
    PASS  slack        63 of 63 items passed, 1655 s
    PASS  gatesim      22 of 22 items passed, 2443 s
    PASS  drc          3 of 3 items passed, 2470 s
            note: the deck ran on 77 of the die's 384 windows; --seed draws others
    PASS  rtl          7 of 7 items passed, 2624 s
            note: not a full proof: 607 of 39484 compare points rest on 20000 random cycles (...)
    PASS  mutants      2 of 2 items passed, 2630 s
    PASS  ir           2 of 2 items passed, 2703 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       11 of 11 items passed, 1485 s
    N/A   record       26 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bbrx24_eco1: 30 passed; not applicable: antenna, rebuilt, levels, record

``make signoff CONFIG=bbrx_eco1`` ran a second time, in 77 min 15 s, after the fault
builders were mended (see below), on the same databases, with the record
that the first run wrote::

    PASS  equiv        6 of 6 items passed, 511 s
    PASS  frozen       6 of 6 items passed, 642 s
    PASS  coverage     6 of 6 items passed, 656 s
    PASS  slack        63 of 63 items passed, 1285 s
    PASS  rtl          7 of 7 items passed, 1976 s
            note: not a full proof: 560 of 34599 compare points rest on 20000 random cycles (...)
    PASS  gatesim      22 of 22 items passed, 2063 s
    PASS  drc          3 of 3 items passed, 2536 s
            note: the deck ran on 69 of the die's 345 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2593 s
    PASS  ir           2 of 2 items passed, 2716 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       11 of 11 items passed, 975 s
    PASS  record       28 of 28 items passed, 0 s
    SIGNOFF PASS bbrx_eco1: 31 passed; not applicable: antenna, rebuilt, levels

The first run of each level wrote its rows of ``runs/signoff.csv``
(``--record``), so the record check compared nothing there. The second run
of ``bbrx_eco1`` compared its 28 figures with them and passed.

The first whole run of ``bbrx_eco1`` failed its faults check on two faults
whose builders assumed a stitched netlist or a database before repair. The
scan cut did not follow the port buffer behind each ``scan_in`` in the final
netlist, and the SLVT swap tried to change a clock buffer that the tree
marks dont-touch. Both builders were mended (the walk now goes through
buffers, and dont-touch cells are passed over), and each was seen to make
its check fail on the ECO database (``SCAN FAIL: 1 of 16 chains do not shift
as stitched``, ``MISS: SLVT share 81.7% is over 32%``). The other 29 checks
of that run passed.

``make signoff`` also built the hand-off views of each ECO level, the same 18
files as for the base levels, in ``build/bbrx_eco1/views`` and
``build/bbrx24_eco1/views``. Every project check passed on both ECO
databases:

.. list-table::
   :header-rows: 1

   * - Check
     - ``bbrx_eco1``
     - ``bbrx24_eco1``
   * - Patched RTL to final netlist (equivalence, synthesis stages as hints)
     - 670 of 670 points in 26 s
     - 670 of 670 points in 38 s
   * - Switch with the layout's delays, wl to cl and back
     - 6.783 and 6.249 ns at SS, 5.301 and 6.430 ns at FF, 0 errors
     - 6.137 and 5.366 ns at SS, 5.958 and 5.187 ns at FF, 0 errors
   * - Scan shift on the final netlist against the base's chains
     - 16 chains, 11,303 flops
     - 16 chains, 12,928 flops
   * - Clock tree at SS (insertion, skew, mode match)
     - 248.7 ps, 28.2 ps, 1.5 ps, as ``bbrx``
     - 256.8 ps, 25.6 ps, 1.1 ps, as ``bbrx24``
   * - SLVT share
     - 8.3%, no SLVT flop
     - 9.8%, no SLVT flop
   * - Floorplan, reset, 11 bench runs with the quiet port assertions
     - pass
     - pass

The figures that the ECO moved at all, against the base layouts on this
session's build (``make paths``, worst over the modes, ps):

.. list-table::
   :header-rows: 1

   * - Interface
     - ``bbrx``
     - ``bbrx_eco1``
     - ``bbrx24``
     - ``bbrx24_eco1``
   * - AHB-Lite out, setup (cellular, SS)
     - 947.9
     - 926.3
     - 731.3
     - 719.3
   * - AHB-Lite out, hold (shift, FF)
     - 82.4
     - 82.7
     - 97.8
     - 114.8
   * - AHB-Lite in, hold (shift, FF)
     - 23.4
     - 23.6
     - 19.1
     - 20.5
   * - operation in, setup (wlan, SS)
     - 93.0
     - 91.4
     - 74.5
     - 73.7
   * - operation in, hold
     - 14.3
     - 14.5
     - 24.0
     - 24.9
   * - operation out, setup (wlan, SS)
     - 221.4
     - 212.2
     - 99.8
     - 99.0
   * - operation out, hold (shift, FF)
     - 54.7
     - 54.9
     - 51.3
     - 46.0
   * - symbols out, setup (wlan, SS)
     - 181.5
     - 172.2
     - 96.7
     - 96.0
   * - symbols out, hold
     - 46.1
     - 46.3
     - 39.6
     - 34.2
   * - symbols in, setup (wlan, SS)
     - 52.2
     - 50.7
     - 37.6
     - 36.9
   * - sample, hold (shift, FF)
     - 5.3
     - 5.5
     - 44.1
     - 45.5
   * - scan in, hold (shift, FF)
     - 9.6
     - 9.8
     - 8.1
     - 9.5
   * - scan out, hold (shift, FF)
     - 41.6
     - 47.7
     - 43.7
     - 38.4

Only the AHB-Lite output paths pass through the ECO. The other interfaces
moved by 0.2 to 9.3 ps although no cell or wire of theirs changed. ``make
port-reference CONFIG=LEVEL`` (``flow/report_port_reference.tcl``, on the
final database of each level in this repository's build, at SS) traced the
cause. The operation and symbol port budgets count from the register clock
pin whose arrival lies nearest the mean of the clock's registers, and the
ECO changed that pick in every level and functional mode:

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Reference pin of the base
     - Reference pin with the ECO
     - Reconvergence credit (ps)
     - ``op_ready`` setup (ps)
   * - ``bbrx``, ``wlan``
     - ``u_store.buffer_words[149]``
     - ``u_mf.u_line.entry[48][31]``
     - 18.30 to 10.60
     - 221.44 to 212.20
   * - ``bbrx``, ``cellular``
     - ``u_store.buffer_words[59]``
     - ``u_slice[14].accrd_result[0]``
     - 18.10 to 10.41
     - 449.42 to 440.91
   * - ``bbrx24``, ``wlan``
     - ``u_opif.late_pending[0]``
     - ``u_mf.g_corr[1].u_dwell.g_acc[6].value_q[8]``
     - 10.56 to 10.56
     - 99.78 to 99.03
   * - ``bbrx24``, ``cellular``
     - ``u_mf.u_line.entry[6][30]``
     - ``u_mf.g_corr[1].u_dwell.g_acc[5].value_q[1]``
     - 10.30 to 10.30
     - 326.00 to 327.00

In ``bbrx`` the new pin shares less of its clock path with the port
registers, so the outputs lose 7.7 ps of reconvergence credit, and its
capture arrival is 1.55 ps earlier (195.00 to 193.45 ps in ``wlan``): 9.2
ps on ``op_ready`` and ``sym_data``. The inputs count from the same pin's
late arrival, which is 1.5 ps later, so they lose 1.5 ps. In ``bbrx24`` the
credit stays and only the arrival moves (under 1 ps).

The pick moved because the mean moved by a few thousandths of a picosecond.
No clock wire changed: the final DEFs differ only in the rerouted and new
nets. But the new wires run beside clock wires, and extraction gave 32 of
the 743 clock nets of ``bbrx`` up to 0.058 fF more, and 26 of the 763 of
``bbrx24`` up to 0.052 fF more (the ``.caps`` files beside the reports,
compared net by net). The final stage's arrival files then give 3,361 of
10,704 register clock pins of ``bbrx`` up to 0.11 ps later, and 2,849 of
12,297 of ``bbrx24`` up to 0.096 ps later. The mean moved by 0.0038 and
0.0026 ps. So any change near a clock wire can move these port figures
by the difference between two reference registers: up to 9.2 ps here.
No budget was missed.

The tightest figures are the sample-port hold of ``bbrx_eco1``
(5.5 ps) and the ``scan_in`` holds (9.5 and 9.8 ps), each as before or
better.

Everything else that the sign-off reports (setup in each mode, insertion,
skew, drop, power, utilization) is the base's within 2.2 ps or 0.1%.

Bench and mutants
-----------------

The patched testbench reads HWCFG in ``random_ops`` (read, written with
three patterns and read back, written while an update is pending) and in
``resets`` (four reads during the core reset and four during the sample
reset, each with an OKAY response and no wait state, and reads from the
first ``hclk`` edge after ``hresetn``, ``core_rst_n`` and ``smp_rst_n``
end). Its unused-address list has 0x050 in place of 0x04C. Both runs pass
at both sizes in four-state simulation and in the sign-off's bench.

The sign-off's mutant draw put no mutant on the HWCFG read path, so the
project adds one as a fault: ``tests/cases/hwcfg_wrong_taps.patch`` makes
HWCFG read ``TAPS`` - 1, and ``random_ops`` stops with ``HWCFG: register
04c reads 0000010f, expected 00000110``. The faults check of both levels
caught it. Before the patch was written, the bench was also run against
scratch RTL with revision 2, with bit 8 tied low, with HWCFG writable, with
HWCFG inside the core-status error range, and against the release RTL. Each
failed with a message that names HWCFG.

The mutants check gave 100% and 95% (control) at both sizes. The one control
survivor is the released one (``~rst_n`` stuck at 0 in a slice's clock
enable), which no two-state run can tell apart.

Continuous integration
----------------------

``make test`` now runs three groups side by side (``bbrx``, ``bbrx24`` and
the ECO levels), each with its own log. On a clean clone, with an empty
``HOME``, it passed all 17 steps in 31 min 16 s (``.ci/run``), on a machine
shared with a whole sign-off and three DRC draws. An earlier clean-clone
run, on a machine shared with one sign-off, took 19 min 24 s and failed only
the two early checks of the ECO levels: the resynthesized netlist has no
stitched scan chains, so the bounds on ``scan_in`` and ``scan_out`` in
``wlan.sdc`` and ``cellular.sdc`` match no path there. Those two items are
open early items in ``signoff/pending``, and the early checks now end
PARTIAL. The whole runs judge the same bounds on the final netlists, where
they pass. The ECO's layout, its DRC draws and every other check of the ECO
levels stay in ``make signoff``.

A revision by metal alone
------------------------

``make metal-revision CONFIG=LEVEL`` (``METAL_REVISION=2`` by default) sets
another revision on the ECO's final database by wires alone, as the
specification's HWCFG paragraph says a later revision would be set.
``flow/eco_metal.tcl`` moves each changed bit's net from one tie cell's
output to the other's, routes only those nets again, and stops unless every
cell stays as it was. The target then proves the result against a copy of
the patched RTL with that revision. The proof uses the stages of that copy's
own synthesis as hints. It also compares the result against the ECO's own
RTL (revision 1), which must differ. Run in this repository's build on both
ECO levels, revision 1 to 2:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bbrx_eco1``
     - ``bbrx24_eco1``
   * - nets moved to the other tie cell
     - ``eco1_revision_0``, ``eco1_revision_1``
     - the same
   * - cells added, removed, moved, resized (fill and taps counted)
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted, of them outside the two
     - 2, 0
     - 2, 0
   * - new router markers, wiring faults
     - 0 (96 in the start database, the same check), 0
     - 0 (96), 0
   * - proof against the RTL with revision 2
     - 670 of 670 compare points, 32 s
     - 670 of 670 compare points, 40 s
   * - proof against the RTL with revision 1
     - NOT-EQUIVALENT, first at ``hrdata[8]``
     - NOT-EQUIVALENT, first at ``hrdata[8]``

The open tie cells therefore serve as the specification says. The metal
database is a demonstration and is not signed off: no DRC draw, timing run
or sign-off ran on it. The proof with the ECO's own stages as hints had not
ended after 13 minutes and was stopped, and the target now synthesizes the
changed RTL for its hints.

What was not checked
--------------------

- The metal change that connects the open tie cells was run and proved
  (above), but its database was not signed off.
- The gate-level runs and the equivalence proof hold ``scan_en`` and
  ``test_mode`` at 0, as for the base levels.
- The rtl check rests 560 and 607 compare points on random cycles, as the
  base levels do.
- The clock tree, and with it the 431 ps ``clk_core`` low phase, is the
  base's (signoff/pending).
