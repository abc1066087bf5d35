# =============================================================================
# test_model.py : block model, replay rules and vector format
# =============================================================================

import shutil
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import block
import packets
import vectors
from block import Block, Record, FLOW, HEADER, OK, REPLAY, TAG
from packets import AES128, AES256, DTLS, QUIC, FlowConfig, build_dtls, build_quic


def make_flow(index, protocol, suite, cid=b"", start=0, window=0, epoch=0):
    size = 16 if suite == AES128 else 32
    return FlowConfig(index=index, suite=suite, protocol=protocol,
                      key=bytes((index + i) & 0xFF for i in range(size)),
                      hp_key=bytes((3 * index + 7 * i) & 0xFF for i in range(size)),
                      iv=bytes((5 * index + i) & 0xFF for i in range(12)),
                      cid=cid, start=start, window=window, epoch=epoch)


def installed(*flows):
    case = vectors.Case("test")
    for flow in flows:
        case.install(flow)
    return case.model


# -----------------------------------------------------------------------------
# Packet number expansion
# -----------------------------------------------------------------------------

class Expansion(unittest.TestCase):
    def test_rfc9000_example(self):
        # RFC 9000, Appendix A.3
        self.assertEqual(packets.expand_number(0xA82F30EA, 0x9B32, 16), 0xA82F9B32)

    def test_wrap_up_and_down(self):
        self.assertEqual(packets.expand_number(1000, 874 & 0xFF, 8), 874)
        self.assertEqual(packets.expand_number(1007, 874 & 0xFF, 8), 1130)
        self.assertEqual(packets.expand_number(300, 0xF0, 8), 240)

    def test_fresh_flow(self):
        for truncated in range(256):
            self.assertEqual(packets.expand_number(0, truncated, 8), truncated)


# -----------------------------------------------------------------------------
# Replay window
# -----------------------------------------------------------------------------

class ReplayWindow(unittest.TestCase):
    def test_refuse(self):
        state = (500, 1 | (1 << 127))
        self.assertTrue(block.replay_refused(state, 500))
        self.assertTrue(block.replay_refused(state, 373))
        self.assertTrue(block.replay_refused(state, 372))
        self.assertFalse(block.replay_refused(state, 374))
        self.assertFalse(block.replay_refused(state, 501))

    def test_commit(self):
        self.assertEqual(block.commit_state((500, 1), 503), (503, 0b1001))
        self.assertEqual(block.commit_state((500, 1), 498), (500, 0b101))
        self.assertEqual(block.commit_state((500, (1 << 128) - 1), 800), (800, 1))
        self.assertEqual(block.commit_state((0, 0), 0), (0, 1))


# -----------------------------------------------------------------------------
# Packets through the model
# -----------------------------------------------------------------------------

