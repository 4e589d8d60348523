Partition clock tree and routing
================================

Run R1 took the partition from placement to a filled, routed database and GDS with the new
clock-tree, routing and final stages. It ran on the placement of P3 (the delay-mapped
netlist of 43,642 cells), before the partition went back to Yosys's mapping in P4, so its
figures show what the stages do and not the current netlist.

The tree has 626 buffers, and hold repair added 2,049 buffers after the tree and 698 after global routing. At SS the register insertion delay is 277.7 to 341.5 ps
(mean 306.8 ps), the six SRAM clocks arrive 26 to 52 ps ahead of the register mean, and
the worst clock slew is 83.3 ps against the SDC's 85 ps. Three things were needed for
that: a buffer beside the ``clk_core`` pin (the SDC's BUFx2 driving cell gave 149 ps on
the wire to the root), ``repair_clock_nets -max_wire_length 60`` (one 160 um level net
was over 85 ps), and a buffer of its own beside each SRAM clock pin (hung straight on the
tree, the SRAMs slowed the ungated registers by 30 to 40 ps).

Global routing had no overflow on any layer (M2 30.7%, M3 34.8%, M4 14.4%), so the
platform's layer adjustment was kept. Detailed routing ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

=============================  ===============  ===========  ==============  ==============
state                          SS setup (ps)    SS hold      FF setup        FF hold (ps)
=============================  ===============  ===========  ==============  ==============
after the tree                 -11.8            +16.9        +111.7          -2.3
global route, before repair    -34.0            +18.5        +92.4           -8.7
global route, after repair     +8.1             +25.2        +99.7           -7.2
detailed route, extracted      +11.2            +26.6        +113.0          -7.9
sign-off (timing, layout)      +1.8             +28.2        +117.6          -0.9
=============================  ===============  ===========  ==============  ==============

The last hold miss is ``scan_in[2]`` into ``weight_x_pin[0]/SI`` at FF. Every remaining
FF hold miss is an input port into its pin register, where the 0 ps minimum input delay
leaves little room and each hold buffer costs about four times at SS what it buys at FF.
Sign-off passed placement, macros, grid, routing, antenna, corners, parasitics, clocks,
electrical, constrained and exceptions on this database. Power and IR drop did not run:
synthesis splits the ports into single bits (``splitnets -ports``), and sign-off's
netlist then differs from the RTL's bus ports. DRC and LVS were not run.

A second run on the P4 placement built the tree at -21.1 ps (SS setup), and global-route
repair stopped at -30 ps with 118 failing endpoints, so it was stopped before detailed
routing. The paths are those of P4 (smoothing shift into the multiplier operands and
the rho sums), which now need an RTL change or SLVT repair.

Run R2 then took the current partition (P4, 27,399 cells) through the same stages to a
filled database and GDS, letting detailed routing start at -33.7 ps after global-route
repair, within 4% of the period. Global routing had no overflow (16.9% of the resources
used), detailed routing ended with no violation after its iterations (6,861, 897, 528,
7, 4, 0), and the antenna check found none. The tree has 622 buffers, a worst clock slew
of 69.9 ps at SS and a register insertion delay of 236.5 to 295.5 ps. With extracted
parasitics the flow reads -18.3 ps setup at SS (TNS -597 ps) and -5.5 ps hold at FF (TNS
-28 ps); the worst setup path still starts at the slot phase register
(``u_channel_sequencer.phase[1]`` into ``u_adaptation_loop.prior_minus_high``). Routing
took 71 minutes on four threads. Sign-off was not run on R2.

Run R3: RTL change, ECO stage and useful skew
---------------------------------------------

