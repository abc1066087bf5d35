#!/usr/bin/env python3
# =============================================================================
# gen_vectors.py : writes and checks the testbench cases in tests/cases
# =============================================================================

import argparse
import random
import sys
from pathlib import Path

import block
import packets
from block import FLOW, HEADER, OK, REPLAY, TAG, LagSensitive, STATUS_NAMES
from packets import AES128, AES256, DTLS, QUIC, FlowConfig, build_dtls, build_quic
from vectors import (EGRESS_HOLD, EGRESS_OFFERED, EGRESS_PASS, EGRESS_RELEASE, Case,
                     check_case)

CASES_DIR    = Path(__file__).resolve().parents[1] / "tests" / "cases"
SIZE_LIMIT   = 2 * 1024 * 1024
MAX_DATAGRAM = 1500

H = bytes.fromhex


# -----------------------------------------------------------------------------
# Functions
# -----------------------------------------------------------------------------

def random_flow(rng, index, protocol, suite, cid_length=None, start=0, window=0, epoch=None):
    size = 16 if suite == AES128 else 32
    if cid_length is None:
        cid_length = rng.randint(0, 20)
    if epoch is None:
        epoch = rng.randint(1, 0xFFFF) if protocol == DTLS else 0
    return FlowConfig(index=index, suite=suite, protocol=protocol, key=rng.randbytes(size),
                      hp_key=rng.randbytes(size), iv=rng.randbytes(12),
                      cid=rng.randbytes(cid_length), epoch=epoch, start=start, window=window)


def quic_mask_bits(flow, number, number_length, payload, want, **fields):
    """Vary payload byte 4, which always lies in the sample, until the mask
    flips exactly the wanted reserved and key-phase bits (mask bits 4:2)."""
    for value in range(256):
        trial = payload[:4] + bytes([value]) + payload[5:]
        packet, header = build_quic(flow, number, number_length, trial, **fields)
        if (packet[0] ^ header[0]) & 0x1C == want:
            return packet
    raise ValueError("no payload gives the wanted mask bits")


def flip_tag(packet):
    return packet[:-1] + bytes([packet[-1] ^ 0x80])


def random_length(rng):
    draw = rng.random()
    if draw < 0.5:
        return rng.randint(1, 200)
    if draw < 0.85:
        return rng.randint(200, 800)
    if draw < 0.95:
        return rng.randint(800, MAX_DATAGRAM)
    return MAX_DATAGRAM


# -----------------------------------------------------------------------------
# Known-answer case
# -----------------------------------------------------------------------------

def case_kat():
    case = Case("kat")
    quic128 = FlowConfig(index=1, suite=AES128, protocol=QUIC,
                         key=H("0f0e0d0c0b0a09080706050403020100"),
                         hp_key=H("a0a1a2a3a4a5a6a7a8a9aaabacadaeaf"),
                         iv=H("0102030405060708090a0b0c"), cid=H("8394c8f03e515708"))
    quic256 = FlowConfig(index=2, suite=AES256, protocol=QUIC,
                         key=bytes(range(0x40, 0x60)), hp_key=bytes(range(0x60, 0x80)),
                         iv=H("cafebabefacedbaddecaf888"), start=1000, window=(1 << 10) - 1)
    dtls128 = FlowConfig(index=3, suite=AES128, protocol=DTLS,
                         key=H("feffe9928665731c6d6a8f9467308308"),
                         hp_key=H("00112233445566778899aabbccddeeff"),
                         iv=H("000000000000000000000001"), cid=H("c0ffee01"), epoch=3)
    dtls256 = FlowConfig(index=4, suite=AES256, protocol=DTLS,
                         key=bytes(range(32)), hp_key=bytes(range(32, 64)),
                         iv=H("a5a5a5a5a5a5a5a5a5a5a5a5"), epoch=0x1234)
    wide = FlowConfig(index=255, suite=AES128, protocol=QUIC, key=bytes(16), hp_key=bytes(16),
                      iv=bytes(12), cid=bytes(range(20)))

    # registers
    case.read(block.REG_ID, block.ID_VALUE)
    case.read(block.REG_STATUS, 0)
    case.read(0x300, 0)
    case.write(0x304, 0xFFFFFFFF)
    case.read(0x304, 0)
    case.read(block.REG_VALID, 0)
    case.install(quic128, check=True)
    for flow in (quic256, dtls128, dtls256, wide):
        case.install(flow, check=True)
    case.read(block.REG_VALID, 0x1E)
    case.read(block.REG_VALID + 28, 0x80000000)

    text = b"Kariba-RXDEC known-answer payload "

    # QUIC, masks that flip the reserved and key-phase bits
    first = quic_mask_bits(quic128, 0, 1, text + b"one", 0x1C)
    case.queue(1, first, expect=[OK])
    case.queue(1, quic_mask_bits(quic128, 1, 2, text * 2, 0x04, key_phase=1, spin=1),
               expect=[OK])
    case.queue(1, quic_mask_bits(quic128, 2, 3, text + b"three", 0x18, reserved=3), expect=[OK])
    case.queue(1, build_quic(quic128, 3, 4, b"")[0], expect=[OK])
    case.queue(2, build_quic(quic256, 1001, 2, text * 3)[0], expect=[OK])
    case.queue(2, build_quic(quic256, 985, 2, text)[0], expect=[OK])
    case.queue(2, build_quic(quic256, 995, 4, text)[0], expect=[REPLAY])
    case.queue(2, build_quic(quic256, 800, 4, text)[0], expect=[REPLAY])
    case.queue(2, flip_tag(build_quic(quic256, 1002, 1, text)[0]), expect=[TAG])
    case.queue(2, build_quic(quic256, 1002, 1, text)[0], expect=[OK])

    # DTLS, coalesced records at unaligned starts
    record_a = build_dtls(dtls128, 0, text[:21], long_sequence=0, with_cid=1)[0]
    record_b = build_dtls(dtls128, 1, text + b"b", with_cid=0, with_length=0)[0]
    case.queue(3, record_a + record_b, expect=[OK, OK])
    case.queue(3, build_dtls(dtls128, 2, b"")[0], expect=[OK])
    records = [build_dtls(dtls256, number, text[:number])[0] for number in (7, 8, 9)]
    records[1] = flip_tag(records[1])
    case.queue(4, b"".join(records), expect=[OK, TAG, OK])
    case.queue(255, build_quic(wide, 0, 2, bytes(range(256)) * 5 + bytes(1500 - 1280 - 39))[0],
               expect=[OK])
    case.drain()

    # failures
    case.queue(1, first, expect=[REPLAY])
    case.queue(9, first, expect=[FLOW])
    case.queue(1, bytes([0x80]) + first[1:], expect=[HEADER])
    case.queue(1, first[:1 + 8 + 19], expect=[HEADER])
    case.queue(1, b"\x41", expect=[HEADER])
    good = build_dtls(dtls128, 3, text)[0]
    overrun = build_dtls(dtls128, 4, text, length_value=len(text) + 40)[0]
    case.queue(3, good + overrun, expect=[OK, HEADER])
    case.queue(3, build_dtls(dtls128, 5, text)[0] + b"\x45" + text, expect=[OK, HEADER])
    short = build_dtls(dtls256, 10, text, length_value=600)[0][:5 + 12]
    case.queue(4, short, expect=[HEADER])
    case.queue(4, build_dtls(dtls256, 11, text, with_length=0)[0][:3 + 15], expect=[HEADER])
    case.drain()

    # removal
    case.remove(255)
    case.read(block.REG_VALID + 28, 0)
    case.queue(255, build_quic(wide, 1, 2, text)[0], expect=[FLOW])
    case.drain()
    case.read_counters()
    case.end()
    return case


