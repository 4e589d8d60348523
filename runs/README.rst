Runs
====

One row a run that decided something. Slack is at SS in func with 5% OCV and 27 ps of
setup uncertainty, at the placement estimate (ideal clocks) up to T5. Routed runs are
timed with extracted parasitics, R1, R3 and T6 by sign-off and R2 by the flow; hold is
the worst over the corners. Overflow and DRC need routing (--).

=====  =========  ============  ==============  =========  ============  ======  ========  =====  ================  ========================
run    commit     level         stage reached   WNS (ps)   TNS (ps)      hold    overflow  DRC    cells, util       record
=====  =========  ============  ==============  =========  ============  ======  ========  =====  ================  ========================
M1     20d8a4e    model         review cases    --         --            --      --        --     --                ``model_review_cases.rst``
P1     (tree)     hank_channel  placed          -187.7     -55,514       --      --        --     27,293, 53.4%     ``channel_synthesis.rst``
P2     e774825    hank_channel  placed          +10.1      0             --      --        --     43,648, 54.4%     ``channel_synthesis.rst``
T1     e74f314    hank_pdc      scan stitch     --         --            --      --        --     28,730            ``top_placement.rst``
T2     e774825    hank_pdc      placed          -49.0      -186.9        --      --        --     28,730, 72.5%     ``top_placement.rst``
T3     (tree)     hank_pdc      placed          -97.6      -139.2        --      --        --     28,687, 72.5%     ``top_placement.rst``
T4     e81fae9    hank_pdc      placed          +0.1       0             --      --        --     28,687, 72.5%     ``top_placement.rst``
P3     e81fae9    hank_channel  placed          +10.1      0             --      --        --     43,648, 54.4%     ``channel_synthesis.rst``
P4     d4e7f64    hank_channel  placed          -32.8      -496          --      --        --     27,399, 54.7%     ``channel_synthesis.rst``
T5     d4e7f64    hank_pdc      placed          +10.2      0             --      --        --     28,687, 71.8%     ``top_placement.rst``
R1     b7228c7    hank_channel  routed, GDS     +1.8       0             -0.9    0         0      43,642 of P3     ``channel_route.rst``
R2     13e18e5    hank_channel  routed, GDS     -18.3      -597          -5.5    0         0      27,399 of P4     ``channel_route.rst``
R3     c93d32b    hank_channel  routed, GDS     -13.8      -109          +4.8    0         0      27,503, 53.5%    ``channel_route.rst``
R4     0b1e110    hank_channel  routed, GDS     -4.2       -4.6          -0.3    0         0      27,503, 53.5%    ``channel_route.rst``
T6     9dd82d1    hank_pdc      routed, GDS     -182.2     -7,401        -46.3   0         0      28,687, 71.5%    ``top_route.rst``
R5     (tree)     hank_channel  ECO, GDS        +2.5       0             +1.2    0         0      27,503, 53.5%    ``channel_route.rst``
T7     (tree)     hank_pdc      ECO, GDS        -54.2      -415          -98.1   0         0      26,027, 72.5%    ``top_route.rst``
R6     (tree)     hank_channel  ECO, GDS        +9.9       0             -10.9   0         0      27,510           ``channel_route.rst``
R7     (tree)     hank_channel  ECO, GDS        +8.4       0             -15.5   0         0      27,555, 54.8%    ``channel_route.rst``
R8     (tree)     hank_channel  ECO             +2.6       0             -16.0   0         0      27,555           ``channel_route.rst``
T8     (tree)     hank_pdc      clock tree      --         --            --      --        --     25,951           ``top_route.rst``
T9     f34c002    hank_pdc      global route    -113.9     -1,651        --      0         --     25,951           ``top_route.rst``
T10    abb9d43    hank_pdc      ECO, GDS        -131.3     -806          -34.1   0         0      25,951, 71.7%    ``top_route.rst``
R9     061dbf4    hank_channel  ECO, GDS        +3.7       0             +0.8    0         0      27,555, 54.8%    ``channel_route.rst``
T12    061dbf4    hank_pdc      ECO, GDS        -32.0      -32.0         -50.2   0         0      25,945, 72.3%    ``top_route.rst``
T13    c6858e4    hank_pdc      ECO, GDS        -163.9     -812.5        -20.8   0         0      25,945           ``top_route.rst``
R10    164697c    hank_channel  ECO, GDS        +3.1       0             +2.9    0         0      27,555, 54.8%    ``channel_route.rst``
T14    391b94f    hank_pdc      ECO, GDS        -6.4       -24.6         -30.7   0         0      25,945           ``top_route.rst``
T16    24b3b8d    hank_pdc      ECO, GDS        -8.7       -8.7          -35.6   0         0      25,945           ``top_route.rst``
T17    d029245    hank_pdc      closure, GDS    +0.1       0             -18.4   0         0      25,945           ``top_route.rst``
T18    a4981ae    hank_pdc      closure, GDS    -6.2       -36.2         -7.2    0         0      25,945           ``top_route.rst``
T19    98d8957    hank_pdc      closure, GDS    +2.4       0             -8.1    0         0      25,945           ``top_route.rst``
T20    6e507f0    hank_pdc      closure, GDS    -0.5       -0.5          -0.2    0         0      25,945           ``top_route.rst``
T21    05fdd3c    hank_pdc      closure, GDS    +2.4       0             +1.0    0         0      25,945           ``top_route.rst``
T22    bb737b2    hank_pdc      closure, GDS    +3.1       0             -11.7   0         0      25,945           ``top_route.rst``
R11    bb737b2    hank_channel  ECO, GDS        +3.1       0             +2.9    0         0      27,555, 54.8%    ``channel_route.rst``
T23    d63202a    hank_pdc      closure, GDS    +3.3       0             -5.8    0         0      25,945           ``top_route.rst``
T24    b4c3bc3    hank_pdc      closure, GDS    +2.4       0             -9.3    0         0      25,945           ``top_route.rst``
T25    fb49e5b    hank_pdc      closure, GDS    +3.0       0             +0.1    0         0      25,945           ``top_route.rst``
T26    cd46a49    hank_pdc      closure, GDS    +3.0       0             +0.1    0         0      25,945           ``top_route.rst``
T28    (tree)     hank_pdc      windows, GDS    -6.8       -6.8          -1.4    0         0      25,945           ``top_route.rst``
T30    (tree)     hank_pdc      windows, GDS    +2.7       0             +0.3    0         0      25,945           ``top_route.rst``
T31    (tree)     hank_pdc      windows, GDS    +2.7       0             +0.3    0         0      25,945           ``top_route.rst``
T32    (tree)     hank_pdc      windows, GDS    +3.0       0             +0.3    0         0      25,945           ``top_route.rst``
T33    (tree)     hank_pdc      windows, GDS    +2.6       0             +0.9    0         0      25,945           ``top_route.rst``
R12    5f914ca    hank_channel  holds, GDS      +4.4       0             +0.6    0         0      27,667, 57.6%    ``channel_route.rst``
T34    5f914ca    hank_pdc      clock tree      -32.8      -46.8         +3.9    --        --     27,078, 71.8%    ``top_route.rst``
T35    872e6a6    hank_pdc      ECO             -5.3       --            -40.4   0         0      27,078, 71.8%    ``top_route.rst``
T36    25d1eb3    hank_pdc      clock tree      +5.9       0             +0.9    --        --     27,078, 71.8%    ``top_route.rst``
T37    aa0a228    hank_pdc      placed          --         --            --      --        --     27,078, 71.5%    ``top_route.rst``
T38    a19db23    hank_pdc      clock tree      +5.9       0             +0.9    --        --     27,078, 71.5%    ``top_route.rst``
=====  =========  ============  ==============  =========  ============  ======  ========  =====  ================  ========================

