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

![Routed layout: L-shaped outline with the north-east quarter cut out for the front end, vector banks in the centre, matched filter under the notch, slices to the west](doc/bbrx_routed.png)

**Status: Release 1.0, signed off.** From a clean clone of commit 16bd35f
with an empty build folder, `make signoff` gave `SIGNOFF PASS` in the modes
`wlan`, `cellular` and `shift` at every corner, with every project check
passing on the same database, and `signoff run signoff/bbrx.toml --release`
then passed with nothing open (runs/release_1_0). The memories' timing and
power views are typical only, so the figures that rest on them are
estimates. What the run left unchecked is listed in its record and in
runs/signoff_4.

**RTL freeze** is at commit 310c61d ("Make the FIFO overflow and reset
handshakes hold from any start state"). A later RTL change needs a reason
from a report, a review or a failing test. CI runs coverage from the freeze
on.

The outline at freeze is a 223.56 x 149.04 um bounding box (3:2) with a
111.78 x 74.52 um notch at the north-east corner, an L-shaped core of
24,189 um2.

## Targets and results

Every figure comes from the release run of commit 16bd35f (runs/release_1_0):
the sign-off command's report, or the project's checks that `make signoff`
ran on the same database. Timing is on extracted parasitics with 5% OCV,
setup at SS and hold at FF unless stated.

| Target (specification) | Limit | Measured |
|---|---|---|
| Setup, wlan (909 ps) | slack >= 0 | +42.7 ps |
| Setup, cellular (1,302 ps) | slack >= 0 | +262.4 ps |
| Setup, shift (10 ns) | slack >= 0 | +653.5 ps |
| Hold, every mode and corner | slack >= 0 | +5.6 ps (FF, shift, sample port into the FIFO macro) |
| Operation port in, 410 / 585 ps budget | slack >= 0 | setup +93.0 ps (wlan), hold +14.3 ps (shift) |
| Operation port out (`op_ready`), 365 / 520 ps | slack >= 0 | setup +221.4 ps (wlan), hold +54.7 ps (shift) |
| Soft symbols out, 365 / 520 ps | slack >= 0 | setup +181.5 ps (wlan), hold +46.1 ps (shift) |
| Soft symbols in (`sym_ready`), 410 / 585 ps | slack >= 0 | setup +52.2 ps (wlan), hold +26.4 ps (shift) |
| AHB-Lite in, 1.8 ns | slack >= 0 | setup +1,471.1 ps (wlan, cellular), hold +23.4 ps (shift) |
| AHB-Lite out, 1.8 ns | slack >= 0 | setup +947.9 ps (wlan, cellular), hold +82.4 ps (shift) |
| Sample port, 50% of the period | slack >= 0 | setup +5,186.4 ps (shift), hold +5.3 ps (shift) |
| Scan ports, 40% of the period | slack >= 0 | scan in: setup +5,368.4, hold +9.6 ps; scan out: setup +5,305.4, hold +41.6 ps (shift) |
| Vector operations per core cycle, WLAN / cellular | 1.0 | 1.0 / 1.0 |
| Complex correlations per core cycle, WLAN / cellular | 2.0 (24 taps) | 2.0 / 2.0 of 16 taps (TAPS = 16, 32 complex taps per cycle); 24 taps need TAPS = 24, 56,487 cells |
| Clock switch, clk_wl to clk_cl | 7.81 ns | 5.10 ns (RTL), 6.78 ns SS and 5.30 ns FF (final netlist with delays) |
| Clock switch, clk_cl to clk_wl | 7.81 ns | 6.23 ns (RTL), 6.25 ns SS and 6.43 ns FF (final netlist with delays) |
| Shortest clk_core phase across a switch | 454.5 ps | 455 ps (RTL, every switch and stress case); with the layout's delays no shorter than the running clock's own, whose low phase is 431 ps at SS (see below) |
| Switch output against the model | bit-exact | 0 mismatches (1,984 symbol halves in the bench; 2,022 SS and 2,036 FF with delays) |
| Quiet ports in a switch | assertions hold | 4 assertions hold in all 11 runs in four-state simulation, and fire on a planted fault; the sign-off bench cannot carry them |
| Equivalence, RTL to final netlist | proved | RTL = stitched and stitched = final proved in full (45,992 points) |
| Scan shift, 16 chains | every chain | 11,303 flops, 0 wrong bits, stitched and final netlists |
| Gate-level runs | every run | 11 runs on the synthesized and the final netlist, 4 starts each |
| Coverage, lines and branches | 90% | 100%, 100% |
| Mutants, all / control | 85% / 70% | 100% / 95% |
| Insertion, either synthesizer pin (SS) | 350 ps | 248.7 ps (pin to root 42.6, tree 194.3) |
| clk_core skew per mode (SS) | 80 ps | 28.2 ps |
| Modes at every port register | 25 ps | 1.5 ps at SS, 1.1 at TT, 1.0 at FF |
| SLVT share | 32% | 8.3%, no SLVT flop |
| Static IR drop per rail, fed at the bumps | 2% | 1.65% VDD, 1.70% VSS (estimate) |
| Utilization over the L core | 53% | 52.5% final (50.9% placed) |
| Die area | 33,320 um2 | 33,319.4 um2 |
| Size | about 50,000 cells | 55,127 synthesized (TAPS 16) |
| Power on the workload, TT | none | 62.35 mW (estimate) |
| DRC, LVS, router violations | none | 0, pass, 0 |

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
| `tests/` | the four-state reset check (`reset/`), the scan shift check (`scan/`), the probe of the switch run with delays (`switch/`) and the planted bad inputs of the project's checks with their generators (`cases/`) |
| `constraints/` | SDC by mode (`wlan`, `cellular`, `shift`) and for the flow |
| `flow/` | the layout scripts, one per stage, and the project's own layout checks |
| `tools/` | everything that names a tool: synthesis script, make include, versions |
| `signoff/` | the sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the table of runs and a record of each run that decided something |

## Building and testing

The flow needs the tools listed in `tools/README.rst`, the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`, and the `signoff` command, which is
the project's sign-off. Only its `SIGNOFF PASS` counts as signed off.

- Test command (what CI runs): `make test`
- Flow through detailed placement with timing reports: `make place`
- Placed layout picture: `make picture`
- Hand-off views (GDS, LEF, Liberty per mode and corner, netlists, SPEF, SDC per
  mode) in `build/views`: `make views`
- Every bench run in four-state simulation with the quiet port assertions:
  `make bench-runs`
- Worst paths and the slack of each interface on the final database: `make paths`
- The clock switch on the final netlist with the layout's delays: `make switch-delays`
- Everything to GDS, the views, the whole sign-off and the project's own checks
  (switch with delays, equivalence from the RTL to the final netlist, paths, scan
  shift, clock tree, SLVT share, floorplan, reset, bench runs): `make signoff`
  (59 min from a clean clone; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`)

`build/` holds every output; it may be a link to a cache folder.
