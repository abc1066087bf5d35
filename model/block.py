# =============================================================================
# block.py : sequential model of rxdec_top with its lanes
# =============================================================================

from collections import deque
from dataclasses import dataclass

import packets
from packets import DTLS, QUIC, AES128

OK           = 0
TAG          = 1
REPLAY       = 2
HEADER       = 3
FLOW         = 4
STATUS_NAMES = ("OK", "TAG", "REPLAY", "HEADER", "FLOW")

WINDOW_BITS = 128
WINDOW_MASK = (1 << WINDOW_BITS) - 1
MAX_LAG     = 7

# -----------------------------------------------------------------------------
# Register map
# -----------------------------------------------------------------------------

REG_ID         = 0x000
REG_STATUS     = 0x004
REG_INSTALL    = 0x008
REG_REMOVE     = 0x00C
REG_CONFIG     = 0x010
REG_START_LO   = 0x018
REG_START_HI   = 0x01C
REG_KEY        = 0x020
REG_HPKEY      = 0x040
REG_IV         = 0x060
REG_HASH       = 0x070
REG_WINDOW     = 0x080
REG_CNT_RX     = 0x100
REG_CNT_OK     = 0x104
REG_CNT_TAG    = 0x108
REG_CNT_REPLAY = 0x10C
REG_CNT_HEADER = 0x110
REG_CNT_FLOW   = 0x114
REG_VALID      = 0x200

ID_VALUE    = 0x52584443
START_BIT   = 1 << 31

RESP_OKAY   = 0
RESP_SLVERR = 2


# -----------------------------------------------------------------------------
# Egress record
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Record:
    flow: int
    status: int
    protocol: int = 0
    number: int = 0
    phase: int = 0
    header: bytes = b""
    plaintext: bytes = b""

    @property
    def metadata(self):
        return (self.number
                | (len(self.header) << 64)
                | (len(self.plaintext) << 80)
                | (self.protocol << 96)
                | (self.phase << 97)
                | (self.status << 100)
                | (self.flow << 104))

    @property
    def tuser(self):
        return self.flow | (self.status << 8)

    def beats(self):
        """Return the record's beats as (tdata, tkeep, tlast)."""
        body = self.header + self.plaintext
        beats = [(self.metadata, 0xFFFF, not body)]
        for offset in range(0, len(body), 16):
            chunk = body[offset:offset + 16]
            last = offset + 16 >= len(body)
            beats.append((int.from_bytes(chunk, "little"), (1 << len(chunk)) - 1, last))
        return beats

    def describe(self):
        return (f"flow {self.flow} {STATUS_NAMES[self.status]} number {self.number} "
                f"header {len(self.header)} plaintext {len(self.plaintext)}")


def record_from_beats(beats):
    """Rebuild a Record from (tdata, tkeep, tuser) beats of one record."""
    meta = beats[0][0]
    body = b""
    for data, keep, _ in beats[1:]:
        count = bin(keep).count("1")
        body += data.to_bytes(16, "little")[:count]
    header_length = (meta >> 64) & 0x3F
    plaintext_length = (meta >> 80) & 0x7FF
    if header_length + plaintext_length != len(body):
        raise ValueError("record length does not match its metadata")
    return Record(flow=(meta >> 104) & 0xFF, status=(meta >> 100) & 0xF,
                  protocol=(meta >> 96) & 1, number=meta & ((1 << 64) - 1),
                  phase=(meta >> 97) & 3, header=body[:header_length],
                  plaintext=body[header_length:])


class LagSensitive(Exception):
    """A packet whose result depends on how far header-time state lags."""


# -----------------------------------------------------------------------------
# Flow rows
# -----------------------------------------------------------------------------

@dataclass
class FlowRow:
    valid: bool = False
    suite: int = AES128
    protocol: int = QUIC
    cid_length: int = 0
    key: bytes = bytes(32)
    hp_key: bytes = bytes(32)
    iv: bytes = bytes(12)
    subkey: bytes = bytes(16)
    largest: int = 0
    window: int = 0

    @property
    def key_bytes(self):
        return self.key[:16] if self.suite == AES128 else self.key

    @property
    def hp_key_bytes(self):
        return self.hp_key[:16] if self.suite == AES128 else self.hp_key