Cells are those of the synthesized netlist (the top's own, partitions as macros).
Utilization counts standard cells, taps and macros over the core, and the top's counts
the four partitions as macros. P1 and T3 ran on working trees between commits. Each top run placed the
partitions' views of its day, and T5 is the first with P4's smaller partition.

The pictures ``hank_channel_placed.png`` and ``hank_pdc_placed.png`` come from P4 and T5,
``hank_channel_routed.png`` and ``hank_pdc_routed.png`` from the final databases of R10
and T33, by ``make picture LEVEL=... STAGE=...`` (``scripts/layout_picture.py``): flops
are coloured by unit, other cells are grey and the SRAMs and partitions dark grey. T6
placed the partition of R2 and ran on the tree of 9dd82d1 with the partition's views
written by that commit's ``views.tcl``. R3's ECO attempts are in ``channel_route.rst``;
its final database is the routed one. R4 ran on the tree of 0b1e110, with useful skew
in the clock-tree stage. R5 is R4's routed database after the Vt-swap ECO stage, run on
the working tree that became the commit recording it. T7 ran on the tree of 17588c1 with
the ECO fix of the commit after it, on R5's views, and its hold is the worst over the
corners by sign-off.

R6 to R8 are partitions built from the RTL whose assertions wait for the first reset,
on the working trees before 5421188 (R6), 9d9df3a (R7, with the route stage's 20 ps hold
margin) and after it (R8, with leaf balancing that was then set aside). R6's hold is
sign-off's, R7's figures are sign-off's, and R8's the ECO stage's. R7 is the partition of
record until R9. T8 stopped after the tree (an experiment on R5's views), T9 was stopped in
detailed routing for T10, and T9 and T10 ran on R7's views. T10's slack is sign-off's.
R9 ran on the flow of the commit that adds its row, and its figures are sign-off's
(``SIGNOFF PASS``). It was the partition of record until R10. T12 ran on the same flow, with the
top's ECO limited to swaps by the commit that records it, and on R9's views. Its slack is
sign-off's. T12 is the top's last whole sign-off run. T13 ran on the flow of c6858e4 from
T12's placement and on R9's views, with a round of swaps after its ECO's route that the
running ECO read from the script file (``top_route.rst``). Its figures are from sign-off's
slack, clocks and electrical checks alone (``--only``), not a sign-off.

A rebuild of R9's partition from a clean checkout of the same flow gave other databases
from global placement on, because the scan stitching removed the scan outputs' tie cells
in the order of a Python set, which changes with each process. Its ECO ended at -1.27 ps
of setup at SS, where R9's read +3.66 ps, and the rebuild was stopped in the top's tree.
164697c removes them in name order, and two hash seeds then give the same database.
R10 is the partition built with that flow, and its figures are sign-off's (``SIGNOFF
PASS``). It is the partition of record from then on; the top's runs up to T13 placed R9.
T14 ran on the flow of 391b94f from the top's floorplan, on R10's views; its figures are
sign-off's, from a whole run (``top_route.rst``).
T16 ran on the flow of 24b3b8d from T14's placement, on R10's views; its figures are
sign-off's, from a whole run. T15, the first try of the input pin register taps (the
flow of 48ea727), was stopped in its route for T16 and has no row (``top_route.rst``,
Run T16).
T17 is T16's ECO result with the first round of the closure stage (flow of d029245),
run by hand in a copy of T16's folder with the environment that make exports, and then
its final and views stages; its figures are sign-off's, from a whole run. The tree
stage of 3125b6a, run alone from T14's placement, wrote T16's ``5_cts.odb`` byte for
byte (``top_route.rst``, Runs T17 and T18). T18 is T17's closure database with the
second round of the closure stage of a4981ae (``CLOSURE_START=2``), its final and views
stages then run the same way; its figures are sign-off's, from a whole run
(``SIGNOFF OPEN``). T19 is T18's closure database with the third round of 98d8957
(``CLOSURE_START=3``), run the same way; its figures are sign-off's, from a whole run.
T20 is T19's with the fourth round of 26d5248, whose swaps after the route stopped on a
cell lookup and were run again by hand with 6e507f0; its figures are sign-off's, from a
whole run (``top_route.rst``, Runs T19 and T20). T21 is T20's with the fifth round of
05fdd3c, run the same way; its figures are sign-off's, from a whole run and a run of the
slack check alone after its stale pending row was removed (``top_route.rst``, Run T21).
T22 and T23 are T21's closure database with the sixth round (bb737b2) and T22's with the
seventh (d63202a), both with the top's SDC derating early delays through the partition's
views, run the same way; their figures are from sign-off's slack check alone
(``top_route.rst``, Runs T22 and T23). R11 is ``make views LEVEL=hank_channel`` with the
flow of bb737b2 in a copy of R10's folder: its ECO, final and views stages ran again,
and their databases, netlist, GDS, LEF and Liberty views are byte for byte R10's
(``channel_route.rst``, Run R11), so its figures are R10's. T24 is T23's with the eighth round
(b4c3bc3), whose last-round hold guard buffered 270 more endpoints of paths from the
partitions, run the same way; its figures are sign-off's, from a whole run
(``top_route.rst``, Run T24). T25 is T24's with the ninth round (fb49e5b), whose guard counts a
partition output net's wire delay as unsure, run the same way; its figures are sign-off's,
from a whole run (``top_route.rst``, Run T25). ``make signoff`` in a clean clone of 98b8bf1,
with an empty build folder, rebuilt the partition byte for byte as R10 (``cmp`` of the
synthesized netlist, the placed, clock-tree, routed and ECO databases, the final netlist
and GDS, the LEF and the SS and FF Liberty views), and then the top's synthesized netlist,
floorplan, grid, placed, clock-tree and routed databases byte for byte as T14's and
T16's (the routed SPEF differs only in its date line); its ECO was ended by the stop of
that session. T26 is T25's closure database with the ninth round's swaps after its route
run again with the setup guard of cd46a49 for paths launched by a partition, then the
final and views stages, the same way; its figures are sign-off's, from a whole run
(``top_route.rst``, Run T26). T28 to T31 are the window stage on T26's database, run
the same way in a worktree of 1e2f18c that held the stage's scripts before they were
committed: T28, T29 (not a row: its balance alone, no sign-off) and T30 ran the steps
committed at 8e14e15, and T31 ran the balance of 23174f6 again on T30; their figures
are sign-off's, from whole runs (``top_route.rst``, Runs T28 to T30). T32 is T31 with the
window stage's endpoint-register phase (``WINDOW_START = registers``), run the same way
in a worktree of 773ba52 holding that phase before it was committed at 92611a4, without
the holds step's list and the second trim that joined the phase after it; its figures
are sign-off's, from a whole run (``top_route.rst``, Runs T32 and T33). T33 is T32 with
that phase again as completed after 92611a4 (the holds step's list and the trim), run
the same way; its figures are sign-off's, from a whole run. T36 is ``make views LEVEL=hank_pdc``
from its synthesis on the flow of 25d1eb3, on R12 built a second time, after T35's
folder was lost with the machine; its figures are the tree stage's report, with
placement parasitics (``top_route.rst``, Run T36). T37 is ``make place LEVEL=hank_pdc`` on the flow of
aa0a228, lost with the machine before its tree; T38 is ``make views LEVEL=hank_pdc`` on
the flow of a19db23, on R12 built a fourth time, and its figures are those of the last
stage it reached (``top_route.rst``, Runs T37 and T38).

R12 and T34 are the two levels built from the current RTL, which differs from that of
R10 and T33 by the mends of 499dc01 and 659a60f. R12 is ``make views LEVEL=hank_channel``
from an empty build folder with the hold stage after the ECO; its figures are sign-off's,
from a whole run. T34 is ``make views LEVEL=hank_pdc`` on R12's views, still running
when this table was last written; its slack is the tree stage's report with placement
parasitics, whose worst path is a reset pin's bound to a link's ``tready``.

``ir_hank_pdc_vdd.png`` and ``ir_hank_channel_vdd.png`` are the VDD maps of static IR
drop at full load, from ``scripts/power_ratios.py`` on the final netlists of T12 and R9
with their SPEF, drawn by ``scripts/ir_picture.py``. The worst drop is 3.50 mV (0.50%
of 0.7 V) at the top, fed from the bumps, and 2.94 mV (0.42%) in the partition.
The partitions are blank in the top's map, since each has its own. T7's grid gave
9.43 mV at the top in the same script, and T10's 3.86 mV.
