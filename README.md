# Hank-PDC

Hank-PDC is the dual-polarization coherent beat combiner of an automotive FMCW lidar SoC, built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). For each range bin of the four receive channels it adapts a 2x2 complex rotation of the X and Y spectra by a constant-modulus, sign-data update, and then combines the two polarizations with maximum-ratio weights into one spectrum per channel. It is one channel partition (`hank_channel`), hardened once and placed four times, under a top (`hank_pdc`) that holds the input skids, the per-chirp statistics and their divider, the output reorder, the AXI4-Lite registers and the power control.

![Routed hank_channel, flops coloured by unit](runs/hank_channel_routed.png)

The picture shows the routed partition of run R10 (114.9 x 170.6 um), the partition of record, with its six SRAMs in dark grey and the flops of each unit in colour (multiplier bank, adaptation loop, combining pass and the rest). It was made by `make picture LEVEL=hank_channel STAGE=final`. R10 has R9's netlist and flow, with the scan stitching in a fixed order and a round of swaps after the ECO's route. The routed top of run T12 is in `runs/hank_pdc_routed.png`.

## Targets and results

Figures are from runs R10 (partition, flow of 164697c), T12 (top, flow of 061dbf4 with the top's ECO limited to swaps as in 311bc80, on partition R9) and T13 (top, flow of c6858e4, on R9) of `runs/README.rst`, from sign-off's runs on them (`runs/signoff.csv` holds R10's and T12's) and from the testbench and scripts. Where a row names R9, the figure is from R9, the partition of record before R10. The partition is signed off: `SIGNOFF PASS hank_channel: 27 passed` on R10, as on R9. The top is not: its last whole sign-off, on T12, ends `SIGNOFF FAIL hank_pdc: 25 passed; failed: gatesim; open: mutants, slack, electrical`. Gate simulation failed on the bench's address sweep, which expected the chirp statistics, which have no reset, to read 0; with that check limited to the response, design, bench and gate simulation pass (`signoff run --only design,bench,gatesim`, no sign-off). T13 was timed by sign-off's slack, clocks and electrical checks alone (clocks pass). The top's flow has changed since T13 (66c73f6), and the top has not been built on R10 or on that flow.

| Target | Measured | Source | State |
|---|---|---|---|
| Throughput: one combined bin a cycle (goal at least 995 bins per 1,000 cycles) | 1,000 | testbench, `+test=workload` | met in RTL simulation |
| Setup and hold at SS, TT and FF in func and shift, 5% OCV | partition: +3.1 ps setup at SS, +2.9 ps hold at FF, by sign-off; top: -32.0 ps setup at SS (one output, link 3's `s_tready`), -50.2 ps hold at FF (1,157 endpoints), by sign-off, and on T13 -163.9 ps and -20.8 ps; flat (T12 on R9): -15.9 ps and -50.2 ps | R10, T12, T13 | met at the partition, open at the top |
| Partition size, planned 24,000 cells (limit 48,000) | 27,555 cells after synthesis | R9 | 15% over plan, within limit |
| Top's own size, planned 14,000 cells (ceiling 28,000) | 25,945 cells after synthesis | T12 | under the ceiling, 1.85 times the plan |
| Partition outline 1:1.5 at 54% starting utilization | 114.86 x 170.64 um die (19,600 um2) | R9 | met |
| Top outline about 3:1, partition channels at most 12 um | 628.56 x 209.52 um die (131,700 um2), channels 11.83 um | T12 | met |
| Routing: no overflow, no DRC marker, no antenna violation | partition and top: no overflow, 0 markers, 0 antenna | R9, T12 | met |
| Port registers within 5% of the period of the mean clock arrival | partition: 34.6 ps at worst (44.4 allowed); top: passes at every corner | sign-off on R10, T12 and T13 | met |
| SLVT at most 32% of cells | 4.9% over the flattened block, top 1.7% | `scripts/cell_shares.py` on T12 with R9 | met |
| Flops behind clock gates, root gates included, at least 92% | 94.6% (91.1% without the root gates) | `scripts/cell_shares.py` on T12 with R9 | met |
| Scan chains of at most 1,200 flops | longest 1,067 (top), 931 (partition); every chain of both levels shifts in netlist simulation | `scripts/scan_shift_sim.py` on the final netlists of T12 and R9 | met |
| Clock-path slew at most 85 ps | partition 76.4 ps at SS; top 91.2 ps at SS at the reorder SRAM's clock tap (T10 had 81.0 ps), no figure on T13 (12 hold buffers' nets without parasitics) | `scripts/clock_slew.tcl` on R10, T12 and T13 | met at the partition, open at the top |
| No control output unknown after reset | none, RTL and the final netlists of T12 with R9 | `scripts/reset_xcheck.py` | met |
| No enabled SRAM access in an OFF channel | none in the idle and one-channel runs | `scripts/power_ratios.py` | met in gate simulation |
| Idle standard-cell power at most 15% of full load | 11.0% (68.3 mW full load, 7.5 mW idle) | `scripts/power_ratios.py` on the final netlists of T12 and R9 with their SPEF | met |
| One channel at most 40% of full load | 39.5% (27.0 mW) | as above | met, with little margin |
| Static IR drop at most 3% per rail at 1.25 times full load | partition 0.42% (0.6% allowed); top 1.38% on VDD and 1.13% on VSS (1.8% allowed), each partition at its own power | sign-off on R9 and T12 | met |
| DRC and LVS of the GDS | both levels pass sign-off's drc (the top on 265 of 1,323 windows, with 315,938 markers in 18 rules that stock blocks break too not judged) and lvs (pins traced to nets; the kit has no LVS deck) | sign-off on R9 and T12 | met as sign-off draws it |
| Coverage, lines and branches at least 90% | top 99.2% and 97.1%, partition 98.8% and 95.9% | sign-off | met |
| Mutants caught, 26 of 30 and 14 of 20 | top 25 of 30 and 19 of 20, partition 29 of 30 and 17 of 20 | sign-off | open at the top |

## State

RTL freeze is declared at commit a551a73: later RTL changes need a reason from a report, a review or a failing test. Four have been made since. At 28cccd8, for the size report of the top, the chirp statistics share adders and hold only the saturated radius of T, the divider reuses its dividend register for the quotient, and some held registers are stored in complement. At 5421188, for the top's gate simulation (T7), the partition's assertions wait for the first reset, and for T7's worst hold path the root gates take their enable from their enable flops alone, one edge later (specification, reset path). At f34c002, for the top's worst setup path after T9's tree, each chirp count has its own incrementer. None changes what is seen at the ports, and the bench, coverage and gate simulation pass at both levels. At the 54% starting utilization the partition's die is 114.86 x 170.64 um (19,600 um2) and the top's 628.56 x 209.52 um (131,700 um2), which can join the limits as outline goals.

Done: the partition, signed off on runs R9 and R10 (R10 on the current partition flow); the specification, interface and design review table (`doc/`), the bit-exact model and its vector sets, the full-size RTL of both levels at `MULTIPLIERS = 10`, the self-checking testbench (12 runs, all passing in about 3 s), constraints by level and mode, and the flow from RTL to a routed, filled database, GDS and hand-off views at both levels (`make views LEVEL=...`). `make signoff` rebuilds both levels and runs sign-off and the project's own checks. CI runs sign-off's lock, design, bench, coverage and mutant checks at both levels, places the partition through global placement, runs the early constraint checks and holds the floorplan and scan targets.

Open, each listed in `signoff/pending` where sign-off judges it:

- Top timing. On T12 setup missed by 32.0 ps at SS on link 3's `s_tready` output alone, and hold by 50.2 ps at FF on 1,157 endpoints, the clk_cfg to clk_core transfers, because clk_cfg's RVT delay stages led clk_core by 37 ps at FF; 95 pins exceeded the data slew limit and the top's clock slew was 91.2 ps at the reorder SRAM's clock tap. T13 (`runs/top_route.rst`) has clk_cfg's stages in LVT (lead at FF 16.8 ps), its own inverter for the `s_tready` chain, SRAM taps off the delay stages, and the top's own ECO with slew repair and hold buffers at FF and SS. Its tree and routing answer T12's findings (after the route's extraction, setup -26.9 ps and hold -24.7 ps), but its ECO's slew repair ran without the dont-use list and put HB1xp67 delay cells on channel 3's distribution wires: after the ECO, setup is -163.9 ps at SS, hold -20.8 ps at FF on 166 endpoints (input pin registers whose routed clock leaf arrives up to 64 ps after the input budget's reference register at FF; the clocks check passes), and 182 pins exceed the slew limit (sign-off, `--only`). 66c73f6 sets the list, moves such port registers before the hold lists, and swaps again after the ECO's route; it has not been run. The top's incremental ECO route took about 2 hours 20 minutes on T13, with two DRT-1231 stops.
- `make signoff` from a clean checkout was started once (on the flow before 164697c). Its partition build passed in 6,607 s but gave another partition than R9, whose ECO ended at -1.27 ps of setup at SS, because the scan stitching removed tie cells in the order of a Python set; 164697c fixes the order and adds a round of swaps after the ECO's route. The run was stopped in the top's tree to free the machine, so sign-off and the own scripts have not run inside it; they were run one by one on R9 and T12.
- Mutants at the top: 25 of 30 caught (26 needed). Each of the five survivors was read against the RTL and simulated over all twelve runs with every output port recorded, and none changed a port (`tb/README.rst`, Surviving mutants), so no bench run can catch them.
- The top's own size is 1.85 times its plan, under its ceiling; the four chirp statistics units are half of it (`runs/top_placement.rst`). The partition is 15% over its plan.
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
