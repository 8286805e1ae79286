# BBRX

BBRX is the spread-spectrum receiver baseband of a cellular (WCDMA) and WLAN
(802.11b DSSS and CCK) combo modem. It takes 10-bit I/Q samples of two
antennas, finds the pilot or the preamble with a two-correlator matched-filter
bank and a two-threshold trigger, stores the samples that follow into eight
vector-memory banks, and runs a 16-slice SIMD datapath driven by decoded
operations from the modem's sequencer. Soft symbols leave on a 32-bit
valid/ready port. The block is flat, on ASAP7, with a main clock of 1.1 GHz
at SS (0.63 V, 100 C), switched glitch-free between the WLAN (1,100 MHz) and
cellular (768 MHz) synthesizers, and is signed off in the modes `wlan`,
`cellular` and `shift` on one database.

The repository builds two configurations of the same RTL, chosen by one
setting (`CONFIG`, whose settings file in `flow/` gives the correlator length
`TAPS`), and the two levels that it delivers, each a layout of one of them
with the HWCFG register in its base layers:

| Level | Correlators | Complex taps per core cycle | Outline (bounding box, 3:2 L) | Build |
|---|---|---|---|---|
| `bbrx` (configuration) | two of 16 taps | 32 | 223.56 x 149.04 um | `make ...` |
| `bbrx24` (configuration) | two of 24 taps, as the specification asks | 48 | 230.904 x 153.9 um | `make ... CONFIG=bbrx24` |
| `bbrx_eco1` (delivered, HWCFG revision 1) | two of 16 taps | 32 | as `bbrx` (same pins) | `make ... CONFIG=bbrx_eco1` |
| `bbrx24_rev2` (delivered, HWCFG revision 2) | two of 24 taps | 48 | as `bbrx24` (same pins) | `make ... CONFIG=bbrx24_rev2` |

HWCFG (0x04C) gives `TAPS` and the revision, so that the firmware can tell
the two sizes apart. Its RTL and testbench changes are patches in `eco/`,
applied to a copy of the sources in the level's build folder. `bbrx24_rev2`
also has a two-stage `clk_core` merge, a NOR3 followed by a NOR3, whose rise
and fall from the `clk_wl` pin agree within 0.71 ps at SS, TT and FF instead
of the OR3's 23.5 ps (runs/merge_attempts), a clock tree that keeps the mean
port-register latency within 10 ps of the figures published for `bbrx24`, and
20 groups of spare cells on a grid over the core (runs/bbrx24_rev2).

Release 2.1 repairs three faults of the RTL, each with a test that fails
without the repair (runs/repairs_2_1): the trigger judged the results of an
arm's cycle with the THR1 of before the arm, the store unit's late test
compared 16-bit indices over half their range, and a core reset of under
three `hclk` cycles inside `hresetn` could glitch `clk_core`. Both delivered
levels were laid out again from synthesis on their footprints, and the
clock-switch run now switches each way during the sustained workload.

![Routed layout of bbrx_eco1 (make routed-picture CONFIG=bbrx_eco1): L-shaped outline with the north-east quarter cut out for the front end, vector banks in the centre, slices to the west](doc/bbrx_eco1.png)

![Layout of bbrx24_rev2 with the 20 spare groups boxed and named and the clock merge at the notch corner boxed](doc/bbrx24_rev2.png)

**Status: release 2.1 is commit 1ad576f. It holds `bbrx_eco1` and
`bbrx24_rev2`, each with `SIGNOFF PASS` as a release, and is not signed off
while the `clk_core` phase miss below stays open.** In a clean clone with an
empty build folder (runs/release_2_1), `make signoff` built each level from
nothing, with the stitched layout of its footprint configuration for the
frozen check. Its sign-off command passed every check and every project check
passed. `signoff run ... --release` at 1ad576f then gave `SIGNOFF PASS
bbrx24_rev2: 31 passed` and `SIGNOFF PASS bbrx_eco1: 31 passed`, marked as a
release with nothing left out, in the modes `wlan`, `cellular` and `shift` at
every corner.

