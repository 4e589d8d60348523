# Hank-PDC

Hank-PDC is the dual-polarization coherent beat combiner of an automotive FMCW lidar SoC, built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). For each range bin of the four receive channels it adapts a 2x2 complex rotation of the X and Y spectra by a constant-modulus, sign-data update, and then combines the two polarizations with maximum-ratio weights into one spectrum per channel. It is one channel partition (`hank_channel`), hardened once and placed four times, under a top (`hank_pdc`) that holds the input skids, the per-chirp statistics and their divider, the output reorder, the AXI4-Lite registers and the power control.

![Placed hank_channel, flops coloured by unit](runs/hank_channel_placed.png)

The picture shows the placed partition (114.8 x 170.6 um) with its six SRAMs in grey and the flops of each unit in colour (multiplier bank, adaptation loop, combining pass and the rest). It was made by `make picture LEVEL=hank_channel` from the placement of run P4 in `runs/README.rst`. The top's placement is in `runs/hank_pdc_placed.png`.

## Targets and results

Figures are from runs P4 and T5 of `runs/README.rst` and from the testbench and scripts at the same commit (d4e7f64). The flow stops at detailed placement, so no level is signed off, and every check that needs a clock tree, routing or a GDS is open. Slack is the placement estimate at SS in func with ideal clocks.

| Target | Measured | Source | State |
|---|---|---|---|
| Throughput: one combined bin a cycle (goal at least 995 bins per 1,000 cycles) | 1,000 | testbench, `+test=workload` | met in RTL simulation |
| Setup and hold in func and shift, at SS and FF, 5% OCV | setup -32.8 ps (partition, within the -44 ps allowed at placement), +10.2 ps (top) at SS func, placed; hold, FF and shift not run | P4, T5 | open |
| Partition size, planned 24,000 cells (limit 48,000) | 27,399 cells after synthesis | P4 | 14% over plan, within limit |
| Top's own size, planned 14,000 cells (ceiling 28,000) | 28,687 cells after synthesis | T5 | 2.5% over the ceiling, open |
| Partition outline 1:1.5 at 54% starting utilization | 114.8 x 170.6 um die, 53.5% at floorplan, 54.7% placed | P4 | met |
| Top outline about 3:1, partition channels at most 12 um | 628.6 x 209.5 um, channels 11.83 um, 71.8% placed | T5 | met |
| SLVT at most 32% of cells | 2.7% over the whole design (3.4% in the partition) | `make cell-shares`, P4 and T5 | met at placement |
| Flops behind clock gates, root gates included, at least 92% | 94.6% (91.1% without the root gates) | `make cell-shares`, P4 and T5 | met at placement |
| Scan chains of at most 1,200 flops | longest 1,075 (top), 930 (partition); every partition chain shifts in netlist simulation | `make cell-shares`, `make scan-sim` | met at placement |
| No control output unknown after reset | none in the four-state RTL run | `make xcheck` | met on RTL, netlists not run |
| No enabled SRAM access in an idle channel | none in the idle and one-channel runs | `scripts/power_ratios.py` | met in simulation |
| Idle standard-cell power at most 15% of full load | 1.0% (estimate, activity on 18.5% of pins) | `scripts/power_ratios.py` | open: the script fails its activity check |
| One channel at most 40% of full load | 35.6% (same estimate) | `scripts/power_ratios.py` | open, as above |
| Static IR drop at most 3% per rail at 1.25 times full load | not run | | open |
| Routing, DRC, LVS, antennas, GDS | not built | | open |

## State

Done: the specification, interface and design review table (`doc/`), the bit-exact model and its vector sets, the full-size RTL of both levels at `MULTIPLIERS = 10`, the self-checking testbench (12 runs, all passing, about 3 s of simulation), constraints by level and mode, and the flow through detailed placement at both levels on their designed floorplans with scan chains stitched. CI runs sign-off's lock, design, bench and mutant checks at both levels, places the partition through global placement, runs the early constraint checks and holds the floorplan and scan targets.

Open, each listed in `signoff/pending` or `tb/pending` where sign-off judges it:

- Clock trees, routing, GDS and every sign-off check that needs them (timing with parasitics, hold, slew, power, IR drop, DRC, LVS, equivalence, gate-level simulation, crossings). The partition's clock-tree, routing and final stages exist (`make final LEVEL=hank_channel`) and routed an earlier, larger netlist clean with sign-off slack of +1.8 ps setup and -0.9 ps hold (run R1, `runs/channel_route.rst`); the current netlist is routed clean too (run R2: no overflow, 0 DRC, 0 antenna) at -18.3 ps setup (SS) and -5.5 ps hold (FF) by the flow's extraction, not yet run through sign-off, and the top has no such stages yet.
- Sign-off's power and IR checks cannot read the netlists yet, because synthesis splits the ports into single bits.
- Mutants at the top: 20 of 30 caught (26 needed) on the first run, and the testbench is being extended for the survivors. The partition's mutant check passes.
- Coverage: branches at 89.2% against 90%; lines pass.
- The top's own size is 2.05 times its plan and 2.5% over its ceiling; the four chirp statistics units are half of it (`runs/top_placement.rst`). The partition is 14% over its plan.
- The partition's placed slack is -32.8 ps (smoothing shift into the multiplier operands, rho sums), left to repair after the clock tree.
- Power figures: the netlist simulation gives activity on too few pins, so the idle and one-channel ratios are estimates.
- The model's target-to-noise case misses its own bound by 0.09 dB (`runs/model_review_cases.rst`), because the per-bin quadrant also aligns the noise.
- Slew violations at the top's placement estimate, mostly on channel 3's distribution registers at the far end of the row.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench and mutant checks at both levels, the partition through global placement, the early constraint runs and the floorplan and scan check |
| `make place LEVEL=hank_channel` | the partition from RTL to detailed placement |
| `make place LEVEL=hank_pdc` | the top, after the partition's placement and abstract |
| `make final LEVEL=hank_channel` | the partition's clock tree, routing, fill and GDS (the top has no such stages yet) |
| `make signoff-scripts LEVEL=...` | the project's own checks on the latest stage (scan shift, four-state reset, cell shares, clock slew) |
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
