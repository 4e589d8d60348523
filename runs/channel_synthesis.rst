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
OpenROAD-flow-scripts against the clock period, which maps for delay, with the same RTL.
It gave 43,648 cells (5,606 um2 with scan flops) and placed at +10.1 ps with no failing
endpoint. We keep that script for the partition. The top keeps Yosys's script.

============================  ==========  ==========  =============  ===============
run                           cells       flops       placed WNS     placed TNS
============================  ==========  ==========  =============  ===============
P1, Yosys ABC script          27,293      4,562       -187.7 ps      -55,514 ps
P2, ``abc_area.script``       43,648      4,646       +10.1 ps       0
============================  ==========  ==========  =============  ===============

Cells of P2 by unit: multiplier bank 20,568, adaptation loop 11,797, combining pass
3,233, apply sums 2,808, input FIFO 1,805, spectra store 1,306, coefficient store 1,053,
sequencer 624, parameter sets 165.

``MULTIPLIERS`` stays at 10, although 8 would come nearer the planned 24,000 cells. At 8
a bin needs 5 cycles, so the four channels give at most 800 combined bins per 1,000
cycles against the locked goal of 995, and at 14 the bank grows further. Only 10 is
built. The partition is 1.8 times its planned size and under its limit of 48,000 cells,
before clock-tree and hold buffers. The 105 x 158 um estimate of the plan becomes a core
of 118.4 x 177.1 um at 54% (die 122.7 x 181.4 um).

P1 ran on the working tree before the first RTL commit (``b874bb2``), and P2 on
``e774825``.
