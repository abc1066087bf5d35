===============================================================================
Top placement, first runs
===============================================================================

1. Run
======

The top was placed by ``make top-place`` on its floorplan (see the top
floorplan record) with the same stage scripts as the lane: global
placement, the stitch of eight chains, port buffers, repair rounds, SLVT
recovery and detailed placement, at 8 threads. The lanes were black boxes
with no Liberty view, so no path into or out of a lane was timed. Run 1
used the first top netlist (49,268 cells). Run 2 used the netlist of a
later synthesis (52,096 cells) on the same floorplan, since the lane
abstract had not changed.

2. Scan chains
==============

Each chain k runs from ``scan_in[k]`` through an eighth of the top's flops,
taken from west to east, into ``scan_in[k % 2]`` of lane k / 2, whose own
chain reaches ``scan_out[k]`` as the RTL connects it. The first run ordered
each share in bands 1.08 um high, and chain 6, whose share spans the lane
columns, took 15.6 mm of wire. Bands
sized to the spread of each half share (sqrt(3 W H / n)) cut it to 6.8 mm,
and the eight segments from 37.2 to 26.7 mm. The segments are 1,234 flops
long in run 1 (1,228 for chain 7) and 1,204 in run 2, so each top segment
passes its input true, and
the lane's chain decides the polarity at ``scan_out``.

3. Results
==========

The placed figures are given in the next table. WNS and TNS are read with
the flow SDC, which leaves ``scan_en`` free, and again with
``constraints/rxdec_top_func.sdc``, which holds it low. Utilization counts
the lanes as macros. Run 1 was made twice from the floorplan on and gave the
same figures both times.

=============================== =============== ===============
Figure                          Run 1           Run 2
=============================== =============== ===============
placed cells                    57,456          58,428
scan flops                      9,866           9,632
setup WNS at SS                 -803.6 ps       -106.9 ps
setup TNS at SS                 -2,599.9 ns     -540.2 ns
setup WNS at SS, func SDC       -803.6 ps       -106.9 ps
setup TNS at SS, func SDC       -473.2 ns       -108.3 ns
setup WNS at FF                 -745.6 ps       10.8 ps
hold WNS at FF (ideal clocks)   -11.1 ps        -11.9 ps
SLVT cells                      4.5%            6.8%
cell area                       8,153.3 um2     8,263.1 um2
utilization                     58.7%           58.8%
=============================== =============== ===============

Repair stalled in both runs. Run 2 logged::

    repair round 0: worst slack -352.6 to -104.2 ps
    repair round 1: worst slack -104.2 to -100.9 ps
    repair round 2: worst slack -100.9 to -99.1 ps
    repair round 3: worst slack -99.1 to -99.1 ps
    SLVT recovery: 0 of 269 candidates to LVT

``scripts/check_floorplan.tcl`` passed on the run 1 database (macros,
keep-outs, strip, channels, pin edges, layers and the eight chains). It was
not run on the run 2 database.

3.1 Run 3
---------

Run 3 placed the netlist after three rounds of RTL timing work (registered
ingress decisions, a circular parser buffer, replay arithmetic split over
its spare cycles), the top's delay-rebalancing ABC script, the staging
cleared from a registered reset and a reset copy beside the merge. It was
made with ``make synth-top top-place`` on commit f40b408 and logged::

    repair round 0: worst slack -400.8 to -125.8 ps
    repair round 1: worst slack -125.8 to -66.2 ps
    repair round 2: worst slack -66.2 to -63.4 ps
    repair round 3: worst slack -63.4 to -62.4 ps
    SLVT recovery: 0 of 593 candidates to LVT

The figures after detailed placement are given in the next table.

=============================== ===============
Figure                          Run 3
=============================== ===============
placed cells                    57,958
scan flops                      9,633
setup WNS at SS                 -60.9 ps
setup TNS at SS                 -207.9 ns
setup WNS at SS, func SDC       -58.1 ps
setup TNS at SS, func SDC       -12.0 ns
setup WNS at FF                 56.4 ps
hold WNS at FF (ideal clocks)   -11.5 ps
SLVT cells                      8.2%
cell area                       8,188.3 um2
utilization                     58.7%
=============================== ===============

The worst path with the flow SDC starts at ``scan_en``, which that SDC
leaves free, and ends in the merge's beat queue. In the functional mode the
top misses the goal of -44 ps by 14 ps, with TNS of -12 ns. Paths into and
out of the lanes are still untimed, because the lane's Liberty view was not
read by this run.

The worst functional paths of run 3 are listed below. They are the next
RTL work: the header AES's last round into ``hp_result`` (one more cycle
fits in the verdict margin of 4 cycles), its key load from ``fm_hpkey``,
and ``rst_n`` into the AXI4-Lite slave's handshake, command and read data
flops, whose fanout a read-data register without reset would cut::

    -58.1 fm_hpkey[11]_reg         -> hp_result[47]_reg
    -56.5 u_hp_aes.phase_b_reg     -> hp_result[124]_reg
    -55.0 hp_start_reg             -> u_hp_aes.round_key[127]_reg
    -53.7 u_parse.next_slot[0]_reg -> u_parse.seg_left[1]_reg
    -36.9 rst_n                    -> s_axil_wready_reg
    -16.8 rst_n                    -> cmd_flow[5]_reg

3.2 Run 4
---------