# -----------------------------------------------------------------------------
# Random mixed traffic
# -----------------------------------------------------------------------------

class Sender:
    """One peer's view of a flow: its keys and the numbers it has sent."""

    def __init__(self, config):
        self.config = config
        self.next_number = config.start + 1 if (config.start or config.window) else 0
        self.sent = []

    def take_number(self, rng):
        number = self.next_number
        self.next_number += rng.choice((1, 1, 1, 2, 3))
        return number


class MixedTraffic:
    KINDS = (("ok", 40), ("coalesced", 12), ("tag", 6), ("replay_old", 4),
             ("replay_close", 5), ("too_old", 3), ("gap", 3), ("reorder", 4),
             ("bad_first", 4), ("short", 4), ("overrun", 4), ("flow", 4))

    def __init__(self, case, rng, senders, dead_flows):
        self.case = case
        self.rng = rng
        self.senders = senders
        self.dead_flows = dead_flows
        self.kinds = {}
        self.rejected = 0

    def largest(self, sender):
        row = self.case.model.flows[sender.config.index]
        return row.largest

    def number_length(self, sender, number, lengths):
        largest = self.largest(sender)
        limit = packets.QUIC_NUMBER_LIMIT if sender.config.protocol == QUIC else \
            packets.DTLS_NUMBER_LIMIT
        for length in lengths:
            truncated = number & ((1 << (8 * length)) - 1)
            if packets.expand_number(largest, truncated, 8 * length, limit) == number:
                return length
        return None

    def payload_for(self, length):
        return self.rng.randbytes(max(0, length))

    def packet(self, sender, number, total=None, lengths=None):
        """One good packet (QUIC) or record (DTLS) of about total bytes."""
        rng = self.rng
        flow = sender.config
        if flow.protocol == QUIC:
            if lengths is None:
                lengths = range(rng.randint(1, 4), 5)
            length = self.number_length(sender, number, lengths)
            if length is None:
                return None
            overhead = 1 + len(flow.cid) + length + 16
            total = random_length(rng) if total is None else total
            size = max(total - overhead, packets.quic_min_payload(length))
            size = min(size, MAX_DATAGRAM - overhead)
            return build_quic(flow, number, length, self.payload_for(size),
                              key_phase=rng.randint(0, 1), spin=rng.randint(0, 1),
                              reserved=rng.randint(0, 3))[0]
        long_sequence = rng.randint(0, 1)
        length = self.number_length(sender, number, [2] if long_sequence else [1, 2])
        if length is None:
            return None
        with_cid = rng.randint(0, 1)
        overhead = 1 + (len(flow.cid) if with_cid else 0) + length + 2 + 16
        total = random_length(rng) if total is None else total
        size = min(max(total - overhead, 0), MAX_DATAGRAM - overhead)
        return build_dtls(flow, number, self.payload_for(size), long_sequence=length - 1,
                          with_cid=with_cid)[0]

    def build(self, kind):
        rng = self.rng
        sender = rng.choice(self.senders)
        flow = sender.config
        dtls = flow.protocol == DTLS

        if kind in ("ok", "reorder"):
            number = sender.take_number(rng)
            if kind == "reorder":
                later = sender.take_number(rng)
                first = self.packet(sender, later)
                second = self.packet(sender, number)
                if first is None or second is None:
                    return None
                return [(flow.index, first), (flow.index, second)]
            datagram = self.packet(sender, number)
            return None if datagram is None else [(flow.index, datagram)]

        if kind == "coalesced":
            if not dtls:
                return None
            count = rng.randint(2, 6)
            budget = rng.randint(60, MAX_DATAGRAM)
            records = []
            for _ in range(count):
                record = self.packet(sender, sender.take_number(rng),
                                     total=rng.randint(17, max(40, budget // count)))
                if record is None:
                    return None
                records.append(record)
            if rng.random() < 0.3:
                last = sender.take_number(rng)
                size = rng.randint(0, 100)
                records.append(build_dtls(flow, last, self.payload_for(size), with_length=0,
                                          long_sequence=1)[0])
            datagram = b"".join(records)
            if len(datagram) > MAX_DATAGRAM:
                return None
            return [(flow.index, datagram)]

        if kind == "tag":
            datagram = self.packet(sender, sender.take_number(rng))
            if datagram is None:
                return None
            return [(flow.index, flip_tag(datagram))]

        if kind == "replay_old":
            if not sender.sent:
                return None
            return [rng.choice(sender.sent)]

        if kind == "replay_close":
            datagram = self.packet(sender, sender.take_number(rng))
            if datagram is None:
                return None
            return [(flow.index, datagram), (flow.index, datagram)]

        if kind == "too_old":
            number = self.largest(sender) - rng.randint(128, 600)
            if number < 0:
                return None
            if dtls:
                sequence = number & 0xFFFF
                if packets.expand_number(self.largest(sender), sequence, 16,
                                         packets.DTLS_NUMBER_LIMIT) != number:
                    return None
                return [(flow.index, build_dtls(flow, number, self.payload_for(rng.randint(0, 80)))[0])]
            return [(flow.index, build_quic(flow, number, 4, self.payload_for(rng.randint(0, 80)))[0])]

        if kind == "gap":
            row = self.case.model.flows[flow.index]
            gaps = [row.largest - bit for bit in range(1, 128)
                    if not (row.window >> bit) & 1 and row.largest - bit >= 0]
            if not gaps:
                return None
            number = rng.choice(gaps)
            datagram = self.packet(sender, number, lengths=[4] if not dtls else None)
            return None if datagram is None else [(flow.index, datagram)]

        if kind == "bad_first":
            datagram = self.packet(sender, sender.take_number(rng))
            if datagram is None:
                return None
            bad = rng.choice((0x80, 0x00, 0xC0)) | (datagram[0] & 0x3F) if not dtls else \
                rng.choice((0x00, 0x40, 0x60, 0xE0)) | (datagram[0] & 0x1F)
            damaged = bytes([bad]) + datagram[1:]
            if dtls and rng.random() < 0.6:
                prefix = self.packet(sender, sender.take_number(rng), total=rng.randint(20, 300))
                if prefix is None:
                    return None
                damaged = prefix + damaged
            return [(flow.index, damaged[:MAX_DATAGRAM])]

        if kind == "short":
            if dtls:
                record = build_dtls(flow, sender.take_number(rng), self.payload_for(20))[0]
                header_length = len(record) - 36
                cut = rng.randint(1, header_length + 15)
                prefix = b""
                if rng.random() < 0.5:
                    prefix = self.packet(sender, sender.take_number(rng), total=rng.randint(20, 200))
                    if prefix is None:
                        return None
                return [(flow.index, prefix + record[:cut])]
            datagram = build_quic(flow, sender.take_number(rng), 4, self.payload_for(20))[0]
            return [(flow.index, datagram[:rng.randint(1, len(flow.cid) + 20)])]

        if kind == "overrun":
            if not dtls:
                return None
            size = rng.randint(0, 200)
            record = build_dtls(flow, sender.take_number(rng), self.payload_for(size),
                                long_sequence=1, length_value=size + 16 + rng.randint(1, 400))[0]
            if rng.random() < 0.4:
                # cut inside the sample, so header protection is never removed
                record = record[:len(record) - size - 16 + rng.randint(0, 15)]
            prefix = b""
            if rng.random() < 0.5:
                prefix = self.packet(sender, sender.take_number(rng), total=rng.randint(20, 300))
                if prefix is None:
                    return None
            return [(flow.index, (prefix + record)[:MAX_DATAGRAM])]

        if kind == "flow":
            index = rng.choice(self.dead_flows)
            return [(index, rng.randbytes(rng.randint(1, 300)))]
        raise ValueError(kind)

    def run(self, count):
        rng = self.rng
        names = [name for name, _ in self.KINDS]
        weights = [weight for _, weight in self.KINDS]
        made = 0
        while made < count:
            kind = rng.choices(names, weights)[0]
            datagrams = self.build(kind)
            if not datagrams:
                continue
            queued = 0
            for index, datagram in datagrams:
                try:
                    records = self.case.queue(index, datagram)
                except LagSensitive:
                    self.rejected += 1
                    break
                queued += 1

                # a resent length overrun would meet HEADER and REPLAY at once
                if any(r.status == HEADER and r.header for r in records):
                    continue
                for sender in self.senders:
                    if sender.config.index == index:
                        sender.sent.append((index, datagram))
            if queued:
                self.kinds[kind] = self.kinds.get(kind, 0) + 1
                made += queued


def case_mixed(name, seed):
    rng = random.Random(seed)
    case = Case(name)
    indices = rng.sample(range(1, 255), 22) + [0, 255]
    live, dead = indices[:20], indices[20:]
    senders = []
    for position, index in enumerate(live):
        protocol = DTLS if position % 2 else QUIC
        suite = AES256 if position % 4 >= 2 else AES128
        start, window = 0, 0
        if rng.random() < 0.4:
            start = rng.randint(200, 1 << 20)
            window = rng.getrandbits(128) | 1
        senders.append(Sender(random_flow(rng, index, protocol, suite, start=start, window=window)))
    for position, sender in enumerate(senders):
        case.install(sender.config, check=position < 2)

    traffic = MixedTraffic(case, rng, senders, dead)
    traffic.run(110)
    case.drain()

    # remove one flow, rekey another
    removed = senders.pop(0)
    case.remove(removed.config.index)
    traffic.dead_flows = dead + [removed.config.index]
    old = senders[0].config
    fresh = random_flow(rng, old.index, old.protocol, 1 - old.suite)
    senders[0] = Sender(fresh)
    case.install(fresh)
    traffic.run(110)
    case.drain()
    case.read_counters()
    for word in range(8):
        case.read(block.REG_VALID + 4 * word)
    case.end()
    case.notes.append("kinds " + ", ".join(f"{k} {v}" for k, v in sorted(traffic.kinds.items())))
    case.notes.append(f"{traffic.rejected} lag-sensitive datagrams dropped")
    missing = [name for name, _ in MixedTraffic.KINDS if name not in traffic.kinds]
    if missing:
        raise AssertionError(f"{name}: no datagram of kind {missing}")
    require_coverage(case)
    return case


def require_coverage(case):
    seen = set()
    for record, _ in case.records:
        seen.add((record.status, record.protocol, bool(record.header)))
    wanted = [(OK, QUIC, True), (OK, DTLS, True), (TAG, QUIC, True), (TAG, DTLS, True),
              (REPLAY, QUIC, True), (REPLAY, DTLS, True), (HEADER, QUIC, False),
              (HEADER, DTLS, False), (HEADER, DTLS, True), (FLOW, QUIC, False)]
    missing = [f"{STATUS_NAMES[s]}/{'DTLS' if p else 'QUIC'}" for s, p, h in wanted
               if (s, p, h) not in seen]
    if missing:
        raise AssertionError(f"{case.name}: no record of {missing}")


# -----------------------------------------------------------------------------
# Throughput workloads
# -----------------------------------------------------------------------------

def case_workload(name, suite, seed):
    rng = random.Random(seed)
    case = Case(name)
    flows = [random_flow(rng, 16 + 8 * i, QUIC, suite, cid_length=8) for i in range(16)]
    for flow in flows:
        case.install(flow)

    # 1,500-byte datagrams, 11-byte header and 16-byte tag
    payload_length = MAX_DATAGRAM - 11 - 16
    numbers = [0] * len(flows)
    for i in range(120):
        flow = flows[i % len(flows)]
        packet = build_quic(flow, numbers[i % len(flows)], 2, rng.randbytes(payload_length),
                            key_phase=rng.randint(0, 1))[0]
        numbers[i % len(flows)] += 1
        case.queue(flow.index, packet, expect=[OK])
    case.mark(1)
    case.flush()
    case.drain()
    case.mark(2)
    case.read_counters()
    case.end()
    return case


def case_cycles256():
    rng = random.Random(256)
    case = Case("cycles256")
    flows = [random_flow(rng, 200 + i, DTLS, AES256, cid_length=0) for i in range(4)]
    for flow in flows:
        case.install(flow)

    # 48-byte records: 5-byte header, 27-byte payload, 16-byte tag
    numbers = [0] * len(flows)
    for datagram in range(24):
        flow = flows[datagram % len(flows)]
        records = []
        for _ in range(6):
            records.append(build_dtls(flow, numbers[flow.index - 200], rng.randbytes(27),
                                      long_sequence=1, with_cid=0)[0])
            numbers[flow.index - 200] += 1
        assert all(len(record) == 48 for record in records)
        case.queue(flow.index, b"".join(records), expect=[OK] * 6)
    case.mark(1)
    case.flush()
    case.drain()
    case.mark(2)
    case.read_counters()
    case.end()
    return case


# -----------------------------------------------------------------------------
# Install and replay scenarios
# -----------------------------------------------------------------------------

def case_reinstall():
    rng = random.Random(5)
    case = Case("reinstall")
    text = b"reinstall payload " * 4

    # stale number row from an earlier connection
    stale = random_flow(rng, 5, QUIC, AES128, cid_length=8, start=5_000_000)
    case.install(stale, check=True)
    stale_dtls = random_flow(rng, 6, DTLS, AES256, cid_length=4, start=5_000_000,
                             window=rng.getrandbits(128) & ~(1 << 64))
    case.install(stale_dtls)
    case.queue(5, build_quic(stale, 0, 2, text)[0], expect=[REPLAY])
    case.queue(5, build_quic(stale, 0, 1, text)[0], expect=[TAG])
    case.queue(5, build_quic(stale, 0, 4, text)[0], expect=[REPLAY])
    case.queue(6, build_dtls(stale_dtls, 0, text)[0], expect=[REPLAY])
    case.queue(6, build_dtls(stale_dtls, 0, text, long_sequence=0)[0], expect=[TAG])
    case.drain()

    # same keys, fresh start and zero window
    fresh = FlowConfig(index=5, suite=stale.suite, protocol=QUIC, key=stale.key,
                       hp_key=stale.hp_key, iv=stale.iv, cid=stale.cid)
    case.install(fresh, check=True)
    fresh_dtls = FlowConfig(index=6, suite=stale_dtls.suite, protocol=DTLS, key=stale_dtls.key,
                            hp_key=stale_dtls.hp_key, iv=stale_dtls.iv, cid=stale_dtls.cid,
                            epoch=stale_dtls.epoch)
    case.install(fresh_dtls)
    case.queue(5, build_quic(fresh, 0, 2, text)[0], expect=[OK])
    case.queue(5, build_quic(fresh, 1, 1, text)[0], expect=[OK])
    case.queue(6, build_dtls(fresh_dtls, 0, text)[0], expect=[OK])
    case.queue(6, build_dtls(fresh_dtls, 1, text, long_sequence=0)[0], expect=[OK])
    case.drain()
    case.read_counters()
    case.end()
    return case


def case_midconn():
    rng = random.Random(500)
    case = Case("midconn")
    gaps = (380, 400, 431, 477, 499)

    # bit i stands for number 500 - i, so 373 to 500 are marked
    window = (1 << 128) - 1
    for number in gaps:
        window &= ~(1 << (500 - number))
    flow = random_flow(rng, 7, QUIC, AES256, cid_length=4, start=500, window=window)
    case.install(flow, check=True)
    text = b"mid-connection payload " * 3

    case.queue(7, build_quic(flow, 450, 2, text)[0], expect=[REPLAY])
    case.queue(7, build_quic(flow, 373, 2, text)[0], expect=[REPLAY])
    case.queue(7, build_quic(flow, 372, 2, text)[0], expect=[REPLAY])
    case.queue(7, build_quic(flow, 431, 2, text)[0], expect=[OK])
    case.queue(7, build_quic(flow, 431, 2, text)[0], expect=[REPLAY])
    case.queue(7, build_quic(flow, 501, 1, text)[0], expect=[OK])
    case.queue(7, build_quic(flow, 380, 2, text)[0], expect=[OK])
    case.queue(7, build_quic(flow, 500, 2, text)[0], expect=[REPLAY])
    case.drain()
    case.queue(7, build_quic(flow, 499, 1, text)[0], expect=[OK])
    case.queue(7, build_quic(flow, 374, 2, text)[0], expect=[REPLAY])
    case.queue(7, build_quic(flow, 502, 1, text)[0], expect=[OK])
    case.drain()
    case.read_counters()
    case.end()
    return case


def case_replay_r9():
    rng = random.Random(9)
    case = Case("replay_r9")
    window = ((1 << 128) - 1) & ~(1 << (1000 - 874))
    flow = random_flow(rng, 9, QUIC, AES128, cid_length=8, start=1000, window=window)
    case.install(flow, check=True)

    # long packets keep 1,001 to 1,007 in flight while 874 is read
    for number in range(1001, 1008):
        case.queue(9, build_quic(flow, number, 1, rng.randbytes(1400))[0], expect=[OK])
    delayed = build_quic(flow, 874, 1, rng.randbytes(64))[0]
    records = case.queue(9, delayed, lag=block.MAX_LAG, expect=[REPLAY])
    assert records[0].number == 874
    case.drain()

    # the window must not hold 874 or 1,130
    case.queue(9, build_quic(flow, 1130, 1, rng.randbytes(64))[0], expect=[OK])
    case.drain()
    case.read_counters()
    case.end()
    case.notes.append("record 7 assumes packets 1,001 to 1,007 are uncommitted at its header read")
    return case


def case_race():
    rng = random.Random(55)
    case = Case("race")
    old = random_flow(rng, 5, QUIC, AES128, cid_length=8)
    others = [random_flow(rng, 40 + i, QUIC if i % 2 else DTLS, AES128) for i in range(3)]
    for flow in [old] + others:
        case.install(flow)
    new = random_flow(rng, 5, QUIC, AES256, cid_length=8)

    # new keys wait in staging while the old ones stream
    case.stage(new)
    other_numbers = [0] * len(others)
    for i in range(40):
        packet = build_quic(old, i, 2, rng.randbytes(rng.randint(900, 1400)))[0]
        case.queue(5, packet, refusable=True, expect=[OK])
        if i % 4 == 3:
            other = others[(i // 4) % len(others)]
            position = others.index(other)
            if other.protocol == QUIC:
                packet = build_quic(other, other_numbers[position], 2, rng.randbytes(200))[0]
            else:
                packet = build_dtls(other, other_numbers[position], rng.randbytes(200))[0]
            other_numbers[position] += 1
            case.queue(other.index, packet, expect=[OK])
    case.flush()
    case.delay(600)
    case.write(block.REG_INSTALL, block.START_BIT | 5)
    case.read(block.REG_STATUS, 1)
    case.write_error(block.REG_INSTALL, block.START_BIT | 5)
    case.write_error(block.REG_REMOVE, block.START_BIT | 41)
    case.wait_idle()
    case.read(block.REG_STATUS, 0)
    case.drain()

    for i in range(6):
        case.queue(5, build_quic(new, i, 2, rng.randbytes(rng.randint(20, 600)))[0], expect=[OK])
    case.drain()
    case.read(block.REG_VALID, 0x20)
    case.read(block.REG_VALID + 4, 0x700)
    case.end()
    return case


def case_window():
    rng = random.Random(126)
    case = Case("window")
    text = b"window payload " * 2

    def packet(flow, number):
        if flow.protocol == QUIC:
            return build_quic(flow, number, 2, text)[0]
        return build_dtls(flow, number, text, long_sequence=1)[0]

    # software window with every bit set, flows in both banks
    full = (1 << 128) - 1
    preset = [random_flow(rng, 10, QUIC, AES128, cid_length=4, start=1000, window=full),
              random_flow(rng, 11, DTLS, AES256, cid_length=2, start=1000, window=full)]
    for flow in preset:
        case.install(flow, check=True)
    for flow in preset:
        for distance in (0, 1, 62, 63, 64, 65, 125, 126, 127, 128):
            case.queue(flow.index, packet(flow, 1000 - distance), expect=[REPLAY])
    case.drain()
    for flow in preset:
        case.queue(flow.index, packet(flow, 1001), expect=[OK])
        for distance in (1, 2, 126, 127, 128):
            case.queue(flow.index, packet(flow, 1001 - distance), expect=[REPLAY])
    case.drain()

    # every bit set by commits, then every number resent
    filled = [random_flow(rng, 12, QUIC, AES256, cid_length=0, start=300, window=1),
              random_flow(rng, 13, DTLS, AES128, cid_length=6, start=300, window=1)]
    for flow in filled:
        case.install(flow)
    for distance in range(1, 128):
        for flow in filled:
            case.queue(flow.index, packet(flow, 300 - distance), expect=[OK])
    case.drain()
    for distance in range(0, 129):
        for flow in filled:
            case.queue(flow.index, packet(flow, 300 - distance), expect=[REPLAY])
    case.drain()

    # shifts of several sizes, with the gaps below the new largest filled
    largest = 300
    for step in (1, 5, 17, 33):
        for distance in range(0, step):
            for flow in filled:
                case.queue(flow.index, packet(flow, largest + step - distance), expect=[OK])
        largest += step
        case.drain()
        for distance in range(0, 128):
            for flow in filled:
                case.queue(flow.index, packet(flow, largest - distance), expect=[REPLAY])
        case.drain()
    case.read_counters()
    case.end()
    return case


def case_empty():
    rng = random.Random(16)
    case = Case("empty")
    quic = random_flow(rng, 20, QUIC, AES128, cid_length=8)
    dtls = random_flow(rng, 21, DTLS, AES256, cid_length=4)
    for flow in (quic, dtls):
        case.install(flow)
    numbers = {quic.index: 0, dtls.index: 0}

    def empty(flow):
        number = numbers[flow.index]
        numbers[flow.index] += 1
        if flow.protocol == QUIC:
            return build_quic(flow, number, 4, b"")[0]
        return build_dtls(flow, number, b"", long_sequence=1)[0]

    def sized(flow, size):
        number = numbers[flow.index]
        numbers[flow.index] += 1
        if flow.protocol == QUIC:
            return build_quic(flow, number, 2, rng.randbytes(size))[0]
        return build_dtls(flow, number, rng.randbytes(size), long_sequence=1)[0]

    # packets without ciphertext, back to back and behind long ones
    for round_index in range(4):
        for position in range(16):
            flow = (quic, dtls)[(position + round_index) % 2]
            case.queue(flow.index, empty(flow), expect=[OK])
        case.flush()
        for position in range(8):
            flow = (quic, dtls)[position % 2]
            case.queue(flow.index, sized(flow, 600 + 97 * position), expect=[OK])
            case.queue(flow.index, empty(flow), expect=[OK])
        case.drain()

    # the same packet length alone on each lane, twice over
    for flow in (quic, dtls):
        for _ in range(8):
            case.queue(flow.index, sized(flow, 300), expect=[OK])
            case.drain()
            case.delay(40)
            case.queue(flow.index, empty(flow), expect=[OK])
            case.drain()
            case.delay(40)
    case.read_counters()
    case.end()
    return case


def case_race_slots():
    rng = random.Random(66)
    case = Case("race_slots")
    keys = random_flow(rng, 6, QUIC, AES128, cid_length=8)
    other = random_flow(rng, 44, DTLS, AES128)
    for flow in (keys, other):
        case.install(flow)

    # A burst of one to eight packets from idle lanes leaves its last packet
    # in each lane slot in turn. That packet is the longest, so it is still
    # decrypting when the install lands and when the others have left. Its
    # number lies far above the new start, so a commit after the install
    # would refuse the new-key packets that follow.
    for burst in range(1, 9):
        fresh = random_flow(rng, 6, QUIC, (AES128, AES256)[burst % 2], cid_length=8)
        case.stage(fresh)
        for i in range(burst):
            size = 1400 if i == burst - 1 else 600
            packet = build_quic(keys, 1000 + i, 2, rng.randbytes(size))[0]
            case.queue(6, packet, refusable=True, expect=[OK])
        case.flush()
        case.delay(100 * burst + 150)
        case.write(block.REG_INSTALL, block.START_BIT | 6)
        case.wait_idle()
        case.drain()
        keys = fresh
        for number in range(2):
            case.queue(6, build_quic(keys, number, 2, rng.randbytes(rng.randint(20, 300)))[0],
                       expect=[OK])
        case.queue(44, build_dtls(other, burst, rng.randbytes(100))[0], expect=[OK])
        case.drain()
    case.read(block.REG_VALID, 0x40)
    case.read(block.REG_VALID + 4, 0x1000)
    case.end()
    return case


def case_carries():
    rng = random.Random(64)
    case = Case("carries")
    text = b"carry payload " * 2
    index = 30

    # Numbers on each side of every byte boundary that the number fields can
    # reach, so the expected number, the candidate one window up or down and
    # their distances carry or borrow through each byte in turn.
    for bits in range(8, 64, 8):
        edge = 1 << bits
        for protocol in (QUIC, DTLS):
            if protocol == DTLS and edge >= packets.DTLS_NUMBER_LIMIT:
                continue
            suite = AES256 if (bits // 8) % 2 else AES128

            def packet(flow, number, length):
                if flow.protocol == QUIC:
                    return build_quic(flow, number, length, text)[0]
                return build_dtls(flow, number, text, long_sequence=length - 1)[0]

            below = random_flow(rng, index, protocol, suite, cid_length=4, start=edge - 2, window=1)
            at = random_flow(rng, index + 1, protocol, suite, cid_length=4, start=edge - 1, window=1)
            index += 2
            for flow in (below, at):
                case.install(flow)

            steps = [(below, edge, 1, OK), (below, edge - 1, 1, OK), (below, edge + 1, 2, OK),
                     (below, edge - 1, 1, REPLAY), (below, edge - 2, 1, REPLAY),
                     (at, edge, 1, OK), (at, edge - 1, 1, REPLAY), (at, edge + 100, 1, OK),
                     (at, edge - 2, 2, OK)]
            for flow, number, length, status in steps:
                case.queue(flow.index, packet(flow, number, length), expect=[status])
                case.drain()
    case.read_counters()
    case.end()
    return case


# -----------------------------------------------------------------------------
# Parser edges, egress hold and CONFIG
# -----------------------------------------------------------------------------

class Numbers:
    """Next number of each flow."""

    def __init__(self):
        self.next = {}

    def take(self, flow):
        number = self.next.get(flow.index, flow.start + 1 if flow.start else 0)
        self.next[flow.index] = number + 1
        return number


def case_cut16():
    rng = random.Random(1616)
    case = Case("cut16")
    dtls = random_flow(rng, 21, DTLS, AES128, cid_length=12)
    quic16 = random_flow(rng, 22, QUIC, AES128, cid_length=16)
    quic20 = random_flow(rng, 24, QUIC, AES256, cid_length=20)
    followers = [random_flow(rng, 23, QUIC, AES128, cid_length=8),
                 random_flow(rng, 25, DTLS, AES256, cid_length=4)]
    for flow in (dtls, quic16, quic20, *followers):
        case.install(flow)
    numbers = Numbers()

    def long_header(flow):
        # C, S and L set: 1 + 12 + 2 + 2 = 17 header bytes
        return build_dtls(flow, numbers.take(flow), rng.randbytes(40), long_sequence=1,
                          with_length=1, with_cid=1)[0]

    def good_record(size):
        return build_dtls(dtls, numbers.take(dtls), rng.randbytes(size), long_sequence=1,
                          with_length=1, with_cid=0)[0]

    def quic_head(flow):
        return build_quic(flow, numbers.take(flow), 2, rng.randbytes(30))[0]

    def follower(position):
        flow = followers[position % 2]
        if flow.protocol == QUIC:
            return flow.index, build_quic(flow, numbers.take(flow), 2, rng.randbytes(rng.randint(20, 80)))[0]
        return flow.index, build_dtls(flow, numbers.take(flow), rng.randbytes(rng.randint(20, 80)))[0]

    # The cut datagram ends exactly 16 bytes into a header or before a QUIC
    # sample, and the next datagram follows 0 to 5 cycles later.
    shapes = [(21, lambda: ([], long_header(dtls)[:16])),
              (22, lambda: ([], quic_head(quic16)[:16])),
              (24, lambda: ([], quic_head(quic20)[:16])),
              (21, lambda: ([good_record(0)], long_header(dtls)[:16])),
              (21, lambda: ([good_record(11)], long_header(dtls)[:16])),
              (21, lambda: ([good_record(16)], long_header(dtls)[:16]))]
    position = 0
    for index, shape in shapes:
        for gap in range(6):
            prefix, cut = shape()
            case.queue(index, b"".join(prefix) + cut, expect=[OK] * len(prefix) + [HEADER])
            case.flush()
            case.queue(*follower(position), expect=[OK])
            case.flush(space=gap)
            position += 1
    case.drain()

    # every cut length from 1 to 48 bytes of the DTLS header, and the QUIC
    # cuts next to each beat edge and the sample's end, back to back
    for cut in range(1, 49):
        case.queue(21, long_header(dtls)[:cut])
        case.queue(*follower(position), expect=[OK])
        position += 1
    for cut in (15, 16, 17, 31, 32, 33, 40, 41):
        case.queue(24, quic_head(quic20)[:cut])
        case.queue(*follower(position), expect=[OK])
        position += 1
    case.drain()
    case.read_counters()
    case.end()
    return case


def case_short_length():
    rng = random.Random(34)
    case = Case("short_length")
    flows = [random_flow(rng, 30, DTLS, AES128, cid_length=0),
             random_flow(rng, 31, DTLS, AES256, cid_length=0)]
    for flow in flows:
        case.install(flow)
    numbers = Numbers()

    # A record whose length field ends it before its sample, then a good
    # record without a length field whose sample ends one or two beats on.
    # Each datagram meets an idle header AES and is offered in every cycle.
    for flow in flows:
        for prefix_size in (0, 26, 30):
            for body in (1, 4, 12):
                if prefix_size == 0 and body == 1:
                    short = H("2f5fb40001e9")
                else:
                    short = bytes([0x2F]) + rng.randbytes(2) + body.to_bytes(2, "big") \
                        + rng.randbytes(body)
                records = []
                if prefix_size:
                    records.append(build_dtls(flow, numbers.take(flow), rng.randbytes(prefix_size - 21),
                                              long_sequence=1, with_cid=0)[0])
                records.append(short)
                records.append(build_dtls(flow, numbers.take(flow), rng.randbytes(9), long_sequence=1,
                                          with_length=0, with_cid=0)[0])
                expect = [OK] * (len(records) - 2) + [HEADER, OK]
                case.queue(flow.index, b"".join(records), expect=expect)
                case.drain()
                case.delay(32)
    case.read_counters()
    case.end()
    return case


def case_sample_edge():
    rng = random.Random(288)
    case = Case("sample_edge")
    shapes = [(40, AES256, 16), (41, AES128, 16), (42, AES256, 13), (43, AES256, 20), (44, AES128, 20)]
    flows = [random_flow(rng, index, DTLS, suite, cid_length=cid) for index, suite, cid in shapes]
    for flow in flows:
        case.install(flow)
    numbers = Numbers()

    # A short record, then one with a header of 17 bytes or more whose sample
    # starts exactly on a beat edge 3 to 6 beats in. The second record starts
    # while the header AES still runs the first one's sample.
    for flow in flows:
        for long_sequence in (0, 1):
            for with_length in (0, 1):
                header = 1 + len(flow.cid) + (2 if long_sequence else 1) + (2 if with_length else 0)
                if header < 17:
                    continue
                for sample_start in (48, 64, 80, 96):
                    first = build_dtls(flow, numbers.take(flow), rng.randbytes(sample_start - 21 - header),
                                       long_sequence=1, with_length=1, with_cid=0)[0]
                    second = build_dtls(flow, numbers.take(flow), rng.randbytes(rng.randint(0, 40)),
                                        long_sequence=long_sequence, with_length=with_length, with_cid=1)[0]
                    case.queue(flow.index, first + second, expect=[OK, OK])
        case.flush()
    case.drain()
    case.read_counters()
    case.end()
    return case


def case_egress_wait():
    rng = random.Random(99)
    case = Case("egress_wait")
    flow = random_flow(rng, 9, QUIC, AES128, cid_length=8)
    other = random_flow(rng, 23, QUIC, AES256, cid_length=4)
    for target in (flow, other):
        case.install(target)
    numbers = Numbers()

    def packet(target):
        return build_quic(target, numbers.take(target), 2, rng.randbytes(30))[0]

    def held(count):
        records = []
        case.egress(EGRESS_HOLD)
        for _ in range(count):
            records += case.queue(flow.index, packet(flow))
        case.flush()
        case.delay(300)
        case.egress(EGRESS_OFFERED)
        return records

    def fresh_copy():
        return FlowConfig(index=flow.index, suite=flow.suite, protocol=flow.protocol,
                          key=flow.key, hp_key=flow.hp_key, iv=flow.iv, cid=flow.cid)

    # Install over one and two records held at the egress. STATUS bit 0 must
    # stay set until the last beat of the last record has been taken.
    for count in (1, 2):
        records = held(count)
        assert all(record.status == OK for record in records)
        flow = fresh_copy()
        numbers.next[flow.index] = 0
        case.stage(flow)
        case.write(block.REG_INSTALL, block.START_BIT | flow.index)
        case.read(block.REG_STATUS, 1)
        case.read(block.REG_VALID, 1 << 23)
        case.delay(200)
        case.read(block.REG_STATUS, 1)
        beats = sum(len(record.beats()) for record in records)
        case.egress(EGRESS_PASS, beats - 1)
        case.delay(100)
        case.read(block.REG_STATUS, 1)
        case.egress(EGRESS_RELEASE)
        case.wait_idle()
        case.read(block.REG_STATUS, 0)
        case.read(block.REG_VALID, (1 << 9) | (1 << 23))
        case.queue(flow.index, packet(flow), expect=[OK])
        case.drain()

    # removal over one and three held records
    for count in (1, 3):
        held(count)
        case.write(block.REG_REMOVE, block.START_BIT | flow.index)
        case.read(block.REG_STATUS, 1)
        case.delay(200)
        case.read(block.REG_STATUS, 1)
        case.read(block.REG_VALID, 1 << 23)
        case.egress(EGRESS_RELEASE)
        case.wait_idle()
        case.read(block.REG_STATUS, 0)
        case.queue(flow.index, packet(flow), expect=[FLOW])
        case.drain()
        flow = fresh_copy()
        numbers.next[flow.index] = 0
        if count == 1:
            case.install(flow)

    # FLOW records of the flow and records of another flow, held at the
    # egress, never hold the install back
    case.egress(EGRESS_HOLD)
    case.queue(flow.index, packet(flow), expect=[FLOW])
    case.queue(other.index, packet(other), expect=[OK])
    case.queue(flow.index, packet(flow), expect=[FLOW])
    case.flush()
    case.delay(300)
    case.egress(EGRESS_OFFERED)
    numbers.next[flow.index] = 0
    case.install(flow)
    case.read(block.REG_STATUS, 0)
    case.read(block.REG_VALID, (1 << 9) | (1 << 23))
    case.egress(EGRESS_RELEASE)
    case.drain()
    case.queue(flow.index, packet(flow), expect=[OK])
    case.drain()
    case.read_counters()
    case.end()
    return case


def case_overrun_replay():
    rng = random.Random(797)
    case = Case("overrun_replay")
    full = (1 << 128) - 1
    flows = [random_flow(rng, 12, DTLS, AES128, cid_length=6, start=1000, window=full),
             random_flow(rng, 13, DTLS, AES256, cid_length=0, start=1000, window=full)]
    for flow in flows:
        case.install(flow)
    numbers = Numbers()

    # The length field covers 30 to 230 bytes of plaintext, and the datagram
    # ends 0 to 5 bytes after the sample. Numbers below the window, on a set
    # window bit and equal to the largest are refused at header time, and
    # the fresh one is not.
    for flow in flows:
        for number in (797, 990, 1000, 1050):
            for with_prefix in (0, 1):
                payload = rng.randbytes(rng.randint(30, 230))
                record, header = build_dtls(flow, number, payload, long_sequence=1,
                                            with_cid=rng.randint(0, 1))
                cut = record[:len(header) + 16 + rng.randint(0, 5)]
                records = []
                if with_prefix:
                    records.append(build_dtls(flow, numbers.take(flow), rng.randbytes(40),
                                              long_sequence=1)[0])
                results = case.queue(flow.index, b"".join(records) + cut,
                                     expect=[OK] * with_prefix + [HEADER])
                assert results[-1].number == number and results[-1].header == header
        case.drain()
    case.read_counters()
    case.end()
    return case


def case_epoch_config():
    rng = random.Random(3)
    case = Case("epoch_config")
    flows = [FlowConfig(index=5, suite=AES128, protocol=DTLS, key=rng.randbytes(16),
                        hp_key=rng.randbytes(16), iv=rng.randbytes(12), cid=rng.randbytes(12),
                        epoch=3),
             FlowConfig(index=6, suite=AES256, protocol=DTLS, key=rng.randbytes(32),
                        hp_key=rng.randbytes(32), iv=rng.randbytes(12), epoch=0xFFFF),
             FlowConfig(index=7, suite=AES128, protocol=DTLS, key=rng.randbytes(16),
                        hp_key=rng.randbytes(16), iv=rng.randbytes(12), cid=rng.randbytes(4))]
    assert flows[0].config_word == 0x00030C02
    for flow in flows:
        case.install(flow, check=True)
    numbers = Numbers()

    def records(flow):
        built = []
        for long_sequence in (0, 1):
            for with_cid in ((0, 1) if flow.cid else (0,)):
                built.append(build_dtls(flow, numbers.take(flow), rng.randbytes(rng.randint(0, 60)),
                                        long_sequence=long_sequence, with_cid=with_cid)[0])
        return built

    # every form of the header, alone and coalesced
    for flow in flows:
        for record in records(flow):
            case.queue(flow.index, record, expect=[OK])
        coalesced = records(flow)
        coalesced.append(build_dtls(flow, numbers.take(flow), rng.randbytes(33), long_sequence=1,
                                    with_length=0)[0])
        case.queue(flow.index, b"".join(coalesced), expect=[OK] * len(coalesced))
    case.drain()

    # the same keys installed again with other bits 31:16 and the spare bits
    for flow, epoch, spare in ((flows[0], 0x8002, 0), (flows[2], 0x0001, 0xE0FC)):
        row = case.model.flows[flow.index]
        again = FlowConfig(index=flow.index, suite=flow.suite, protocol=DTLS, key=flow.key,
                           hp_key=flow.hp_key, iv=flow.iv, cid=flow.cid, epoch=epoch,
                           start=row.largest, window=row.window, spare=spare)
        case.install(again, check=True)
        numbers.next[flow.index] = row.largest + 1
        for record in records(again):
            case.queue(flow.index, record, expect=[OK])
    case.drain()
    case.read_counters()
    case.end()
    return case


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------

CASES = {
    "kat": case_kat,
    "mixed_1": lambda: case_mixed("mixed_1", 1),
    "mixed_2": lambda: case_mixed("mixed_2", 2),
    "workload128": lambda: case_workload("workload128", AES128, 128),
    "workload256": lambda: case_workload("workload256", AES256, 256),
    "cycles256": case_cycles256,
    "reinstall": case_reinstall,
    "midconn": case_midconn,
    "replay_r9": case_replay_r9,
    "race": case_race,
    "window": case_window,
    "empty": case_empty,
    "race_slots": case_race_slots,
    "carries": case_carries,
    "cut16": case_cut16,
    "short_length": case_short_length,
    "sample_edge": case_sample_edge,
    "egress_wait": case_egress_wait,
    "overrun_replay": case_overrun_replay,
    "epoch_config": case_epoch_config,
}


def status_counts(case):
    counts = [0] * 5
    for record, _ in case.records:
        counts[record.status] += 1
    return ", ".join(f"{STATUS_NAMES[i]} {counts[i]}" for i in range(5))


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    parser.add_argument("--out", type=Path, default=CASES_DIR)
    args = parser.parse_args()

    failed = False
    for name in args.cases or list(CASES):
        case = CASES[name]()
        directory = args.out / name
        sizes = case.write_files(directory)
        problems = check_case(directory)
        for file_name, size in sizes.items():
            if size > SIZE_LIMIT:
                problems.append(f"{file_name} is {size} bytes")
        beats = sum((len(datagram) + 15) // 16 for _, datagram in case.datagrams)
        print(f"{name}: {len(case.datagrams)} datagrams, {len(case.records)} records, "
              f"{beats} ingress beats, {status_counts(case)}")
        for note in case.notes:
            print(f"  {note}")
        for problem in problems:
            print(f"  FAIL {problem}")
        failed |= bool(problems)
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
