# Hank-PDC

Hank-PDC is the dual-polarization coherent beat combiner of an automotive FMCW lidar SoC, built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). For each range bin of the four receive channels it adapts a 2x2 complex rotation of the X and Y spectra by a constant-modulus, sign-data update, and then combines the two polarizations with maximum-ratio weights into one spectrum per channel. It is one channel partition (`hank_channel`), hardened once and placed four times, under a top (`hank_pdc`) that holds the input skids, the per-chirp statistics and their divider, the output reorder, the AXI4-Lite registers and the power control.

![Routed hank_channel, flops coloured by unit](runs/hank_channel_routed.png)

The picture shows the routed partition of run R4 (114.9 x 170.6 um), whose wires run R5 kept unchanged, with its six SRAMs in dark grey and the flops of each unit in colour (multiplier bank, adaptation loop, combining pass and the rest). It was made by `make picture LEVEL=hank_channel STAGE=final`. The routed top of run T6 is in `runs/hank_pdc_routed.png`.

## Targets and results

Figures are from runs R4 (partition) and T6 (top) of `runs/README.rst`, from sign-off's run on R4 (`runs/signoff.csv`) and from the testbench and scripts at commit 0b1e110. T6 placed the partition of run R2, which has the same ports and outline as R4. Neither level is signed off: the partition's sign-off is OPEN on slack alone.

| Target | Measured | Source | State |
|---|---|---|---|
| Throughput: one combined bin a cycle (goal at least 995 bins per 1,000 cycles) | 1,000 | testbench, `+test=workload` | met in RTL simulation |
| Setup and hold at SS, TT and FF in func and shift, 5% OCV | partition: -4.2 ps setup at SS (2 input-port endpoints), -0.3 ps hold at FF (1 endpoint), by sign-off; top: -182.2 ps setup at SS, -46.3 ps hold at FF | R4, T6 | open |
| Partition size, planned 24,000 cells (limit 48,000) | 27,503 cells after synthesis | R5 | 15% over plan, within limit |
| Top's own size, planned 14,000 cells (ceiling 28,000) | 26,027 cells after synthesis | T7 | under the ceiling, 1.86 times the plan |
| Partition outline 1:1.5 at 54% starting utilization | 114.86 x 170.64 um die (19,600 um2), 53.5% at floorplan | R4 | met |
| Top outline about 3:1, partition channels at most 12 um | 628.56 x 209.52 um die (131,700 um2), channels 11.83 um | T6 | met |
| Routing: no overflow, no DRC marker, no antenna violation | partition and top: no overflow, 0 markers, 0 antenna | R4, T6 | met |
| SLVT at most 32% of cells | partition 6.7% (R2, final) | `scripts/cell_shares.py` | met |
| Flops behind clock gates, root gates included, at least 92% | 94.6% (91.1% without the root gates) | `scripts/cell_shares.py`, placed top with R2 | met at placement |
| Scan chains of at most 1,200 flops | longest 1,075 (top), 931 (partition); every chain of both levels shifts in netlist simulation | `scripts/scan_shift_sim.py` (R3 final, placed top with R2) | met |
| Clock-path slew at most 85 ps | partition 69.9 ps at SS (R2); top 91.1 ps at SS by the flow (T6) | `scripts/clock_slew.tcl`, T6 route report | open at the top |
| No control output unknown after reset | none, RTL and the gate-level top with R2 partitions | `scripts/reset_xcheck.py` | met |
| No enabled SRAM access in an OFF channel | none in the idle and one-channel runs | `scripts/power_ratios.py` | met in gate simulation |
| Idle standard-cell power at most 15% of full load | 4.1% (60.5 mW full load, 2.5 mW idle) | `scripts/power_ratios.py` on the R2 partition and the placed top | estimate: the top's wires are estimated |
| One channel at most 40% of full load | 34.9% (21.1 mW) | as above | estimate |
| Static IR drop at most 3% per rail at 1.25 times full load | not run by sign-off; the own script's maps give 10.4 mV (1.7%) at the top at full load | `scripts/power_ratios.py` | open |
| DRC and LVS of the GDS | partition: the kit's deck finds nothing in the 44 of 216 windows that sign-off draws (13,235 markers in 13 rules that stock blocks break too are not judged), and every pin traces to its net; top not run | sign-off on R4 | met at the partition, open at the top |
| Coverage, lines and branches at least 90% | top 99.2% and 97.0%, partition 98.7% and 95.7% | sign-off | met |
| Mutants caught, 26 of 30 and 14 of 20 | top 24 of 30 and 19 of 20, partition 29 of 30 and 17 of 20 | sign-off | open at the top |