One miss stays open at each level: the shortest `clk_core` phase at the
merge output, 453.83 ps at SS in `bbrx24_rev2` and 431.05 ps in `bbrx_eco1`,
which keeps the OR3 merge of `bbrx`, against 454.545 ps. It is listed in
`signoff/pending` under keys of the project's own, which the sign-off
command neither prints nor counts. The memories' timing and power views are
typical only, so the figures that rest on them are estimates. What the runs
left unchecked is listed below and in runs/release_2_1.

Earlier releases rebuild at their own commits, where their scripts stand in
`flow/` and `signoff/`: release 1.0 (16bd35f) and 1.1 (3f3ff2f) hold `bbrx`
and `bbrx24`, release 1.2 (e6ef28a) the ECO levels `bbrx_eco1` and
`bbrx24_eco1`, made by a functional ECO on the routed layouts of 1.1, and
release 2.0 (2a3da91) the first layout of `bbrx24_rev2`. The ECO flow of 1.2
and its metal-only revision are not used by the layouts of 2.1. They stay in
`eco/release_1_2/`, outside the build and CI, and run at commit e6ef28a.

**RTL freeze** is at commit 310c61d ("Make the FIFO overflow and reset
handshakes hold from any start state"). Since then `rtl/` has changed in the
correlator length's define, in HWCFG and the clock merge (patches in `eco/`,
*BBRX design review*, findings E1 to E5 and R1 to R5), and in the three
repairs of release 2.1, each found by a failing test. CI runs coverage from
the freeze on.

## Targets and results

The figures come from `make signoff CONFIG=LEVEL` on a clean clone of
3b7ccd6 (runs/release_2_1): the sign-off command's report, or the project's
checks that ran on the same database. Timing is on extracted parasitics with
5% OCV, setup at SS and hold at FF unless stated. The switch rows come from
`+test=switch`, which switches each way twice during the sustained cellular
workload (50 passes an interval, an operation offered every cycle, rows
stored and loaded back), in the sign-off bench (RTL) and on the final
netlist with the layout's delays (runs/clock_switch). The figures of earlier
releases are in their run records.

