Partition synthesis: mapping script and MULTIPLIERS
===================================================

The first synthesis of ``hank_channel`` at ``MULTIPLIERS = 10`` (runs P1 and P2 in the
table of runs) decided two things: the ABC script of the partition and the multiplier
count.

P1 mapped with Yosys's own ABC script. It gave 27,293 cells (4,562 flops, 56 inferred
clock gates, 3,779 um2) and placed at -187.7 ps::

    worst slack max -187.7
    tns max -55514.4
    Startpoint: u_channel_sequencer.phase[1]$_SDFF_PP0_
    Endpoint: u_adaptation_loop.prior_minus_high[15]$_DFF_P_

The slot phase counter fans out to the operand selects of every multiplier, and the
mapped adders were slow chains. P2 maps with the ``abc_area.script`` of
OpenROAD-flow-scripts against the clock period, which maps for delay. It gave 43,648
cells (5,606 um2 with scan flops) and placed at +10.1 ps with no failing endpoint.

P1 ran on an earlier working tree of the RTL. On the committed RTL, whose multipliers
are Booth rows with a carry-save tree, Yosys's script (P4) placed the partition at
-32.8 ps with 27,399 cells, inside the -44 ps allowed at placement::

    worst slack max -32.8
    tns max -496.0
    Startpoint: u_adaptation_loop.smooth[0]$_DFF_P_
    Endpoint: u_multiplier_bank.g_shared[2].u_multiplier.operand_a[15]$_DFF_P_

We went back to Yosys's script for both levels, because it comes within 15% of the
planned 24,000 cells where the delay script took 1.8 times the plan. The worst paths
now run from the smoothing shift into the multiplier operands and through the 32-bit
rho sums, and are left to repair after the clock tree, with SLVT cells (0.3% used so far,
32% allowed) and an RTL change if repair cannot close them.

============================  ==========  ==========  =============  ===============
run                           cells       flops       placed WNS     placed TNS
============================  ==========  ==========  =============  ===============
P1, Yosys ABC script          27,293      4,562       -187.7 ps      -55,514 ps
P2, ``abc_area.script``       43,648      4,646       +10.1 ps       0
P4, Yosys ABC script          27,399      4,646       -32.8 ps       -496 ps
============================  ==========  ==========  =============  ===============

Cells of P2 by unit (the delay script): multiplier bank 20,568, adaptation loop 11,797, combining pass
3,233, apply sums 2,808, input FIFO 1,805, spectra store 1,306, coefficient store 1,053,
sequencer 624, parameter sets 165.

``MULTIPLIERS`` stays at 10, although 8 would come nearer the planned 24,000 cells. At 8
a bin needs 5 cycles, so the four channels give at most 800 combined bins per 1,000
cycles against the locked goal of 995, and at 14 the bank grows further. Only 10 is
built. Built at 10 and mapped by Yosys's script, the partition is 1.14 times its planned size
and well under its limit of 48,000 cells, before clock-tree and hold buffers. The 105 x
158 um estimate of the plan becomes a core of 110.4 x 166.3 um at 54% (die 114.8 x
170.6 um).

P1 ran on the working tree before the first RTL commit (``b874bb2``), P2 on ``e774825``
and P4 on the commit that the table of runs names.