class Traffic(unittest.TestCase):
    def test_quic_round_trip(self):
        for suite in (AES128, AES256):
            flow = make_flow(3, QUIC, suite, cid=bytes(8))
            model = installed(flow)
            for length in (1, 2, 3, 4):
                payload = bytes(range(length * 30))
                packet, header = build_quic(flow, length, length, payload, key_phase=1)
                [record] = model.receive(3, packet)
                self.assertEqual(record, Record(flow=3, status=OK, protocol=QUIC, number=length,
                                                phase=1, header=header, plaintext=payload))

    def test_dtls_coalesced(self):
        flow = make_flow(200, DTLS, AES256, cid=b"\x01\x02", epoch=0x0102)
        model = installed(flow)
        first, header_first = build_dtls(flow, 0, b"a" * 7, long_sequence=0)
        second, header_second = build_dtls(flow, 1, b"b" * 40, with_length=0, with_cid=0)
        records = model.receive(200, first + second)
        self.assertEqual([r.status for r in records], [OK, OK])
        self.assertEqual(records[0].header, header_first)
        self.assertEqual(records[1].plaintext, b"b" * 40)
        self.assertEqual(records[1].phase, 2)

    def test_bad_first_byte_takes_rest(self):
        flow = make_flow(4, DTLS, AES128)
        model = installed(flow)
        good = build_dtls(flow, 0, b"x" * 20)[0]
        records = model.receive(4, good + b"\x40" + good)
        self.assertEqual([r.status for r in records], [OK, HEADER])
        self.assertEqual(records[1].header, b"")

    def test_dtls_nonce_ignores_config_upper_bits(self):
        # RFC 9147 section 4.2.2: IV xor the 64-bit left-padded sequence number
        flow = make_flow(5, DTLS, AES128, cid=bytes(12), epoch=3)
        self.assertEqual(flow.config_word, 0x00030C02)
        payload = b"nonce" * 6
        header = bytes([0x3C | 3]) + flow.cid + (7).to_bytes(2, "big") + (46).to_bytes(2, "big")
        nonce = bytes(a ^ b for a, b in zip(flow.iv, (7).to_bytes(12, "big")))
        ciphertext, tag = packets.aead(flow.key).encrypt(nonce, payload, header)
        record = bytearray(header + ciphertext + tag)
        mask = packets.hp_mask(flow.hp_key, record[17:33])
        record[13] ^= mask[0]
        record[14] ^= mask[1]
        self.assertEqual(build_dtls(flow, 7, payload)[0], bytes(record))
        for upper in (0, 3, 0xFFFF):
            flow.epoch = upper
            model = installed(flow)
            [result] = model.receive(5, bytes(record))
            self.assertEqual((result.status, result.number, result.plaintext), (OK, 7, payload))

    def test_length_below_sample_resumes(self):
        flow = make_flow(4, DTLS, AES128)
        model = installed(flow)
        good, header = build_dtls(flow, 0, b"y" * 9, with_length=0)
        records = model.receive(4, bytes.fromhex("2f5fb40001e9") + good)
        self.assertEqual([r.status for r in records], [HEADER, OK])
        self.assertEqual((records[0].header, records[0].number), (b"", 0))
        self.assertEqual(records[1].header, header)

    def test_overrun_with_refused_number(self):
        flow = make_flow(4, DTLS, AES128, start=1000, window=(1 << 128) - 1)
        model = installed(flow)
        for number in (797, 990, 1000):
            record, header = build_dtls(flow, number, b"z" * 100)
            [result] = model.receive(4, record[:len(header) + 19])
            self.assertEqual((result.status, result.number, result.header), (HEADER, number, header))
            [result] = model.receive(4, record)
            self.assertEqual(result.status, REPLAY)

    def test_overrun_keeps_header(self):
        flow = make_flow(4, DTLS, AES128)
        model = installed(flow)
        record, header = build_dtls(flow, 6, b"x" * 20, length_value=100)
        [result] = model.receive(4, record)
        self.assertEqual((result.status, result.header, result.number), (HEADER, header, 6))

    def test_quic_short_and_flow(self):
        flow = make_flow(8, QUIC, AES128, cid=bytes(4))
        model = installed(flow)
        packet = build_quic(flow, 0, 4, b"")[0]
        self.assertEqual(model.receive(8, packet)[0].status, OK)
        self.assertEqual(model.receive(8, packet[:-1])[0].status, HEADER)
        self.assertEqual(model.receive(9, packet), [Record(flow=9, status=FLOW)])

    def test_tag_does_not_commit(self):
        flow = make_flow(8, QUIC, AES128)
        model = installed(flow)
        packet = bytearray(build_quic(flow, 5, 2, b"p" * 40)[0])
        packet[-1] ^= 1
        self.assertEqual(model.receive(8, bytes(packet))[0].status, TAG)
        self.assertEqual((model.flows[8].largest, model.flows[8].window), (0, 0))


# -----------------------------------------------------------------------------
# Header-time lag
# -----------------------------------------------------------------------------

class Lag(unittest.TestCase):
    def setUp(self):
        window = ((1 << 128) - 1) & ~(1 << 126)
        self.flow = make_flow(9, QUIC, AES128, start=1000, window=window)
        self.model = installed(self.flow)
        for number in range(1001, 1008):
            packet = build_quic(self.flow, number, 1, bytes(50))[0]
            self.assertEqual(self.model.receive(9, packet)[0].status, OK)
        self.delayed = build_quic(self.flow, 874, 1, bytes(50))[0]

    def test_sensitive_without_lag(self):
        with self.assertRaises(block.LagSensitive):
            self.model.receive(9, self.delayed)
        self.assertEqual(self.model.flows[9].largest, 1007)

    def test_full_lag_is_replay_at_commit(self):
        [record] = self.model.receive(9, self.delayed, lag=block.MAX_LAG)
        self.assertEqual((record.status, record.number), (REPLAY, 874))

    def test_no_lag_is_tag(self):
        [record] = self.model.receive(9, self.delayed, lag=0)
        self.assertEqual((record.status, record.number), (TAG, 1130))

    def test_drain_removes_lag(self):
        self.model.drain()
        [record] = self.model.receive(9, self.delayed)
        self.assertEqual(record.status, TAG)


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

