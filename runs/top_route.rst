Top clock tree and routing
==========================

Run T6 took the top from placement to a filled, routed database and a GDS with the
partition's layout merged in, with the new ``cts``, ``route`` and ``final`` stages of
``hank_pdc`` and eight threads. It placed run R2's partition (``build/r2_channel``, the
routed partition before the RTL change of R3), timed by views that the current
``views.tcl`` wrote from R2's final database. Routing itself is clean, and timing is
far from closed.

=================================  ==============================================
Stage                              Result
=================================  ==============================================
clock tree                         1,142 buffers, worst clock slew 82.6 ps (SS, placement)
global route, M2 to M7             no overflow (M2 19.1%, M4 18.6%, M6 14.9%)
detailed route                     0 markers after 65 minutes
antenna                            no violation
GDS                                partition GDS merged, its via cells matched by name
=================================  ==============================================

Sign-off's layout checks (placement, macros, grid, routing, antenna, corners,
parasitics) passed every item on this database. Timing did not:

=====================  ======================  ======================================
Check                  Result                  Worst
=====================  ======================  ======================================
setup, func, SS        -182.2 ps, 280 ends     ingress ``count_q`` into a clock-gate enable
hold, func, FF         -46.3 ps, 712 ends      ``s_axis_in2_tdata[0]`` into its pin register
data slew, SS          432 pins over 320 ps    the same clock-gate enable, 827 ps
port skew, SS          74 ps (limit 44 ps)     240 of 352 port registers
clock slew, TT         73.4 ps (limit 60 ps)   one pin
=====================  ======================  ======================================

The causes are known. The top's repair at global route was switched off (``GRT_REPAIR
= 0``), because its hold repair there ran for over half an hour without converging, and
the top has no ECO stage, so no slew, setup or hold repair ran after the tree. The
tree itself is deep and uneven. It balances the top's registers to the partitions'
registers (mean 264 ps behind the partition pin, read from the SS view and R2's route
report), but it does so by delaying the top's own tree: the mean register arrival is
563 ps at SS, from 108 to 727 ps, and the four root gates stayed above their
partitions instead of at the ``clk_core`` root, because their reset and enable paths
missed setup by 382 ps when they were moved there. ``reports/5_clock_balance.rpt``::

    Partition view (SS): clock tree path 188.5 to 291.1 ps, insertion taken as 264.3 ps
    Mean register arrival ss: clk_core 537.1 ps, clk_cfg 549.0 ps
    u_channel0 281.7   u_channel1 263.3   u_channel2 265.6   u_channel3 292.2  (SS pin)

The next run needs the root gates at the root so that the partitions are clocked
early and the top's own tree can stay shallow, a slew repair of the ingress
enable logic, and a top ECO stage for hold at the ports. The ``scan_in`` budget into
``u_channel1`` (-39.9 ps at TT) also needs the SDC to allow for the partition's pin
register being clocked ahead of the mean. DRC, LVS, IR drop and power were not run
on T6.

Stage times on eight threads, on a shared machine: cts 451 s, route 4,522 s, final
70 s, views 143 s.

Run T7: taps for the port registers, repair at global route
----------------------------------------------------------

T7 routes the top with the smaller top RTL of 28cccd8 (26,027 cells) on the partition
of run R5, read through its routed views of each corner. It changes the tree and the
routing stage, from what T6 showed.

Port registers. The builder's tree spread the top's registers over about 200 ps, and
240 of 352 port registers were further than 44 ps from the mean. ``cts_top.tcl`` now
moves every ungated port register more than 15 ps off the mean to a tap of its own, a
buffer over a group of up to 16 nearby registers fed from the nearest tree net early
enough and delayed to the mean. It moved 271 registers to 21 taps on ``clk_core`` and
3 to one tap on ``clk_cfg``, and left two gated ones on their gates.
``reports/5_clock_balance.rpt``::

    Port registers of clk_core at ss: 337, from -61.0 to 24.6 ps off the mean
    Port registers of clk_core at ff: 337, from -40.1 to 16.4 ps off the mean
    Port registers of clk_cfg at ss: 86, from -16.5 to 13.2 ps off the mean

Root gates and reset. The synchronized core reset is ORed into each root gate's
enable, and the root net clocks the gate about 420 ps ahead of the leaves where the
synchronizer sat, so that path missed by 184 ps. The synchronizer now has a tap 130 ps
ahead of the mean. A first try also put the gates' enable flops on the root net, as
the plan has them. Their own inputs then come from leaf registers and missed by 218
ps, and their scan hops into leaf registers needed 250 ps of hold, so they stay on
the tree beside their gates.

Hold. With scan_en free and the enable flops still on the root net, 2,422 endpoints
missed hold at FF after the tree, by up to 254 ps. The hold repair of the tree stage
stops at the resizer's buffer limit (RSZ-0060) and keeps what it inserted, and in T7
it left -64.1 ps at FF. At global route, the hold repair added about 25 buffers a legalization
round for 1,780 endpoints and was stopped after 15 minutes, so the top's routing now
repairs slew and setup only. Slew and setup repair at global route took the worst
setup from -232.7 to -56.6 ps at SS, while hold stays at -96.6 ps at FF on about
1,800 endpoints. Its cause is the tree: the gated branches of the builder's tree
arrive up to 120 ps apart (the worst setup path, into ``u_distribution`` of channel 3,
has its capture register 120 ps ahead of its launch register), and the shift paths
of the location-stitched chains cross those branches.

Detailed routing ended with no violation after 53 minutes, with no overflow at global
route and no antenna violation. The ECO stage then made 37 setup swaps (-61.2 to
-54.2 ps). Its first try also swapped two clock buffers on the path from partition 0,
which would have moved the partition's whole clock, so the stage now skips every cell
that drives a clock net.

