===============================================================================
Kariba-RXDEC specification
===============================================================================

1. Design
=========

Kariba-RXDEC decrypts offloaded QUIC short-header packets and DTLS 1.3
records inline, at 1.125 GHz in ASAP7. One instance consists of the top
level ``rxdec_top`` and four identical hardened lane partitions
``rxdec_lane`` (``u_lane0`` to ``u_lane3``). The top parses each datagram,
removes header protection, expands the packet number and checks the replay
window. A lane runs AES-128-GCM or AES-256-GCM on the packet, holds the
plaintext until its tag has been verified, and hands the record back to the
top, which sends the records east in arrival order. Eight instances carry
400 Gb/s of AES-128 receive traffic on the chip.

A datagram enters on the west edge, one 128-bit beat a cycle. The parser
finds each packet in it and streams the packet's payload beats at once into a
free slot of a lane's staging memory. In parallel the header unit reads the
flow's keys, number and window, encrypts the header sample, unmasks the first
byte and the packet number, expands the number and checks the window. It then
sends the lane its descriptor: keys, IV, hash subkey, the unprotected header,
the expanded number and the header verdict. The lane decrypts the staged
packet, authenticates it and reports its verdict. The merge takes packets in
arrival order, commits the replay state of each good one and sends the record
east.

The dispatcher gives each packet the lower free slot of the first lane with a
free slot, counting from the lane after the previous packet's, so lane 0 is
the first after a core reset. Slots are freed in arrival order, so a packet
shares its lane only with the fourth packet before it.

The ports, registers, egress record and flow install sequence are given in
the Kariba-RXDEC interface document. This document gives the structure,
timing, clocking and floorplan.

The specification's estimate was 22,000 cells a lane and 18,000 in the top,
or about 106,000 placed cells an instance. The next table gives the cells of
each unit from the synthesis of the current RTL, with the flow's mapping but
every unit kept as a module. ``SBOX_COUNT`` is 16, so ``lane_aes`` has one
round unit. Tie cells are counted as logic.

==================================== ====== =========== ====== ===================== ======
Unit                                 Flops  Clock gates Logic  Buffers and inverters Cells
==================================== ====== =========== ====== ===================== ======
``lane_aes``                         400    1           10,044 1,542                 11,987
``lane_ctl``                         1,903  21          5,455  892                   8,271
``lane_ghash``                       243    1           4,839  647                   5,730
``lane_stage``                       728    7           1,110  316                   2,161
``rxdec_lane`` input registers       145    0           7      146                   298
``rxdec_parse``                      2,737  26          10,186 3,259                 16,208
``rxdec_merge``                      2,157  34          6,807  2,450                 11,448
``rxdec_hp_aes``                     624    4           8,004  1,473                 10,105
``rxdec_replay``                     1,174  12          4,879  1,473                 7,538
``rxdec_dispatch``                   1,107  26          2,310  1,073                 4,516
``rxdec_flow_table``                 1,047  3           649    1,656                 3,355
``rxdec_axil``                       1,068  125         909    1,172                 3,274
divider, lane gates, reset, glue     6      5           8      5                     24
==================================== ====== =========== ====== ===================== ======

The units add up to 28,447 cells in the lane and 56,468 in the top, 1.6% and
5.9% more than the flat netlists (28,005 and 53,304), mostly in inverters and
buffers at module boundaries. The lane is about 6,000 cells over its
estimate, and about 8,800 cells of ``lane_aes`` are its 20 S-boxes, since
each is a table lookup that maps to 441 cells on its own. The top is three
times its estimate. Its 9,904 flops alone exceed half of the 18,000, chiefly
the parser's ingress buffer, payload queue and header copies (1,660) and the
merge's eight 128-bit queue entries (1,024). The 12 S-boxes of
``rxdec_hp_aes`` take about 5,300 cells. The table predates the merge's
register stage for the metadata beat, which adds 98 flops and brings the
top's flat netlist to 53,560 cells.

The final layouts of the lane's second routed run and the top's run 9 are
counted by instance name in the next table, where the placed cells are the
netlist less the removed cells plus the added ones. The lane's layout was
built from an earlier netlist, 468 cells smaller than the current RTL gives.

=================================== ======================= ==========
Cells                               Lane, second routed run Top, run 9
=================================== ======================= ==========
synthesized netlist                 27,537                  53,304
removed synthesis buffers and ties  2,174                   4,804
added clock tree buffers            526                     2,333
added hold buffers                  1,104                   9,511
added repair buffers and clones     7,909                   9,038
added port buffers and tie copies   289                     427
placed cells                        35,191                  69,809
taps and edge cells, not counted    2,025                   12,263
fillers, not counted                171,970                 1,321,520
=================================== ======================= ==========