Sign-off on R2 (``signoff run`` on the whole configuration) passed every layout,
logic and constraint check that could read the netlist, and failed only on slack:
61 endpoints at -18.3 ps (setup, SS) and six at -2.7 ps (hold, FF, input pins). The
gate, power and IR checks could not run, because synthesis split the ports into
single bits. Two changes followed. The RTL gives the adaptation loop its own copy
of the phase counter and takes the smoothing shift from the parameter set a cycle
early (checked by an assertion), and synthesis keeps bus ports. The placed worst
slack went from -47.2 ps (first try, with the row select moved after the
shifters, which Yosys's resource sharing undid) to -0.5 ps.

=============================  ===============  ===========  ==============
state, R3                      SS setup (ps)    SS hold      FF hold (ps)
=============================  ===============  ===========  ==============
placed (ideal clocks)          -0.5             --           --
after the tree                 -13.5            +14.1        +4.9
global route, after repair     -29.0            +23.8        +1.8
detailed route, extracted      -13.8            +24.2        +1.2
=============================  ===============  ===========  ==============

The remaining misses all start at the adaptation loop's phase copy, whose clock
arrives 30 to 50 ps after the registers it feeds. The ECO stage answers that with
useful skew: the copy's clock pin moves to a tree net 15 ps earlier, after which the
sizing repair reached +3.2 ps with the resizer's estimates. Routing that change
failed four times in the same way: the detailed router stopped with

    [ERROR DRT-1231] Pin u_input_fifo.entry_data\[280\]$_DFF_P_/D does not have access point

on a sink of ``in_data_pin[24]``, a net whose driver the repair had resized. It
happened with the changed nets alone, with every net of the cells within 5 um, with
one site of padding round the new cells, and with every net of the cells on the
changed nets. A full reroute after the error ran 64 iterations and stayed at 358
violations, and a second ``pin_access`` on the routed database broke the connectivity
of untouched nets. The stage now swaps Vt only, which keeps every footprint and
wire, so that only the two clock nets of the moved pin are routed again.
That too stopped on the same pin, so the final stage now reads the routed database.

Sign-off on R3 (``signoff run signoff/hank_channel.toml --record``, figures in
``runs/signoff.csv``) passed every check but one: design, bench, coverage, mutants
(28 of 30 and 17 of 20), gate simulation, size, equivalence, RTL match, structure,
crossings, placement, macros, grid, routing, antenna, power (42.9 mW in the top's
workload), IR drop, DRC (44 of 216 windows drawn), LVS, corners, parasitics, clocks,
electrical, constraints and exceptions. Setup fails::

    fail setup/func/SS: -0.013835 ns (at least 0), u_channel_sequencer.loop_phase[1]$_SDFF_PP0_/QN
         to u_adaptation_loop.rho_im[16]$_DFF_P_/D; 15 of 9933 endpoints miss, by 0.1093 ns in all

Hold passes at every corner (+4.8 ps worst), and the bus ports let the gate, power
and IR checks read the netlist for the first time.

Run R4: useful skew before routing
----------------------------------

Since the routed database could not be rerouted in part, R4 applies the same useful
skew in the clock-tree stage, before anything is routed. ``useful_skew.tcl`` moved
four registers of the ungated tree 6 to 16 ps earlier (the phase copy's two bits, a
stage flag of the sequencer and an input FIFO pointer); registers behind a clock gate
are never moved, since the gate is their enable. A first try without that rule moved
two gated registers off their gate, and was stopped before routing.

=============================  ===============  ===========  ==============
state, R4                      SS setup (ps)    SS hold      FF hold (ps)
=============================  ===============  ===========  ==============
after the tree                 -6.6             +14.1        +0.1
global route, after repair     -13.2            +23.7        -6.6
detailed route, extracted      +0.9             +24.1        -7.3
sign-off                       -4.2             --           -0.3
=============================  ===============  ===========  ==============

Sign-off on R4 passed 26 checks and left only slack open (``SIGNOFF OPEN``)::

    fail setup/func/SS: -0.004174 ns, in_data[48] to in_data_pin[48]$_DFF_P_/D; 2 of 9933 endpoints miss
    fail hold/func/FF: -0.000329 ns, scan_in[2] to step_shift_pin[3]$_DFF_P_/SI; 1 of 9933 endpoints miss

Both are port paths, where the flow's extraction and sign-off's differ by several ps
(the flow read -7.3 ps of hold on ``par_weight_y`` inputs that sign-off passes). A
last ECO that swapped only Vt needed 17 hold buffers by the flow's parasitics, so it
would have rerouted and was stopped; R4's routed database is the final one.

Run R5: a Vt-swap ECO timed as sign-off times it
-----------------------------------------------

The gap between the flow's and sign-off's port slacks came from the constraints, not
from extraction: the flow's SPEF of R4 and sign-off's are equal line for line. The port
budgets count from the register nearest the mean clock arrival (``at_mean_arrival``),
and with SS and FF loaded in one session that register is the best compromise over
both corners, while sign-off picks one for each corner in a session of its own. Loaded
one corner at a time, the flow read R4 exactly as sign-off did (-4.17 ps at SS, -0.33
ps at FF).

The ECO stage (``flow/eco.sh`` running ``flow/eco.tcl``) now works that way. An FF
session lists the failing hold endpoints and the hold slack at every cell output, an
SS session makes cells on failing setup paths faster (R to L to SL) where their FF
hold slack is at least 10 ps, and makes one cell on each failing hold path slower
where its SS setup slack stays at least 15 ps. A swap keeps the footprint, pins and
wires, so nothing is rerouted and the extracted parasitics stay valid. Rounds go on
until FF shows no failing hold endpoint. ``repair_timing -sequence vt_swap`` crashed
in the global router's callback on the routed database, so the swaps are the stage's
own. On R4's routed database it took 110 s and ten swaps in one round:

==================================  ==============================  ====================
endpoint                            swap                            slack after (ps)
==================================  ==============================  ====================
``in_data_pin[48]`` (-4.17 ps)      hold buffer BUFx2 R to L        +4.07
``in_data_pin[44]`` (-0.39 ps)      hold buffer BUFx2 R to L        +7.57
three more input pins, one          hold buffers R to L, one phase  +5.7 to +8.6
phase-copy path (0.17 to 1.12 ps)   copy flop SDFHx1 R to L
``step_shift_pin[3]/SI`` (-0.33)    input buffer BUFx2 L to R       +2.17 (FF hold)
three parameter pins (0.3 to 0.7)   input buffers BUFx2 L to R      above +1
==================================  ==============================  ====================

The stage report (``reports/6_eco.rpt``) then reads setup +2.50 ps at SS, hold +13.84
ps at TT and +1.19 ps at FF. Sign-off on R5 (``signoff run signoff/hank_channel.toml
--record``) passed every check, ``SIGNOFF PASS hank_channel: 28 passed``, with setup
+2.5 ps, hold +1.2 ps and 42.8 mW. The hold margin at FF is thin. It is met as sign-off
measures it on this layout, and flat timing at the top, where hold inside a block can
read a few ps worse, has not yet been run on this partition.

Runs R6 to R8: assertions that wait for reset
---------------------------------------------

Gate simulation at the top runs the partition as its RTL, and its phase-copy assertion
fired from the random start before reset. The assertions of the sequencer, the
adaptation loop, the coefficient store and the SRAM wrappers now begin after the first
reset, and the stores and wrappers take the reset for it. The change is invisible to
logic, but it changed the order in which Yosys builds the netlist, and ABC then mapped
the partition differently (27,510 cells against 27,503), so the partition was built
again from synthesis. Even hiding the change from synthesis behind a define gave a
different netlist.

=====  ===============================  ==============  ==============  ===============
run    change                           SS setup (ps)   FF hold (ps)    port skew (ps)
=====  ===============================  ==============  ==============  ===============
R6     new netlist, as R5               +9.9            -10.9           --
R7     hold margin 20 ps at global      +8.4            -15.5           52.0 at SS
       route
R8     leaf nets of port registers      +2.6            -16.0           --
       balanced after the tree
=====  ===============================  ==============  ==============  ===============

Setup and hold are the ECO stage's one-corner figures, and R6's hold and R7's port skew
are sign-off's. On every run the misses are the same input-pin registers
(``out_hold_pin``, ``abort_pin``, ``enable_pin``, ``flush_pin``, a few scan inputs),
whose leaf of the clock tree arrives 35 to 52 ps after the mean, so their input paths
with a zero minimum budget miss hold at FF. The route stage's hold repair, with SS and
FF loaded, counts from another reference register and reads these paths 7 to 15 ps
better than sign-off; raising its margin from 10 to 20 ps (R7) did not reach them.
R8 moved each leaf net of port registers more than 20 ps from the mean at SS (two
leaves, to within 5 ps), but ``out_hold_pin``'s leaf was within 20 ps at the placement
estimate and came 33 ps late after routing, so R8 missed by the same amount, and it
was set aside (its change is not in the flow).

An ECO that moved the late port registers to a clock net nearer the mean and put hold
buffers before the rest was written and tried on R7. Its incremental detailed route
stopped after 14 minutes on a pin of an untouched net,

    [ERROR DRT-1231] Pin u_multiplier_bank.error_b\[3\]$_DFF_P_/D does not have access point

also when the router took the access points that the route stage had saved
(``detailed_route -no_pin_access``), after which it started from 441 violations. The
ECO stage therefore still swaps Vt only. R7 is the partition of record: its sign-off
fails slack (hold) and clocks (port skew of ``out_hold_pin``), and the top's runs T9 to
T11 use its views. The next partition run needs the pin registers' leaf held to the
mean at the tree stage with a tighter tolerance, or a hold margin that the route stage
measures one corner at a time.

R7's route stage ran on the route stage script before its top-only ``GRT_REPAIR =
slew`` mode was added. The partition's branch is unchanged, but its stamp now reads out
of date.

Run R9: ECO with clock splits and hold buffers
----------------------------------------------

R9 is R7's partition built again through placement, the tree and routing, because the
top's send-register region changed the global placement script that both levels share
(the region itself is the top's). Its placement is R7's (the DEF is identical), and the
routed result differs a little (setup -14.8 ps at SS before the ECO, against R7's
-16.2 ps).

The ECO stage now edits the routed database as well as swapping cells. Its first step
gives each clock net whose sinks see more than 82 ps at SS a second driver beside the
first, which takes the far half of the sinks, and moves port registers more than 30 ps
from the mean clock arrival to a clock net of their own branch nearer the mean. Its last
step puts ``BUFx2`` chains before the hold endpoints that swaps left, checking the
endpoint's setup slack at SS after each buffer. The changed nets lose their wires and
get guides from an incremental global route, and the detailed router then routes them
in a session of its own. A try that stops on a pin without access points (DRT-1231)
lists that pin's net, and the next try removes its wires too.

On R9 the first step split two nets and moved no register, since R9's port registers
lie within 30 ps of the mean::

    split clknet_0__23105_: 88.1 ps at SS, 8 of 16 sinks to clock_split_0
    split net5924: 87.0 ps at SS, 5 of 9 sinks to clock_split_1

The swaps mended two setup paths and four hold paths, and ten hold buffers went in::

    insert in_valid_pin$_DFF_P_/SI (FF hold -4.91 ps): 1 of 1 buffers, SS setup slack 44.7 -> 20.6 ps
    insert weight_x_pin[9]$_DFF_P_/D (FF hold -0.10 ps): 1 of 1 buffers, SS setup slack 36.3 -> 14.8 ps

The route step ran once after each edit, and neither try stopped on a pin without
access points. (On R7's database, in a trial of the same stage, the first try stopped
on ``u_multiplier_bank.error_b[3]``'s data pin, and the second, with that net's wires
removed as well, went on.) Each incremental detailed route took about 15 minutes on
eight threads and ended with no DRC marker. The stage report and sign-off agree:

=================================  ============  ============  ================
R9                                 SS setup      FF hold       port skew (SS)
=================================  ============  ============  ================
route stage, two corners loaded    -14.8 ps      -16.8 ps      --
after the ECO, one corner          +3.66 ps      +0.84 ps      --
sign-off                           +3.66 ps      +0.84 ps      35.3 ps
=================================  ============  ============  ================

Sign-off on R9 (``signoff run signoff/hank_channel.toml --record``) ends
``SIGNOFF PASS hank_channel: 27 passed``, with 43.2 mW and 0.42% of static drop on
each rail. The own clock-slew script reads 76.3 ps at SS (``clkbuf_4_5_0__08991_``),
against 88.8 ps on R7 before the splits. Scan shift passes on every chain (931 flops
at most), and the cell shares are 5.8% SLVT and 95.1% of the flops behind the
partition's own gates. Hold at FF is met by under 1 ps, on input-pin registers whose
setup at SS is also within 4 ps (``weight_x_pin[9]``: +3.66 ps setup, and the hold
buffers there cannot grow), so flat timing at the top, where hold inside a block can
read a few ps worse, may still miss there.


Run R10: a rebuild that repeats
-------------------------------

A rebuild of R9 from a clean checkout of its own flow did not give R9 again. Synthesis
matched to the byte, but the databases differed from global placement on, because the
scan stitching removed the scan outputs' tie cells in the order of a Python set of net
names, and that order changes with each process's hash seed. The freed slots then gave
later objects other places in the database, the route differed in detail, and the
rebuild's ECO ended at -1.27 ps of setup at SS where R9's read +3.66 ps.

R10 is the partition built with the flow of 164697c, which removes the tie cells in name
order (two seeds now give the same global placement database) and adds a round of holds
and swaps after the ECO's last incremental route. Its ECO split two clock nets (88.8 and
85.4 ps at SS), inserted 11 hold buffers, and routed each change with one DRT-1231 retry
(``error_operand_b[3]``). The incremental route left setup at -0.12 ps, and the new round
took it to +3.14 ps with four swaps. ``reports/6_eco.rpt``::

    == swaps after the route
    FF: 0 endpoints with hold slack under 1.0 ps
    SS: 4 setup swaps, worst setup -0.12 -> 3.14 ps

=================================  ============  ============  ================
R10                                SS setup      FF hold       port skew (SS)
=================================  ============  ============  ================
route stage, two corners loaded    -16.2 ps      -15.9 ps      --
after the ECO's route, one corner  -0.12 ps      --            --
after the ECO, one corner          +3.14 ps      +2.92 ps      --
sign-off                           +3.14 ps      +2.92 ps      34.6 ps
=================================  ============  ============  ================

Sign-off on R10 (``signoff run signoff/hank_channel.toml --record``) ends
``SIGNOFF PASS hank_channel: 27 passed``, with 43.2 mW and 0.42% of static drop. The own
scripts on its final database pass: clock slew 76.4 ps at SS and 71.5 ps at FF, scan
shift on every chain (931 flops at most), 5.8% SLVT and 95.1% of the flops gated. The
clock-slew script read the ECO's SPEF, which ``make signoff`` would take from the views.
Stage times on eight threads: route 2,266 s and eco about 4,600 s, of which the
incremental routes took most and about 30 minutes were a pause while the top's ECO
route had the machine. R10's views differ from R9's, so the top, which was built on
R9's, is out of date with it.

Run R11: R10's ECO again with the current scripts
-------------------------------------------------

R11 is ``make views LEVEL=hank_channel`` (flow of bb737b2, eight threads) in a copy of
R10's folder. The stages up to the route were up to date by their stamps, and the ECO,
final and views stages ran again, since the ECO scripts have changed since R10
(``eco.sh`` runs the guides and open-net steps, and ``eco.tcl`` has the closure stage's
settings, off here) and ``views.tcl`` now reports the early and late arrival at each
output. The ECO took 3,218 s while the top's closure round shared the machine. Compared
with ``cmp``, the ECO database, the final database, netlist, DEF and GDS, the LEF, the
netlist view and the SS, TT and FF Liberty views are byte for byte R10's. The ECO's SPEF
differs only in its date line, and the hand-off SDC only in the order of the two derate
lines of ``fakeram_256x64``, which ``write_sdc`` writes in either order. R10's results
therefore stand for the current partition flow. The views stage's new report gives the
least ratio of early to late arrival at an output as 0.9168 at SS, 0.9347 at TT and
0.9406 at FF, which the top's SDC uses (``flow/README.rst``, Hand-off views).

Run R12: the partition of the current RTL
-----------------------------------------

R12 is ``make views LEVEL=hank_channel`` from an empty build folder on the RTL of 499dc01
(eight threads), with the hold stage of 5f914ca (``flow/holds.sh``) added after the ECO.
The partition's RTL changed in two places since R10: the sequencer holds a read of an
entry while a pass 1 token of the same bin is in stages A to D, and each SRAM wrapper
gates ``ce_in`` with ``scan_en`` after its enable flop. Synthesis gave 27,673 cells
(R9: 27,555), and the floorplan a die of 114.912 x 170.64 um.

The ECO left eight parameter inputs (``weight_x_pin`` and ``weight_y_pin``) short of hold
at FF, to -3.37 ps. Each had 31 to 38 ps of setup at SS, and the ECO's RVT buffer cost
about 26 ps of it, so the insert took every buffer out again for leaving less than its
10 ps setup margin (``insert weight_x_pin[8]$_DFF_P_/D (FF hold -3.37 ps): 0 of 1
buffers``). The hold stage runs the same insert with the flavour mode of the top's
closure, which starts a chain with the faster flavours: nine SLVT buffers went in, the
route ended with no marker, and one endpoint stayed under 1.0 ps (``weight_y_pin[1]``,
+0.60 ps at FF).

=================================  ============  ============
stage                              setup, SS     hold, FF
=================================  ============  ============
route                              -24.5 ps      -8.0 ps
ECO                                +3.32 ps      -3.37 ps
hold stage                         +4.40 ps      +0.60 ps
=================================  ============  ============

Stage times on eight threads, with helpers' builds and the top's early placements
sharing the machine: route 3,931 s, ECO 6,542 s (its incremental routes stopped on
DRT-1231 and were tried again), hold stage 2,752 s, final 29 s and views 220 s. The own
scripts on the final database pass: scan shift on every chain (931 flops at most) with
``ce_in`` of all six SRAMs low at each of 1,003 shift edges, no unknown control output
after reset in the RTL or the netlist, 3.7% SLVT, 95.1% of the flops behind the
partition's own gates, and clock slew 62.2 ps at SS and 54.3 ps at FF (with the views'
SPEF).

