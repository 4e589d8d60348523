# Hank-PDC

Hank-PDC is the dual-polarization coherent beat combiner of an automotive FMCW lidar SoC, built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). For each range bin of the four receive channels it adapts a 2x2 complex rotation of the X and Y spectra by a constant-modulus, sign-data update, and then combines the two polarizations with maximum-ratio weights into one spectrum per channel. It is one channel partition (`hank_channel`), hardened once and placed four times, under a top (`hank_pdc`) that holds the input skids, the per-chirp statistics and their divider, the output reorder, the AXI4-Lite registers and the power control.

![Routed hank_channel, flops coloured by unit](runs/hank_channel_routed.png)

The picture shows the routed partition of run R12 (114.9 x 170.6 um), the partition of the current RTL, with its six SRAMs in dark grey and the flops of each unit in colour (multiplier bank, adaptation loop, combining pass and the rest). It was made by `make picture LEVEL=hank_channel STAGE=final`. The top of run T35, the current RTL on partition R12 after its route stage, is in `runs/hank_pdc_routed.png` (`make picture LEVEL=hank_pdc STAGE=6_route`).

## Targets and results

The RTL changed at 499dc01 and 659a60f to mend five defects found against the specification (State, below). The partition of the current RTL is run R12 and is signed off. The top of the current RTL has no finished layout yet: its run T38 has reached the end of its clock tree (State). The top's figures below are therefore from T33, the last finished top layout. T33 is of the RTL of f69f530 and holds none of the five mends, so its figures show the top's layout and timing before the change. Each figure names the run that made it. The runs and their records are listed in `runs/README.rst`, and the figures that sign-off recorded are in `runs/signoff.csv`.

Sign-off: R12 ends `SIGNOFF PASS hank_channel: 27 passed` (recorded), and its build again from an empty build folder (flow of 25d1eb3) ends `SIGNOFF PASS hank_channel: 28 passed` in a run without `--record`, whose record check matches every figure. Its third and fourth builds from empty folders (flows of aa0a228 and a19db23) end their route, ECO and hold stages with R12's figures; sign-off was not run on them, and the top's run T38 places the fourth. The last whole sign-off of the top, on T33, ends `SIGNOFF OPEN hank_pdc (not signed off): 28 passed; open: mutants`. Every check passes there except mutants, which is a `tool:` row (State).

