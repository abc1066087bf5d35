===============================================================================
Top placement runs 6 and 7, clock tree leaves and routing
===============================================================================

1. Flow
=======

Both runs placed the frozen RTL (commit 9a3a012, 52,574 cells after
synthesis) with the views of the lane's second run (``build/lane2``)::

    make build/rxdec_top/4_cts.odb PNR_THREADS=8 \
      TOP_LANE_LEF=build/lane2/rxdec_lane.lef TOP_LANE_SLOW=build/lane2/rxdec_lane_SS.lib \
      TOP_LANE_FAST=build/lane2/rxdec_lane_FF.lib TOP_LANE_GDS=build/lane2/6_final.gds

With ``LANE_OUT=build/lane2`` these are the defaults. Every OpenROAD stage
used 8 threads. The stages up to global placement of run 6 ran while
``setup.tcl`` held one more procedure, which no stage called, and their
stamps were written again after it was taken out.

2. Floorplan
============

The number memory and the four window memories stood on the south edge of
the core, beside lane 0, and closed the west mouth of the south channel
(run 5: 134 of 142 overflowing gcells at x = 140 to 160 um, y below 16 um).
``top_floorplan.tcl`` now starts both level with the lanes (y = 15.12 um).
A global route with three congestion iterations on the placement of run 6,
before the tree, ended without overflow::

    [INFO GRT-0101] Running extra iterations to remove overflow.
    [INFO GRT-0102] Start extra iteration 1/3
    [INFO GRT-0102] Start extra iteration 2/3
    Total         10327409       1507562           14.60%             0 /  0 /  0

3. Placement repair and ``scan_en``
===================================

Run 6 placed at -252.7 ps in func at SS (TNS -229.7 ns) with 0.5% SLVT
cells. The flow SDC left ``scan_en`` free at the core period, and repair
spent every pass on the scan enable tree::

    [INFO RSZ-0094] Found 12403 endpoints with setup violations.
           0* | ... | -763.745 |   -13660.7 | -3424167.5 |  12403 | out_tdata\[57\]_reg/SE
    repair round 0: worst slack -763.7 to -288.9 ps
    repair round 1: worst slack -288.9 to -287.6 ps

The top's flow SDC now gives setup from ``scan_en`` and ``test_mode`` a
second cycle from placement on, as the flow scripts already did after the
tree (reason in the SDC and in the constraints document). The flow stages
now also hash the flow SDC, since a changed SDC had left every stage after
the floorplan up to date. Run 7 repaired::

    [INFO RSZ-0094] Found 1963 endpoints with setup violations.
    repair round 0: worst slack -207.7 to -39.0 ps
    repair round 1: worst slack -39.0 to -39.0 ps

The placed figures are compared in the next table (placement parasitics,
ideal clocks, SS, func SDC).

=========================== ============== ============== ==============
Figure                      Run 5          Run 6          Run 7
=========================== ============== ============== ==============
netlist                     31c3e98        9a3a012        9a3a012
func WNS (ps)               -133.0         -252.7         **-44.8**
func TNS (ns)               -41.8          -229.7         -0.12
cells                       58,753         57,626         57,676
SLVT cells                  3.6%           0.5%           1.5%
utilization                 58.9%          58.8%          58.8%
=========================== ============== ============== ==============

Run 7 misses the goal of -44 ps by 0.8 ps. Its two worst paths start at
``rst_n``, on the south edge at x = 232 um, and end at ``egress_hold_reg``
and ``port_rst_n_reg`` in the east column, 360 um away, with 444 ps of the
port's budget already spent. The same port also feeds the AXI4-Lite
readies in the north-west corner, about as far away the other way, so no
place on the south edge serves both. The next worst functional path is
-16.4 ps (``u_parse.next_slot`` into ``u_parse.hbuf``).

4. Clock tree leaves
====================

On the tree of run 5, 768 register clock pins were over 60 ps of slew at SS
(worst 220 ps). The worst leaves belonged to small gated groups whose
registers lie far apart (the commit registers, the dispatch data), which
the builder ended on leaves 100 to 150 um wide, or strung on a chain of
long-wire buffers, and some leaf buffers stood far from their sinks. The
lane gates (ICGx2) drove the lanes' clock pins (19.6 fF) at 200 ps.

The changes were tried on a copy of the placement of run 5, up to the point
where the tree is built, and judged by the slew at every register clock
pin at SS on placement parasitics. The next table gives the results.

==================================================== ====== ====== ====== ======
Tree                                                 worst  >60 ps >80 ps >100 ps
==================================================== ====== ====== ====== ======
as in run 5                                          492.9  669    487    289
clusters of 12 within 40 um                          224.0  669    487    282
clusters of 10 within 30 um, no cluster levels,      224.0  405    174    133
buffers every 60 um
the same, wide leaves split, lane clock pins         42.3   0      0      0
buffered
==================================================== ====== ====== ====== ======

``top_cts.tcl`` now builds the tree with the third setting, removes the
long-wire buffers on leaves, cuts each leaf that spans more than 50 um with
its driver into parts of at most 30 um, each behind a buffer at its centre
(a second cut at 80 and 60 um for the nets above them), and puts a buffer
beside each lane's clock pin.