Sign-off on R12 (``signoff run signoff/hank_channel.toml --record``) ends ``SIGNOFF PASS
hank_channel: 27 passed``, with setup +4.40 ps at SS, hold +0.60 ps at FF, 42.96 mW, a
static drop of 0.42% on VDD and 0.40% on VSS, port registers within 36.0 ps of the mean
clock arrival, 29 of 30 mutants caught in the 'all' draw and 16 of 20 in the control
draw. The new control survivor 100 is a wrapper's ``scan_en`` gate, which the bench
cannot reach and the own proofs refute (``tb/README.rst``). R12's views differ from
R10's, so every top up to T33 is out of date with it.

R12 built again from an empty build folder
------------------------------------------

The build folder that held R12 and T35 was lost with the machine. ``make views
LEVEL=hank_channel`` from an empty folder on the tree of b4c39c3 (eight threads; the
partition's inputs are those of 25d1eb3, whose change is to the top's ECO script alone)
took synthesis 36 s, floorplan to placement 200 s, tree 226 s, route 4,285 s, ECO 6,798
s (three detailed-route tries, the first two stopped by DRT-1231 on ``net6576`` and
``in_data_pin[40]``), hold stage 2,371 s, final 29 s and views 245 s. Each stage's report
reads as R12's:

=================================  ============  ============
stage                              setup, SS     hold, FF
=================================  ============  ============
route                              -24.5 ps      -8.0 ps
ECO                                +3.32 ps      -3.37 ps
hold stage                         +4.40 ps      +0.60 ps
=================================  ============  ============

