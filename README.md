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
`TAPS`):

| Configuration | Correlators | Complex taps per core cycle | Outline (bounding box, 3:2 L) | Build |
|---|---|---|---|---|
| `bbrx` (releases 1.0 and 1.1) | two of 16 taps | 32 | 223.56 x 149.04 um | `make ...` |
| `bbrx24` (release 1.1) | two of 24 taps, as the specification asks | 48 | 230.904 x 153.9 um | `make ... CONFIG=bbrx24` |

![Routed layout of bbrx24: L-shaped outline with the north-east quarter cut out for the front end, vector banks in the centre, matched filter under the notch, slices to the west](doc/bbrx24_routed.png)

**Status: release 1.1 is commit 3f3ff2f. It holds `bbrx`, as released in
1.0, and `bbrx24`, and both are signed off.** From a clean clone with an
empty build folder (runs/release_1_1), `make signoff` and then
`signoff run ... --release` gave `SIGNOFF PASS` for both configurations in
the modes `wlan`, `cellular` and `shift` at every corner, with every project
check passing on the same databases and nothing open. `bbrx` rebuilt to the
final DEF of release 1.0 (commit 16bd35f) byte for byte. The memories'
timing and power views are typical only, so the figures that rest on them
are estimates. What the runs left unchecked is listed in runs/release_1_1.