Timing-driven global placement replaces the synthesis buffers, and gives
6,437 of the lane's repair buffers and 7,942 of the top's. The top also needs
312 buffers on long wires, the lane 6. Hold buffers are 3% of the lane and 14%
of the top. Of the top's 9,511, 1,907 end at a scan input and 1,110 at lane or
memory pins (280 and 4 in the lane), and the counts do not show the cause of
the other 6,494.

An instance therefore has 4 x 35,191 + 69,809 = 210,573 placed cells, about
twice the specification's 106,000. The corrected planned size is about 28,000
synthesized and 35,200 placed cells a lane, and 53,300 and 69,800 in the top.
The sign-off size check counts 48,497 of the top's synthesized cells, buffers
and ties aside, against its limit of 54,000.

2. Performance
==============

The figures below are the design targets. The measured values, with the run
and commit that produced them, are listed in the README.

=============================== ============ ==================================================
Figure                          Target       Definition
=============================== ============ ==================================================
``aes128_gbps``                 52 Gb/s      datagram bits accepted per cycle times 1.125, on
                                             1,500-byte QUIC datagrams (8-byte connection ID,
                                             2-byte packet number, 16 flows), from the
                                             acceptance of the 17th datagram to that of the
                                             last, in a run of at least 100
``aes256_gbps``                 38 Gb/s      the same with AES-256
``packet_cycles``               32 cycles    mean cycles between accepted packets in a run of
                                             back-to-back 48-byte DTLS records with AES-256
header verdict                  33 / 41      cycles from the beat that completes the sample
                                             to the verdict at the lane, AES-128 / AES-256
=============================== ============ ==================================================

A 1,500-byte packet of the workload holds 1,473 bytes of ciphertext, or 93
counter blocks, and the lane also encrypts J0 for the tag. At 11 cycles a
block (AES-128) that is 1,034 cycles a packet and a ceiling of
4 x 12,000 bits / 1,034 cycles x 1.125 GHz = 52.2 Gb/s. At 15 cycles a block
(AES-256) the ceiling is 38.3 Gb/s. The goals therefore need the AES of each
lane to be busy in over 99.6% of its cycles, so E(K, J0) of the next packet
starts in the cycle after the last counter block of the current one, and the
hash, length block and tag compare of a packet overlap the next packet's
cipher.

3. Units
========

The units are listed in the table below, by level.

===== ====================== ==========================================================================
Level Unit                   Function
===== ====================== ==========================================================================
top   ``rxdec_parse``        ingress, datagram to packet split, 64-byte header window, sample
                             extraction, payload realignment, the R6 ingress stall
top   ``rxdec_hp_aes``       header protection AES-128/256, 8 S-boxes on half the state (2 cycles a
                             round), 4 in the key schedule, round keys made on the fly
top   ``rxdec_replay``       number expansion, window check at header time, commit after a good tag
top   ``rxdec_flow_table``   the three flow memories, 256 valid bits, install and removal control
top   ``rxdec_dispatch``     lane and slot choice, descriptor and payload beats, order queue
top   ``rxdec_merge``        in-order egress, commit requests, record packing, status counters
top   ``rxdec_axil``         AXI4-Lite slave on ``ctl_clk``, flow row staging
top   ``rxdec_clk_div``      control clock divider (enable register and clock gate)
top   ``rxdec_clk_gate``     lane clock gates
top   ``rxdec_reset``        reset pipeline to the top and the lanes
top   ``rxdec_sram_*``       SRAM wrappers
lane  ``lane_stage``         staging memory, two slots of 128 rows, port arbitration
lane  ``lane_aes``           AES-128/256 counter keystream, ``SBOX_COUNT`` S-boxes in the round and 4 in
                             the key schedule
lane  ``lane_ghash``         digit-serial GHASH, one ``SBOX_COUNT``-bit digit a cycle, no powers of H
lane  ``lane_ctl``           packet sequencing, J0, tag compare, egress reads
===== ====================== ==========================================================================

``SBOX_COUNT`` sets the lane's width. At 16 a lane does one AES round a
cycle (11 cycles a block for AES-128, 15 for AES-256) and GHASH takes 8
cycles a block. At 32 two round units work on alternate counter blocks and
the digit is 32 bits. At 8 the block time doubles and the 52 and 38 Gb/s
goals cannot be met, so the value is chosen between 16 and 32, as the one
whose lane cell count lies nearest 22,000 after the first synthesis.

4. Memories
===========

All memories are single-port ASAP7 fakeram macros behind ``rxdec_sram_*``
wrappers, as listed below.

