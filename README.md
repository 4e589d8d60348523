# Hank-PDC

Hank-PDC is the dual-polarization coherent beat combiner of an automotive FMCW lidar SoC, built in ASAP7 for 1.125 GHz at the slow corner (SS, 0.63 V, 100 C). For each range bin of the four receive channels it adapts a 2x2 complex rotation of the X and Y spectra by a constant-modulus, sign-data update, and then combines the two polarizations with maximum-ratio weights into one spectrum per channel. It is one channel partition (`hank_channel`), hardened once and placed four times, under a top (`hank_pdc`) that holds the input skids, the per-chirp statistics and their divider, the output reorder, the AXI4-Lite registers and the power control.

![Routed hank_channel, flops coloured by unit](runs/hank_channel_routed.png)

The picture shows the routed partition of run R12 (114.9 x 170.6 um), the partition of the current RTL, with its six SRAMs in dark grey and the flops of each unit in colour (multiplier bank, adaptation loop, combining pass and the rest). It was made by `make picture LEVEL=hank_channel STAGE=final`. The top of run T35, the current RTL on partition R12 after its route stage, is in `runs/hank_pdc_routed.png` (`make picture LEVEL=hank_pdc STAGE=6_route`).

## Targets and results

The RTL changed at 499dc01 and 659a60f for five defects found against the specification: a coefficient read that could overtake the write-back of the same entry after a dropped chirp of four bins or fewer, handshakes that completed on the edge at which a reset takes effect, a flush timeout compared for equality (a lower value written while a chirp waited fired only after 2^24 cycles), five statistics registers without a reset, and SRAM enables that followed the scan pattern in shift. The bench of a95dc48 fails on the RTL before those changes (f69f530) and passes on the current RTL at both levels (`tb/README.rst`). Both levels are being built again from the current files with `make`: the partition as R12, which is signed off, and the top as T36, which repeats T35 (routed and through its ECO before its build folder was lost) and has reached its clock tree (State, below). Where a row names R12, T34, T35 or T36 its figure is of the current RTL. The other figures are from R10 and T33, built from the RTL of f69f530, so they show the layout and timing of the design before these changes.