| Target | Measured | Source | State |
|---|---|---|---|
| Throughput: one combined bin a cycle (goal at least 995 bins per 1,000 cycles) | 1,000 | testbench, `+test=workload` | met in RTL simulation |
| Setup and hold at SS, TT and FF in func and shift, 5% OCV | partition: +4.40 ps setup at SS, +0.60 ps hold at FF; top: +2.61 ps setup at SS, +0.93 ps hold at FF, with the derated partition views; flat across the hierarchy: +2.6 ps setup at SS, +0.7 ps hold at FF (`scripts/flat_timing.py`) | sign-off on R12 and T33; flat timing on T33 with R10 | met at both levels and flat (the top on the RTL of f69f530) |
| Partition size, planned 24,000 cells (limit 48,000) | 27,667 cells after synthesis | sign-off on R12 | 15% over plan, within limit |
| Top's own size, planned 14,000 cells (ceiling 28,000) | 27,078 cells after synthesis | synthesis report of T38 (as T34 to T37) | under the ceiling, 1.93 times the plan |
| Partition outline 1:1.5 at 54% starting utilization | 114.912 x 170.64 um die (19,609 um2) | R12 | met |
| Top outline about 3:1, partition channels at most 12 um | 628.56 x 209.52 um die (131,700 um2), channels 11.66 um | floorplan report of T38 | met |
| Routing: no overflow, no DRC marker, no antenna violation | no overflow, 0 markers, 0 antenna violations at both levels | R12, T33 | met |
| Port registers within 5% of the period of the mean clock arrival | partition 36.0 ps at worst (44.4 allowed; R10: 34.6 ps), top 42.9 ps, at every corner | sign-off on R10 and T33 | met |
| SLVT at most 32% of cells | 5.9% over the flattened block, top 6.3% | `scripts/cell_shares.py` on T33 with R10 | met |
| Flops behind clock gates, root gates included, at least 92% | 94.6% (91.1% without the root gates) | `scripts/cell_shares.py` on T33 with R10 | met |
| Scan chains of at most 1,200 flops | longest 1,067 (top), 931 (partition); every chain of both levels shifts in netlist simulation, and the six SRAMs of R12 keep `ce_in` low through a whole load | `scripts/scan_shift_sim.py` on T33 with R10, and on R12 | met |
| Clock-path slew at most 85 ps | partition 62.2 ps at SS and 54.3 ps at FF; top 71.1 ps at SS and 69.0 ps at FF | `scripts/clock_slew.tcl` on R12 and T33 | met |
| No control output unknown after reset | none, in RTL and in the final netlists | `scripts/reset_xcheck.py` on T33 with R10 | met |
| No enabled SRAM access in an OFF channel | none in the idle and one-channel runs | `scripts/power_ratios.py` on T33 and R10 | met in gate simulation |
| Idle standard-cell power at most 15% of full load | 11.3% (68.8 mW full load, 7.7 mW idle) | `scripts/power_ratios.py` on the final netlists of T33 and R10 with their SPEF | met |
| One channel at most 40% of full load | 39.7% (27.2 mW) | as above | met, with little margin |
| Static IR drop at most 3% per rail at 1.25 times full load | partition 0.42% (0.6% allowed; R12 as R10); top 1.38% on VDD and 1.13% on VSS (1.8% allowed), each partition at its own power | sign-off on R10 and T14 (T33 reads 1.38% on VDD) | met |
| DRC and LVS of the GDS | both levels pass sign-off's drc (the top on 265 of 1,323 windows; 321,479 markers in 17 rules that stock blocks break too are not judged) and lvs (pins traced to nets; the kit has no LVS deck) | sign-off on R10 and T14 (R12 and T33 pass both too) | met as sign-off draws it |
| Coverage, lines and branches at least 90% | top 99.2% and 97.1%, partition 98.8% and 95.9% | sign-off | met |
| Mutants caught, 26 of 30 and 14 of 20 | top 25 of 30 and 19 of 20; partition 29 of 30 and 16 of 20 (R12) | sign-off, `scripts/mutant_proofs.py` | open at the top (`tool:` row: sign-off's proof cannot finish on the top) |

## State

RTL freeze is declared at commit a551a73. A later RTL change needs a reason from a report, a review or a failing test, and five have been made since:

- 28cccd8, for the top's size: the chirp statistics share adders and hold only the saturated radius of T, the divider reuses its dividend register for the quotient, and some held registers are stored in complement.
- 5421188, for the top's gate simulation (T7): the partition's assertions wait for the first reset. For T7's worst hold path, the root gates take their enable from their enable flops alone, one edge later (specification, reset path).
- f34c002, for the top's worst setup path after T9's tree: each chirp count has its own incrementer.
- 499dc01 and 659a60f mend five defects, each with a test of the bench that fails before the change:
  - the sequencer holds a read of an entry while a pass 1 token of the same bin is in stages A to D;
  - the reset pins gate the links' `tready`, `m_axis_out_tvalid` and the AXI4-Lite readies and valids;
  - the flush timeout fires when the idle count is at least `FLUSH_TIMEOUT`, and the count stops at its top;
  - `CH_RADIUS`, `CH_NOISE_X`, `CH_NOISE_Y`, `CH_RHO_RE` and `CH_RHO_IM` take the core reset;
  - each SRAM wrapper gates `ce_in` with `scan_en` after its enable flop.

The first three changes alter nothing that is seen at the ports. The bench of a95dc48 fails on the RTL of f69f530 and passes on the current RTL at both levels (`tb/README.rst`).

Done:
- The partition is signed off on R12, of the current RTL and flow, as R9 and R10 were on earlier RTL.
- The top was routed to GDS on the RTL of f69f530 (T14 to T33) and signed off but for the mutants row on T25, T26 and T30 to T33.
- `doc/` holds the specification, the interface, the design review table and the integration notes.
- The bit-exact model and its vector sets.
- The full-size RTL of both levels at `MULTIPLIERS = 10`.
- The self-checking testbench: 12 runs, all passing in about 6 s.
- Constraints by level and mode.
- The flow from RTL to a routed, filled database, GDS and hand-off views at both levels (`make views LEVEL=...`). `make signoff` rebuilds both levels and runs sign-off and the project's own checks.
- CI runs sign-off's lock, design, bench, coverage and mutant checks at both levels and the own mutant proofs. It also places the partition through global placement, runs the early constraint checks and checks the floorplan and scan targets.

Open. Each item that sign-off judges is also listed in `signoff/pending`.

- **The top of the current RTL is not yet laid out or signed off.**
  - T38 is `make views LEVEL=hank_pdc` with the flow of a19db23, on R12 built a fourth time from an empty build folder. It has reached the end of its clock tree (setup +5.9 ps at SS and hold +0.9 ps at FF with placement parasitics, as T36), and both levels are packed in `checkpoints/` at that point (`runs/top_route.rst`, Runs T37 and T38).
  - Its route, ECO, closure, window, final and views stages are still to run: about 20 hours, by the stage times of T35, which was lost with its build folder after its ECO. Then come its sign-off (the reset crossings check on the final database included), flat timing, and the own checks on its final netlists, among them the scan shift check of `ce_in`.
  - The ECO keeps each whole step, the closure each whole round and the window stage each whole phase. A `make` run again after a session's end therefore goes on from the last one kept. The route stage (9,871 s on T35) has no such point and runs again whole.
  - The build folder has been lost with the machine between sessions. `checkpoints/` therefore holds packs of both levels' build folders: the partition's final outputs and views, and the top as T38 left it (`scripts/checkpoint.sh`, `checkpoints/README.rst`). After `scripts/checkpoint.sh unpack` of each level, `make views LEVEL=hank_pdc PARTITION_FROZEN=1` goes on from the top's last whole stage.
  - T35's route and ECO read: setup -5.30 ps at SS on 10 link input pin registers, and hold -40.41 ps at SS and -29.35 ps at FF after the ECO, mostly on scan inputs of link 1's pin registers. Those misses are left to the closure and window stages.
- **Reset paths to the handshake outputs.** The reset pins gate the handshake outputs straight from the pin (659a60f), because the path through the synchronizer's clear arc to the links' `tready` read 511 ps at placement, against the 309 ps that the port leaves. Since 872e6a6 the four `tready` pins stand together at the top of the west edge, beside their flops. On T35 the worst of these paths read +10.2 ps after the tree and +49.4 ps after the route (`m_axis_out_tvalid` +148.4 ps). The final database has to meet these bounds at every corner, and has to pass sign-off's crossings check, which T35's routed database passes.
- **Thin hold margin at FF.** The top's hold margin at FF is +0.93 ps by sign-off on T33, and by the window stage's sessions two endpoints of T33 are under 1.0 ps at FF. Rounds 6 to 8 of the closure each ended on a net from partition 3 to a statistics register that the round's route moved off a detour. The ninth round's guard counts those nets' wire delay as unsure.
- **Flat timing margin.** Flat timing across the hierarchy passes on T33 with R10, with a small margin (+2.6 ps setup at SS, +0.7 ps hold at FF). Sign-off counts port budgets from the mean arrival of the registers that it sees. Flat, those registers include the partitions' 18,632, so flat timing reads every link input path about 15 ps worse in setup at SS and 6.6 to 8.0 ps worse in hold at FF than sign-off does. The window stage widens those windows (`runs/top_route.rst`, Runs T28 to T33).
- **Gated-branch balance.** The top's gated-branch balance leaves three gates late (worst 27.3 ps off the mean at SS on T16's tree).
- **Slow incremental routes.** The top's incremental detailed routes run their first iterations over the whole top, about 75 minutes each on eight threads. The ECO's route stops on pins of untouched nets (DRT-1231) and is tried again with their wires removed: on T35 two tries took about 4 h 45 min. T37's placement puts most of the top's cells into the 30 um strip north of the partitions. Where in the die the detailed route spends its time has not been measured.
- **`make signoff` takes several sessions.** `make signoff` from a clean checkout takes longer than one working session: the partition about 4 hours, the top about 22 hours. The clean builds that have run, and the runs made by hand, are recorded in `runs/top_route.rst` (Builds by make from clean checkouts, and runs by hand).
- **Mutants at the top: 25 of 30 caught (26 needed).** This is a `tool:` row in `signoff/pending`.
  - Sign-off replaces a mutant that its proof shows to change no output. On the top, though, every proof log of the run is empty, and each survivor's command file reads a proof netlist that is not in the folder after the run. The row was tried again with signoff 1.6d on 8b2af6f and on aa0a228, with the same result.
  - `scripts/mutant_proofs.py` stands in (`make mutant-proofs`, `make ci`, `make signoff`). It proves with SBY that survivor 25 changes no output of the register file and readout under any inputs, and that survivor 24 changes none of the register file and command transfer with the core reset held for the specification's 16 cycles. Beside each, it refutes a control mutant. With those two out of the draw, the top catches 25 of 28 (89%).
  - Survivors 4, 5 and 12 have no proof. Each was read against the RTL and simulated over all twelve runs and 36 runs aimed at it, with every output port recorded. None changed a port (`tb/README.rst`, Surviving mutants).