==============================  ============  ============  ==========================
state, T7                       SS setup      FF hold       note
==============================  ============  ============  ==========================
after the tree                  -206.5 ps     -64.1 ps      hold repair stopped (RSZ-0060)
global route, after repair      -56.6 ps      -96.6 ps      slew and setup only
detailed route, extracted       -61.2 ps      -98.1 ps      0 DRC markers
after the ECO, sign-off         -54.2 ps      -98.1 ps      15 and 1,088 endpoints
flat, both levels               -61.0 ps      -98.1 ps      ``scripts/flat_timing.py``
==============================  ============  ============  ==========================

Sign-off on T7 (``signoff run signoff/hank_pdc.toml --record``) passed 22 checks,
among them equivalence, RTL match, crossings, power (29.6 mW), IR drop, DRC on 265 of
the die's 1,323 windows, LVS, constraints and coverage. It left slack, clocks (port
registers up to 63.6 ps from the mean at SS), electrical (130 pins over the data slew
limit, worst 818.5 ps on channel 3's distribution registers) and mutants (24 of 30)
open, and failed three checks:

* structure, on 17 AXI4-Lite inputs that the interface ignores (address bits [1:0],
  the protection bits, write data above bit 24). They are now listed under
  ``[[allow]]`` with that reason, and the check passes alone.
* levels, because the partition's final stage had been run again for the ECO change
  above, which rewrote its GDS after its own sign-off run. Its sign-off was run again
  (PASS), and levels then passed.
* gatesim. At the top the partition is simulated as its RTL, and the phase-copy
  assertion of its sequencer fires at time 0 from the random start, before reset has
  acted. The assertions need a reset-seen condition, a change of the partition's RTL
  that waits for its next build.

The worst hold path runs from the core reset synchronizer into the divider. The
synchronizer's tap leads the mean by 130 ps at SS and by 216 ps at FF, and the reset
net's hold buffers were left short when the tree stage's repair stopped. The port taps
also left 9 leaf clock buffers of the builder's tree without loads. They have no
parasitics, so the own clock-slew, flat-timing and power scripts fail on 26 drivers
without parasitics (these 9 and the 17 unread inputs), against an allowance of 20.
Their figures are still reported: idle power 10.9% and one channel 39.4% of the 66.6
mW full load, and the scripts' flat slacks in the table above.

Stage times on eight threads: cts 768 s, route 3,953 s (detailed routing 53
minutes), eco 135 s, final 61 s, views 108 s.

With levels passing, sign-off counts each partition at the power of its own run
(42.85 mW) and the block at 201 mW, against 29.6 mW for the top's cells alone before.
The top's static drop is then 3.28% on VDD and 3.15% on VSS, worst inside partitions
0 and 1, against the top's share of 1.8%. The drop sits inside the partitions, which the top
feeds from its M7 straps onto their M6 supply pins, and that feed has not been analysed
further. The last whole run (``signoff run signoff/hank_pdc.toml --record``, figures in
``runs/signoff.csv``) ends::

    SIGNOFF OPEN hank_pdc (not signed off): 23 passed; open: mutants, gatesim, ir, slack, clocks, electrical


Runs T8 to T10: balanced gated branches, denser top grid
-------------------------------------------------------

These runs use the RTL after three changes from T7's reports: the partition's
assertions wait for the first reset (top gate simulation then passes), the root gates
take their enable from their enable flops alone, so that the reset synchronizer sits on
the register tree, and each chirp count has its own incrementer, so that the
partition's late drop flag (490 ps after its clock pin at SS) no longer feeds a carry
chain (-61.2 ps at SS after T9's tree). The top has 25,951 cells. The top's grid has
M7 at 5.4 um and M8 and M9 2 um wide at 8.333 um (``flow/pdn_top.tcl``): in a trial with
the partitions and SRAMs alone, at sign-off's layer resistances and bumps, the worst
static drop went from 3.26% with T7's grid to 1.16%.

The tree. The builder had spread the gated branches' mean arrivals from 85 ps before
the mean to 166 ps after it. ``cts_top.tcl`` now balances them in rounds: early branches
get ``BUFx4`` stages ahead of their gate, late ones climb their tree with a buffer beside
the driver above, and from T10 the ungated leaf buffers are treated the same way. A first
version fed late gates from the nearest early tree net, and its long wires made 114
other branches late (T8, stopped at the tree). With the balancing, hold repair at a
5 ps margin and the port taps, T10's tree stage gave these figures, and removed 72 tree
buffers that the port taps had left without loads:

=====================================  ==================  ==================
after the tree (placement parasitics)  T7                  T10
=====================================  ==================  ==================
gated branch means at SS               -85 to +166 ps      -25 to +120 ps
port registers at SS, clk_core         -61.0 to +24.6 ps   -15.2 to +26.2 ps
port registers at FF, clk_core         -40.1 to +16.4 ps   -17.3 to +20.4 ps
setup at SS                            -206.5 ps           +4.0 ps
hold at FF (both corners loaded)       -64.1 ps            -18.0 ps
hold buffers                           limit reached       6,659 (3,114 endpoints)
=====================================  ==================  ==================

Four branches stay late (+66 to +120 ps): two gates of the reorder (8 and 259
registers) and two of link 3's input skid gates. Their climb buffers sit by a driver far from the gate, and the clock
net repair after the rounds buffers that wire again, which puts back the delay.

Routing. The route stage's setup repair at global route crashed twice on T10's tree
(signal 11 in an OpenMP thread, right after its first legalization), so the top's route
stage now repairs slew alone (``GRT_REPAIR = slew``). T9 (no leaf balancing) had
repaired at global route from -234.5 to -113.9 ps and was stopped in detailed routing
for T10. At T10's global route, setup read -310.1 ps at SS before and -226.4 ps after
the slew repair, on the same path as T7's worst: a late leaf (+86 ps) launches the
select of channel 3's distribution mux, and its 64 data bits run about 330 um along the
north strip to ``sent_data_q`` beside channel 3, with about 450 ps in the wires and their
repeaters. The global router keeps them on M2 to M6 (M7 carries 1% of its capacity), so
the next run needs those nets on the upper layers, or a register stage half way.

Detailed routing ended with no violation, with no overflow at global route (12.5% of
the resources used, M7 1.0%). The ECO stage made 634 setup swaps, from -224.5 to -131.3
ps at SS, and swapped nothing for hold, since 893 endpoints were under 1 ps at FF:

==============================  ============  ============  ============================
state, T10                      SS setup      FF hold       note
==============================  ============  ============  ============================
after the tree                  +4.0 ps       -18.0 ps      both corners loaded
global route, slew repair       -226.4 ps     -42.2 ps      both corners loaded
detailed route, extracted       -224.5 ps     -50.2 ps      0 DRC markers
after the ECO, one corner       -131.3 ps     -34.1 ps      634 setup swaps
==============================  ============  ============  ============================

Stage times on eight threads, on a machine shared with other runs: cts 835 s, route
4,146 s, eco 156 s, final 61 s, views 119 s. T10's tree and routing used R7's views from
a copy of its build (``PARTITION_BUILD``), and its final stage merged R7's GDS from the
partition build itself, which holds the same files.

Sign-off on T10 (``signoff run signoff/hank_pdc.toml --record``) passed 25 checks, among
them clocks (every port register within the limit at every corner, which T7 missed),
IR drop (1.38% on VDD and 1.13% on VSS against the top's 1.8%, with the bump sources of
``flow/bumps.py`` for the new grid), gate simulation (24 items), power, DRC on 265 of the
1,323 windows, LVS, equivalence and coverage. It ends::

    SIGNOFF OPEN hank_pdc (not signed off): 25 passed; open: mutants, slack, electrical, levels

Slack fails by 131.3 ps of setup at SS on 45 endpoints (channel 3's distribution) and by
34.1 ps of hold at FF on 807 endpoints (input pin registers and their scan neighbours),
and 124 pins are over the data slew limit (worst 401.4 ps, down from 818.5 ps in T7).
Levels is open because the partition's own run (R7) is open. The first whole run on T10
failed clocks and IR only because their pending rows still stood, and was stopped for
this one. The own scripts on T10 with R7 pass scan shift, reset X-check, cell shares,
the top's clock slew (81.0 ps) and the power ratios (idle 11.6%, one channel 39.97% of
68.8 mW); flat timing reads -131.3 ps setup and -50.0 ps hold.


Run T12: send registers beside the skid buffers, late branches fed nearby
-------------------------------------------------------------------------

T12 places, builds its tree and routes the top with the flow of 061dbf4, on the views of
partition R9. It answers T10's three causes.

Placement. The send registers of channels 2 and 3 join the skid buffers' region in the
west band during global placement. They now sit at x = 16 to 28 um, beside the skid
buffers' read mux, where T10 had channel 3's at x = 405 um. The row from there to the
mid-row stage beside channel 3 is a register-to-register path of its own, so the 390 um
no longer share a cycle with the read mux. The west band is busier, and link 3's
``s_tready`` path to its pin now runs through an inverter that the placer put 100 um
east of the register (-46.7 ps at placement).

The tree. A late gated branch is now fed from the nearest net of its register tree
whose driver arrives early enough, counting 0.6 ps a micron of wire to the gate, and the
clock repeaters are added at the end of each round, so that the next round measures
them. The last two of eight rounds only add delay stages. The gate of channel 3's send
registers, which the builder had hung from a net 200 um east, was the worst late branch
(188 ps after the mean) in a trial that let late gates climb only their own tree. ``reports/5_clock_balance.rpt``::

    round 1: 83 gates to delay, 28 to feed earlier, worst 209.6 ps off the mean, stage 33.0 ps
    round 7: 2 gates to delay, 3 to feed earlier, worst 31.2 ps off the mean, stage 34.4 ps
    round 8: 0 gates to delay, 3 to feed earlier, worst 31.1 ps off the mean, stage 32.8 ps
    Gated branches at ss after all taps: from -20.2 to 32.8 ps off the mean
    Port registers of clk_core at ss: 336, from -14.6 to 34.8 ps off the mean

=====================================  ==================  ==================
after the tree (placement parasitics)  T10                 T12
=====================================  ==================  ==================
gated branch means at SS               -25 to +120 ps      -20.2 to +32.8 ps
port registers at SS, clk_core         -15.2 to +26.2 ps   -14.6 to +34.8 ps
setup at SS                            +4.0 ps             -64.0 ps (link 3 ``s_tready``)
hold at FF (both corners loaded)       -18.0 ps            -12.1 ps
=====================================  ==================  ==================

Routing. The route stage's setup repair ran through with the router's pin access left
to detailed routing and the repair on one thread (13 minutes). Setup at global route
went from -130.7 ps to -38.4 ps at SS, the rest being link 3's ``s_tready`` (-38.4 ps)
and one clock-gate enable (-4.0 ps). Hold at FF reads -62.1 ps there, on clk_cfg to
clk_core transfers into ``u_config_transfer``: clk_cfg's registers meet clk_core's mean
at SS (552 against 562 ps) but lead it by 37 ps at FF, because clk_cfg's ten ``BUFx4``
delay stages in RVT scale less between corners than the LVT tree.

Detailed routing ended with no DRC marker after about 55 minutes, with no overflow at
global route and no antenna violation. With extracted parasitics the route stage read
-31.0 ps of setup at SS (total -174.9 ps) and -53.2 ps of hold at FF (total -19.5 ns).

The ECO. The ECO stage's first run on T12 split one clock net and moved 86 port
registers, most of them link 1's input registers (about 30 ps late at SS), to nearer
clock nets. Its incremental
detailed route then took 35 minutes on eight threads and stopped on a pin of an
untouched net (DRT-1231 at ``g_statistics[1].u_statistics.held_sum_y_n[5]``'s data
pin). The second try, with that net's wires removed as well, was stopped so that the
run could be signed off in this session. The top's ECO stage now swaps cells only
(``ECO_CLOCK = 0``, ``ECO_INSERT = 0`` in the Makefile), and T12's result is that
stage's.

The swaps made 25 setup swaps and some hold swaps in three rounds, and left 1,217
endpoints under 1 ps of hold at FF:

==============================  ============  ============  ============================
state, T12                      SS setup      FF hold       note
==============================  ============  ============  ============================
after the tree                  -64.0 ps      -12.1 ps      both corners loaded
global route, after repair      -38.4 ps      -62.1 ps      setup repaired on one thread
detailed route, extracted       -31.0 ps      -53.2 ps      0 DRC markers
after the ECO, one corner       -32.0 ps      -50.2 ps      swaps only
flat, both levels               -15.9 ps      -50.2 ps      ``scripts/flat_timing.py``
==============================  ============  ============  ============================

The setup miss is link 3's ``s_tready`` output alone, whose register in the west band
drives its pin through an inverter that the placer put 100 um east (the ECO stage does
not swap on paths to a port). Every other
endpoint meets setup at SS, among them channel 3's distribution, which failed by 131 ps
on T10. The hold misses at FF are the clk_cfg to clk_core transfers into
``u_config_transfer`` and ``u_register_readout`` and their scan neighbours. clk_cfg's
ten ``BUFx4`` delay stages in RVT bring its mean to clk_core's at SS but leave it 37 ps
early at FF, so the next tree needs those stages in the tree's own Vt, or hold buffers
from an ECO whose incremental route finishes. At SS, 37 input pin registers of link 3
miss hold by up to 21.4 ps; the ECO's first run had moved such registers nearer the mean.

Stage times on eight threads: cts 826 s, route 3,984 s (the repair at global route on
one thread about 13 minutes), eco (swaps only) about 6 minutes, final and views about 4.

Sign-off on T12 (``signoff run signoff/hank_pdc.toml --record``) ends::

    SIGNOFF FAIL hank_pdc (not signed off): 25 passed; failed: gatesim; open: mutants, slack, electrical

Levels now passes, since the partition's run (R9) passes, and so do clocks (every port
register within the limit at every corner), IR drop (1.38% on VDD and 1.13% on VSS),
power, DRC on 265 of the 1,323 windows, LVS and equivalence. Slack and electrical are open
with the figures above (95 pins over the data slew limit, worst 403.3 ps). Mutants are
25 of 30 as before. Gate simulation failed in ``+test=registers``, on the address sweep
that joined it in this session: it expected the chirp statistics of each channel, which
have no reset, to read 0 before the first chirp, and gate simulation starts them at
random values (``read of 100: 00002c75 response 00, expected 00000000``). The sweep now
checks only the response of those registers, and a run of design, bench and gate
simulation alone (``--only design,bench,gatesim``, no sign-off) passes, with 24 of 24
gate simulation items.

The own scripts on T12 with R9 pass scan shift (chains of at most 1,067 flops), the reset
X-check, cell shares (4.9% SLVT over the flattened block, 94.6% of flops gated) and the
power ratios (idle 11.0% and one channel 39.5% of 68.3 mW, 17 drivers without
parasitics). The clock-slew script fails at 91.2 ps at SS on the reorder SRAM's clock
tap buffer, fed from a clock gate's delay stage, which the ECO's clock split took
in its first run. Flat timing reads -15.9 ps of setup at SS and -50.2 ps of hold at FF
on 1,162 endpoints.


Run T13: clk_cfg's delay stages in LVT, the top's own ECO
---------------------------------------------------------

T13 builds the top's tree, routes it and runs its ECO with the flow of c6858e4, from
T12's placement and on the views of partition R9. It answers T12's hold, slew and
``s_tready`` findings in the tree, and its ECO failed for a reason of its own.

The tree. clk_cfg's delay stages are now ``BUFx4`` in LVT, like the register tree's
buffers, and 13 of them bring clk_cfg's mean to clk_core's at SS. At FF clk_cfg now leads
by 16.8 ps, where T12's ten RVT stages led by 37.4 ps. Link 3's ``s_tready`` chain ran
341 um from the register's buffer to the pin's output buffer, 97 um apart, through an
inverter beside another of its loads 100 um east. The tree stage now gives such a chain
one inverter of its own beside the register's buffer, and this was the only chain that
qualified. The reorder SRAMs' clock taps no longer hang on a delay stage's net.
``reports/5_clock_balance.rpt``::

    Delay stages: register tree 0 and root gate branch 1 (BUFx4_ASAP7_75t_R), clk_cfg 13 (BUFx4_ASAP7_75t_L)
    Mean register arrival ss: clk_core 554.8 ps, clk_cfg 551.9 ps
    Mean register arrival ff: clk_core 341.2 ps, clk_cfg 324.4 ps
    Gated branches at ss after all taps: from -20.4 to 31.6 ps off the mean
    Port registers of clk_core at ss: 337, from -15.8 to 13.9 ps off the mean

Routing. Setup at global route came to +8.3 ps at SS after the repair, and hold to
-31.3 ps at FF (both corners loaded). Detailed routing ended with no DRC marker. With
extracted parasitics setup read -26.9 ps at SS (total -118.9 ps), on a few paths across
the west band such as link 3's ``chirp_started`` into the power control, and hold
-24.7 ps at FF (total -6.6 ns). Link 3's ``s_tready`` output no longer appears among the
failing endpoints.

The ECO. The top ran ``flow/eco_top.sh``: the swap rounds of ``flow/eco.sh``, a
``repair_design`` on the extracted parasitics, and hold buffers for the endpoints that
fail at FF or at SS, with one incremental route for all of them. The swaps took setup
to -0.01 ps. The slew repair found 87 pins over the limit and changed 158 cells on 328
nets, and 1,361 hold buffers went in before 968 endpoints. The incremental detailed
route stopped twice on pins of untouched nets (DRT-1231 at
``g_statistics[0].u_statistics.operand_q[5]``'s scan enable and at
``g_link[3].u_ingress.entry_n_q[1][53]``'s data pin), each in its third iteration, and
the third try routed with no marker. It took about 2 hours 20 minutes in all, with a
partition's route sharing the machine for most of it.

After the route, setup read -493.3 ps at SS. The ECO's sessions never set the flow's
dont-use list, because until now they only swapped flavours, and the slew repair had
put ``HB1xp67`` delay cells on channel 3's distribution wires. One such path::

    wire15807/Y (HB1xp67_ASAP7_75t_SL)   32.0 fF   531.1 ps slew   196.7 ps
    wire15789/Y (HB1xp67_ASAP7_75t_SL)   27.0 fF   437.8 ps slew   209.1 ps
    u_distribution.g_channel[3].g_inbound_stage.stage_data_n_q[44]$_DFF_P_/D   slack -163.9 ps

A round of holds and swaps then ran after the route (414 setup swaps, -493.3 to
-163.9 ps). That round was added to ``flow/eco_top.sh`` while T13's ECO was running,
and the running shell read it from the file, so T13's ECO had it, but ended on a syntax
error at the file's next line before its reports. The report steps, ``final.tcl`` and
``views.tcl`` were then run by hand with the same commands as the Makefile's.

==============================  ============  ============  ==============================
state, T13                      SS setup      FF hold       note
==============================  ============  ============  ==============================
global route, after repair      +8.3 ps       -31.3 ps      both corners loaded
detailed route, extracted       -26.9 ps      -24.7 ps      0 DRC markers
after the swaps, one corner     -0.01 ps      -22.5 ps      30 setup swaps
after the ECO's route           -493.3 ps     --            HB1xp67 from the slew repair
after the last swaps            -163.9 ps     -20.8 ps      TT hold -9.4 ps, SS hold +0.8 ps
==============================  ============  ============  ==============================

Hold. 176 of the 968 endpoints got fewer buffers than they needed, because another one
would have left less than 10 ps of setup at SS, and 172 of them are input pin registers
of the links. Routed, their leaf of the register tree arrives up to 64 ps after the input
budget's reference register at FF (``g_link[0].u_ingress.pin_data_q[63]`` at 402.2 ps,
the reference register at 337.8 ps), though sign-off's clocks check, which measures from
the mean of the registers, passes. The input path then misses hold by about 23 ps at FF with about
47 ps of setup at SS, and an RVT hold buffer costs about 2.5 times at SS what it gives
at FF. The ECO's clock step moves such registers to nearer clock nets, but it did not
run on the top.

What changed in the flow after T13 (66c73f6): the slew repair sets the dont-use list (on
T12's database it then inserted 149 buffers, none of them a delay cell), the top's ECO
runs the clock step after the swaps and before the hold lists, into the same incremental
route, and the round of holds and swaps after the route is now in the script. T13 was
not signed off. The own clock-slew script gives no figure on it, because 12 hold
buffers' output nets have no parasitics in its SPEF (29 drivers with the 17 unread
AXI4-Lite inputs, against an allowance of 20). Those 12 nets have no wire at all: after
the insert step cut their chains back for setup with ``remove_buffers``, the incremental
global route gave them no guide and the detailed route passed them by, so T13's final
database has 12 open nets (found after T13 by reading the database; T13's GDS was not
run through sign-off's lvs). 391b94f adds guides for such nets before the ECO's route
and fails the ECO on any net left without a wire.

Sign-off's slack, clocks and electrical checks on T13 (``signoff run
signoff/hank_pdc.toml --only slack,clocks,electrical``, not a sign-off) end::

    PASS  clocks       16 of 16 items passed, 476 s
    OPEN  electrical   1 of 13 items passed, 252 s
    OPEN  slack        37 of 42 items passed, 252 s
    SIGNOFF PARTIAL hank_pdc (not signed off): 1 passed; open: slack, electrical; not run: ...

Setup misses at SS on 23 endpoints (-812.5 ps in all), hold at FF on 166 and at TT on 14,
and 182 pins are over the data slew limit at SS, the worst (626.1 ps at ``place7147/A``)
behind one of the 138 ``HB1xp67`` cells of the slew repair.


Run T14: the top on partition R10, with the ECO's fixes
-------------------------------------------------------

T14 builds the top from its floorplan with the flow of 391b94f, on the views of partition
R10 (the partition of record). It is the first top run with the ECO of 66c73f6 (slew
repair with the dont-use list, the clock step before the hold lists, swaps after the
route) and with the guides step of 391b94f.

Floorplan. The first start stopped in the floorplan: R10 was built with ``make views``,
which never runs the partition's placement abstract, so its folder had no placed SS view.
The abstract stage also wrote its LEF over the routed one whenever it ran after the
views stage, as ``make signoff``'s top build would have. 43b7eb6 names the placement
abstract's LEF ``hank_channel_placed.lef``, and the top reads the routed LEF where it
exists.

The tree. ``reports/5_clock_balance.rpt``::

    Partition view (SS): clock tree path 214.5 to 313.9 ps, insertion taken as 261.9 ps
    Delay stages: register tree 0 and root gate branch 1 (BUFx4_ASAP7_75t_R), clk_cfg 15 (BUFx4_ASAP7_75t_L)
    Mean register arrival ss: clk_core 585.1 ps, clk_cfg 599.5 ps
    Mean register arrival ff: clk_core 358.4 ps, clk_cfg 352.3 ps
      round 7: 0 gates to delay, 5 to feed earlier, worst 57.0 ps off the mean, stage 61.6 ps
      round 8: 0 gates to delay, 5 to feed earlier, worst 57.0 ps off the mean, stage 61.6 ps
    Gated branches at ss after all taps: from -21.6 to 56.8 ps off the mean
    Port registers of clk_core at ff: 337, from -5.1 to 16.4 ps off the mean

The gated-branch balance did not converge this time: five late gates were still 57 ps
after the mean when the last two rounds, which only delay early gates, began (T13 ended
at 31.6 ps). The tree stage's report gave the worst clock slew as 104.4 ps at
``clkbuf_0__14598_/A`` on placement parasitics.

Routing. No overflow at global route (M2 18.5%, M4 18.2%, M6 14.6%). After the route's
repair setup read -30.0 ps at SS (the partition's ``stat_valid`` into channel 0's
statistics, 22.7 fF on the partition's output pin) and hold -32.4 ps at FF, both corners
loaded. Detailed routing ended with no marker. Extracted: setup -25.9 ps at SS, hold
-27.0 ps at SS and -29.5 ps at FF. The stage took 4,334 s.

The ECO (8,229 s). The swap rounds took setup from -25.9 to +2.1 ps. The clock step split
no clock net and moved two port registers. The slew repair found 94 pins over the limit
at a 10% margin and changed 170 cells. 949 endpoints were on the hold lists (947 from FF,
2 more from SS); they got 1,025 buffers, and 283 of them fewer than they needed (215
none), because another buffer would have left less than 10 ps of setup at SS. The
guides step then found 15 hold buffers' output nets without a guide, as in T13, and
gave them guides. The incremental detailed route stopped twice on pins of untouched
nets (DRT-1231 at the start of the third iteration: a scan enable and a scan input) and
the third try routed with no marker; the route took about 1 hour 55 minutes, the
machine otherwise idle. The wires step found no open net. After the route setup read
-22.4 ps, and the last swaps took it to -6.4 ps.

==============================  ============  ============  ==============================
state, T14                      SS setup      FF hold       note
==============================  ============  ============  ==============================
global route, after repair      -30.0 ps      -32.4 ps      both corners loaded
detailed route, extracted       -25.9 ps      -29.5 ps      0 DRC markers
after the swaps, one corner     +2.14 ps      -34.3 ps      48 setup swaps
after the ECO's route           -22.4 ps      --            1,025 hold buffers, 170 cells
after the last swaps            -6.4 ps       -30.7 ps      TT hold -18.2 ps, SS -16.9 ps
==============================  ============  ============  ==============================

What binds. Nearly every miss is an input pin register of a link. In sign-off's reports
``g_link[0].u_ingress.pin_data_q[38]`` is clocked 75.7 ps after the input budget's
reference register at FF (423.8 against 348.1 ps, hold), and ``pin_data_q[59]`` 84.4 ps
before it at SS (566.5 against 650.9 ps, setup). Most of that is the spread between
early and late arrivals on clock paths that share only the clock root (about 49 ps): at
SS ``pin_data_q[59]``'s clock arrives at 566.5 ps early and 652.3 ps late, about 60 ps
of it from the constraints' 5% OCV derate on some 600 ps of insertion and the rest from
the minimum and maximum slews along the tree (not split further). A short OpenSTA
session of its own per corner on the final database, not kept in the repository (late
arrivals, all 7,476 clk_core registers), puts link 0's pin registers at the registers'
mean at SS (653.6 against 649.9 ps) and 21 ps after it at FF (423.5 against 402.6 ps);
the means of links 1 to 3 are within 4 ps of it at FF. So the input window is narrowed
from both sides by the derate on unshared clock paths, and at FF by link 0's lateness as
well, and the ECO's hold buffers ran into setup. The pin registers' tree (twelve of the
tree builder's delay buffers, ``delaybuf_73`` to ``delaybuf_84``) and the reference
register's (five, ``delaybuf_68`` to ``delaybuf_72``, then a clock gate) leave the root
on separate nets; a longer shared trunk, or a lower insertion delay, would take much of
the derate out of these checks. (The tree stage's placement estimate put the mean at
585.1 ps at SS; routed it is 649.9 ps.)

Sign-off on T14 (``signoff run signoff/hank_pdc.toml --record``, a whole run, 1,499 s
of checks) ends::

    OPEN  electrical   9 of 13 items passed
    OPEN  slack        35 of 42 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF OPEN hank_pdc (not signed off): 26 passed; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The own scripts on T14 with R10's final netlist and database: scan shift, four-state
reset and cell shares pass (chains of at most 1,067, 4.9% SLVT, 94.6% of flops gated);
clock slew fails at SS (89.9 ps on the net of clock gate ``_35237_``, 70.6 ps at FF),
and flat timing fails (setup -17.5 ps at SS, hold -41.5 ps at FF in func and -21.9 ps in
shift, on the links' input pin registers). The 17 unread AXI4-Lite inputs are now the
only drivers without parasitics.

Run T16: the input pin registers on RVT taps
--------------------------------------------

T16 builds the top from T14's placement with the clock tree of 24b3b8d, on partition R10.
T14 missed hold at FF on 328 endpoints, nearly all input pin registers of the links, and
its record put the cause at the OCV derate on clock paths that share only the root. A
hold buffer is about 2.2 times slower at SS than at FF (``BUFx2`` in RVT: 26.5 ps at SS,
12.0 ps at FF; LVT 19.8 and 10.0; SLVT 16.1 and 8.9, each driving 0.6 fF from a 15 ps
slope, in a short OpenSTA session on the kit's Liberty files), so with T14's window (at
most about 162 ps of input path at SS for setup, at least about 87 ps at FF for hold)
no chain of any flavour fitted. The clock tree can move the window instead: an RVT
delay stage is about 2.2 times slower at SS than at FF and the LVT tree about 1.6
times, so a register clocked through RVT stages in place of part of the tree arrives at
the same time at SS and earlier at FF.

The tree. The input pin registers of ``clk_core`` go to 19 taps, in groups of up to 16,
each with at least 180 ps of RVT ``BUFx4`` stages at SS and aimed 10 ps after the mean
(``flow/README.rst``, Clock tree at the top). A first tree (T15, commit 48ea727) made
the taps after the gated branches' rounds: the taps loaded the tree, and the groups
ended from 54 ps before to 42 ps after the mean at SS and a gated branch with port
registers 52 ps late, over sign-off's 44.4 ps; its route was stopped for T16. T16 makes
the taps first and corrects them after the rounds. ``reports/5_clock_balance.rpt``::

    Gated branches at ss after all taps: from -20.9 to 33.9 ps off the mean
      round 1: 17 groups more than 10 ps off the aim, worst 69.8 ps
      round 4: 1 groups more than 10 ps off the aim, worst 19.5 ps
      input taps at ss: groups from -2.3 to 14.7 ps off the mean
      input taps at ff: groups from -21.1 to -0.3 ps off the mean
    Port registers of clk_core at ss: 337, from -2.2 to 15.2 ps off the mean
    Port registers of clk_core at ff: 337, from -21.3 to 21.7 ps off the mean
    Clock gates with a long output wire: 1 to x2, 1 to x3

The gated branches' rounds converged better than on T14 (worst 27.3 ps off the mean in
the last round, T14 57.0 ps); the input pin registers' taps are not branches of those
rounds, and the cause was not traced further. After the tree, placement parasitics: setup -19.2 ps at SS on one divider
path whose hold buffers the tree stage's hold repair put on a setup path, hold -0.4 ps
at FF.

Routing. No overflow at global route (M2 19.0%, M4 18.7%, M6 13.3%). After the route's
repair setup read +7.3 ps at SS and hold -54.8 ps at FF, both corners loaded. Detailed
routing ended with no marker. Extracted, both corners loaded: setup -37.9 ps at SS
(internal paths from ``u_reorder.beat_index_q[0]``), hold -57.0 ps at SS and -47.0 ps
at FF, the worst at FF now internal paths into the statistics, ``u_config_transfer``
and the divider rather than input pin registers. The stage took 4,685 s.

The ECO (8,496 s). The swap rounds took setup from -37.9 to +4.2 ps. The clock step split
no clock net and moved 47 port registers: 45 input pin registers, mostly link 0's, whose
taps came out 40.0 to 42.8 ps after the mean at SS (4 to 6 ps after it at FF) on the
routed parasitics, over the step's 40 ps, to leaf nets of the register tree or to other
input taps 12.6 to 14.6 ps off. So routed, the input groups lie about 30 ps later at SS
than the tree stage's placement estimate put them, and the RVT stages' effect shows as
a later SS arrival more than an earlier FF one. The slew repair (25% margin) found 87
pins over and changed 430 cells. 1,148 endpoints were on the hold lists (1,140 from FF,
8 more from SS; T14 949); they got 1,847 buffers, and 169 of them fewer than they needed
(135 none; T14 283 and 215). The guides step gave 8 nets guides. The incremental detailed
route again stopped twice at the start of its third iteration (DRT-1231 on a scan enable
net and on ``_23028_``), and the third try ended with one router marker. The wires step
found no open net. After the route setup read -92.5 ps, and 79 swaps took it to -8.7 ps.

==============================  ============  ============  ==============================
state, T16                      SS setup      FF hold       note
==============================  ============  ============  ==============================
global route, after repair      +7.3 ps       -54.8 ps      both corners loaded
detailed route, extracted       -37.9 ps      -47.0 ps      0 DRC markers, both corners
after the swaps, one corner     +4.2 ps       --            42 setup swaps
after the ECO's route           -92.5 ps      --            1,847 hold buffers, 430 cells
after the last swaps            -8.7 ps       -35.6 ps      TT hold -18.0 ps, SS -19.3 ps
==============================  ============  ============  ==============================

What binds. The worst hold endpoints at FF after the ECO (its report, one corner a
session) are link 0's ``pin_data_q[49]``, ``[50]``, ``[45]``, ``[25]`` and ``[32]``, from
-35.6 to -31.5 ps: all five are registers that the clock step had moved off their RVT
tap onto a leaf of the register tree. The setup miss is link 1's ``pin_valid_q``.

Sign-off on T16 (``signoff run signoff/hank_pdc.toml --record``, a whole run, 2,003 s of
checks) ends::

    OPEN  electrical   9 of 13 items passed
    OPEN  slack        35 of 42 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  routing      5 of 6 items passed
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL hank_pdc (not signed off): 25 passed; failed: routing; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Slack: setup -8.7 ps at SS on one endpoint, hold -35.6 ps at FF on 207 endpoints
(T14: 328), -18.0 ps at TT on 75 (117) and -19.3 ps at SS on 7 (5). At FF, 144 of the
misses are input pin registers of the links: the 42 that the clock step moved off
their taps, with the worst, and 102 others at -12.3 ps at worst (T14: -17.7 to -30.7 ps
by link); 48 are the statistics' internal paths (-26.1 ps), 9 the divider's remainder
(-8.2 ps). Routing fails on one M6 short between ``net16908`` and partition
``u_channel2`` at (400.392, 150.288) um, the marker that the ECO route's third try left;
it is not yet repaired. Electrical: 8 pins over the data slew limit at SS (387.2 ps at
scan enable pins of channel 3's distribution registers) and 5 at TT, more than T14's 4
at a 10% margin. Clocks, gate simulation, drc, lvs and IR pass.

The own scripts on T16 with R10's final netlist and database: scan shift, four-state
reset and cell shares pass (chains of at most 1,067, 4.8% SLVT, 94.6% of flops gated);
clock slew passes (71.1 ps at SS, 69.0 ps at FF; the tree sized one clock gate to x2 and one to x3);
flat timing fails (setup -23.3 ps at SS, hold -40.6 ps at FF in func and -24.1 ps in
shift). 19 drivers are without parasitics in the clock-slew and flat-timing sessions
(T14: 17, the unread AXI4-Lite inputs); the two more were not identified.

Next. Routed, the taps arrive about 30 ps later at SS than the tree stage's placement
estimate: the aim at placement should be about 20 ps before the mean, so that they land
near 10 ps after it, and the clock step should leave the input pin registers' taps
unless they pass sign-off's 44.4 ps. The M6 short wants its net's wires removed and
routed again as a scripted stage on the routed database.

Runs T17 and T18: closing ECO rounds on T16's routed result
-----------------------------------------------------------

The tree stage first. ``flow/cts_top.tcl`` was refactored after T16 (d509669: three loops
made procedures). With the flow of 3125b6a, the tree stage alone, run from T14's
placement on R10's views in a build folder of its own, wrote a ``5_cts.odb`` byte for
byte equal to T16's (``cmp``), and its ``5_cts.rpt`` and ``5_clock_balance.rpt`` equal
T16's (``diff``). The refactor changed nothing that the tree stage makes.

The closure stage (``make closure``, ``flow/closure_top.sh``, ``flow/README.rst``) is a
scripted ECO on the routed database: it takes the ECO's ``6_eco.odb`` and writes
``6_closure.odb``. T16's ECO result needed it for three things: the 45 input pin
registers that the ECO's clock step had moved off their RVT taps, the M6 short that the
ECO route left, and the slew and hold misses that the ECO's route brought.

T17 is the first round (flow of d029245) on a copy of T16's folder, run by hand with the
environment that make exports, since T16's stamps predate the refactored tree script.
The round took 9,969 s, most of it in two incremental detailed routes of about 75
minutes each on eight threads, each of which runs its first iterations over the whole
top. ``reports/6_closure.rpt``:

- 39 input pin registers of links 0 to 2 went back to the nearest input tap (within
  16.3 um); the other 6 of the 45 had been moved onto other input taps. ``net16908``
  lost its wires. Routed again on its own, the short came back at the same place (one
  marker), which led to the keep-outs of T18.
- Slew repair, at a 10% margin with ``scan_en`` free: 8 pins over before, 9 cells new or
  changed.
- Hold: 241 endpoints under 1 ps at FF (worst -25.8 ps, a statistics scan input), 37 at
  SS; one setup swap; 237 endpoints on the FF list and 2 more from SS; 140 buffers, while
  127 endpoints got none because one ``BUFx2`` before the endpoint took setup at SS under
  the 10 ps margin (17 statistics and divider endpoints with 20 to 45 ps of setup slack
  among them).
- The second route ended with no router marker, and the wires step found no open net.
  After 4 setup swaps: setup +0.1 ps at SS, hold -7.1 ps at SS, -14.7 ps at TT and
  -18.4 ps at FF (one corner a session).

Sign-off on T17 (``signoff run signoff/hank_pdc.toml --record -j 6``, whole):
::

    OPEN  electrical   9 of 13 items passed
    OPEN  slack        36 of 42 items passed
    PASS  clocks       16 of 16 items passed
    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row hank_pdc:routing: remove the row
    PASS  drc          3 of 3 items passed
    OPEN  mutants      1 of 2 items passed
    SIGNOFF FAIL hank_pdc (not signed off): 25 passed; failed: routing; open: mutants, slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Routing now passes: the one failure is the pending row that T16's short had needed,
which sign-off asks to remove (it is removed since). With the row gone, every failure of
T17 is on the pending list. Setup passes (+0.1 ps at SS, an input pin register of link
3). Hold misses by 18.4 ps at FF on 99 endpoints (347.6 ps in all; T16 -35.6 ps on 207),
14.7 ps at TT on 29 (T16 75) and 7.1 ps at SS on 2 (T16 7), the same in shift. The worst
are the statistics' and the divider's internal paths that the round could not buffer
before their endpoints (``held_sum_y_n[40]``, ``par_weight_x[3]``, ``par_weight_y[7]``),
then input pin registers of the links. Electrical: one pin over the data slew limit,
``place7292/A`` at 340.8 ps at SS and 323.5 ps at TT; the scan enable pins of channel 3's
distribution registers pass. Clocks (port registers within 44.4 ps of the mean at every
corner), gate simulation, drc, lvs and IR pass; mutants are unchanged (25 of 30).

The own scripts on T17 with R10's final netlist and database: scan shift, four-state
reset, cell shares and clock slew pass; flat timing fails (setup -17.4 ps at SS on 72
endpoints, input pin registers that sign-off times at +0.1 ps; hold -18.4 ps at FF on
239, -7.0 ps at SS on 2, -1.0 ps at SS in shift on 1), with 17 drivers without
parasitics (T16: 19).

T18 is the second round (flow of a4981ae, ``CLOSURE_START=2``) on T17's ``6_closure.odb``.
It puts each hold chain before the pin of its hold path with the most setup slack at SS
(``ECO_INSERT_POINT=margin``) and gives a router marker against a hardened block a
keep-out for the route. Its edits step found no register off its taps and no router
marker (T17's second route had left none), and its slew repair found the one pin over
(``place7292/A``, a ``BUFx12f`` in SLVT driven 104 um from a ``BUFx4f``) but changed no
cell. 123 endpoints were under 1 ps at FF and 2 at SS; 56 buffers went in, most of the
statistics' and divider's chains before an inner pin (for instance ``held_sum_y_n[40]``
of statistics 1: two buffers before ``_28714_/A``, setup at SS 25.3 ps before and 25.8 ps
after), while input pin registers whose path is one chain of buffers have the same setup
slack at every pin and again got none where one ``BUFx2`` took setup under 10 ps. Its
incremental route was running when this record was written.
