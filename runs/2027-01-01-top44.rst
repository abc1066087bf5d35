=============================================================================
Top runs 44 and 45 on the mended RTL
=============================================================================

Runs 44 (base) and 45 (shorter revision) lay out the mended RTL of commit
809408c, whose RTL is that of eb0d135 with the timing changes of fe38235,
51f8b6a, 55ac8ec and 9a1445c. They read lane run 11 (commit d236be0, whose
build folder was kept) and its released models.

1. Probes of the five mends
===========================

Before the layout was judged, the five mends were probed beyond their
directed cases with variants written by the reference model's generator
and run on the RTL with the project's testbench (Verilator, assertions
active, short runs). The probe scripts were a one-off and are not in the
repository. Every variant passed on 809408c, and every probe failed on the
RTL before the mends (c8fae46), so each probe could see its fault:

================ ============================================ ========== ===================
Mend             Variants                                     809408c    c8fae46
================ ============================================ ========== ===================
cut header       52,006 records: DTLS connection ID 0 to 20   pass       46 of 178 cases
                 with every S and L, QUIC 0 to 20 with 1 to              fail (follower
                 4 number bytes, every cut length up to the              HEADER)
                 header plus 20 bytes, alone and after 1 or
                 2 records, every start offset, followers 0
                 to 5 cycles later
egress wait      485 installs and 515 removals with 1 to 8    pass       59 of 59 fail
                 records held, other flows between them,
                 three release patterns
short length     8,176 records: length field 0 to 15, both    pass       52 of 52 fail
                 suites, connection ID 0 to 20, prefixes,                (verdict assertion)
                 followers, back to back
overrun order    1,260 records: fresh, equal, set, clear and  pass       12 of 21 fail
                 old numbers, cut and overrun shapes, with               (REPLAY)
                 and without a bad tag, removed flows
CONFIG 31:16     60 cases, 5,983 records, random spare bits   pass       n/a
                 on both protocols, reinstalls
================ ============================================ ========== ===================

The egress probes ran on a copy of the testbench that waits up to 64
cycles, not 2, for the next beat after an EGRESS PASS op, since
``out_tvalid`` may fall between records there. The project's testbench
keeps the 2-cycle wait, which its cases meet.

One difference outside the specified range was seen: with CONFIG bits 12:8
above 20 the RTL gives HEADER for every datagram of the flow, DTLS records
without a connection ID included, while the reference model decodes them.
The interface specification allows 0 to 20 and does not state the outcome
above it, so it is listed as an open item and not mended.

2. Lane sign-off and checks on the commit that is laid out
==========================================================

Lane run 11's build folder (``build/rxdec_lane``, commit d236be0) was kept,
and make found every lane stage up to date on 809408c, whose lane inputs
are unchanged. ``make signoff-lane THREADS=4`` (07:03 to 07:37) gave::

    SIGNOFF PASS rxdec_lane: 31 passed; not applicable: frozen, antenna, levels

with setup_slack_ns=0.002181, hold_slack_ns=0.006823, 52.86 / 39.00 Gb/s
and 31 cycles, lane mutants 90% / 95% and coverage 98.03% / 97.67%. The
lane's own steps of make signoff, each run by make with make signoff's
overrides, all passed: check-floorplan, check-slvt (16.5% of cells),
check-utilization-lane (54.02%), check-scan-shift (two chains of 1,710 and
1,709 flops), check-four-state and check-four-state-netlist.

``make ci-top-function FUNCTION_THREADS=3`` on 809408c passed lock,
design, bench (15 runs), mutants and coverage: top mutants 93.3% / 90%
(28 of 30, 18 of 20), coverage 99.18% / 98.62%, and the bench's figures
52.86 and 39.00 Gb/s and 31.00 cycles a packet.

3. Runs 44 and 45
=================

Both runs were made by make from an empty top folder on 809408c, the base
on 8 threads and the shorter revision on 6, side by side. Placement, the
clock tree and global route repeat runs 40 and 42 (base) and run 41
(shorter revision) exactly:

=================== ============ ============ ============ ============
Stage               Run 44 setup Run 44 hold  Run 45 setup Run 45 hold
=================== ============ ============ ============ ============
placement repair    -31.0 ps     n/a          -31.0 ps     n/a
clock tree          -79.7 ps     -3.7 ps      -66.3 ps     -20.8 ps
global route        -151.8 ps    +3.2 ps      -80.1 ps     -32.2 ps
=================== ============ ============ ============ ============

Setup is at SS and hold at FF, in the flow's sessions. Global route left no
overflow in either run, with 761,637 um of wire in the base (run 42's) and
882,004 um in the shorter revision (run 41's, not run 43's 880,554 um). So
the global route gave one of two results at a fixed thread count in the
shorter revision, and the base gave run 42's figures twice. The cause is
still not known.

Both detailed routes ended with no violation (base 05:41 to 06:34). The
shorter revision's first ECO pass read +5.1 ps of setup at SS in its own
session, with hold repaired to +10.0 ps, and the route of its changed nets
ended with no violation at 07:49.

The base's first ECO pass was killed by the kernel's out-of-memory handler
at 07:16, at 20 GB, while the shorter revision's ECO route (14 GB), the
lane's sign-off and the lane's scan shift check ran beside it. Its repair
had reached -47.2 ps on 147 endpoints (from -81.1 ps after its first
round, on ``u_merge.queue_data`` and ``s_axil_bvalid_reg``). It was
started again from its routed checkpoint at 07:59 with nothing else beside
the shorter revision. From then on, no sign-off or check runs beside the
base's ECO.

The restarted first pass (extraction 08:00, repair to 08:57) repeated the
killed one and went on: -81.1 ps after its first round, -47.1 ps after its
second and third, and -29.3 ps after load splitting, on
``s_axil_bvalid_reg/D`` with 36 endpoints failing, close to run 38's
-30.1 ps. Hold repair then added 157 buffers. ``s_axil_bvalid_reg`` is on
``ctl_clk``, whose flow figures mix the corners' latencies up to the
divider, so this endpoint's figure is not yet a sign-off figure.

The shorter revision's second, size-only pass read +12.9 ps of setup at SS
with hold at +10.0 ps, and its route ended with no violation at 08:50. The
late clock stage (``5_4_route``) began at 08:50.

4. State at the end of this work
================================

No further run was started after 09:00, and this record was written while
both runs were in progress; the session's end stops them. What each run
had written last at 09:15:

=================== ==================================== =====================================
Run                 last checkpoint                      stage in progress
=================== ==================================== =====================================
44 (base)           ``5_2_1_eco.odb`` (first ECO pass,   route of the changed nets
                    with 157 hold buffers, 09:01)        (``5_2_route``)
45 (shorter)        ``5_3_route.odb`` (second ECO pass   late clock stage (``5_4_route``): its
                    routed, no violation, 08:50)         23 edits placed, their route session
=================== ==================================== =====================================

``make top-final`` and ``make top-short`` take each run on from its last
checkpoint, since every stage's stamp holds the content of its inputs.
Sign-off, the own checks of the top on a final layout, the pin comparison
and the hand-off views have not run on the mended RTL. The commits after
809408c change only documents, so make on them finds the checkpoints of
runs 44 and 45 up to date.