R12's databases were lost with the folder, so no file was compared byte for byte. Sign-off
on the rebuilt partition, a run without ``--record`` (``signoff run
signoff/hank_channel.toml``), ends ``SIGNOFF PASS hank_channel: 28 passed``, and its
record check, which allows 2%, passes 15 of 15 items. Each of the thirteen figures that
the run prints equals the one that R12 recorded in ``runs/signoff.csv`` to the digits
printed (27,667 cells, 42.963 mW, setup +4.397 ps, hold +0.601 ps, 20,082 timed
endpoints, 196,350 um of wire and the rest). The top's runs from T36 on place this
partition.

R12 built a third and a fourth time
-----------------------------------

Both builds are ``make views LEVEL=hank_channel`` from an empty build folder on eight
threads, after the machine and its build folder were lost again. The third, with the flow
of aa0a228, took synthesis 42 s, tree 237 s and route 3,582 s; its route report reads as
R12's, and its folder was lost during its ECO. The fourth, with the flow of a19db23 (the
partition's inputs are those of 25d1eb3), took synthesis 32 s, floorplan to placement 257
s, tree 255 s, route 4,414 s, ECO 8,027 s (three detailed-route tries, the first two
stopped by DRT-1231 on ``u_input_fifo.entry_radius[1]$_DFF_P_/SI`` and
``u_input_fifo.entry_data[424]$_DFF_P_/D``, other pins than in the second build), hold
stage 3,105 s, final 32 s and views 313 s, beside the top's placement, a mutant run and a
CI run. Each stage's report reads as R12's: route -24.5 ps of setup at SS and -8.0 ps of
hold at FF, ECO +3.32 ps and -3.37 ps, hold stage +4.40 ps and +0.60 ps. No file was
compared byte for byte, since the earlier builds' files are gone, and sign-off was not run
on this build. Its final outputs and views are packed in ``checkpoints/`` (``pack-final``).