======================= ================== ===== =====================================================
Instance                Macro              Count Content
======================= ================== ===== =====================================================
``u_key_ram``           fakeram7_256x256   1     AES key of each flow (AES-128 uses bytes 0 to 15)
``u_hpkey_ram``         fakeram7_256x256   1     header protection key of each flow
``u_ivh_ram``           fakeram7_256x256   1     IV (bits 95:0), hash subkey (223:96), configuration
                                                 (255:224)
``u_pn_ram``            fakeram_256x64     1     largest accepted number of each flow
``u_win_ram0..3``       fakeram7_128x64    4     two window banks of 128 rows x 128 bits, bank =
                                                 flow bit 0, row = flow bits 7:1
``u_laneN/u_stage_ram`` fakeram_256x128    4     staging of two 1,500-byte packets per lane
======================= ================== ===== =====================================================

Each flow memory is read once for a datagram at header time. The number and
window memories are read once a packet at header time, and read and written
once at commit. That is at most 3 accesses in the 32 cycles that a packet
takes at the smallest, and header reads have priority, so a commit or a row
write never delays a verdict. In a lane the cipher needs one read and one
write a block, 2 in 11 cycles. Ingress writes and egress reads alternate over
the remaining cycles, and either takes a cycle that the other leaves idle.
While a lane drains a record both its slots are full, so its ingress is idle
and the egress gets 9 cycles in 11.

5. Header path and replay
=========================

Cycle counts run from the last header beat L, the beat that completes the
sample. Flow memory reads are issued from the registered flow index, so their
data is registered two cycles after the first beat. When L is the second beat,
the sample load waits one cycle for the connection ID length, and the table
below shows the usual case without that wait.

=================================== ============ ============================
Step                                Cycles       Verdict at, AES-128 / 256
=================================== ============ ============================
sample select and load              1            L+1
header protection AES               21 / 29      L+22 / L+30
unmask first byte and number        1            L+23 / L+31
number expansion                    2            L+25 / L+33
window check                        2            L+27 / L+35
verdict word accepted by the lane   2            L+29 / L+37
=================================== ============ ============================

The header AES spends its first cycle loading the block and the key, so
that no S-box follows the flow memory or the start pulse, and then two
cycles on each round. The limits are 33 and 41 cycles, so the worst case
(L+30 and L+38) keeps 3 cycles of margin. An assertion in ``rxdec_top``
checks every verdict against the limits. The parser holds ``in_tready`` low
before a beat that would complete a sample while the header AES is busy, so
the count never includes a wait for the engine. A beat that would complete
the sample of a record beyond the one at the parser's cursor also waits,
until the cursor reaches that record. Otherwise a record whose DTLS length
field ends it before its sample would let the next record's sample wait for
that record's start and lane grant. The next sample is loaded in
the cycle that the engine finishes at the earliest, so the engine starts at
most once in 23 cycles (AES-128) or 31 cycles (AES-256), inside the 32-cycle
acceptance interval.

The replay state is committed only at the merge, in arrival order, after a
good tag. A commit is a read, shift and write of the number row and the
window row, and a commit starts only after the previous one has written. It
uses the expanded number that the packet was decrypted with and never expands
again. The commit checks the window again, so a duplicate of a packet still
in flight is refused there with REPLAY. The header-time check reads committed
state only. A header read sees every commit whose record's metadata beat left
before its datagram's first beat was accepted, and can miss the commits of at
most 7 earlier packets, which is inside half the expansion window for any
number length. No header read is bypassed
from a pending commit. The protocol was model-checked in Murphi before the
replay RTL was written (``make model``), and the decisions that the models
forced are listed in section 9.

6. Clocks, resets and modes
===========================

The block has one clock input. The control clock is made inside by a clock
gate on ``clk`` that passes every second edge, and its phase comes in on
``ctl_phase``, as the table below shows.

============ ============================================= ================ ================
Clock        Source                                        func             shift
============ ============================================= ================ ================
``clk``      port ``clk``                                  888.9 ps         10 ns
``ctl_clk``  ICG ``u_ctl_div/u_icg``, enable register      1,777.8 ps       ``clk`` (gate
             loaded with the inverse of ``ctl_phase``                       open)
lane clock   ICG ``u_lane_cgN`` ahead of each lane's tree  as ``clk``       as ``clk``
============ ============================================= ================ ================

The divider's enable register loads the inverse of ``ctl_phase`` and is never
set in two successive cycles. Because ``ctl_phase`` is high in the core cycle
before each edge of the master's clock, the register is set in the cycle
before that edge and the gate passes exactly that edge, so ``ctl_clk`` rises
with the master's clock. The gate's test enable is ``test_mode``, so in test
mode the same cell passes every edge of ``clk`` and the control flops see the
same clock path in capture as in the functional mode. The AXI4-Lite ports are
timed against ``ctl_clk``, which is synchronous to ``clk``, so transfers
between the control registers and the core are timed as ordinary paths.

