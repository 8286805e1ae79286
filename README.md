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

![Placed layout: L-shaped outline with the north-east quarter cut out, vector banks in the centre, matched filter under the notch](doc/bbrx_placed.png)

**Status: signed off.** `make signoff` on one routed database gave
`SIGNOFF PASS` in the modes `wlan`, `cellular` and `shift` at every corner,
and the project's own checks (scan shift, clock tree, SLVT share, floorplan,
four-state reset) passed on the same database (runs/signoff_3). The run
was repeated from a clean clone, which rebuilt the same final layout byte
for byte. The
memories' timing and power views are typical only, so the figures that rest
on them are estimates. What that run left unchecked is listed in its record.

**RTL freeze** is at commit 310c61d ("Make the FIFO overflow and reset
handshakes hold from any start state"), with 99.8% of lines and 99.3% of
branches covered and 30 of 30 and 19 of 20 mutants caught. A later RTL
change needs a reason from a report, a review or a failing test. CI runs
coverage from the freeze on.

The outline at freeze is a 223.56 x 149.04 um bounding box (3:2) with a
111.78 x 74.52 um notch at the north-east corner, an L-shaped core of
24,189 um2.

![Routed layout](doc/bbrx_routed.png)

## Targets and results

Every figure comes from the whole sign-off run of runs/signoff_3 or from the
project's checks that `make signoff` ran after it on the same database. The
testbench figures come from the sign-off command's bench check in that run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, wlan at SS (909 ps) | slack >= 0 | +42.7 ps | runs/signoff_3 |
| Setup, cellular at SS (1,302 ps) | slack >= 0 | +262.4 ps | runs/signoff_3 |
| Setup, shift at SS (10 ns) | slack >= 0 | +653.5 ps | runs/signoff_3 |
| Hold, every mode and corner | slack >= 0 | +5.6 ps (FF) | runs/signoff_3 |
| Port budgets, uncertainty 3% setup and 10 ps hold | as specified per port and mode | in every mode's constraints; setup and hold above are met with them | runs/signoff_3 |
| Vector operations per core cycle | 1.0 | 1.0 | bench `+test=workload` |
| Correlations per core cycle | 2.0 | 2.0 (WLAN and cellular) | bench `+test=workload`, `workload_cell` |
| Clock switch, clk_wl to clk_cl | 7.81 ns | 5.10 ns | bench `+test=switch` |
| Clock switch, clk_cl to clk_wl | 7.81 ns | 6.23 ns | bench `+test=switch` |
| Shortest clk_core phase | 454.5 ps | asserted in every run | RTL assertion |
| Scan shift, 16 chains | every chain | 11,303 flops, 0 wrong bits, final netlist | runs/signoff_3 |
| Gate-level runs | every run | 11 runs, synthesized and final netlists | runs/signoff_3 |
| Coverage, lines and branches | 90% | 100%, 100% | runs/signoff_3 |
| Insertion, either synthesizer pin (SS) | 350 ps | 248.7 ps (pin to root 42.6, tree 194.3) | runs/signoff_3 |
| clk_core skew per mode (SS) | 80 ps | 28.2 ps | runs/signoff_3 |
| Modes at every port register | 25 ps | 1.5 ps at SS, 1.1 at TT, 1.0 at FF | runs/signoff_3 |
| SLVT share | 32% | 8.3%, no SLVT flop | runs/signoff_3 |
| Static IR drop per rail, fed at the bumps | 2% | 1.65% VDD, 1.70% VSS (estimate) | runs/signoff_3 |
| Utilization over the L core | 53% | 52.5% final (50.9% placed) | runs/signoff_3 |
| Size | about 50,000 cells | 54,420 synthesized (TAPS 16) | runs/taps_sizing |
| DRC, LVS, router violations | none | 0, pass, 0 | runs/signoff_3 |

## Layout of the repository

| Folder | Holds |
|---|---|
| `rtl/` | the RTL, one module per file; `bbrx.sv` is the top |
| `sim/` | simulation models of the kit cells and macros that the RTL instantiates |
| `tb/` | the reference model and the self-checking testbench |
| `tests/` | the four-state reset check and the planted faults of the project's own checks |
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
- Everything to GDS, the views, the whole sign-off and the project's own checks:
  `make signoff` (about 42 min from a clean clone; `SIGNOFF_FLAGS=--record` renews
  `runs/signoff.csv`)

`build/` holds every output; it may be a link to a cache folder.
