===============================================================================
Kariba-RXDEC interface
===============================================================================

1. Conventions
==============

Every 128-bit word on a port or in a memory holds its bytes in stream order,
byte 0 at bits 7:0 and byte 15 at bits 127:120. An AES block, a key and a
GHASH block are loaded in the same order, so byte 0 of a key is bits 7:0 of
its first word. Multi-byte numbers in packet headers are big-endian, as on
the wire. Numbers in registers and in the egress metadata are plain binary,
least significant bit at bit 0.

All resets are synchronous and active low. A cycle is a cycle of ``clk``
(888.9 ps) unless a control cycle (``ctl_clk``, 1,777.8 ps) is named.

2. Ports of rxdec_top
=====================

The ports are grouped by interface in the table below. Budgets are the
external delays that the constraints assume in the functional mode.

============================ ====== ======= ========================================================
Port                         Dir    Width   Function
============================ ====== ======= ========================================================
``clk``                      in     1       core clock, 1.125 GHz; scan clock in the shift mode
``rst_n``                    in     1       core reset, resets every control register of the block
``ctl_phase``                in     1       high in the core cycle before each control clock edge
``test_mode``                in     1       selects ``clk`` for the control clock and opens every clock gate
``scan_en``                  in     1       scan shift enable
``scan_in``                  in     8       scan chain inputs
``scan_out``                 out    8       scan chain outputs
``in_tvalid``                in     1       ingress beat valid
``in_tready``                out    1       ingress beat accepted when high with ``in_tvalid``
``in_tdata``                 in     128     datagram bytes
``in_tkeep``                 in     16      valid bytes, contiguous from byte 0; all ones except on the last beat
``in_tlast``                 in     1       last beat of a datagram
``in_tuser``                 in     8       flow index, constant over a datagram
``out_tvalid``               out    1       egress beat valid
``out_tready``               in     1       egress beat taken when high with ``out_tvalid``
``out_tdata``                out    128     egress record bytes
``out_tkeep``                out    16      valid bytes, contiguous from byte 0
``out_tlast``                out    1       last beat of a record
``out_tuser``                out    12      bits 7:0 flow index, bits 11:8 status, constant over a record
``s_axil_aresetn``           in     1       AXI4-Lite reset, sampled on ``ctl_clk``
``s_axil_awvalid/awready``   in/out 1       write address handshake
``s_axil_awaddr``            in     12      write byte address, bits 1:0 ignored
``s_axil_wvalid/wready``     in/out 1       write data handshake
``s_axil_wdata``             in     32      write data
``s_axil_wstrb``             in     4       byte strobes
``s_axil_bvalid/bready``     out/in 1       write response handshake
``s_axil_bresp``             out    2       OKAY (0) or SLVERR (2)
``s_axil_arvalid/arready``   in/out 1       read address handshake
``s_axil_araddr``            in     12      read byte address, bits 1:0 ignored
``s_axil_rvalid/rready``     out/in 1       read data handshake
``s_axil_rdata``             out    32      read data
``s_axil_rresp``             out    2       always OKAY (0)
============================ ====== ======= ========================================================

The AXI4-Lite ports are sampled and driven on ``ctl_clk``, which is ``clk``
divided by two inside the block. The chip's clock controller drives
``ctl_phase`` from the divider that also clocks the AXI4-Lite master, so that
``ctl_clk`` rises on the same core edges as the master's clock. The enable
register of the divider loads the inverse of ``ctl_phase`` and is never set in
two successive cycles. A stuck ``ctl_phase`` therefore either stops the
control clock (stuck high) or leaves it at half the core rate (stuck low),
and never makes it faster. ``ctl_phase`` may be held high, which stops the
control clock, and released again while the AXI4-Lite bus is idle. A running
install goes on meanwhile.

3. Ingress
==========

Each ingress datagram starts at byte 0 of a beat and ends on the beat with
``in_tlast``. The flow index on ``in_tuser`` selects the keys, the protocol
and the connection ID length of the datagram. A datagram holds exactly one
QUIC short-header packet, which runs to the end of the datagram, or one or
more DTLS 1.3 records in the unified header format. Every DTLS record but the
last must carry its length field. A datagram holds at most 1,500 bytes.

