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

**Status: not signed off.** The RTL, testbench, constraints and the flow
through detailed placement are in place; clock trees, routing and the whole
sign-off run are the next step. Open items are listed in `signoff/pending`
and below.

## Targets and results

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Main clock, WLAN, SS | 909 ps | placed WNS +28.5 ps, TNS 0 (ideal clocks) | runs/placement_1 |
| Main clock, cellular, SS | 1,302 ps | placed WNS +312.0 ps, TNS 0 (ideal clocks) | runs/placement_1 |
| Vector operations per core cycle | 1.0 | 1.0000 | bench `+test=workload` |
| Correlations per core cycle (WLAN, 25 passes) | 2.0 | 2.0000 | bench `+test=workload` |
| Clock switch, clk_wl to clk_cl | 7.81 ns (6 cycles of clk_cl) | see bench | bench `+test=switch` |
| Clock switch, clk_cl to clk_wl | 7.81 ns | see bench | bench `+test=switch` |
| Shortest clk_core phase | 454.5 ps | asserted in every run | RTL assertion |
| Size | about 50,000 cells | 54,420 synthesized (TAPS 16) | runs/taps_sizing |
| Utilization over the L core | 53% | 50.9% placed | runs/placement_1 |
| SLVT share | at most 32% | 8.3% placed | runs/placement_1 |
| clk_core skew | 80 ps | not built yet | |
| Insertion delay, either synthesizer pin | 350 ps | not built yet | |
| Mode match at port registers | 25 ps | not built yet | |
| Static IR drop per rail | 2% | not routed yet | |
| Setup and hold at every corner, all modes | met | not routed yet | |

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

`build/` holds every output; it may be a link to a cache folder.
