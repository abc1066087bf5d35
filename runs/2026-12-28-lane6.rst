=============================================================================
Lane run 6: one clock buffer at the lane's clk pin, from an empty folder
=============================================================================

1. Cause
========

Flat timing failed on every layout by 3.6 to 4.1 ps of setup inside a
lane, on the path from ``u_aes.g_sbox[8].u_sbox.in_byte[1]_reg`` to
``u_ctl.enc_j0[1][87]_reg``, which the lane's own sign-off met by 5.7 ps
(fifth lane, ``build/signoff/lane5b``). The path is the same cell for
cell in both reports (797.2 ps from clock pin to D pin). Only the clocks
differ. In the lane alone the two branches part at the ``clk`` port::

    launch   0.0376  0.0376 ^ clk (in)       then delaybuf_15_clk (register branch)
    capture  0.0498  0.9387 ^ clk (in)       then clkbuf_0_clk (gated branch)
             0.0000          clock reconvergence pessimism

The tree builder had hung the root of the register branch and the root of
the gated branches straight on the port's net. The lane's constraints
give every input, the clock too, the BUFx4 driving cell that sign-off
asks for, and its delay to the two roots differs by 12.2 ps on that net's
wires. Since the port is the last common point, no reconvergence credit
takes the difference back. In the top the pin is driven by the lane
gate's BUFx12 through a short wire, and flat timing read the same path
with 9.3 ps less clock margin (launch 503.7 ps, capture 432.9 ps, credit
27.3 ps, run 20, ``build/scriptstop20/flat_timing``).

2. Fix
======

Commit 42c4146 puts one BUFx12 at the ``clk`` pin, right after the tree
is built (``flow/pnr/cts.tcl``), and moves every root onto its output.
The branches then part inside the lane, on the same wires in the lane
alone and in the top, and the outside driver counts only on the common
path. The lane's constraints, pins and outline are unchanged, and its
LEF abstract is identical to the fifth run's (``diff`` clean). On the
fifth run's tree the placement estimate of the same path moved from
-9.7 to -3.5 ps before any repair, with 4.2 ps of credit where there was
none.

The same commit moves the repair after the tree into one procedure that
both levels' tree scripts call, lets the ECO stages share the hold
judge's readers, and makes the shorter revision's grid a setting of the
base's grid script. Every stage of both levels therefore runs again.

3. Run
======

The lane was built by make from an empty folder (``build`` linked to a
new folder) on commit 42c4146, with 8 threads, and signed by
``make signoff-lane THREADS=4`` (``build/signoff/rxdec_lane``). The next
table gives the flow's figures at each stage against the fifth run, setup
at SS and hold at FF, as each stage reports them.

=============== ================ ================ ============== ==============
Stage           Setup, run 5     Setup, run 6     Hold, run 5    Hold, run 6
=============== ================ ================ ============== ==============
tree            -4.8 ps          -6.4 ps          9.4 ps         10.3 ps
global route    -35.9 ps         -30.1 ps         10.9 ps        10.3 ps
final           +5.7 ps          +2.2 ps          7.8 ps         6.8 ps
=============== ================ ================ ============== ==============

Sign-off gave ``SIGNOFF PASS rxdec_lane: 30 passed`` with these figures:

=============================== ============== ==============
Figure                          Run 5 (lane5b) Run 6
=============================== ============== ==============
setup slack, SS                 +5.7 ps        +2.2 ps
hold slack, FF                  +8.2 ps        +6.8 ps
clock pin slew, TT              44.1 ps        46.4 ps
clock latency (mean)            319.4 ps       313.4 ps
static drop                     0.16%          0.18%
cell area                       4,529.8 um2    4,545.0 um2
=============================== ============== ==============

The own checks on the final layout: utilization 54.02% (target 53% within
2 points, PASS) and SLVT 16.5% of cells (PASS).

4. Flat timing with the new lane
================================

Flat timing was run with the sixth lane inside the final layouts of run 20
(base) and run 21 (shorter revision), which were built against the fifth
lane's views. It is an engineering check of the fix, not a sign-off of
either top.

================== ================ ================ ================
Layout, lane       SS setup         FF hold          Verdict
================== ================ ================ ================
run 20, lane 5     -3.6 ps (lane)   +2.2 ps          FAIL
run 20, lane 6     -18.8 ps (port)  +6.8 ps (lane)   FAIL
run 21, lane 5     -4.1 ps (lane)   +0.6 ps          FAIL
run 21, lane 6     +2.2 ps (lane)   +6.8 ps (lane)   PASS
================== ================ ================ ================

Inside the lanes flat timing now reads exactly what the lane reads alone:
+2.2 ps of setup at ``u_aes.round_key[109]_reg`` and +6.8 ps of hold at
``u_ctl.s_row[6]_reg``; the ``enc_j0`` endpoints read +5.3 ps. Run 20's
remaining miss is an input path of the top, from ``rst_n`` into
``s_axil_bvalid_reg`` on ``ctl_clk``, timed from the port reference that
flat timing takes over every register, the lanes' included. That top was
balanced against the fifth lane's views, and is built again with the
sixth lane's.

5. Shorter revision run 21 with the sixth lane
=============================================

Run 21's final layout (``build/short15``) was built against the fifth
lane's views, and its pins and outline are those of the sixth lane. Its
GDS was merged again with the sixth lane's by the flow's own GDS step
(``flow/pnr/gds.py``, into ``build/short21l6``, with links to run 21's
database, netlist and SPEF), and signed::

    signoff run signoff/rxdec_top_short.toml -D top=build/short21l6 \
      -D base=build/top15 -D lane=build/rxdec_lane -j 4
    SIGNOFF PASS rxdec_top_short: 31 passed; not applicable: antenna, rebuilt, faults

The same layout with the fifth lane (``build/signoff/short21``, recorded)
had given SIGNOFF PASS with 29 checks. The figures, with the own checks:

=============================== ================== ==================
Figure                          lane run 5         lane run 6
=============================== ================== ==================
setup slack, SS                 +4.3 ps            +4.3 ps
hold slack, FF                  +9.9 ps            +9.9 ps
port register skew, SS          n/a                29.3 ps
static drop, VDD / VSS          0.73% / 0.78%      0.73% / 0.78%
combined drop, VDD / VSS        n/a                0.90% / 0.96%
flat timing                     FAIL (-4.1 ps)     PASS (+2.2 / +6.8)
idle power                      n/a                4.99% (estimate)
scan shift, 8 chains            n/a                PASS
SLVT share                      2.3%               2.3%
pins against run 20             PASS               PASS
=============================== ================== ==================

The own checks of this section ran into ``build/checks21l6`` and
``build/trial/flat_short21_lane6``; the lane's own scan shift on the sixth
lane ran into ``build/checks21l6/scan_shift_lane``.

6. Not done
===========

The tops of the same empty folder (base run 22 and shorter revision run
23) were started from their floorplans on the sixth lane's views when the
lane was signed. At this record's commit run 22 had finished both ECO
passes: the first read -40.3 ps of setup at SS and +7.9 ps of hold at FF
in its own two-corner session, the second -65.8 ps, which its size-only
repair could not move (run 17: -43.6 ps). Its late clock stage stopped
in the route of its second session::

    [ERROR DRT-0222] Pin clknet_3_5__leaf__50628__part0/Y is not visited by any guide

a clock leaf net that the stage changed without giving it guides; the
cause is not yet read. Run 23 was in its first detailed route. Neither is
signed, and their causes are not yet read. Four-state simulation was not
run again, since the synthesized netlists did not change.