| Target (specification) | Limit | `bbrx_eco1` | `bbrx24_rev2` |
|---|---|---|---|
| Setup, wlan (909 ps) | slack >= 0 | +30.8 ps | +31.3 ps |
| Setup, cellular (1,302 ps) | slack >= 0 | +254.0 ps | +247.9 ps |
| Setup, shift (10 ns) | slack >= 0 | +708.1 ps | +711.4 ps |
| Hold, every mode and corner | slack >= 0 | +9.5 ps (FF) | +9.1 ps (FF, shift) |
| Operation port in, 410 / 585 ps budget | slack >= 0 | setup +47.8 ps (wlan), hold +32.0 ps (shift) | setup +78.5 ps (wlan), hold +11.6 ps (wlan) |
| Operation port out (`op_ready`), 365 / 520 ps | slack >= 0 | setup +134.2 ps (wlan), hold +67.5 ps (wlan) | setup +145.7 ps (wlan), hold +46.3 ps (cellular) |
| Soft symbols out, 365 / 520 ps | slack >= 0 | setup +202.6 ps (wlan), hold +42.9 ps (wlan) | setup +131.7 ps (wlan), hold +38.8 ps (cellular) |
| Soft symbols in (`sym_ready`), 410 / 585 ps | slack >= 0 | setup +43.6 ps (wlan), hold +33.1 ps (shift) | setup +36.6 ps (wlan), hold +22.7 ps (wlan) |
| AHB-Lite in, 1.8 ns | slack >= 0 | setup +1,361.1 ps, hold +24.5 ps (shift) | setup +1,334.1 ps, hold +9.7 ps (shift) |
| AHB-Lite out, 1.8 ns | slack >= 0 | setup +893.9 ps, hold +96.5 ps (shift) | setup +920.2 ps, hold +111.9 ps (shift) |
| Sample port, 50% of the period | slack >= 0 | setup +5,129.2 ps (shift), hold +28.2 ps (shift) | setup +5,170.1 ps (shift), hold +13.4 ps (shift) |
| Scan ports, 40% of the period | slack >= 0 | in: setup +5,375.8, hold +12.9 ps; out: setup +5,314.0, hold +45.2 ps | in: setup +5,405.5, hold +6.8 ps; out: setup +5,290.5, hold +44.0 ps |
| Vector operations per core cycle, WLAN / cellular | 1.0 | 1.0 / 1.0 | 1.0 / 1.0 |
| Complex correlations per core cycle, WLAN / cellular | 2.0 of 24 taps | 2.0 / 2.0 of 16 taps | 2.0 / 2.0 of 24 taps |
| Complex taps per core cycle, WLAN / cellular | 48 | 32 / 32 | 48 / 48 |
| Clock switch during the sustained workload, clk_wl to clk_cl | 7.81 ns | 6.03 ns (RTL), 6.24 ns SS and 6.26 ns FF (final netlist with delays) | 5.33 ns (RTL), 6.71 ns SS and 5.24 ns FF (final netlist with delays), 6.71 ns SS and 6.53 ns FF (1 fs run) |
| Clock switch during the sustained workload, clk_cl to clk_wl | 7.81 ns | 5.93 ns (RTL), 6.75 ns SS and 6.15 ns FF (final netlist with delays) | 5.63 ns (RTL), 6.82 ns SS and 6.64 ns FF (final netlist with delays), 7.03 ns SS and 5.94 ns FF (1 fs run) |
| Switch output against the model, during the sustained workload | bit-exact | 0 mismatches (2,188 symbol halves in the bench; 2,240 SS and 2,212 FF with delays), `CUTS` 0 | 0 mismatches (2,732 symbol halves in the bench; 2,854 SS and 2,844 FF with delays), `CUTS` 0 |
| Shortest clk_core phase | 454.5 ps | **open**: 455 ps (RTL), but 431.05 ps low at SS at the merge gate with the layout's delays (416.6 ps at the lowest port register), 431.199 ps at SS and 443.370 ps at FF in the 1 fs runs | **open**: 453.83 ps high at SS and 453.93 ps low at FF at the merge output (clock-edge report), 453.723 ps and 453.930 ps in the 1 fs runs, against 454.545 ps |
| Quiet ports in a switch | assertions hold | 4 assertions hold in all 12 runs in four-state simulation, and fire on a planted fault; the sign-off bench cannot carry them | the same |
| Equivalence, RTL to final netlist | proved | patched RTL = stitched and stitched = final (46,068 points) | patched RTL = stitched and stitched = final (52,648 points) |
| Scan shift, 16 chains | every chain | 11,321 flops, 0 wrong bits, stitched and final netlists | 12,946 flops, 0 wrong bits, stitched and final netlists; the 20 spare flops are off-chain |
| Gate-level runs | every run | 12 runs on the synthesized and the final netlist, 4 starts each | the same |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100% |
| Mutants, all / control | 85% / 70% | 100% / 100%, and the HWCFG fault caught | 100% / 100%, and the revision-bit fault caught |
| Insertion, either synthesizer pin (SS) | 350 ps | 260.5 ps (pin to root 41.4, tree 206.7); cellular 261.2 ps | 273.4 ps (pin to root 56.6, tree 203.8); cellular 276.9 ps |
| clk_core skew per mode (SS) | 80 ps | 39.9 ps | 46.6 ps |
| Modes at every port register | 25 ps | 0.7 ps at SS, 0.6 at TT and FF | 3.3 ps at SS, 2.6 at TT, 2.1 at FF |
| SLVT share | 32% | 7.4%, no SLVT flop | 8.7%, no SLVT flop |
| Static IR drop, fed at the bumps | 2% | 1.68% on the worse rail (estimate) | 1.86% on the worse rail (estimate) |
| Die area | 33,320 um2 (`bbrx`), 35,537 um2 (`bbrx24`) | 33,319.4 um2 | 35,536.1 um2 |
| Size | about 50,000 cells | 55,168 synthesized (TAPS 16, with HWCFG) | 58,633 synthesized (TAPS 24, with HWCFG) |
| Power on the workload, TT | none | 62.13 mW (estimate) | 63.98 mW (estimate) |
| Mean port-register latency against the figures published for `bbrx24` (230.1 / 176.1 / 147.3 ps) | within 10 ps | — | wlan +4.1 / +2.8 / +3.1 ps, cellular +7.5 / +5.4 / +5.2 ps at SS / TT / FF |
| Spare cells for metal changes | about 20 groups | — | 20 groups of 14 cells, 26.8 um2, fixed, off the chains |
| DRC, LVS, router violations | none | 0, pass, 0 (the sign-off draw of windows); 0 in 12 further draws, 253 of 345 windows | 0, pass, 0 (the sign-off draw of windows); 0 in 12 further draws, 267 of 384 windows |

