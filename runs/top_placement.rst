Top placement: scan chains, link timing and the ingress band
============================================================

The first placements of ``hank_pdc`` (runs T1 to T4 in the table of runs) settled the
top's chain count, the link ports' timing and three flow settings.

Chains. With the plan's 5 chains of its own, stitching stopped::

    chain 0 has 1828 flops, more than 1100

The top has 7,698 flops of its own against the plan's estimate of 4,840. It now has 8
chains (28 scan ports each way): seven of 1,074 or 1,075 flops on ``clk_core`` and one of
187 on ``clk_cfg``, since a chain never crosses clocks.

Link timing. T2 placed at -49.0 ps, all of it on the west links::

    Startpoint: s_axis_in3_tvalid (input port clocked by clk_core)
    Endpoint: g_link[3].u_ingress.s_tready$_SDFF_PN0_
                                 -49.0   slack (VIOLATED)

The source leaves 35% of the period, and ``tvalid`` ran through the accept logic into
``tready``, the pin stage's clock gate and the chirp tracking. ``stream_ingress`` now
puts every link input straight into a flop beside its pin and decides ``tready`` from
registered state, counting a beat that may arrive in the same cycle. T3 then failed on
the other side of the same flop (-97.6 ps on ``s_tready`` to ``s_axis_in3_tready``):
the placer had drawn link 3's flops 200 um east towards its partition, and 174 ps went on
one wire. T4 holds the ingress flops in a region over the 30 um west band during global
placement, and drops the region before repair, because repair buffers join no group and
the legalizer treats a region as a fence (the first try failed with DPL-0036 on 543
cells).

Flow. T2 also showed a tie cell shared by eight loads across the die (1,438 ps of slew)
and a scan-enable tree whose nets were marked dont_touch, so repair could not buffer
them (548 ps). The place stage now runs ``repair_tie_fanout``, and the tree is left to
repair. ``scan_out`` in func now has a nominal 100 ps outside budget, because outside
shift it only shows the chain tails, which end wherever their columns do (-41.6 ps at
444 ps).

====  ==========================================  ============  ============
run   change                                      placed WNS    placed TNS
====  ==========================================  ============  ============
T1    5 chains                                    stopped at the stitch
T2    8 chains                                    -49.0 ps      -186.9 ps
T3    pin flops, tie cells, scan-enable tree      -97.6 ps      -139.2 ps
T4    ingress region, ``scan_out`` budget         +0.1 ps       0
T5    T4 with the smaller partition of P4         +10.2 ps      0
====  ==========================================  ============  ============

Cells of T4 by unit (28,676 in all, partitions as macros): output reorder 5,637,
chirp statistics 3,754 each (15,016 for four), divider 2,165, distribution 1,823,
AXI4-Lite registers and read-out 1,085, egress 511, ingress 499 each, power control
230, command transfer 175. The statistics are half of the top: each has a squarer
and three wide sums that are held until the partition's verdict on the chirp. The
top is 2.05 times its planned 14,000 cells and 2.5% over the ceiling of 28,000.
Mapping the top with ABC's default script instead of the delay target gave the same
28,687 cells, so the size follows the RTL's content (held sums, the 256-bit gathers and
read word of the reorder, skids) and not the mapping.

Still open after T5: 79 slew violations (86 in T4) at the placement estimate, most on the distribution
registers of channel 3 at the far end of the row (up to 712 ps against 320 ps) and on
the scan-enable tree. They are left to the clock-tree and routing stages, which are not
built yet. With ``scan_en`` free under the flow's own constraints the top reads -773.5 ps
and the partition -570.2 ps. Those are shift paths timed at the functional period, which
sign-off times at the tester's 10 ns.