3.1 QUIC short header
---------------------

The header is the first byte, the destination connection ID of the flow's
configured length (0 to 20 bytes) and a packet number of 1 to 4 bytes. The
sample for header protection starts 4 bytes after the packet number offset,
as in RFC 9001 section 5.4.2. The AEAD is AES-GCM with the nonce formed from
the IV and the expanded packet number (RFC 9001 section 5.3). The AAD is the
header after protection is removed.

3.2 DTLS 1.3 unified header
---------------------------

The header is the first byte (``001CSLEE``), the connection ID when C is set
(the flow's configured length), a sequence number of 1 or 2 bytes (S), and a
2-byte length when L is set (RFC 9147 section 4). The sample is the first 16
bytes of the ciphertext, and record number encryption masks only the
sequence number bytes (RFC 9147 section 4.2.3). The nonce input is the
expanded sequence number alone, since the epoch is not part of the AEAD
nonce in DTLS 1.3 (RFC 9147 section 4). The AAD is the header with the
sequence number unmasked.

3.3 Header failures
-------------------

A packet fails at header time with status HEADER when its first byte does not
match its protocol (QUIC: bit 7 clear and bit 6 set; DTLS: bits 7:5 equal to
001), when it ends before its sample does, or when a DTLS length field runs
past the datagram's end. A length overrun gives HEADER even when its number
would be refused. A QUIC packet or a DTLS record with a bad first byte
takes the rest of the datagram with it. A datagram whose flow is not valid
leaves as one record with status FLOW, whatever it holds.

4. Egress record
================

Every packet leaves as one record in arrival order: a metadata beat, then the
unprotected header and the plaintext, packed from byte 0 and without the tag.
A packet that fails leaves as its metadata beat and, if its header protection
was removed, its header. A packet refused before that step (FLOW, and HEADER
before the sample is complete) carries no header bytes.

The metadata beat is laid out as below.

============ ========================================================================
Bits         Field
============ ========================================================================
63:0         expanded packet number (QUIC) or 48-bit sequence number (DTLS), else 0
69:64        header length in bytes that follow in this record (0 to 32)
79:70        zero
90:80        plaintext length in bytes that follow in this record (0 to 1,500)
95:91        zero
96           protocol, 0 QUIC, 1 DTLS
98:97        QUIC: {0, key phase}; DTLS: the two epoch bits of the header
99           zero
103:100      status
111:104      flow index
127:112      zero
============ ========================================================================

The status codes are listed in the next table. ``out_tuser`` carries the same
status and flow index on every beat of the record.

====== ======= =============================================================
Code   Name    Meaning
====== ======= =============================================================
0      OK      tag verified and replay state committed
1      TAG     tag mismatch
2      REPLAY  number below the window or already seen, at header time or at commit
3      HEADER  malformed or truncated header or record
4      FLOW    flow not valid when the datagram's first beat was accepted
====== ======= =============================================================

A FLOW record is the metadata beat alone, with the number, both lengths, the
protocol and the key-phase bits at 0, since the flow's configuration row is
not trusted while the flow is invalid.

The record's length is 16 + header length + plaintext length bytes.
``out_tvalid`` may fall inside a record, and the block holds every field of
a beat stable while ``out_tvalid`` is high and ``out_tready`` is low.

5. Replay rules
===============

Each flow keeps the largest accepted number and a 128-bit window, in which
bit i set means that number largest - i has been accepted. At header time
the truncated number is expanded against the committed largest number
(RFC 9000 Appendix A, with 8 or 16 bits and a bound of 2^48 for DTLS) and checked. It is refused
with REPLAY when it lies 128 or more below the largest or its window bit is
set. Header-time state may lag by the packets still in flight, so the commit
at the merge repeats the check on the current row, with the number that the
packet was decrypted with. A packet that passes commits: a number above the
largest shifts the window by the difference, sets bit 0 and becomes the
largest; any other sets its own bit. Only packets whose tag verified and that
pass this second check are delivered with status OK.

6. AXI4-Lite registers
======================

Addresses are byte addresses. Every register is 32 bits wide, and a write
honours ``s_axil_wstrb``. Reads of unlisted addresses return 0 with OKAY, and
writes to them are ignored with OKAY.

========= ============ ===== ===================================================================
Address   Name         Type  Content
========= ============ ===== ===================================================================
0x000     ID           RO    0x52584443 ("RXDC")
0x004     STATUS       RO    bit 0 install busy, bit 1 last install cancelled (cleared by the next
                             accepted INSTALL or REMOVE and by ``rst_n``)
0x008     INSTALL      WO    bits 7:0 flow index; bit 31 starts an install (SLVERR while busy)
0x00C     REMOVE       WO    bits 7:0 flow index; bit 31 clears its valid bit (SLVERR while busy)
0x010     CONFIG       RW    bit 0 suite (0 AES-128, 1 AES-256), bit 1 protocol (0 QUIC, 1 DTLS),
                             bits 12:8 connection ID length; other bits read back as written
                             and have no effect
0x018     START_LO     RW    largest accepted number, bits 31:0
0x01C     START_HI     RW    largest accepted number, bits 63:32
0x020     KEY0..7      WO    AES key, KEY0 bits 7:0 is key byte 0; AES-128 uses KEY0..3
0x040     HPKEY0..7    WO    header protection key, same layout
0x060     IV0..2       WO    IV, IV0 bits 7:0 is IV byte 0
0x070     HASH0..3     WO    hash subkey H = AES(key, 0), HASH0 bits 7:0 is byte 0
0x080     WINDOW0..3   RW    replay window, WINDOW0 bit 0 is window bit 0 (largest itself)
0x100     CNT_RX       RO    packets accepted at ingress
0x104     CNT_OK       RO    records with status OK
0x108     CNT_TAG      RO    records with status TAG
0x10C     CNT_REPLAY   RO    records with status REPLAY
0x110     CNT_HEADER   RO    records with status HEADER
0x114     CNT_FLOW     RO    records with status FLOW
0x200     VALID0..7    RO    flow valid bits, VALID0 bit 0 is flow 0
========= ============ ===== ===================================================================

Write-only registers read as 0. A write to INSTALL or REMOVE with bit 31
clear or byte 3 unstrobed starts nothing. Byte 0 must be strobed with bit 31.

Counters wrap at 2^32 and are cleared by ``rst_n`` alone. CNT_RX counts a
packet after its datagram's first beat is accepted and before its record's
metadata beat leaves. A status counter counts a record before its metadata
beat leaves.

7. Flow install
===============

A flow is installed with the sequence below. The staging registers (CONFIG to
WINDOW3) belong to the AXI4-Lite slave; the flow rows belong to the core.

1. Software writes CONFIG, START_LO/HI, KEY, HPKEY, IV, HASH and WINDOW. A
   new connection writes a zero window and a start value of 0; a flow taken
   over in mid-connection writes the largest number and the window that it
   has accepted so far.
2. Software writes INSTALL with bit 31 set. STATUS bit 0 reads 1 from the
   response on.
3. The core clears the flow's valid bit. From then on datagrams of the flow
   are refused with FLOW.
4. The core waits for every packet that was accepted while the flow was
   valid, until the last beat of its record has been taken on the egress
   port. Packets refused with FLOW do not hold the install back, so a peer
   that keeps sending never stalls it.
5. The core writes the three flow rows, then writes the number row and the
   window row through the commit port.
6. The core sets the valid bit and clears STATUS bit 0.

A removal clears the valid bit, waits as in step 4 and ends there, with the
flow's rows left as they were. Only one install or removal runs at a time.

7.1 Requests that meet
----------------------

The outcome where two requests meet on one address or resource is given in
the next table. Where the order is free, software must not rely on either.

======================================== ==================================================================
Requests                                 Outcome
======================================== ==================================================================
INSTALL or REMOVE while one runs         refused with SLVERR, nothing changes
staging register written while an        accepted; whether the running install uses the old or the new
install runs                             value is free
header read and a flow row write on one  the header read wins and the row write waits for a free cycle, so
flow memory                              an install never delays a verdict
first beat of a datagram and the edge    a first beat accepted at the edge that clears the valid bit, or
that clears or sets the flow's valid bit later, is refused with FLOW; one accepted at the edge that sets it,
                                         or later, is processed with the new keys
install and packets of the flow in       the install waits for every packet accepted while the flow was
flight                                   valid, until the last beat of its record has been taken on the
                                         egress port; refused packets never hold it back
two packets of one flow in flight        both leave in arrival order and commit in that order; the header
                                         check of the second reads state that may not hold the first's
                                         commit, and a duplicate of the first is refused at commit (REPLAY)
commit and header read on the number or  the header read wins and the commit waits; a header read returns
window memory                            committed state only and is never bypassed from a pending commit
commit and install write of the number   served one at a time through the commit port, in the order they
and window rows                          ask; no commit of the installed flow can be pending
AXI4-Lite read of a counter or valid     returns the value before or after the core's update of that cycle
bit that changes in the same cycle       (free)
``s_axil_aresetn`` and a running install the install is cancelled (section 8); a row write already handed to
                                         the commit port completes, and the flow stays invalid
======================================== ==================================================================

8. Resets
=========

The resets act as in the next table. Neither resets a memory's content, and
flows are valid only after an install.

================== ================ ==========================================================
Reset              Minimum length   Effect
================== ================ ==========================================================
``rst_n``          8 core cycles    every control register, the AXI4-Lite slave and its
                                    staging included; all flows become invalid; counters
                                    cleared; the staging registers reset to 0
``s_axil_aresetn`` 2 control cycles the AXI4-Lite slave and its staging; an install or
                                    removal not yet complete is cancelled and its flow left
                                    invalid (STATUS bit 1 set); the staging registers reset
                                    to 0
================== ================ ==========================================================

The core reset is 8 cycles so that it spans four control clock edges and the
two-stage reset pipeline to the lanes. ``s_axil_aresetn`` needs 2 control
cycles: the first control edge resets the slave and its staging, and the
core, which sees the slave's registered reset one core edge later, cancels a
running install while the slave is still in reset. The divider follows ``ctl_phase`` in
every reset. Registers that only hold data behind a valid, such as the
AXI4-Lite slave's held write address and data and its read data, have no
reset. ``s_axil_bresp`` resets to OKAY, so no response output is unknown
after a reset.

Every ready and valid output comes from a register, because the port
budgets leave no time for a path from a reset input to an output. An output
can therefore still be high at the first rising edge of its clock that
samples the reset low, and is low at every later edge until the reset has
ended. A transfer at that first edge is discarded on both sides. For the
AXI4-Lite slave the edges are those of ``ctl_clk``, and the slave samples
``rst_n`` itself, so it enters reset at the first control edge that sees
``rst_n`` low. For ``in_tready`` and ``out_tvalid`` they are the edges of
``clk``. A beat transferred at the first edge is discarded with the rest of
its datagram or record. An egress record cut by a core reset ends without
``out_tlast``, and ingress beats offered after the reset are parsed as the
start of a new datagram.

``s_axil_aresetn`` must change only on the AXI4-Lite master's clock edges,
which are the edges of ``ctl_clk``. While it is low the master must hold its
valid outputs low, as the AMBA AXI protocol requires of a master in reset.
A core reset also resets the slave and loses any response that it owes, so
the master must treat ``rst_n`` like its own reset: drop its valids and
forget the transfers that it has open. The
slave's outputs are low at every ``ctl_clk`` edge after the first one that
samples ``s_axil_aresetn`` low, until the reset has ended. Ingress and egress
go on.

9. Timing of the header path
============================

The header verdict reaches the lane at most 33 cycles after the beat that
completes the sample for AES-128 flows, and 41 cycles for AES-256 flows.
The block holds ``in_tready`` low before a beat that would complete a sample
while the header AES is busy. The block accepts a packet every 32 cycles or
faster in a stream of 48-byte DTLS records.

10. Lane partition ports
========================

Each ``rxdec_lane`` sees the ports below. Every lane input comes from a
register in the top and every lane output leaves from a register in the
lane.

=================== ===== ======= ===============================================================
Port                Dir   Width   Function
=================== ===== ======= ===============================================================
``clk``             in    1       lane clock, from the lane's clock gate in the top
``rst_n``           in    1       registered core reset
``rx_valid``        in    1       beat for this lane
``rx_kind``         in    1       0 payload beat, 1 descriptor word
``rx_slot``         in    1       staging slot
``rx_index``        in    3       descriptor word number
``rx_last``         in    1       last payload beat of the packet
``rx_count``        in    5       valid bytes of a payload beat, 1 to 16
``rx_data``         in    128     payload bytes or descriptor word
``rx_credit``       out   1       one payload beat written to staging
``tx_cmd_valid``    in    1       start the record of a slot
``tx_cmd_slot``     in    1       its slot
``tx_cmd_full``     in    1       1 header and plaintext, 0 header only
``tx_credit``       in    1       one more record beat may be sent
``tx_valid``        out   1       record beat
``tx_count``        out   5       valid bytes of the beat, 0 to 16, from byte 0
``tx_last``         out   1       last beat of the record
``tx_data``         out   128     record bytes
``verdict_valid``   out   1       tag result of a slot
``verdict_slot``    out   1       its slot
``verdict_ok``      out   1       tag verified
``idle``            out   1       no packet in the lane
``test_mode``       in    1       test mode
``scan_en``         in    1       scan shift enable
``scan_in``         in    2       scan chain inputs
``scan_out``        out   2       scan chain outputs
=================== ===== ======= ===============================================================

A payload beat carries packet bytes from the alignment point on: the packet
number offset for QUIC, the end of the header for DTLS. The first payload beat
of a packet goes to row 2 of its slot and the rest follow in order. The top
starts with four payload credits for each lane and sends a payload beat only
while it holds one. Fields that do not apply to a beat's kind are ignored
(``rx_index`` on payload beats, ``rx_last`` and ``rx_count`` on descriptor
words, and bytes past ``rx_count``).

The descriptor words are numbered as in the table below. Words 0 to 3 are
sent while the header AES runs, words 4 and 5 after header protection is
removed, and word 6 (the verdict) last. Words 0 to 5 may arrive in any
order before word 6.

====== =========================================================================================
Word   Content
====== =========================================================================================
0      AES key bytes 0 to 15
1      AES key bytes 16 to 31 (zero for AES-128)
2      hash subkey H
3      bits 95:0 IV, bit 96 suite, bit 97 protocol
4      unprotected header bytes 0 to 15, zero past the header length
5      unprotected header bytes 16 to 31, zero past the header length
6      bits 63:0 nonce number, bits 69:64 header length, bits 72:70 cipher offset
       (packet number length for QUIC, 0 for DTLS), bit 73 header verdict ok
====== =========================================================================================

The lane starts a packet once its verdict word and its last payload beat have
arrived. With a good header verdict it computes E(K, J0), decrypts the
ciphertext in counter mode, writes the plaintext back in place from row 2,
hashes the AAD, the ciphertext and the length block, compares the tag, and
reports the result on ``verdict_*``. With a bad header verdict it reports a
failed verdict without decrypting. Rows 0 and 1 of the slot then hold the
unprotected header.

A record command makes the lane send one header row of min(16, header
length) bytes, and a second of the header length less 16 when the header is
longer than 16 bytes, then, when ``tx_cmd_full`` is set, the plaintext rows
(count 16, the last one short). Each beat needs one ``tx_credit``. The top
gives at most one ``tx_credit`` a cycle and no more than the record has
beats. Any number of them may be outstanding. A record of no beats frees its slot at once. The slot is free
again after the command's last beat has been sent.