`bbrx_eco1` keeps the OR3x4 merge gate of `bbrx`, which falls 23.5 ps slower
than it rises, so every low phase of a running clock is shorter than half
the `clk_wl` period with the layout's delays: 431.05 ps at the merge gate at
SS. Revision 2's balanced merge brings the shortest phase at the merge
output to 453.83 ps (high, at SS) and 453.93 ps (low, at FF). The two
corners lean opposite ways, and none of the four attempts of
runs/merge_attempts brings both within 0.49 ps, so the limit is still
missed, by 0.71 ps. Both rows stay in `signoff/pending`, and the design is
not signed off while they are open.

Not checked, or checked only in part:

- The scan-enable network is not timed in the `shift` mode, which holds
  `scan_en` at 1. The separate timing run with `scan_en` free
  (runs/scan_enable, section Release 2.1 layouts) timed every SE pin of
  both delivered levels with positive slack, at SS and FF, and at TT for
  `bbrx24_rev2`; it is not part of `make signoff`.
- The sign-off's rtl check rests 93 (`bbrx_eco1`) and 117 (`bbrx24_rev2`)
  compare points on random cycles, and its gate-level runs and equivalence
  hold `scan_en` and `test_mode` at 0.
- The memories have typical views only, so the figures that rest on them are
  estimates.
- The DRC deck checks a draw of about a fifth of the windows per run: 69 of
  345 in `bbrx_eco1` and 77 of 384 in `bbrx24_rev2`. Twelve further draws
  of each layout, with 0 violations, placed 253 and 267 windows
  (runs/drc_windows, section Release 2.1 layouts). Never checked: 15 and
  40 windows that hold shapes (19 of the 40 at the notch's edges, holding
  only the core's edge, and most of the rest over the memories), 5 and 9 of
  them ordinary logic on the south and north edges.
- The switch run does not assert that a sample waits in the FIFO across
  every clock stop. In the SS run of `bbrx24_rev2` one sample entered during
  a stop and the others came 2.1 to 65.1 ns before one (runs/clock_switch).
- `bbrx_eco1`'s merge phase comes from `make clock-edges` and
  `make switch-fine` on the same layout (runs/clock_switch), which its
  `make signoff` does not run.
- An overflow can cost six samples after the gap, because a sample refused
  in the cycle in which the core starts to empty the FIFO raises the flag
  again and restarts the line a second time. *BBRX interface*, section
  Sample port, states this; the RTL is unchanged.
- The testbench neighbours of both delivered levels drive 250 ps after the
  synthesizer edge (`eco/rev2_neighbour_drive.patch`), against 100 ps in the
  testbench of `bbrx` and `bbrx24`, whose earlier layouts passed at 100 ps
  only because hold buffers lengthened the operation port's input paths
  (runs/bbrx24_rev2).
- The 1 fs switch runs of revision 2 judge the testbench's checks, the
  timing checks after power-on and the phases, but do not repeat the
  classification of negative-limit timing checks that the 1 ps run makes,
  and the simulator counts those checks differently on the finer grid.
- The merge's stage net is short because the two cells abut, but it is not
  routed ahead of other nets, and its load is judged only on the final
  extraction.
- The spare cells are checked for presence, contents, ties, clocking and
  fixed placement, not used in any simulation. The metal-only revision of
  release 1.2 (`eco/release_1_2`) is not repeated on the layouts of 2.1.
- The operation and symbol port budgets count from the register clock pin
  nearest the mean clock arrival, so a change near a clock wire can change
  the pick and move those ports' slack by several ps (runs/eco_1,
  `make port-reference`).

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file; `bbrx.sv` is the top |
| `sim/` | simulation models of the kit cells and macros that the RTL instantiates |
| `tb/` | the reference model and the self-checking testbench |
| `tests/` | the four-state reset check (`reset/`), the scan shift check (`scan/`), the probe and the timing-check classification of the switch run with delays (`switch/`), the drop estimate of a derivative (`power/`), the count of the windows that the DRC draws checked (`drc/`) and the planted bad inputs of the project's checks with their generators (`cases/`) |
| `constraints/` | SDC by mode (`wlan`, `cellular`, `shift`) and for the flow |
| `flow/` | the layout scripts, one per stage, the spare groups (`spares.tcl`), the merge trials (`merge_trial.tcl`), the project's own layout checks and analyses, and the settings of each configuration and level (`bbrx.mk`, `bbrx24.mk`, `bbrx_eco1.mk`, `bbrx24_rev2.mk`) |
| `eco/` | the RTL and testbench patches of HWCFG and of revision 2, which make applies to a copy of `rtl/`, `tb/` and `sim/` in `build/LEVEL/src`, and in `release_1_2/` the ECO flow and metal-only revision of release 1.2, outside the build |
| `tools/` | everything that names a tool: synthesis script, make include, versions |
| `signoff/` | the sign-off configuration of each configuration and the specification's limits |
| `designs/` | the design descriptions of `bbrx24` and the delivered levels, written from `design.json` by `derive.py` |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