Uncertainty is 27 ps for setup on ``clk`` and 50 ps on ``ctl_clk``, and 8 ps
for hold. Both modes are timed at SS (0.63 V, 100 C) for setup and hold, and
at FF for hold, with 5% on-chip variation. In ``func``, ``test_mode`` and
``scan_en`` are 0 by case analysis. In ``shift``, ``test_mode`` is 1 and
``scan_en`` is left free, so that the capture cycle is timed as well as the
shift.

Full scan uses SDFH flops swapped in after synthesis. The top has 8 chains
(``scan_in[7:0]`` to ``scan_out[7:0]``), and chain k passes lane k/2's chain
k%2 first and then an eighth of the top's flops, so that the lanes' scan
inputs stay on the ports as in the RTL. Every clock gate is an ICG cell whose
test enable is ``scan_en`` (lanes) or ``test_mode`` (control clock). A lane's
clock gate is enabled by the top's count of packets outstanding in that lane
(dispatched, record not yet taken): from the grant cycle before the first
beat, while the count is nonzero, for 4 cycles after it returns to zero,
during reset and in test mode. The lane's ``idle`` output is only checked by
an assertion, since a gated lane's ``idle`` is stale.

Inside each lane one clock buffer stands at the ``clk`` pin and drives the
roots of the register branch and of the gated branches, so that the
branches part inside the lane. Hung straight on the pin, they took their
first wires from the driving cell of the lane's constraints, which the
reconvergence credit cannot take back at a port, and the lane alone read a
path 9.3 ps better than flat timing of the top.

The resets are described in the interface document, section 8. The core
reset reaches the top's registers through one register stage and the lanes
through two.

7. Floorplan
============

The outline follows the data flow from west to east. The regions are listed
in the table below.

========================== ======================================================================
Region                     Content
========================== ======================================================================
north strip, 12% of height no rows (kept for the classifier), AXI4-Lite pins on its north edge
west third, north          the three flow memories side by side, flow table and AXI4-Lite logic
west third, middle, south  number and window memories with the replay unit, parser, header AES and
                           dispatcher, next to the ingress pins
centre                     four lanes side by side, each a tall column with its staging memory,
                           channels of 12 um or less between them
south channel              dispatch bus and record buses, pipeline registers next to each lane, the
                           lane clock gates
east column                merge, order queue and egress pins
========================== ======================================================================

Macros stand R0 or MY only, since their pins lie on M4 along one long edge,
and each faces its pins toward the logic that reads it. The number and
window memories start level with the lanes, so that the south channel stays
open to the west, where the dispatch bus enters it. The window banks stand
one 2.16 um row apart, because each bank's lowest pin lies too close to its
edge for M4 spacing to the bank below. The lane's abstract leaves its outer
0.432 um on each side and its top 1.06 um free of obstruction, where the
lane's GDS has M5, so the top obstructs those strips on M1 to M5. Lanes route on M1 to
M5 with supply pins on M5. The top routes to M7 and crosses the lanes on M6
and M7. Lane core utilization is 53%. The outline is derived from the lane
size after the first synthesis at about 1.9:1, so that the shorter revision,
which loses the north strip, is about 2.15:1. The sizes of both revisions are
recorded in the run records.

The static IR limit of 2% is shared as 1% in the lane and 1% in the top,
assuming 3 mW for each 256x256 memory, 2 mW for each 256x128 and 1 mW for each
smaller one. SLVT cells are at most 25% of each level. Idle power, with the
ports quiet and the clocks running, is at most 15% of full-load standard-cell
power at TT, with the lane clocks stopped at their gates.

8. Shorter revision
===================

After base sign-off the north strip goes to the flow classifier. The lanes
keep their GDS and positions. West, east and south pins keep their
coordinates, and the AXI4-Lite pins keep their order and x positions on the
new north edge. Only the top is placed and routed again, and a script
compares the pins of both revisions.

The shorter floorplan is made from the base one: the die loses its top 12%,
and the AXI4-Lite pins move down onto the new edge. The lanes end 0.95 um
below that edge, above the base's core margin of 2.16 um, so the core of the
shorter revision reaches to one row (0.27 um) below the north edge. The flow
memories fit under it and keep their places.

9. Decisions from the protocol models
=====================================

The Murphi models of the replay protocol, their findings and the decisions
taken are described in ``model/murphi/README.rst``.
