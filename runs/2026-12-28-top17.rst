===============================================================================
Top run 17 and shorter revision run 18: row ends, routed port register balance
===============================================================================

1. Inputs
=========

Run 17 of the top is run 15's folder (``build/top15``) made again by make
from the tree stage on, after commit 23254eb changed the tree script; its
synthesis, floorplan and placement are run 15's, whose stamps still held.
Run 18 of the shorter revision is run 16's folder (``build/short15``) made
the same way from its tree stage, from the same base floorplan and
netlist. Both use the fifth lane's views. The tree, global route, detailed
route and the two ECO passes ran with the scripts of commit 2e1dd97 (the
tree's of 23254eb); the late clock stage (``5_4_route``) and the final
stage with those of commit 5edbeed, which changed only the late stage, a
make comment and documents since. The shorter revision's late stage started
with 5edbeed as well; its second session, which reads the script again, ran
with d2c186a, whose change touches only the first session::

    make top-place top-final TOP_OUT=build/top15 LANE_OUT=build/lane5 \
      TOP_LANE_LEF=build/lane5v/rxdec_lane.lef TOP_LANE_SLOW=build/lane5v/rxdec_lane_SS.lib \
      TOP_LANE_FAST=build/lane5v/rxdec_lane_FF.lib TOP_LANE_GDS=build/lane5v/6_final.gds
    make top-short TOP_OUT=build/top15 TOP_SHORT_OUT=build/short15 (same lane views)

Run 15's and run 16's final layouts were copied aside first
(``build/top15_keep``, ``build/short15_keep``).

The base's first ECO pass was killed by the kernel for memory at 05:50
(21 GB, while trial sessions of the late stage ran beside it) and was
started again by make from its checkpoint; nothing before it was redone.
Its late stage ran twice: first with commit 2a57db8 (final layout at
07:34, setup -31.7 ps on ``rst_n`` in the flow, section 4), whose sign-off
was stopped after its first twelve checks had passed, and then with
5edbeed, which is run 17 as signed.

2. The tree buffer at the row end
=================================

With the legalization moved ahead of the row-end step, the tree stage
moved 197 tree buffers off row ends beside macros (run 15: 16), among
them ``wire19305``, now at x = 132.246 um in place of 126.954 um.

3. Port registers on the routed clock
=====================================

Run 16's sign-off read the port register skew at 96.6 ps at SS, the worst
the ingress registers below the parser's gate ``_94099_``, and missed
setup at three gate enables from ``in_tvalid`` (-16.7 ps). Timed again in
a session on run 16's routed block with its extracted wires (the flow's
arrivals agree with sign-off's to 0.1 ps there), the port registers spread
from -96.6 to +51.4 ps around the mean, and the late end, which the early
one hid in sign-off's report, is the egress gate ``_94188_``: 157 port
registers 43 to 50 ps after the mean at SS and 45 to 51 ps at FF. The four
parser gates themselves are clocked 186 ps before the mean::

    _94099_   n=142  min  -96.6  mean -53.6  max -23.3  (port registers, SS)
    _94098_   n=142  min  -58.3  mean -49.8  max -40.8
    _94084_   n=142  min  -60.7  mean -44.8  max -27.0
    _94097_   n=142  min  -66.6  mean -57.2  max -28.1
    _94188_   n=157  min  +42.7  mean +45.9  max +50.0

The late clock stage now balances the port registers on the routed clock
before it moves launches. A first version judged each pad by timing it,
and read the padded leaves 16 to 28 ps earlier after the pad than before:
a changed net loses its parasitics in the timer, and the SPEF read again
does not fit it, so the upper tree net was timed without its wire. The
pads are therefore counted from the timing before any edit, with the mean
delay of the tree's own pads ahead of a buffer (984 pads: 28.2 ps at SS,
16.3 ps at FF), and the edits are routed and extracted before a second
session judges the launches and hold:

- A late gated group first tries the SLVT twin of its gate and then of its
  leaf buffer, a swap that keeps every connection and is timed exactly. On
  run 16, ``_94188_`` in SLVT took its registers from 42.7..51.4 to
  27.4..45.8 ps (SS moves more than FF) but left the captured paths from
  the merge at -0.3 ps, and was undone; ``_94135_`` (one port register at
  44.7 ps) kept its SLVT gate.