def replay_refused(state, number):
    largest, window = state
    if number > largest:
        return False
    distance = largest - number
    return distance >= WINDOW_BITS or bool((window >> distance) & 1)


def commit_state(state, number):
    largest, window = state
    if number > largest:
        shift = number - largest
        window = ((window << shift) | 1) & WINDOW_MASK if shift < WINDOW_BITS else 1
        return number, window
    return largest, window | (1 << (largest - number))


# -----------------------------------------------------------------------------
# Block
# -----------------------------------------------------------------------------

class Block:
    def __init__(self):
        self.flows = [FlowRow() for _ in range(256)]
        self.counters = {name: 0 for name in ("rx", "ok", "tag", "replay", "header", "flow")}
        self.recent = deque(maxlen=MAX_LAG)
        self._reset_staging()
        self.busy = None
        self.cancelled = False

    def _reset_staging(self):
        self.config = 0
        self.start = [0, 0]
        self.key = [0] * 8
        self.hp_key = [0] * 8
        self.iv = [0] * 3
        self.hash = [0] * 4
        self.window = [0] * 4

    # -------------------------------------------------------------------------
    # AXI4-Lite slave
    # -------------------------------------------------------------------------

    def write(self, address, data, strobe=0xF):
        address &= 0xFFC
        mask = 0
        for i in range(4):
            if strobe & (1 << i):
                mask |= 0xFF << (8 * i)

        def merge(old):
            return (old & ~mask) | (data & mask)

        if address in (REG_INSTALL, REG_REMOVE):
            if self.busy is not None:
                return RESP_SLVERR
            value = merge(0)
            if value & START_BIT:
                self._start_operation(address, value & 0xFF)
        elif address == REG_CONFIG:
            self.config = merge(self.config)
        elif address in (REG_START_LO, REG_START_HI):
            index = (address - REG_START_LO) // 4
            self.start[index] = merge(self.start[index])
        else:
            for base, words in ((REG_KEY, self.key), (REG_HPKEY, self.hp_key),
                                (REG_IV, self.iv), (REG_HASH, self.hash),
                                (REG_WINDOW, self.window)):
                if base <= address < base + 4 * len(words):
                    index = (address - base) // 4
                    words[index] = merge(words[index])
        return RESP_OKAY

    def read(self, address):
        address &= 0xFFC
        counters = ("rx", "ok", "tag", "replay", "header", "flow")
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return (1 if self.busy is not None else 0) | (2 if self.cancelled else 0)
        if address == REG_CONFIG:
            return self.config
        if address in (REG_START_LO, REG_START_HI):
            return self.start[(address - REG_START_LO) // 4]
        if REG_WINDOW <= address < REG_WINDOW + 16:
            return self.window[(address - REG_WINDOW) // 4]
        if REG_CNT_RX <= address <= REG_CNT_FLOW:
            return self.counters[counters[(address - REG_CNT_RX) // 4]] & 0xFFFFFFFF
        if REG_VALID <= address < REG_VALID + 32:
            base = 32 * ((address - REG_VALID) // 4)
            return sum(1 << i for i in range(32) if self.flows[base + i].valid)
        return 0

    def _start_operation(self, address, flow):
        # the valid bit clears at once, the rows are written when the flow drains
        self.cancelled = False
        self.flows[flow].valid = False
        if address == REG_INSTALL:
            self.busy = ("install", flow, self._staged_row())
        else:
            self.busy = ("remove", flow, None)

    def _staged_row(self):
        def join(words):
            return b"".join(word.to_bytes(4, "little") for word in words)

        return FlowRow(valid=True, suite=self.config & 1, protocol=(self.config >> 1) & 1,
                       cid_length=(self.config >> 8) & 0x1F,
                       key=join(self.key), hp_key=join(self.hp_key), iv=join(self.iv),
                       subkey=join(self.hash), largest=(self.start[1] << 32) | self.start[0],
                       window=sum(word << (32 * i) for i, word in enumerate(self.window)))

    def complete(self):
        """Finish a pending install or removal (what WAITIDLE waits for)."""
        if self.busy is None:
            return
        kind, flow, row = self.busy
        if kind == "install":
            self.flows[flow] = row
        # earlier commits of this flow can no longer be unseen at header time
        self.recent = deque(((f, None if f == flow else state) for f, state in self.recent),
                            maxlen=MAX_LAG)
        self.busy = None

    def drain(self):
        """Every packet sent so far has left, so header reads see every commit."""
        self.recent.clear()

    def axil_reset(self):
        if self.busy is not None:
            self.flows[self.busy[1]].valid = False
            self.cancelled = True
            self.busy = None
        self._reset_staging()

    # -------------------------------------------------------------------------
    # Ingress to egress
    # -------------------------------------------------------------------------

    def receive(self, flow, datagram, lag=None, expected=None):
        """Process one datagram and return its egress records.

        With lag and expected both None, every packet must give the same
        record for every header-time lag of 0 to MAX_LAG commits, or
        LagSensitive is raised and the block state is left untouched.
        lag forces the lag for every packet of the datagram. expected
        (a list of records) picks, for each packet, the lag outcome that
        matches it.
        """
        row = self.flows[flow]
        saved = (row.largest, row.window, deque(self.recent, maxlen=MAX_LAG), dict(self.counters))
        try:
            records = self._receive(flow, row, bytes(datagram), lag, expected)
        except Exception:
            row.largest, row.window, self.recent, self.counters = saved
            raise
        return records

    def _receive(self, flow, row, datagram, lag, expected):
        if not row.valid:
            records = [Record(flow=flow, status=FLOW)]
        elif row.protocol == QUIC:
            records = [self._quic(flow, row, datagram, lag, expected, 0)]
        else:
            records = self._dtls(flow, row, datagram, lag, expected)

        names = ("ok", "tag", "replay", "header", "flow")
        for record in records:
            self.counters["rx"] += 1
            self.counters[names[record.status]] += 1
        return records

    def _quic(self, flow, row, packet, lag, expected, position):
        if not packet or (packet[0] & 0xC0) != 0x40:
            return Record(flow=flow, status=HEADER, protocol=QUIC)
        offset = 1 + row.cid_length
        if len(packet) < offset + 20:
            return Record(flow=flow, status=HEADER, protocol=QUIC)

        mask = packets.hp_mask(row.hp_key_bytes, packet[offset + 4:offset + 20])
        first = packet[0] ^ (mask[0] & 0x1F)
        length = (first & 3) + 1
        number_bytes = packets.xor_bytes(packet[offset:offset + length], mask[1:1 + length])
        header = bytes([first]) + packet[1:offset] + number_bytes
        truncated = int.from_bytes(number_bytes, "big")

        def expand(state):
            return packets.expand_number(state[0], truncated, 8 * length)

        def nonce(number):
            return packets.quic_nonce(row.iv, number)

        body = packet[offset + length:]
        return self._verdict(flow, row, header, body, expand, nonce, QUIC, (first >> 2) & 1,
                             lag, expected, position)

    def _dtls(self, flow, row, datagram, lag, expected):
        records = []
        offset = 0
        while offset < len(datagram):
            record = datagram[offset:]
            first = record[0]
            if (first & 0xE0) != 0x20:
                records.append(Record(flow=flow, status=HEADER, protocol=DTLS))
                break

            with_cid = (first >> 4) & 1
            long_sequence = (first >> 3) & 1
            with_length = (first >> 2) & 1
            sequence_offset = 1 + (row.cid_length if with_cid else 0)
            sequence_length = 2 if long_sequence else 1
            header_length = sequence_offset + sequence_length + (2 if with_length else 0)
            end = len(record)
            if with_length and len(record) >= header_length:
                end = header_length + int.from_bytes(record[header_length - 2:header_length], "big")

            # the sample must lie inside both the record and the datagram
            if len(record) < header_length + 16 or end < header_length + 16:
                records.append(Record(flow=flow, status=HEADER, protocol=DTLS))
                if end > len(record):
                    break
                offset += end
                continue

            mask = packets.hp_mask(row.hp_key_bytes, record[header_length:header_length + 16])
            sequence_bytes = packets.xor_bytes(
                record[sequence_offset:sequence_offset + sequence_length], mask)
            header = (record[:sequence_offset] + sequence_bytes
                      + record[sequence_offset + sequence_length:header_length])
            truncated = int.from_bytes(sequence_bytes, "big")

            def expand(state, truncated=truncated, bits=8 * sequence_length):
                return packets.expand_number(state[0], truncated, bits, packets.DTLS_NUMBER_LIMIT)

            def nonce(number):
                return packets.dtls_nonce(row.iv, number)

            if end > len(record):
                # length runs past the datagram: header protection is already removed
                records.append(self._single(flow, header, expand, DTLS, first & 3, lag, expected,
                                            len(records)))
                break

            records.append(self._verdict(flow, row, header, record[header_length:end], expand,
                                         nonce, DTLS, first & 3, lag, expected, len(records)))
            offset += end
        return records

    # -------------------------------------------------------------------------
    # Replay check, tag check and commit
    # -------------------------------------------------------------------------

    def _visible_states(self, flow, row, lag):
        """Committed state of the flow as seen at header time, for each lag."""
        current = (row.largest, row.window)
        recent = list(self.recent)
        lags = range(len(recent) + 1) if lag is None else [min(lag, len(recent))]
        states = []
        for count in lags:
            state = current
            for owner, prior in recent[len(recent) - count:]:
                if owner == flow and prior is not None:
                    state = prior
                    break
            states.append(state)
        return states

    def _choose(self, outcomes, lag, expected, position):
        if expected is not None:
            for outcome in outcomes:
                if position < len(expected) and outcome[0] == expected[position]:
                    return outcome
            return outcomes[0]
        if lag is None and any(outcome != outcomes[0] for outcome in outcomes):
            detail = "; ".join(outcome[0].describe() for outcome in outcomes)
            raise LagSensitive(detail)
        return outcomes[0]

    def _single(self, flow, header, expand, protocol, phase, lag, expected, position):
        row = self.flows[flow]
        outcomes = []
        for state in self._visible_states(flow, row, lag):
            record = Record(flow=flow, status=HEADER, protocol=protocol, number=expand(state),
                            phase=phase, header=header)
            outcomes.append((record, None))
        return self._choose(outcomes, lag, expected, position)[0]

    def _verdict(self, flow, row, header, body, expand, nonce, protocol, phase, lag, expected,
                 position):
        ciphertext, tag = body[:-16], body[-16:]
        engine = packets.aead(row.key_bytes, row.subkey)
        decrypted = {}
        outcomes = []
        for state in self._visible_states(flow, row, lag):
            number = expand(state)
            common = dict(flow=flow, protocol=protocol, number=number, phase=phase, header=header)
            if replay_refused(state, number):
                outcomes.append((Record(status=REPLAY, **common), None))
                continue
            if number not in decrypted:
                decrypted[number] = engine.decrypt(nonce(number), ciphertext, tag, header)
            plaintext, tag_ok = decrypted[number]
            if not tag_ok:
                outcomes.append((Record(status=TAG, **common), None))
            elif replay_refused((row.largest, row.window), number):
                outcomes.append((Record(status=REPLAY, **common), None))
            else:
                outcomes.append((Record(status=OK, plaintext=plaintext, **common), number))

        record, commit = self._choose(outcomes, lag, expected, position)
        if commit is not None:
            self.recent.append((flow, (row.largest, row.window)))
            row.largest, row.window = commit_state((row.largest, row.window), commit)
        return record
