# Hank-PDC

Hank-PDC is the dual-polarization coherent beat combiner of an automotive FMCW lidar SoC, built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). For each range bin of the four receive channels it adapts a 2x2 complex rotation of the X and Y spectra by a constant-modulus, sign-data update, and then combines the two polarizations with maximum-ratio weights into one spectrum per channel. It is one channel partition (`hank_channel`), hardened once and placed four times, under a top (`hank_pdc`) that holds the input skids, the per-chirp statistics and their divider, the output reorder, the AXI4-Lite registers and the power control.

![Routed hank_channel, flops coloured by unit](runs/hank_channel_routed.png)

The picture shows the routed partition of run R4 (114.9 x 170.6 um), whose wires run R5 kept unchanged, with its six SRAMs in dark grey and the flops of each unit in colour (multiplier bank, adaptation loop, combining pass and the rest). It was made by `make picture LEVEL=hank_channel STAGE=final`. The routed top of run T7 is in `runs/hank_pdc_routed.png`.

## Targets and results

Figures are from runs R5 (partition) and T7 (top) of `runs/README.rst`, from sign-off's runs on them (`runs/signoff.csv`) and from the testbench and scripts, with the flow and RTL of commit ff920e0 (T7 ran on 17588c1 with that commit's ECO fix) and the records of e634aae. The partition is signed off (SIGNOFF PASS). The top is not: its sign-off is OPEN, with 23 checks passed and slack, clock skew at the port registers, data slew, IR drop, mutants and gate simulation open.

| Target | Measured | Source | State |
|---|---|---|---|
| Throughput: one combined bin a cycle (goal at least 995 bins per 1,000 cycles) | 1,000 | testbench, `+test=workload` | met in RTL simulation |
| Setup and hold at SS, TT and FF in func and shift, 5% OCV | partition: +2.5 ps setup at SS, +1.2 ps hold at FF, by sign-off; top: -54.2 ps setup at SS (15 endpoints), -98.1 ps hold at FF (1,088 endpoints), by sign-off; flat: -61.0 ps and -98.1 ps | R5, T7 | met at the partition, open at the top |
| Partition size, planned 24,000 cells (limit 48,000) | 27,503 cells after synthesis | R5 | 15% over plan, within limit |
| Top's own size, planned 14,000 cells (ceiling 28,000) | 26,027 cells after synthesis | T7 | under the ceiling, 1.86 times the plan |
| Partition outline 1:1.5 at 54% starting utilization | 114.86 x 170.64 um die (19,600 um2), 53.5% at floorplan | R4 | met |
| Top outline about 3:1, partition channels at most 12 um | 628.56 x 209.52 um die (131,700 um2), channels 11.83 um | T7 | met |
| Routing: no overflow, no DRC marker, no antenna violation | partition and top: no overflow, 0 markers, 0 antenna | R5, T7 | met |
| SLVT at most 32% of cells | 4.4% over the flattened block, top 2.5% | `scripts/cell_shares.py` on T7 with R5 | met |
| Flops behind clock gates, root gates included, at least 92% | 94.6% (91.1% without the root gates) | `scripts/cell_shares.py` on T7 with R5 | met |
| Scan chains of at most 1,200 flops | longest 1,067 (top), 931 (partition); every chain of both levels shifts in netlist simulation | `scripts/scan_shift_sim.py` on the final netlists of T7 and R5 | met |
| Clock-path slew at most 85 ps | partition 64.4 ps (R5); top 90.4 ps at SS by the flow's report, no result from the script (26 drivers without parasitics) | `scripts/clock_slew.tcl`, T7 route report | met at the partition, open at the top |
| No control output unknown after reset | none, RTL and the final netlists of T7 with R5 | `scripts/reset_xcheck.py` | met |
| No enabled SRAM access in an OFF channel | none in the idle and one-channel runs | `scripts/power_ratios.py` | met in gate simulation |
| Idle standard-cell power at most 15% of full load | 10.9% (66.6 mW full load, 7.2 mW idle) | `scripts/power_ratios.py` on the final netlists of T7 and R5 with their SPEF | figures met; the script fails on 26 drivers without parasitics |
| One channel at most 40% of full load | 39.4% (26.3 mW) | as above | as above, with 0.6 points to spare |
| Static IR drop at most 3% per rail at 1.25 times full load | partition passes (0.6% allowed); top 3.28% on VDD and 3.15% on VSS against its 1.8%, with each partition at its own 42.85 mW | sign-off on R5 and T7 | met at the partition, open at the top |
| DRC and LVS of the GDS | both levels pass sign-off's drc (the top on 265 of 1,323 windows, 127,871 markers in 19 rules that stock blocks break too not judged) and lvs (pins traced to nets; the kit has no LVS deck) | sign-off on R5 and T7 | met as sign-off draws it |
| Coverage, lines and branches at least 90% | top 99.2% and 97.0%, partition 98.7% and 95.7% | sign-off | met |
| Mutants caught, 26 of 30 and 14 of 20 | top 24 of 30 and 19 of 20, partition 29 of 30 and 17 of 20 | sign-off | open at the top |