Figures are from runs R10 (partition, flow of 164697c) and T33 (top: T26's database with the window stage of 8e14e15 and the balance of 23174f6, run in four parts as T28 to T31, then the stage's endpoint-register phase of 92611a4 as T32 and as completed after it as T33, `runs/top_route.rst`, Runs T28 to T30 and Runs T32 and T33; T26 is T16's ECO result, flow of 24b3b8d from T14's placement, with nine rounds of the closure stage, the first of d029245 (T17), the second of a4981ae (T18), the third of 98d8957 (T19), the fourth of 26d5248 and 6e507f0 (T20), the fifth of 05fdd3c (T21), the sixth of bb737b2 (T22), the seventh of d63202a (T23), the eighth of b4c3bc3 (T24) and the ninth of fb49e5b (T25), whose swaps after the route were run again with the setup guard of cd46a49, on partition R10) of `runs/README.rst`, from sign-off's runs on them (`runs/signoff.csv` holds both) and from the testbench and scripts. Where a row names R9, T12, T14, T16, T17, T20, T21, T24, T25, T26, T30, T31 or T32, the figure is from that earlier run. The partition is signed off: `SIGNOFF PASS hank_channel: 27 passed` on R10, as on R9. The top is not: its whole sign-off on T33, which recorded its figures in `runs/signoff.csv`, ends `SIGNOFF OPEN hank_pdc (not signed off): 28 passed; open: mutants`, with setup +2.61 ps at SS and hold +0.93 ps at FF (+1.47 ps at SS and +2.15 ps at TT by the window stage's report), where T32 had +2.97 ps and +0.27 ps, T31 +2.70 ps and +0.27 ps and T26 +3.04 ps and +0.105 ps. The record check, not applicable in a recording run, passed on T30 against T26's figures (29 passed). The window stage took flat timing's misses, all on the links' input paths, from 138 setup endpoints at -10.9 ps and 128 hold endpoints at -4.9 ps (T26) to 12 at -7.8 ps and 2 at -1.0 ps (T31), and its endpoint-register phase to one setup endpoint at -2.5 ps (T32) and then to none: flat timing passes on T33 (setup +2.6 ps at SS, hold +0.7 ps at FF). Since bb737b2 the top's SDC derates early delays through the partition's timing views by the views' own ratio of early to late arrival (0.87 to 0.89 with the OCV), because flat timing showed that the views, written from the late analysis, hid hold misses of up to 8.5 ps at FF on the partitions' outputs (`runs/top_route.rst`, Flat timing against the partition's views). With it T21's hold at FF went from +1.0 to -14.0 ps by sign-off; three more closure rounds took it to -9.27 ps on one endpoint, a partition output's net that the last round's route rerouted from a 25 fF detour (Run T24), and a ninth round, whose hold guard counts the wire delay of the partitions' output nets as unsure, to +0.11 ps (Run T25). On T25 sign-off's slack check passes every timing item, 42 of 42 (setup +3.04 ps, hold +0.105 ps at worst), once the pending row for slack was removed. Its whole sign-off on T25, and on T26, ends `SIGNOFF OPEN hank_pdc (not signed off): 28 passed; open: mutants`; every check passes but mutants, at 25 of 30 caught against 26 needed. The mutant row is a `tool:` row since 8f7372e: sign-off's proof, which replaces a mutant that changes no output, runs under a CPU limit of 20 s that `patience` does not raise, and the project's own proofs (`scripts/mutant_proofs.py`) show that survivors 24 and 25 change no output, which leaves 25 of 28 caught (`tb/README.rst`, Proofs for survivors 24 and 25). T26 adds 7 setup swaps on paths from partition 0 that flat timing missed by 3.5 ps (`runs/top_route.rst`, Run T26). The whole sign-off on T24 ended `SIGNOFF FAIL hank_pdc (not signed off): 27 passed; failed: slack; open: mutants`, where slack failed on that one endpoint (`runs/top_route.rst`, Runs T24 and T25).