- **Sizes over plan.** The top's own size is 1.93 times its plan, under its ceiling, and the four chirp statistics units are half of it (`runs/top_placement.rst`). The partition is 15% over its plan.
- **Model bound.** The model's target-to-noise case misses its own bound by 0.09 dB (`runs/model_review_cases.rst`), because the per-bin quadrant also aligns the noise.

## Tools

The project needs these installed tools: `signoff` (the project's sign-off command; only its SIGNOFF PASS counts as signed off), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout, SBY (with `yosys-abc`), Python 3 with NumPy and pytest, and the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME/platforms/asap7`, used in place.

## Use

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, sign-off's lock, design, bench, coverage and mutant checks at both levels, the partition through global placement, the early constraint runs and the floorplan and scan check |
| `make place LEVEL=hank_channel` | the partition from RTL to detailed placement |
| `make place LEVEL=hank_pdc` | the top, after the partition's placement and abstract |
| `make views LEVEL=hank_channel` | the partition's clock tree, routing, fill, GDS and hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make views LEVEL=hank_pdc` | the same for the top, on the partition's views, with the closure stage's ECO rounds after the ECO and then the window stage for the links' input paths |
| `make signoff` | both levels from a clean checkout, `signoff run` on each, then the project's own checks (flat timing, scan shift, four-state reset, cell shares, clock slew, power ratios, mutant proofs) |
| `make mutant-proofs` | the project's own proofs that surviving mutants 24 and 25 of the top change no output, and that each SRAM wrapper keeps `ce_in` low while `scan_en` is 1 |
| `make signoff-scripts LEVEL=...` | the project's own checks on the latest stage of one level |
| `scripts/checkpoint.sh pack\|pack-final\|unpack\|check LEVEL` | packs a level's build folder into `checkpoints/` (pack-final: a finished level's final outputs and views alone), or unpacks it into an empty one, each file checked against the pack's manifest |
| `python3 model/make_cases.py` | writes the vector sets in `tests/cases/` |
| `python3 model/review_cases.py` | the model runs of the design review's cases |

Build output goes to `build/`, which is not part of the repository. Make never reads `checkpoints/`, and CI starts with an empty build folder.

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
| `checkpoints/` | packed build folders of the run in progress, with their manifests (`scripts/checkpoint.sh`) |