**RTL freeze** is at commit 310c61d ("Make the FIFO overflow and reset
handshakes hold from any start state"). Since then the only RTL change is
the correlator length's define, which leaves `bbrx` as it was. A later RTL
change needs a reason from a report, a review or a failing test. CI runs
coverage from the freeze on.

## Targets and results

Every figure comes from `make signoff` on the clean clone of runs/release_1_1:
the sign-off command's report, or the project's checks that ran on the same
database. The `bbrx` figures equal those of release 1.0 (runs/release_1_0). Timing is on extracted parasitics with 5% OCV, setup at SS and hold
at FF unless stated.

| Target (specification) | Limit | bbrx | bbrx24 |
|---|---|---|---|
| Setup, wlan (909 ps) | slack >= 0 | +42.7 ps | +29.9 ps |
| Setup, cellular (1,302 ps) | slack >= 0 | +262.4 ps | +245.0 ps |
| Setup, shift (10 ns) | slack >= 0 | +653.5 ps | +718.3 ps |
| Hold, every mode and corner | slack >= 0 | +5.6 ps (FF, shift, sample port into the FIFO macro) | +8.3 ps (FF, shift) |
| Operation port in, 410 / 585 ps budget | slack >= 0 | setup +93.0 ps (wlan), hold +14.3 ps (shift) | setup +74.5 ps (wlan), hold +24.0 ps (shift) |
| Operation port out (`op_ready`), 365 / 520 ps | slack >= 0 | setup +221.4 ps (wlan), hold +54.7 ps (shift) | setup +99.8 ps (wlan), hold +51.3 ps (shift) |
| Soft symbols out, 365 / 520 ps | slack >= 0 | setup +181.5 ps (wlan), hold +46.1 ps (shift) | setup +96.7 ps (wlan), hold +39.6 ps (wlan, shift) |
| Soft symbols in (`sym_ready`), 410 / 585 ps | slack >= 0 | setup +52.2 ps (wlan), hold +26.4 ps (shift) | setup +37.6 ps (wlan), hold +27.1 ps (shift) |
| AHB-Lite in, 1.8 ns | slack >= 0 | setup +1,471.1 ps, hold +23.4 ps (shift) | setup +1,476.8 ps, hold +19.1 ps (shift) |
| AHB-Lite out, 1.8 ns | slack >= 0 | setup +947.9 ps, hold +82.4 ps (shift) | setup +731.3 ps, hold +97.8 ps (shift) |
| Sample port, 50% of the period | slack >= 0 | setup +5,186.4 ps (shift), hold +5.3 ps (shift) | setup +5,120.5 ps (shift), hold +44.1 ps (shift) |
| Scan ports, 40% of the period | slack >= 0 | in: setup +5,368.4, hold +9.6 ps; out: setup +5,305.4, hold +41.6 ps | in: setup +5,359.3, hold +8.1 ps; out: setup +5,278.3, hold +43.7 ps |
| Vector operations per core cycle, WLAN / cellular | 1.0 | 1.0 / 1.0 | 1.0 / 1.0 |
| Complex correlations per core cycle, WLAN / cellular | 2.0 of 24 taps | 2.0 / 2.0 of 16 taps | 2.0 / 2.0 of 24 taps |
| Complex taps per core cycle, WLAN / cellular | 48 | 32 / 32 | 48 / 48 |
| Clock switch, clk_wl to clk_cl | 7.81 ns | 5.10 ns (RTL), 6.78 ns SS and 5.30 ns FF (final netlist with delays) | 5.75 ns (RTL), 6.14 ns SS and 5.96 ns FF (final netlist with delays) |
| Clock switch, clk_cl to clk_wl | 7.81 ns | 6.23 ns (RTL), 6.25 ns SS and 6.43 ns FF (final netlist with delays) | 4.98 ns (RTL), 5.37 ns SS and 5.19 ns FF (final netlist with delays) |
| Shortest clk_core phase across a switch | 454.5 ps | 455 ps (RTL); with the layout's delays no shorter than the running clock's own, 431 ps low at SS (see below) | 455 ps (RTL); with the layout's delays no shorter than the running clock's own, 432 ps low at SS |
| Switch output against the model | bit-exact | 0 mismatches (1,984 symbol halves in the bench; 2,022 SS and 2,036 FF with delays) | 0 mismatches (2,336 symbol halves with delays at SS and at FF) |
| Quiet ports in a switch | assertions hold | 4 assertions hold in all 11 runs in four-state simulation, and fire on a planted fault; the sign-off bench cannot carry them | the same |
| Equivalence, RTL to final netlist | proved | RTL = stitched and stitched = final (45,992 points) | RTL = stitched and stitched = final (52,492 points) |
| Scan shift, 16 chains | every chain | 11,303 flops, 0 wrong bits, stitched and final netlists | 12,928 flops, 0 wrong bits, stitched and final netlists |
| Gate-level runs | every run | 11 runs on the synthesized and the final netlist, 4 starts each | the same |
| Coverage, lines and branches | 90% | 100%, 100% | 100%, 100%, with no exclusion that holds only at 16 taps |
| Mutants, all / control | 85% / 70% | 100% / 95% | 100% / 95% |
| Insertion, either synthesizer pin (SS) | 350 ps | 248.7 ps (pin to root 42.6, tree 194.3) | 256.8 ps (pin to root 42.6, tree 201.9) |
| clk_core skew per mode (SS) | 80 ps | 28.2 ps | 25.6 ps |
| Modes at every port register | 25 ps | 1.5 ps at SS, 1.1 at TT, 1.0 at FF | 1.1 ps at SS, 0.8 at TT, 0.8 at FF |
| SLVT share | 32% | 8.3%, no SLVT flop | 9.8%, no SLVT flop |
| Static IR drop per rail, fed at the bumps | 2% | 1.65% VDD, 1.70% VSS (estimate) | 1.85% VDD, 1.60% VSS (estimate) |
| Utilization over the L core | 53% | 52.5% final (50.9% placed) | 52.9% final (51.6% placed) |
| Die area | 33,320 um2 (bbrx's outline) | 33,319.4 um2 | 35,536.1 um2 (outline of its own, no locked bound yet) |
| Size | about 50,000 cells | 55,127 synthesized (TAPS 16) | 58,617 synthesized (TAPS 24) |
| Power on the workload, TT | none | 62.35 mW (estimate) | 63.60 mW (estimate) |
| DRC, LVS, router violations | none | 0, pass, 0; DRC draws checked 262 of 345 windows, 6 with shapes unchecked (runs/drc_windows) | 0, pass, 0; DRC draws checked 270 of 384 windows, 18 with shapes unchecked (runs/drc_windows) |

With the layout's delays the merge gate falls slower than it rises, so every
low phase of a running clock is shorter than half the `clk_wl` period: 431 ps
at the merge gate and 421 ps at the port registers at SS (444 and 435 ps at
FF). The switch adds no shorter phase, and the timer's pulse width check
gives the narrowest low pulse 341.7 ps of slack. The limit of 454.5 ps
therefore holds in the zero-delay runs only (runs/clock_switch).

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file; `bbrx.sv` is the top |
| `sim/` | simulation models of the kit cells and macros that the RTL instantiates |
| `tb/` | the reference model and the self-checking testbench |
| `tests/` | the four-state reset check (`reset/`), the scan shift check (`scan/`), the probe and the timing-check classification of the switch run with delays (`switch/`), the drop estimate of a derivative (`power/`), the count of the windows that the DRC draws checked (`drc/`) and the planted bad inputs of the project's checks with their generators (`cases/`) |
| `constraints/` | SDC by mode (`wlan`, `cellular`, `shift`) and for the flow |
| `flow/` | the layout scripts, one per stage, the project's own layout checks, and the settings of each configuration (`bbrx.mk`, `bbrx24.mk`) |
| `tools/` | everything that names a tool: synthesis script, make include, versions |
| `signoff/` | the sign-off configuration of each configuration and the specification's limits |
| `designs/` | the design description of `bbrx24`, written from `design.json` by `derive.py` |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

Every target takes `CONFIG=bbrx24` for the derivative, which builds into
`build/bbrx24`; without it the target builds `bbrx`.

- Test command (what CI runs): `make test`, which runs every step for `bbrx`
  and, for `bbrx24`, the lock, design and bench checks, the flow through
  global placement, the early sign-off, the floorplan check and the
  equivalence proof. The mutants, coverage and four-state runs of `bbrx24`
  are left to its `make signoff`, to keep CI near 20 minutes
- Flow through detailed placement with timing reports: `make place`
- Placed layout picture: `make picture`
- Hand-off views (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per
  mode) in `build/views`: `make views`
- Every bench run in four-state simulation with the quiet port assertions:
  `make bench-runs`
- Worst paths and the slack of each interface on the final database: `make paths`
- The correlator's register classes on the placed design: `make correlator-paths`
- The clock switch on the final netlist with the layout's delays: `make switch-delays`
- Everything to GDS, the views, the whole sign-off and the project's own checks
  (switch with delays, equivalence from the RTL to the final netlist, paths, scan
  shift, clock tree, SLVT share, floorplan, reset, bench runs): `make signoff`
  (about an hour from a clean clone for each configuration; `SIGNOFF_FLAGS=--record`
  renews the configuration's rows of `runs/signoff.csv`)

`build/` holds every output; it may be a link to a cache folder.