Every target takes `CONFIG=bbrx24` for the derivative, which builds into
`build/bbrx24`, or `CONFIG=bbrx_eco1` or `CONFIG=bbrx24_rev2` for a
delivered level, which builds its own layout from its patched sources into
`build/LEVEL`; without it the target builds `bbrx`.

- Test command (what CI runs): `make test`, four groups side by side, each
  with its own log in `build/test`. `bbrx` gets every step. `bbrx24`,
  `bbrx_eco1` and `bbrx24_rev2` get the lock, design and bench checks, the
  flow through global placement, the early sign-off, the floorplan check and
  the equivalence proof. The mutants, coverage and four-state runs of the
  other configurations, the layouts past global placement and their checks
  are left to `make signoff`, to keep CI near 20 minutes: on clean clones the 24 steps took 8 min 54 s (f2f0d91) and 15 min 8 s
  (f59ca35, on an idle machine with PATH alone in the environment)
- Flow through detailed placement with timing reports: `make place`
- Placed layout picture: `make picture`
- Hand-off views (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per
  mode) in `build/views`: `make views`
- Every bench run in four-state simulation with the quiet port assertions:
  `make bench-runs`
- The first sample taken after a core reset, alone or with `smp_rst_n` also
  low, at both sample rates and from random power-on starts, against the
  interface's reset rules: `make restart-probe` (runs/restart_probe)
- Worst paths and the slack of each interface on the final database: `make paths`
- The correlator's register classes on the placed design: `make correlator-paths`
- The clock switch on the final netlist with the layout's delays: `make switch-delays`
- The scan-enable network with `scan_en` free, and the rise and fall of every clock
  cell to the port registers: `make scan-enable`, `make clock-edges`
- The register pin from which the port budgets count, with the worst setup path of
  each budgeted port and the clock nets' extracted capacitance: `make port-reference`
- Revision 2's layout picture with its spare groups and clock merge marked:
  `make revision-picture CONFIG=bbrx24_rev2`
- The clock switch with the layout's delays on a 1 fs grid and a `clk_wl` of
  exactly 909.091 ps, with the merge phases against half its period:
  `make switch-fine`
- Everything to GDS, the views, the whole sign-off and the project's own checks
  (switch with delays, equivalence from the RTL to the final netlist, paths, scan
  shift, clock tree, SLVT share, floorplan, reset, bench runs): `make signoff`
  (about 40 minutes from a clean clone for each level; `SIGNOFF_FLAGS=--record`
  renews the configuration's rows of `runs/signoff.csv`)

`build/` holds every output; it may be a link to a cache folder.