class Registers(unittest.TestCase):
    def test_install_busy(self):
        model = Block()
        self.assertEqual(model.read(block.REG_ID), 0x52584443)
        self.assertEqual(model.write(block.REG_INSTALL, block.START_BIT | 3), block.RESP_OKAY)
        self.assertEqual(model.read(block.REG_STATUS), 1)
        self.assertEqual(model.write(block.REG_REMOVE, block.START_BIT | 4), block.RESP_SLVERR)
        model.complete()
        self.assertEqual(model.read(block.REG_STATUS), 0)
        self.assertEqual(model.read(block.REG_VALID), 1 << 3)

    def test_axil_reset_cancels(self):
        model = Block()
        model.write(block.REG_INSTALL, block.START_BIT | 3)
        model.axil_reset()
        self.assertEqual(model.read(block.REG_STATUS), 2)
        self.assertEqual(model.read(block.REG_VALID), 0)

    def test_write_only_and_unlisted(self):
        model = Block()
        model.write(block.REG_KEY, 0x12345678)
        model.write(0x300, 0xFFFFFFFF)
        self.assertEqual(model.read(block.REG_KEY), 0)
        self.assertEqual(model.read(0x300), 0)

    def test_config_reads_back_as_written(self):
        model = Block()
        model.write(block.REG_CONFIG, 0xFFFFFFFF)
        self.assertEqual(model.read(block.REG_CONFIG), 0xFFFFFFFF)
        model.write(block.REG_INSTALL, block.START_BIT | 1)
        model.complete()
        row = model.flows[1]
        self.assertEqual((row.suite, row.protocol, row.cid_length), (1, 1, 31))

    def test_strobes(self):
        model = Block()
        model.write(block.REG_START_LO, 0xAABBCCDD)
        model.write(block.REG_START_LO, 0x11223344, strobe=0b0101)
        self.assertEqual(model.read(block.REG_START_LO), 0xAA22CC44)


# -----------------------------------------------------------------------------
# Vector files
# -----------------------------------------------------------------------------

class VectorFormat(unittest.TestCase):
    def test_metadata_layout(self):
        record = Record(flow=0xA5, status=REPLAY, protocol=DTLS, number=0x123456789A,
                        phase=2, header=bytes(5), plaintext=bytes(20))
        meta = record.metadata
        self.assertEqual(meta & ((1 << 64) - 1), 0x123456789A)
        self.assertEqual((meta >> 64) & 0x3F, 5)
        self.assertEqual((meta >> 80) & 0x7FF, 20)
        self.assertEqual((meta >> 96) & 1, 1)
        self.assertEqual((meta >> 97) & 3, 2)
        self.assertEqual((meta >> 100) & 0xF, 2)
        self.assertEqual((meta >> 104) & 0xFF, 0xA5)
        self.assertEqual(record.tuser, 0x2A5)

    def test_egress_round_trip(self):
        record = Record(flow=7, status=OK, protocol=QUIC, number=3, header=bytes(range(11)),
                        plaintext=bytes(range(40)))
        words = vectors.egress_words(record, refusable=True) + [vectors.EGRESS_END]
        self.assertEqual(len(words), 1 + 4 + 1)
        self.assertEqual(vectors.parse_egress(words), [(record, True)])

    def test_ingress_round_trip(self):
        datagram = bytes(range(33))
        words = vectors.ingress_words(12, datagram) + [vectors.INGRESS_END]
        self.assertEqual([hex(w >> 128) for w in words[:3]],
                         [hex(0xC_FFFF), hex(0xC_FFFF), hex(0x10C_0001)])
        self.assertEqual(vectors.parse_ingress(words), [(12, datagram)])

    def test_check_catches_a_wrong_record(self):
        flow = make_flow(2, QUIC, AES128, cid=bytes(8))
        case = vectors.Case("format")
        case.install(flow)
        case.queue(2, build_quic(flow, 0, 2, bytes(64))[0])
        case.queue(2, build_quic(flow, 1, 2, bytes(64))[0])
        case.end()
        directory = Path(tempfile.mkdtemp())
        try:
            case.write_files(directory)
            self.assertEqual(vectors.check_case(directory), [])

            # one plaintext byte changed in the expected records
            lines = (directory / "egress.mem").read_text().splitlines()
            self.assertTrue(lines[0].startswith("//"))
            lines[4] = lines[4][:-1] + ("0" if lines[4][-1] != "0" else "1")
            (directory / "egress.mem").write_text("\n".join(lines) + "\n")
            self.assertNotEqual(vectors.check_case(directory), [])
        finally:
            shutil.rmtree(directory)


# -----------------------------------------------------------------------------
# Committed cases
# -----------------------------------------------------------------------------

CASE_NAMES = ("kat", "mixed_1", "mixed_2", "workload128", "workload256", "cycles256",
              "reinstall", "midconn", "replay_r9", "race", "window", "empty", "race_slots",
              "carries", "cut16", "short_length", "egress_wait", "overrun_replay", "epoch_config")


class CommittedCases(unittest.TestCase):
    def test_cases_match_model(self):
        root = Path(__file__).resolve().parents[2] / "tests" / "cases"
        for name in CASE_NAMES:
            with self.subTest(case=name):
                self.assertTrue((root / name / "ops.mem").is_file(), f"{name} is missing")
                self.assertEqual(vectors.check_case(root / name), [])


if __name__ == "__main__":
    unittest.main()