## State

RTL freeze is declared at commit a551a73: later RTL changes need a reason from a report, a review or a failing test. One has been made since, at 28cccd8, for the size report of the top (28,687 cells against the ceiling of 28,000): the chirp statistics share adders and hold only the saturated radius of T, the divider reuses its dividend register for the quotient, and some held registers are stored in complement so that the inverting flop needs no inverter. It changes nothing seen at the ports. The bench passes, top coverage is 99.2% of lines and 97.0% of branches, and the mutant figures are unchanged. At the 54% starting utilization the partition's die is 114.86 x 170.64 um (19,600 um2) and the top's 628.56 x 209.52 um (131,700 um2), which can join the limits as outline goals.

Done: the specification, interface and design review table (`doc/`), the bit-exact model and its vector sets, the full-size RTL of both levels at `MULTIPLIERS = 10`, the self-checking testbench (12 runs, all passing in about 3 s), constraints by level and mode, and the flow from RTL to a routed, filled database, GDS and hand-off views at both levels (`make views LEVEL=...`). `make signoff` rebuilds both levels and runs sign-off and the project's own checks. CI runs sign-off's lock, design, bench, coverage and mutant checks at both levels, places the partition through global placement, runs the early constraint checks and holds the floorplan and scan targets.

Open, each listed in `signoff/pending` where sign-off judges it:

- Partition: signed off. Run R5 (R4's routed database after the ECO stage's ten Vt swaps) passes every check of `signoff run signoff/hank_channel.toml`, with +2.5 ps of setup at SS and +1.2 ps of hold at FF (`runs/channel_route.rst`). The hold margin is thin. Flat timing across the hierarchy (T7) lists only top paths among its worst, and its reports were not searched for the partitions' own hold.
- Top timing (run T7, `runs/top_route.rst`): -54.2 ps setup at SS on 15 endpoints and -98.1 ps hold at FF on 1,088, 130 pins over the data slew limit (channel 3's distribution registers, at the far end of a 250 um wire from the statistics), and port registers up to 63.6 ps from the mean clock arrival. The builder's tree spreads the top's gated branches over about 200 ps, the tree stage's hold repair stops at the resizer's buffer limit and the one at global route was too slow, so hold is not repaired after the tree. The worst hold path runs from the core reset synchronizer, whose tap is 130 ps ahead of the mean at SS but 216 ps at FF, into the divider. The port taps left 9 leaf clock buffers without loads, which makes the own clock-slew, flat-timing and power scripts fail on drivers without parasitics. The next run needs the gated branches balanced, those buffers removed, and hold repair that converges.
- Top IR drop: with each partition counted at the power of its own sign-off run (42.85 mW, 201 mW for the whole block), the top's grid drops 3.28% on VDD and 3.15% on VSS, worst inside the partitions, against the 1.8% share of the top. The feed from the top's M7 straps onto the partitions' M6 pins has not been analysed yet.
- Top gate simulation fails: at the top the partition runs as its RTL, and its phase-copy assertion fires from the random start before reset has acted. The assertions need a reset-seen condition, which changes the partition's RTL and waits for its next build.
- `make signoff` has not been run from a clean checkout. Its steps were run one by one on the builds of R5 and T7. A first run of the target on those builds began to rebuild the top from synthesis, because the top's build inherited the partition's floorplan settings that the target's make exports, and it was stopped; the target now clears them for the top.
- Mutants at the top: 24 of 30 caught (26 needed); the six survivors change nothing seen at the ports (`tb/README.rst`). A check of the root gate's settle time (two of them) needs the bench to look inside the design, which sign-off's design check refuses.
- The top's own size is 1.86 times its plan, under its ceiling since 28cccd8; the four chirp statistics units are half of it (`runs/top_placement.rst`). The partition is 15% over its plan.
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