Run 4 placed the netlist of commit 31c3e98 (the fourth round of RTL timing
work: the header AES's key load in a cycle of its own, the parser's
decisions in parallel, AXI4-Lite data registers without reset; 52,080 cells
and +60.9 ps in synthesis) with ``make synth-top top-place`` at 8 threads.
Three things changed besides the RTL. The chains are now stitched by clock
gate (``scan_stitch.tcl``). The lane's Liberty views are read
(``build/lane_r1``, copies of the first routed lane's views), so that paths
into and out of the lanes are timed for the first time. Before the tree,
each lane clock pin gets a latency of -276 ps, the mean clock tree path of
the lane's slow view, because the clock tree hangs each lane's gate early by
that much (``model_block_clocks`` in ``setup.tcl``). The repair logged::

    repair round 0: worst slack -335.5 to -130.9 ps
    repair round 1: worst slack -130.9 to -79.8 ps
    repair round 2: worst slack -79.8 to -79.8 ps
    SLVT recovery: 0 of 206 candidates to LVT

=============================== ===============
Figure                          Run 4
=============================== ===============
placed cells                    58,770
setup WNS at SS, func SDC       -147.2 ps
setup TNS at SS, func SDC       -35.5 ns
setup WNS at FF                 41.3 ps
hold WNS at FF (ideal clocks)   -290.9 ps
SLVT cells                      2.1%
cell area                       8,279.7 um2
utilization                     58.8%
=============================== ===============

The top misses the goal of -44 ps by 103 ps. Repair stopped at -79.8 ps and
detailed placement lost the rest. The failing endpoints of the functional
mode are grouped in the next table (count, worst ps), as read from
``3_place.odb`` with ``constraints/rxdec_top_func.sdc``.

=============================== ====== ========
Endpoints                       Count  Worst
=============================== ====== ========
``u_merge``                     290    -147.2
clock gate enables              9      -118.8
``u_dispatch``                  68     -111.6
``hp_result``                   120    -102.7
``lane_clock_enable``           3      -90.1
``hp_block``                    119    -70.6
``out_tdata``                   94     -65.4
``pay_data``                    114    -64.8
``u_parse``                     213    -63.4
=============================== ====== ========

The worst path runs from a flop that synthesis left unnamed (``_91631_``)
through an inverter and a fanout tree of six buffers into
``u_merge.metadata``. The hold figure at FF is read with the
lane latency in force and ideal clocks, and is not a hold result. Run 3's
placement timed no lane path, so the two runs are not comparable at the
lanes' edges.

3.3 Run 5
---------

Run 5 placed the same netlist as run 4 (commit 31c3e98) with the channels
between the lanes made soft placement blockages (``top_floorplan.tcl``),
after the first global route of the top overflowed over the lanes (see the
clock tree record). The repair logged::

    repair round 0: worst slack -288.4 to -101.5 ps
    repair round 1: worst slack -101.5 to -64.0 ps
    repair round 2: worst slack -64.0 to -59.5 ps
    repair round 3: worst slack -59.5 to -59.5 ps

After detailed placement the functional mode read -133.0 ps at SS (TNS
-41.8 ns), with 58,753 cells, 3.6% SLVT and 58.9% utilization, against
-147.2 ps and -35.5 ns in run 4. The frozen RTL of commit 9a3a012 has not
been placed in this build; its trial placements are recorded with its
commit.

3.4 Trial placements of the fifth RTL round
-------------------------------------------

The fifth round of RTL work answered the paths of run 4 and was judged by
placements in a scratch folder, at 4 threads and without the channel
blockages, with the same lane views. The figures are given in the next
table. The third netlist is the RTL frozen at commit 9a3a012.

=================== ============ ============ ============ ============
Netlist             Cells        Synthesis    Func WNS     Func TNS
=================== ============ ============ ============ ============
31c3e98 (run 4)     52,080       +60.9 ps     -147.2 ps    -35.5 ns
trial 1             52,017       -15.8 ps     -179.5 ps    -75.0 ns
trial 2             52,992       +41.6 ps     -100.1 ps    -46.5 ns
trial 3 (9a3a012)   52,574       +41.9 ps     -111.4 ps    -63.1 ns
=================== ============ ============ ============ ============

The worst paths of trial 3 are ``u_replay.bank_read`` into ``cm_window``
(-111.4 ps, not changed in this round), the parser's ``offset`` into
``hbuf`` (-108.5 ps, 383 endpoints), ``hp_result`` (-89.7 ps) and the merge's
``record_lane`` into ``queue_data`` (-80.7 ps, 1,065 endpoints, from a
front register that the round added). The repair rounds spent their passes
on ``scan_en`` paths, which the flow SDC leaves free, and started from -338
to -802 ps with the same scripts, so differences of about 10 ps between
trials were not taken as an effect of the RTL.

4. Paths that the RTL must change
=================================

In run 1 the misses were in the RTL and could not be placed away:

* ``rst_n`` to ``s_axil_awready`` and ``s_axil_arready`` (-804 ps, group
  ``ctl_clk``). The readies were gated by ``rst_n`` through one AND gate, so
  an input with half a core period of budget fed an output with 890 ps of
  budget against ``ctl_clk`` through no register.
* ``in_tkeep[1]`` to ``parse_in_tready_reg`` (-631 ps): the 360 ps input
  budget and 39 cells of logic in one cycle.
* ``u_parse.seg_end[1]_reg`` to ``u_parse.buf_data`` and ``buf_bytes``
  (-478 ps): 50 cells in one cycle.

In run 2 these paths are gone. The worst path runs from the core reset
register ``core_rst_n_reg`` to the egress data register
``u_merge.tx_data_q`` in the east column (-107 ps): 13 cells, 11 of them
buffers of the reset's fanout tree across the die. A copy of the reset
register in the east column, or a reset-free data register, would remove it.

5. Not checked
==============

Paths to and from the lanes are untimed until the lane has a Liberty view.
Hold was not repaired. The top's own cells fill only 17% of its free rows,
because the outline follows the lanes, and the placer spread them thinly
over the west third, the strip and the east column.
