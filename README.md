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

**Status: not signed off.** The design is routed to GDS on one database in
the three modes. The first whole sign-off run failed on port buffers,
unlisted crossings and its own set-up (runs/signoff_1). After the fixes the
layout, timing and deck groups pass on the routed database, with the drop
fed at the bumps (runs/signoff_2), and structure, crossings and the planted
faults pass in runs of their own. A whole run on one database is still to
be made; the open items stand in `signoff/pending`.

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

Figures from the whole sign-off run are marked with the run record that
holds them; the testbench figures come from the sign-off command's bench
check.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Setup, wlan at SS (909 ps) | slack >= 0 | +42.7 ps | runs/signoff_2 |
| Setup, cellular at SS (1,302 ps) | slack >= 0 | +262.4 ps | runs/signoff_2 |
| Setup, shift at SS (10 ns) | slack >= 0 | +653.5 ps | runs/signoff_2 |
| Hold, every mode and corner | slack >= 0 | +5.6 ps (FF) | runs/signoff_2 |
| Vector operations per core cycle | 1.0 | 1.0 | bench `+test=workload` |
| Correlations per core cycle | 2.0 | 2.0 (WLAN and cellular) | bench `+test=workload`, `workload_cell` |
| Clock switch, clk_wl to clk_cl | 7.81 ns | 5.10 ns | bench `+test=switch` |
| Clock switch, clk_cl to clk_wl | 7.81 ns | 6.23 ns | bench `+test=switch` |
| Shortest clk_core phase | 454.5 ps | asserted in every run | RTL assertion |
| Insertion, either synthesizer pin (SS) | 350 ps | 249 ps (pin to root 44.8, tree 204) | runs/signoff_2 |
| clk_core skew per mode (SS) | 80 ps | 29.7 ps | runs/signoff_2 |
| Modes at every port register | 25 ps | 1.6 ps at SS, 1.2 at TT, 1.0 at FF | runs/signoff_2 |
| SLVT share | 32% | 8.3%, no SLVT flop | runs/signoff_2 |
| Static IR drop per rail, fed at the bumps | 2% | 1.65% VDD, 1.70% VSS | runs/signoff_2 |
| Utilization over the L core | 53% | 50.9% placed | runs/placement_1 |
| Size | about 50,000 cells | 54,420 synthesized (TAPS 16) | runs/taps_sizing |
| DRC, LVS, router violations | none | 0, pass, 0 | runs/signoff_2 |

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
- Everything to GDS, the whole sign-off and the project's own checks: `make signoff`

`build/` holds every output; it may be a link to a cache folder.