| Target | Measured | Source | State |
|---|---|---|---|
| Throughput: one combined bin a cycle (goal at least 995 bins per 1,000 cycles) | 1,000 | testbench, `+test=workload` | met in RTL simulation |
| Setup and hold at SS, TT and FF in func and shift, 5% OCV | partition: +4.40 ps setup at SS, +0.60 ps hold at FF, by sign-off on R12 (R10: +3.1 ps and +2.9 ps); top: +2.61 ps setup at SS and +0.93 ps hold at FF by sign-off (+1.47 ps at SS, +2.15 ps at TT by the window stage's report), with the derated partition views (T32: +2.97 ps and +0.27 ps; T31: +2.70 ps and +0.27 ps; T26: +3.04 ps and +0.105 ps; T24: hold -9.27 ps at FF; T21 before the derate: +2.4 ps and +1.0 ps); flat: +2.6 ps setup at SS and +0.7 ps hold at FF, met (T33; T32: -2.5 ps setup on 1 endpoint; T31: -7.8 ps on 12 and -1.0 ps on 2; T30: -7.8 ps on 12 and -3.9 ps on 6; T26: -10.9 ps on 138 and -4.9 ps on 128; `scripts/flat_timing.py`) | R10, T33 | met by sign-off at both levels and flat |
| Partition size, planned 24,000 cells (limit 48,000) | 27,667 cells after synthesis (R9: 27,555) | sign-off on R12 | 15% over plan, within limit |
| Top's own size, planned 14,000 cells (ceiling 28,000) | 27,078 cells after synthesis (T12: 25,945) | synthesis report of T34, T35 and T36 (T36's synthesis ran again and gave the same count) | under the ceiling, 1.93 times the plan |
| Partition outline 1:1.5 at 54% starting utilization | 114.912 x 170.64 um die (19,609 um2; R9: 114.86 um wide) | R12 | met |
| Top outline about 3:1, partition channels at most 12 um | 628.56 x 209.52 um die (131,700 um2), channels 11.83 um | T12 | met |
| Routing: no overflow, no DRC marker, no antenna violation | partition and top: no overflow, 0 markers, 0 antenna | R10, T17 to T33 (T16's M6 short routed again by the closure stage; the window stage's routes in T28, T30, T32 and T33 ended with no marker) | met |
| Port registers within 5% of the period of the mean clock arrival | partition: 36.0 ps at worst (44.4 allowed; R10: 34.6 ps); top: 42.9 ps at worst, passes at every corner | sign-off on R10 and T33 (T30: 42.8 ps) | met |
| SLVT at most 32% of cells | 5.9% over the flattened block, top 6.3% (T33 as T32; T31: 5.8% and 6.0%; T26: 5.3% and 3.6%, before the window stage's swaps to SLVT; T24: 5.1% and 2.7%; T21: 4.9% and 1.9%) | `scripts/cell_shares.py` on T33 with R10 | met |
| Flops behind clock gates, root gates included, at least 92% | 94.6% (91.1% without the root gates) | `scripts/cell_shares.py` on T33 with R10 | met |
| Scan chains of at most 1,200 flops | longest 1,067 (top), 931 (partition); every chain of both levels shifts in netlist simulation, and on R12 the six SRAMs keep `ce_in` low through a whole load | `scripts/scan_shift_sim.py` on the final netlists of T33 with R10 | met |
| Clock-path slew at most 85 ps | partition 62.2 ps at SS and 54.3 ps at FF (R12; R10: 76.4 ps at SS); top 71.1 ps at SS, 69.0 ps at FF (T14: 89.9 ps at SS, where the clock tree now sizes up the clock gate) | `scripts/clock_slew.tcl` on R10 and T33 | met |
| No control output unknown after reset | none, RTL and the final netlists of T33 with R10 | `scripts/reset_xcheck.py` | met |
| No enabled SRAM access in an OFF channel | none in the idle and one-channel runs | `scripts/power_ratios.py` on T33 and R10 | met in gate simulation |
| Idle standard-cell power at most 15% of full load | 11.3% (68.8 mW full load, 7.7 mW idle) | `scripts/power_ratios.py` on the final netlists of T33 and R10 with their SPEF (as on T17, T19 to T21, T24 to T26 and T30 to T32) | met |
| One channel at most 40% of full load | 39.7% (27.2 mW) | as above | met, with little margin |
| Static IR drop at most 3% per rail at 1.25 times full load | partition 0.42% (0.6% allowed; R12 as R10); top 1.38% on VDD and 1.13% on VSS (1.8% allowed), each partition at its own power | sign-off on R10 and T14 (T16 to T21, T24, T26 and T30 to T33 pass too; T33 reads 1.38%) | met |
| DRC and LVS of the GDS | both levels pass sign-off's drc (the top on 265 of 1,323 windows, with 321,479 markers in 17 rules that stock blocks break too not judged) and lvs (pins traced to nets; the kit has no LVS deck) | sign-off on R10 and T14 (T16 to T21, T24, T26, T28 and T30 to T33 pass both too) | met as sign-off draws it |
| Coverage, lines and branches at least 90% | top 99.2% and 97.1%, partition 98.8% and 95.9% | sign-off | met |
| Mutants caught, 26 of 30 and 14 of 20 | top 25 of 30 and 19 of 20, partition 29 of 30 and 16 of 20 (R12; control mutant 100, a wrapper's `scan_en` gate, survives the bench and is refuted by the own proofs); survivors 24 and 25 of the top proved to change no output by the project's own proofs, which leaves 25 of 28 | sign-off, `scripts/mutant_proofs.py` | open at the top (`tool:` row: sign-off's proof cannot finish on the top) |

## State

RTL freeze is declared at commit a551a73: later RTL changes need a reason from a report, a review or a failing test. Four have been made since. At 28cccd8, for the size report of the top, the chirp statistics share adders and hold only the saturated radius of T, the divider reuses its dividend register for the quotient, and some held registers are stored in complement. At 5421188, for the top's gate simulation (T7), the partition's assertions wait for the first reset, and for T7's worst hold path the root gates take their enable from their enable flops alone, one edge later (specification, reset path). At f34c002, for the top's worst setup path after T9's tree, each chirp count has its own incrementer. None of these three changes what is seen at the ports. At 499dc01 and 659a60f five defects were mended, each with a test of the bench that fails before the change: the sequencer holds a read of an entry while a pass 1 token of the same bin is in stages A to D, the reset pins gate the links' `tready`, `m_axis_out_tvalid` and the AXI4-Lite readies and valids, the flush timeout fires when the idle count is at least `FLUSH_TIMEOUT` and the count stops at its top, `CH_RADIUS`, `CH_NOISE_X`, `CH_NOISE_Y`, `CH_RHO_RE` and `CH_RHO_IM` take the core reset, and each SRAM wrapper gates `ce_in` with `scan_en` after its enable flop. At the 54% starting utilization the partition's die is 114.86 x 170.64 um (19,600 um2) and the top's 628.56 x 209.52 um (131,700 um2), which can join the limits as outline goals.

Done: the partition, signed off on runs R9, R10 and R12 (R12 on the current RTL and flow); the top routed to GDS on R10 (T14, T16 to T26, T28 and T30 to T33), with a whole sign-off run on T14, T16 to T21, T24 to T26, T28 and T30 to T33, and the slack check alone on T22 and T23, its slack met by sign-off on T21 under the SDC before the view derate and on T25, T26 and T30 to T33 under the current one, the slew limit met since T19 by a repeater step in the closure stage; the specification, interface and design review table (`doc/`), the bit-exact model and its vector sets, the full-size RTL of both levels at `MULTIPLIERS = 10`, the self-checking testbench (12 runs, all passing in about 6 s), constraints by level and mode, and the flow from RTL to a routed, filled database, GDS and hand-off views at both levels (`make views LEVEL=...`). `make signoff` rebuilds both levels and runs sign-off and the project's own checks. CI runs sign-off's lock, design, bench, coverage and mutant checks at both levels and the own mutant proofs, places the partition through global placement, runs the early constraint checks and holds the floorplan and scan targets.

Open, each listed in `signoff/pending` where sign-off judges it:

- No layout of the current RTL is signed off at the top. The partition was built again from an empty build folder as R12 and is signed off: `SIGNOFF PASS hank_channel: 27 passed` (recorded in `runs/signoff.csv`), setup +4.40 ps at SS and hold +0.60 ps at FF, after the new hold stage (`runs/channel_route.rst`, Run R12). The build folder that held R12 and T35 was later lost with the machine. R12 was built a second time from an empty folder with the flow of 25d1eb3: each stage's report reads as R12's, and a sign-off run without `--record` ends `SIGNOFF PASS hank_channel: 28 passed`, its record check passing with every printed figure equal to R12's (`runs/channel_route.rst`, R12 built again from an empty build folder). The top is being built again on it as T36 from its synthesis, with the inputs of T35 but for the ECO's kept steps (25d1eb3); what follows about T35 is from T35's records. The top, T35, is `make views LEVEL=hank_pdc PARTITION_FROZEN=1` on R12's views from the placement of 872e6a6 (T34's synthesis, 27,078 cells of its own; placement 71.8% of the core). Its route (9,871 s) ended with no overflow, no marker and no antenna violation, setup -6.2 ps at SS on three endpoints (TNS -16.3 ps) and hold -52.4 ps at SS and -28.4 ps at FF before the ECO, by the route stage's report. Its ECO (17,789 s, two detailed routes, the first stopped by DRT-1231 on two untouched nets) ended with no router marker, setup -5.30 ps at SS on 10 link input pin registers and hold -40.41 ps at SS and -29.35 ps at FF, mostly on scan inputs of link 1's pin registers, by the ECO's report (`runs/top_route.rst`, Run T35). Its closure stage had started when its folder was lost. T36 has T35's route, ECO, closure, window, final and views stages still to run (about 20 hours by T35's stage times and the last clean run's), then its sign-off, flat timing and own checks. The ECO keeps each whole step since 25d1eb3, the closure each whole round and the window stage each whole phase since 31eec2a, so that `make` run again after a session's end goes on from there; the route stage (9,871 s on T35) has no such point and runs again whole. Until then the top's figures in this README are T33's, from the RTL of f69f530. T34's synthesized netlist, which T35 shares, passes sign-off's gate simulation, all twelve runs from three random starts and from all ones. R12's stamps are those of 0c2f48f; at 872e6a6 the partition's inputs differ only in `flow/pins.py`, whose partition function is unchanged, and the partition's floorplan from 872e6a6 writes R12's DEF byte for byte, which is why T35 takes R12's views frozen (`runs/top_route.rst`, Run T35). A `make` of the partition from this checkout runs its stages again from the floorplan, as the second build of R12 did.
- The reset pins gate the handshake outputs straight from the pin (659a60f), because through the synchronizer's clear arc the path to the links' `tready` read 511 ps at placement against the 309 ps that the port leaves. In T34 the four `tready` pins ended their links' groups, down to 89 um for link 3, while their flops and gates sit by the north strip, and the path read -32.8 ps after the tree. Since 872e6a6 the four `tready` pins stand together at the top of the west edge beside those flops: the path reads +12.5 ps at T35's placement, +10.2 ps after its tree and +49.4 ps at worst after its route with extracted parasitics (`m_axis_out_tvalid` +148.4 ps). Sign-off's crossings check, run alone on T35's routed database through a trial copy of the configuration, passes with the raw reset pins' gates (4 reset crossings from `rst_core_n`); the final database has to pass it again.
- The top's hold margin at FF is thin: +0.93 ps by sign-off on T33 (T30 to T32: +0.27 ps, on a scan input of `g_statistics[3]` that the repair step could not slow, which the window stage's last phase has buffered since it was completed after 92611a4). By the window stage's sessions on T33 two endpoints are under 1.0 ps at FF. Rounds 6 to 8 of the closure each ended on an untouched net from partition 3 to a statistics register that the round's route rerouted off a detour (T22 -11.68 ps, T23 -5.77 ps, T24 -9.27 ps); the ninth round's guard counts those nets' wire delay as unsure and buffered 265 endpoints with 478 `BUFx2`.
- Flat timing across the hierarchy (`scripts/flat_timing.py`) passes on T33 with R10: setup +2.6 ps at SS, hold +0.7 ps at FF (link 1's `pin_data_q[62]`), and every shift check. The margin is small, and the pass rests on T32 and T33, run by hand: earlier, T26 -10.9 ps on 138 setup and -4.9 ps on 128 hold endpoints; T28, the window stage's first part, -19.5 ps on 36 and -3.3 ps on 6; T30 -7.8 ps on 12 and -3.9 ps on 6; T31 -7.8 ps on 12 and -1.0 ps on 2; T32 -2.5 ps on 1 setup endpoint. Sign-off counts port budgets from the mean arrival of the registers that it sees, and flat those include the partitions' 18,632, whose mean sits 15.2 ps after the top's at SS and 9.2 ps before it at FF on T26, so flat timing reads every link input path about 15 ps worse in setup at SS and 6.6 to 8.0 ps worse in hold at FF than sign-off (on T31's `pin_data_q[50]` the input delay counts from 347.7 ps flat and from 355.7 ps at the top alone, with the same data path and capture clock). No delay at the partitions' clock pins serves both corners. The window stage (8e14e15) widens those windows with faster flavours and SLVT-first hold chains, balances setup and hold by swaps after its route and takes out hold buffers that the route made too slow; its last phase (92611a4, completed after it) gives the endpoints still short an SLVT register, which shortens the setup time without lengthening the hold time, puts chains on that register's output paths and on the endpoints under 1 ps, and trims once more (`runs/top_route.rst`, Runs T28 to T30, Runs T32 and T33). The partition-launched misses are gone: the hold misses that the views hid (T21: 60 endpoints, to -8.5 ps) since the top's SDC derates the views' early delays, and the two setup misses of T25 (-3.5 ps, partition 0's `stat_drop`) since the closure's setup guard (T26).
- The top's gated-branch balance leaves three gates late in its last rounds (worst 27.3 ps off the mean at SS on T16's tree).
- The top's incremental detailed routes run their first iterations over the whole top: about 75 minutes each on eight threads in the closure stage (T17's first round took 9,969 s with two of them), and the ECO's route stops on pins of untouched nets (DRT-1231) at the start of its third iteration and is tried again with their wires removed (three tries each on T13, T14 and T16, two on T35, whose ECO route took about 4 h 45 min in all).
- The partition's ECO (`flow/eco.sh`) now runs the guides and open-net steps of the top's ECO (372c8cb). R11, `make views LEVEL=hank_channel` with the flow of bb737b2 in a copy of R10's folder, ran the ECO, final and views stages again (3,218 s for the ECO, beside a top run) and wrote R10's databases, netlist, GDS, LEF and Liberty views byte for byte (`cmp`; the ECO's SPEF differs in its date line and the hand-off SDC in the order of two derate lines).
- `make signoff` from a clean checkout takes longer than one working session (the partition about 1.8 hours, the top's ECO and five closure rounds alone about 10 hours). One was started on 98b8bf1 in a clean clone with an empty build folder: its partition build passed (10,647 s, on a busy machine), and its synthesized netlist, placed, clock-tree, routed and ECO databases, final netlist and GDS, LEF and SS and FF Liberty views are byte for byte those of R10 (`cmp`), and the top's synthesized netlist, floorplan, grid, placed, clock-tree and routed databases byte for byte those of T14 and T16 (`cmp`; the routed SPEF differs only in its date line); its ECO was ended by the stop of that session. Another was started on fd9ad91 in a clean clone with an empty build folder. Its partition build passed (5,473 s), and its ECO and final databases, final netlist, GDS, LEF and SS, TT and FF Liberty views are byte for byte R10's (`cmp`). The top's synthesized netlist, floorplan, grid and placed database are T16's byte for byte; its clock-tree database is not, since the top's SDC has derated the views' early delays since bb737b2, after T16. Its route (4,207 s) ended at -144.2 ps of setup at SS and -43.4 ps of hold at FF by the route stage's report (T16: -103.3 and -54.7 ps); its ECO (4,742 s) ended at -4.06 ps of setup at SS and -26.62 ps of hold at FF by the ECO's report. That run was stopped in its first closure round, to free its cores for the window stage, and its folder is kept. A third ran to the end: started on 1e2f18c in a clean clone whose build folder held the fd9ad91 run's databases without its closure, and run again after `git pull` to 773ba52 in the next session. The partition's ECO ran again, since flow/eco.tcl had changed at cd46a49, and its final database, netlist, GDS and SS, TT and FF Liberty views came out byte for byte as before (`cmp`). The top was built again from its floorplan, because the top's floorplan stage counts the partition's stamps among its inputs, and those follow the partition's scripts rather than its views: its floorplan, grid, placed, clock-tree, routed and ECO databases are the fd9ad91 run's byte for byte (`cmp`; route 4,598 s, ECO 4,489 s). Its closure (five rounds, 14,628 s), window stage (of 773ba52, before the endpoint-register phase; 3,035 s), final and views stages ran under make, and `make signoff` ended with the partition's sign-off `SIGNOFF PASS hank_channel: 27 passed`, the top's `SIGNOFF OPEN hank_pdc (not signed off): 28 passed; open: mutants` (setup +2.59 ps at SS), and the own checks passing but two: flat timing (setup -2.2 ps at SS on 4 endpoints; the endpoint-register phase was not in that checkout) and the top's clock slew, which stopped on `no partition view`, because make exports an empty `PARTITION_VIEWS` at the partition's level and `scripts/clock_slew.tcl` took the empty value for a folder; the script now takes the default folder when the value is empty, and run so with an empty `PARTITION_VIEWS` on that run's final database and extraction it passes (63.7 ps at SS, 62.0 ps at FF). That run's top is not T33: T26 to T33 were made by hand from earlier closure rounds, and make has not yet run the window stage's last phase. Sign-off and the own scripts were run one by one on R10 and on T14, T16 to T21, T24 to T26, T28 and T30 to T33. Since 84409cd the closure stage keeps a copy of each whole round with make's stage hash, so that make run again after a session's end goes on at the next round.
- T17 to T25 were run by hand (the closure script from a given round, then the final and views stages, with the environment that make exports) in copies of T16's folder, because T16's stamps predate the refactored tree script; the tree stage of the current script, run alone from T14's placement, wrote T16's `5_cts.odb` byte for byte. Each round ran the closure script of its own commit (d029245, a4981ae, 98d8957, 26d5248, 05fdd3c, bb737b2, d63202a, b4c3bc3, fb49e5b), T20's swaps after its route were run again by hand after a stop, and T26 ran the ninth round's swaps after its route again by hand with the setup guard of cd46a49, so no run has yet made all the rounds with one script, and `make closure` from T16's ECO result would not give T26's database byte for byte; the default is still five rounds, and T26 has nine. T27 is the closure script of 5a05bf6 with its default five rounds on T16's ECO result, in one run with make's environment and a fixed stage hash, so that the same command after a stop goes on after the last whole round. Two rounds ended and were kept: the first inserted 404 hold buffers and left 55 endpoints under 1.0 ps of hold at FF after its route, the second 35 buffers and 12 endpoints, with setup at +2.36 ps at SS by the stage's own sessions. T27 was not taken further, since it rests on T16's tree, which current files no longer rebuild; the clean runs of `make signoff` take its place. T28 to T31, the window stage on T26's database, were also run by hand with make's environment, in four parts (`runs/top_route.rst`, Runs T28 to T31), and so were T32 and T33, the stage's last phase on T31 and again on T32 (Runs T32 and T33).
- Mutants at the top: 25 of 30 caught (26 needed), a `tool:` row in `signoff/pending`. Sign-off replaces a mutant that its proof shows to change no output, but each survivor's sequential proof (`yosys-abc` `dprove`) runs under a CPU limit of 20 s (`prlimit --cpu=20` in each proof's command file) that `patience = 30` did not raise, although `signoff help` says that patience multiplies every tool's time-out; on the top each survivor's proof log is empty. Tried again with signoff 1.6d on T26, with and without `patience = 30`, and on 872e6a6 and 31eec2a: the same, while its quick proof settles mutant 2 of the draw as equivalent. `scripts/mutant_proofs.py` stands in (`make mutant-proofs`, `make ci`, `make signoff`): it proves with SBY that survivor 25 changes no output of the register file and readout under any inputs, and survivor 24 none of the register file and command transfer with the core reset held for the specification's 16 cycles, and it refutes a control mutant beside each. With those two out of the draw the top catches 25 of 28 (89%). Survivors 4, 5 and 13 have no proof; each was read against the RTL, simulated over all twelve runs with every output port recorded, and simulated again under 36 runs of stimulus aimed at it, and none changed a port (`tb/README.rst`, Surviving mutants).
- The top's own size is 1.85 times its plan, under its ceiling; the four chirp statistics units are half of it (`runs/top_placement.rst`). The partition is 15% over its plan.
- The model's target-to-noise case misses its own bound by 0.09 dB (`runs/model_review_cases.rst`), because the per-bin quadrant also aligns the noise.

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