- A gate whose enable fails while its port registers all stand early gets
  pads ahead of its clock pin: one each for ``_94099_``, ``_94098_`` and
  ``_94084_`` (enables at -16.0, -7.6 and -3.9 ps in the flow).
- A leaf that still holds port registers over 30 ps early gets up to four
  pads, fewer where its latest port register would pass 35 ps after the
  mean or its launched paths would keep under 5 ps: 38 pads on run 16.
- A gate whose port registers stand over 42 ps late moves its clock pin
  from its leaf buffer's output to the input, with pads back: ``_94188_``
  loses 63.8 ps at SS and 41.0 ps at FF and gets one pad back. Its captured
  paths from ``u_merge.flush_pending_reg`` and ``u_merge.residue_bytes``
  had 13.8 to 29.7 ps, so those four registers move up one or two buffers
  of their own branch (24.9 to 54.8 ps gained; their own captured paths keep
  over 138 ps).

On run 16's checkpoint the stage expects the port registers within -29.8
to +25.5 ps at SS and -22.0 to +31.7 ps at FF.

The trials on run 16's checkpoint (``build/dev17`` to ``build/dev17c``)
found three faults of the new steps before any run used them: the next
session's router loaded no guide at all while one new (local) net lacked
them, so each new net now gets guides over its pins' gcells; the pads
stood unlegalized and the changed nets kept their old wires (DRT-0222 in
the route of the edits); and a lifted register left a chain of single
split buffers driving nothing (DRT-0222 again), which now goes with it.

4. Base run 17
==============

The flow's figures at each stage (SS setup on ``clk`` and the flow's two
corners in one session; the sign-off figures follow in section 6) are in
the next table.

================ ========== ========= ========= ================================
Stage            Setup (ps) Hold (ps) Cells     Note
================ ========== ========= ========= ================================
tree             -161.8     -20.2     69,264    port registers within 27.5 ps
global route     -75.0      -3.5      70,274    no overflow (run 15: -94.9 ps)
second ECO pass  -43.6      +10.0     n/a       worst on ctl_clk, two corners
late stage, 1st  -31.7      -0.7      70,779    ``rst_n`` into egress_hold_reg
late stage, 2nd  -23.2      +10.0     n/a       same path; hold repaired
================ ========== ========= ========= ================================

In the first attempt the stage padded 36 leaves (port registers from
-42.8..34.1 to an expected -29.8..34.1 ps), but its second session
skipped hold, since no register had moved, and the flow read -0.7 ps at
FF between ingress registers; the second session now repairs hold
whenever it runs. The path from ``rst_n`` into ``egress_hold_reg`` was
-31.7 ps: the half-period input crosses 370 um from the south pin, and
one wire of it, from ``wire1401`` to ``place18220``, took 53.5 ps with a
161.6 ps slew. In the second attempt the stage gave the capturing
register a pad (from -5.7 to about +22 ps off the mean, 27.8 ps more
time) and put a repeater halfway between the wire's pins. The repeater
cost 21.7 ps, because most of the wire's delay lay before that point::

    before  wire1401/Y 1060.0  place18220/A 1113.5  place18220/Y 1152.3
    after   wire1401/Y 1059.6  late_repeater0/A 1091.5  /Y 1125.1
            place18220/A 1146.7  place18220/Y 1174.0

and it slowed ``ingress_hold_reg`` and ``port_rst_n_reg`` with it (-1.2
and -0.7 ps in the flow). The repeater step is taken out in commit
d2c186a, which no run has yet.

Sign-off (section 5) reads the same path at +12.6 ps, 35.8 ps better than
the flow's final report: the flow's report takes its input budget from a
reference register chosen with both corners loaded (``fm_hpkey[101]_reg``,
567.5 ps late), sign-off from one chosen at SS alone (``fm_key[23]_reg``).
That difference was not traced further. The first attempt's -31.7 ps,
which led to the capture pad and the repeater, was the same flow figure,
and its sign-off was stopped before it reached the timing checks, so it
is not known whether that layout met the path too. Like the control
clock's, the flow's figures on the reset input are not to be trusted near
zero.