## State

RTL freeze is declared at commit a551a73: later RTL changes need a reason from a report, a review or a failing test. One has been made since, at 28cccd8, for the size report of the top (28,687 cells against the ceiling of 28,000): the chirp statistics share adders and hold only the saturated radius of T, the divider reuses its dividend register for the quotient, and some held registers are stored in complement so that the inverting flop needs no inverter. It changes nothing seen at the ports. The bench passes, top coverage is 99.2% of lines and 97.0% of branches, and the mutant figures are unchanged. At the 54% starting utilization the partition's die is 114.86 x 170.64 um (19,600 um2) and the top's 628.56 x 209.52 um (131,700 um2), which can join the limits as outline goals.

Done: the specification, interface and design review table (`doc/`), the bit-exact model and its vector sets, the full-size RTL of both levels at `MULTIPLIERS = 10`, the self-checking testbench (12 runs, all passing in about 3 s), constraints by level and mode, and the flow from RTL to a routed, filled database, GDS and hand-off views at both levels (`make views LEVEL=...`). `make signoff` rebuilds both levels and runs sign-off and the project's own checks. CI runs sign-off's lock, design, bench, coverage and mutant checks at both levels, places the partition through global placement, runs the early constraint checks and holds the floorplan and scan targets.

Open, each listed in `signoff/pending` where sign-off judges it:

- Partition: signed off. Run R5 (R4's routed database after the ECO stage's ten Vt swaps) passes every check of `signoff run signoff/hank_channel.toml`, with +2.5 ps of setup at SS and +1.2 ps of hold at FF (`runs/channel_route.rst`). The hold margin is thin, and flat timing at the top, where hold inside a block can read a few ps worse, has yet to confirm it.
- Top timing (run T6, `runs/top_route.rst`): -182.2 ps setup at SS, -46.3 ps hold at FF, 432 pins over the slew limit and port registers up to 74 ps from the mean clock arrival. The top's repair at global route is off and it has no ECO; its clock tree is balanced by delaying its own registers to a mean of 563 ps, because the root gates stayed above their partitions. The top was routed on R2's partition and not yet on R4's.
- The top's sign-off beyond the layout and timing checks (gate simulation, equivalence, power, IR drop, DRC, LVS, crossings) has not been run on T6, and `make signoff` has not been run from a clean checkout.
- Mutants at the top: 24 of 30 caught (26 needed); the six survivors change nothing seen at the ports (`tb/README.rst`). A check of the root gate's settle time (two of them) needs the bench to look inside the design, which sign-off's design check refuses.
- The top's own size is 1.86 times its plan, under its ceiling since 28cccd8; the four chirp statistics units are half of it (`runs/top_placement.rst`). The partition is 15% over its plan.
- Power figures are estimates until the top is routed with the final partition; the own IR maps feed the top from a bump grid, not from sign-off's source points.
- The model's target-to-noise case misses its own bound by 0.09 dB (`runs/model_review_cases.rst`), because the per-bin quadrant also aligns the noise.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through global placement, the early constraint runs and the floorplan and scan check |
| `make place LEVEL=hank_channel` | the partition from RTL to detailed placement |
| `make place LEVEL=hank_pdc` | the top, after the partition's placement and abstract |
| `make views LEVEL=hank_channel` | the partition's clock tree, routing, fill, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make views LEVEL=hank_pdc` | the same for the top, on the partition's views |
| `make signoff` | both levels from a clean checkout, `signoff run` on each, then the project's own checks (flat timing, scan shift, four-state reset, cell shares, clock slew, power ratios) |
| `make signoff-scripts LEVEL=...` | the project's own checks on the latest stage of one level |
| `python3 model/make_cases.py` | writes the vector sets in `tests/cases/` |
| `python3 model/review_cases.py` | the model runs of the design review's cases |

Build output goes to `build/`, which is not part of the repository.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review table, integration notes |
| `rtl/` | SystemVerilog, one module per file, with the SRAM, clock-gate and reset-synchronizer wrappers |
| `model/` | bit-exact Python reference model and the vector generator |
| `tb/` | self-checking top-level testbench |
| `tests/` | model tests and generated vector sets (`tests/cases/`) |
| `constraints/` | SDC by level and mode |
| `flow/`, `Makefile` | OpenROAD and Yosys stages, Python on OpenDB for floorplan, pins and scan |
| `designs/`, `signoff/` | sign-off configuration; the `*.limits.toml` files are the specification's locked limits |
| `scripts/` | CI checks and the project's own verification scripts |
| `runs/` | table of runs, run records, layout picture |