5. Sign-off of run 17
=====================

``signoff run signoff/rxdec_top.toml -D top=build/top15 -D lane=build/lane5
--record`` (``build/signoff/top17``) passed 29 checks and failed one item:
the static drop itself passes, and the pending row ``rxdec_top:ir`` had
nothing left to fail under it::

    ir drop/VDD pass 0.71971 % (at most 1), 5.04 mV at wire19302 (135.054, 50.49)
    ir drop/VSS pass 0.74114 % (at most 1), 5.19 mV at wire19302 (135.054, 50.76)
    ir pending/* fail nothing fails under the pending row rxdec_top:ir: remove the row
    SIGNOFF FAIL rxdec_top (not signed off): 29 passed; failed: ir

The row was removed and the whole configuration run again
(``build/signoff/top17b``, section 6). Run 17's figures against run 15's:

============================ ================= ====================
Figure                       Run 15            Run 17
============================ ================= ====================
setup at SS, func            +4.9 ps           +5.2 ps
hold at FF                   +10.0 ps          +10.0 ps
static drop VDD / VSS        1.29% / 1.24%     0.72% / 0.74%
worst drop at                wire19305         wire19302
port register skew SS/TT/FF  42.4/37.7/34.4 ps 34.4/25.1/21.4 ps
clock pin slew at TT         46.1 ps           45.2 ps
slew at SS                   0.316 ns          0.315 ns
power at TT                  142.0 mW          142.0 mW
combined drop VDD / VSS      1.43% / 1.41%     0.86% / 0.90%
============================ ================= ====================

The combined drop comes from ``make check-ir-combined`` on
``build/signoff/lane5b`` and ``build/signoff/top17``.

6. Run 17 signed off
====================

With the pending row removed, ``signoff run signoff/rxdec_top.toml -D
top=build/top15 -D lane=build/lane5 --record`` (``build/signoff/top17b``)
on the same layout gave::

    SIGNOFF PASS rxdec_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Own checks on run 17: floorplan pass, SLVT share 4.3% of cells (pass),
scan shift through all 8 chains pass, combined drop 0.86% / 0.90% (pass).
Flat timing and idle power were started on run 17 and stopped unfinished
at landing, so their last figures are run 15's.

7. Shorter revision run 18
==========================

The late stage found the four parser gates' enables failing (-17.9, -4.0,
-3.2 and -2.4 ps in the flow) with their port registers early, and no late
group: 11 pads, port registers expected from -26.3 to 31.0 ps at SS. Its
second session then moved ``record_lane[0]_reg`` up its leaf (failing
endpoints from -9.2 to -6.9 ps) and repaired hold. Sign-off
(``build/signoff/short18``) read SIGNOFF FAIL, 28 checks passed::

    port_skew/func/SS/clk 0.029417 ns (at most 0.044445); 0 of 771 port registers over
    ir drop/VDD pass 0.73157 %, ir drop/VSS pass 0.78114 %
    setup/func/SS fail -0.009509 ns, record_lane[1]_reg/QN to u_dispatch.gate_hold[0][0]_reg/D; 2 endpoints
    hold/func/SS fail -0.003602 ns, in_tkeep[15] to u_parse.buf_bytes[0][4]_reg/D
    hold/shift/FF fail -0.0035 ns, in_tdata[69] to u_parse.buf_data[3][69]_reg/D; 13 endpoints

The clocks check failed only on its pending row, which is removed. The
port register skew fell from 96.6 to 29.4 ps and the gate enables pass.
The hold misses sit on the ingress registers that the stage padded: its
hold repair reads the flow constraints with both corners loaded, where the
ECO passes judge each sign-off mode one corner a session. That is the next
step for the late stage, with the setup miss from ``record_lane``.

8. Not run
==========

Flat timing and idle power on runs 17 and 18, the hand-off views of both
revisions, ``make handoff-compare`` and ``make signoff`` from a clean
checkout were not run. Commit d2c186a (no repeater on input paths) is in
no run.
