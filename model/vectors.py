# =============================================================================
# vectors.py : testbench vector files and the case script builder
# =============================================================================

import block
from block import Block, record_from_beats

OP_WRITE    = 0x01
OP_READ     = 0x02
OP_WAITIDLE = 0x03
OP_SEND     = 0x04
OP_DRAIN    = 0x05
OP_DELAY    = 0x06
OP_WRITEERR = 0x07
OP_MARK     = 0x08
OP_EGRESS   = 0x09
OP_END      = 0xFF

EGRESS_RELEASE = 0
EGRESS_HOLD    = 1
EGRESS_OFFERED = 2
EGRESS_PASS    = 3

INGRESS_END   = (1 << 160) - 1
EGRESS_END    = (1 << 160) - 1
REFUSABLE_BIT = 157


# -----------------------------------------------------------------------------
# Word encoding
# -----------------------------------------------------------------------------

def op_word(opcode, address=0, data=0):
    return (opcode << 56) | ((address & 0xFFF) << 44) | (data & 0xFFFFFFFF)


def ingress_words(flow, datagram):
    words = []
    for offset in range(0, len(datagram), 16):
        chunk = datagram[offset:offset + 16]
        last = offset + 16 >= len(datagram)
        words.append(int.from_bytes(chunk, "little") | (((1 << len(chunk)) - 1) << 128)
                     | (flow << 144) | (int(last) << 152))
    return words


def egress_words(record, refusable=False):
    words = []
    for index, (data, keep, last) in enumerate(record.beats()):
        word = data | (keep << 128) | (record.tuser << 144) | (int(last) << 156)
        if refusable and index == 0:
            word |= 1 << REFUSABLE_BIT
        words.append(word)
    return words


GENERATED_NOTE = "// Written by model/gen_vectors.py. Do not edit; run make vectors.\n"


def write_mem(path, words, digits):
    text = GENERATED_NOTE + "".join(f"{word:0{digits}x}\n" for word in words)
    path.write_text(text)
    return len(text)


def read_mem(path):
    lines = path.read_text().splitlines()
    return [int(line, 16) for line in lines if line.strip() and not line.startswith("//")]


# -----------------------------------------------------------------------------
# Case builder
# -----------------------------------------------------------------------------

class Case:
    """Builds a case script and drives the model alongside it."""

    def __init__(self, name):
        self.name = name
        self.model = Block()
        self.ops = []
        self.pending = []
        self.datagrams = []
        self.records = []
        self.notes = []

    # register access
    def write(self, address, data):
        if self.model.write(address, data) != block.RESP_OKAY:
            raise AssertionError(f"{self.name}: write 0x{address:03x} refused")
        self.ops.append(op_word(OP_WRITE, address, data))

    def write_error(self, address, data):
        if self.model.write(address, data) != block.RESP_SLVERR:
            raise AssertionError(f"{self.name}: write 0x{address:03x} not refused")
        self.ops.append(op_word(OP_WRITEERR, address, data))

    def read(self, address, expect=None):
        value = self.model.read(address)
        if expect is not None and value != expect:
            raise AssertionError(f"{self.name}: read 0x{address:03x} gives 0x{value:x}")
        self.ops.append(op_word(OP_READ, address, value))
        return value

    def wait_idle(self):
        self.model.complete()
        self.ops.append(op_word(OP_WAITIDLE))

    def drain(self):
        self.flush()
        self.model.drain()
        self.ops.append(op_word(OP_DRAIN))

    def delay(self, cycles):
        self.ops.append(op_word(OP_DELAY, data=cycles))

    def mark(self, number):
        self.ops.append(op_word(OP_MARK, data=number))

    def egress(self, mode, beats=0):
        self.ops.append(op_word(OP_EGRESS, data=mode | (beats << 8)))

    def end(self):
        self.flush()
        self.ops.append(op_word(OP_END))

    # flows
    def stage(self, flow):
        words = 4 if flow.suite == 0 else 8
        self.write(block.REG_CONFIG, flow.config_word)
        self.write(block.REG_START_LO, flow.start & 0xFFFFFFFF)
        self.write(block.REG_START_HI, flow.start >> 32)
        for base, data, count in ((block.REG_KEY, flow.key, words),
                                  (block.REG_HPKEY, flow.hp_key, words),
                                  (block.REG_IV, flow.iv, 3),
                                  (block.REG_HASH, flow.subkey, 4)):
            for i in range(count):
                self.write(base + 4 * i, int.from_bytes(data[4 * i:4 * i + 4], "little"))
        for i in range(4):
            self.write(block.REG_WINDOW + 4 * i, (flow.window >> (32 * i)) & 0xFFFFFFFF)

    def install(self, flow, check=False):
        self.stage(flow)
        if check:
            self.read(block.REG_CONFIG, flow.config_word)
            self.read(block.REG_START_LO)
            self.read(block.REG_START_HI)
            for i in range(4):
                self.read(block.REG_WINDOW + 4 * i)
            self.read(block.REG_KEY, 0)
        self.write(block.REG_INSTALL, block.START_BIT | flow.index)
        self.wait_idle()
        if check:
            self.read(block.REG_STATUS, 0)

    def remove(self, index):
        self.write(block.REG_REMOVE, block.START_BIT | index)
        self.wait_idle()

    # traffic
    def queue(self, flow, datagram, lag=None, refusable=False, expect=None):
        """Run one datagram through the model and hold it for the next SEND."""
        records = self.model.receive(flow, datagram, lag=lag)
        if expect is not None:
            statuses = [record.status for record in records]
            if statuses != list(expect):
                raise AssertionError(f"{self.name}: datagram {len(self.datagrams) + len(self.pending)}"
                                     f" gives {statuses}, expected {list(expect)}")
        if refusable and len(records) != 1:
            raise AssertionError(f"{self.name}: a refusable datagram must hold one packet")
        self.pending.append((flow, bytes(datagram), records, refusable))
        return records

    def flush(self, space=0):
        """SEND the held datagrams, each offered at least space cycles after
        the last beat of the one before it was accepted."""
        if not self.pending:
            return
        self.ops.append(op_word(OP_SEND, data=len(self.pending) | (space << 16)))
        for flow, datagram, records, refusable in self.pending:
            self.datagrams.append((flow, datagram))
            self.records.extend((record, refusable) for record in records)
        self.pending = []

    def read_counters(self):
        self.delay(32)
        for address in range(block.REG_CNT_RX, block.REG_CNT_FLOW + 4, 4):
            self.read(address)

    # output
    def write_files(self, directory):
        directory.mkdir(parents=True, exist_ok=True)
        ingress = [word for flow, datagram in self.datagrams for word in ingress_words(flow, datagram)]
        egress = [word for record, refusable in self.records
                  for word in egress_words(record, refusable)]
        sizes = {
            "ops.mem": write_mem(directory / "ops.mem", self.ops, 16),
            "ingress.mem": write_mem(directory / "ingress.mem", ingress + [INGRESS_END], 40),
            "egress.mem": write_mem(directory / "egress.mem", egress + [EGRESS_END], 40),
        }
        return sizes


# -----------------------------------------------------------------------------
# Case check from the files alone
# -----------------------------------------------------------------------------

def parse_ingress(words):
    if not words or words[-1] != INGRESS_END:
        raise ValueError("ingress.mem does not end with the end word")
    datagrams = []
    data = b""
    flow = None
    for word in words[:-1]:
        if word >> 153:
            raise ValueError("ingress word has bits 159:153 set")
        keep = (word >> 128) & 0xFFFF
        count = bin(keep).count("1")
        last = (word >> 152) & 1
        if keep != (1 << count) - 1 or count == 0 or (count != 16 and not last):
            raise ValueError("ingress tkeep is not contiguous or is short before tlast")
        chunk = (word & ((1 << 128) - 1)).to_bytes(16, "little")
        if any(chunk[count:]):
            raise ValueError("ingress bytes beyond tkeep are not zero")
        beat_flow = (word >> 144) & 0xFF
        if flow is not None and beat_flow != flow:
            raise ValueError("ingress flow changes inside a datagram")
        flow = beat_flow
        data += chunk[:count]
        if last:
            datagrams.append((flow, data))
            data = b""
            flow = None
    if data:
        raise ValueError("ingress ends inside a datagram")
    return datagrams


def parse_egress(words):
    if not words or words[-1] != EGRESS_END:
        raise ValueError("egress.mem does not end with the end word")
    records = []
    beats = []
    for word in words[:-1]:
        if word >> 158:
            raise ValueError("egress word has bits 159:158 set")
        data = word & ((1 << 128) - 1)
        keep = (word >> 128) & 0xFFFF
        tuser = (word >> 144) & 0xFFF
        count = bin(keep).count("1")
        if keep != (1 << count) - 1 or data >> (8 * count):
            raise ValueError("egress tkeep is not contiguous or bytes beyond it are set")
        if beats and (word >> REFUSABLE_BIT) & 1:
            raise ValueError("refusable bit set off a metadata beat")
        beats.append((data, keep, tuser, (word >> REFUSABLE_BIT) & 1))
        if (word >> 156) & 1:
            record = record_from_beats([(d, k, u) for d, k, u, _ in beats])
            if any(u != record.tuser for _, _, u, _ in beats):
                raise ValueError("egress tuser changes inside a record")
            records.append((record, bool(beats[0][3])))
            beats = []
    if beats:
        raise ValueError("egress ends inside a record")
    return records


def check_case(directory):
    """Run the model from ops.mem and ingress.mem and compare with egress.mem.

    Returns a list of problems, empty when the case agrees with the model.
    """
    ops = read_mem(directory / "ops.mem")
    datagrams = parse_ingress(read_mem(directory / "ingress.mem"))
    expected = parse_egress(read_mem(directory / "egress.mem"))
    model = Block()
    problems = []
    produced = []
    next_datagram = 0

    for step, word in enumerate(ops):
        opcode = word >> 56
        address = (word >> 44) & 0xFFF
        data = word & 0xFFFFFFFF
        if opcode == OP_WRITE and model.write(address, data) != block.RESP_OKAY:
            problems.append(f"op {step}: write 0x{address:03x} refused by the model")
        elif opcode == OP_WRITEERR and model.write(address, data) != block.RESP_SLVERR:
            problems.append(f"op {step}: write 0x{address:03x} accepted by the model")
        elif opcode == OP_READ and model.read(address) != data:
            problems.append(f"op {step}: read 0x{address:03x} gives 0x{model.read(address):x}"
                            f", file expects 0x{data:x}")
        elif opcode == OP_WAITIDLE:
            model.complete()
        elif opcode == OP_DRAIN:
            model.drain()
        elif opcode == OP_SEND:
            data &= 0xFFFF
            for flow, datagram in datagrams[next_datagram:next_datagram + data]:
                position = len(produced)
                wanted = [record for record, _ in expected[position:]]
                records = model.receive(flow, datagram, expected=wanted)
                marked = [refusable for _, refusable in expected[position:position + len(records)]]
                if any(marked) and len(records) != 1:
                    problems.append(f"record {position}: refusable in a datagram of "
                                    f"{len(records)} packets")
                produced.extend(records)
            next_datagram += data
        elif opcode == OP_END:
            break
        elif opcode not in (OP_WRITE, OP_WRITEERR, OP_READ, OP_DELAY, OP_MARK, OP_EGRESS):
            problems.append(f"op {step}: unknown opcode 0x{opcode:02x}")
    else:
        problems.append("ops.mem has no END")

    if next_datagram != len(datagrams):
        problems.append(f"{len(datagrams) - next_datagram} datagrams are never sent")
    if len(produced) != len(expected):
        problems.append(f"model gives {len(produced)} records, egress.mem holds {len(expected)}")
    for index, (record, (wanted, _)) in enumerate(zip(produced, expected)):
        if record != wanted:
            fields = [name for name in ("flow", "status", "protocol", "number", "phase",
                                        "header", "plaintext")
                      if getattr(record, name) != getattr(wanted, name)]
            problems.append(f"record {index}: {', '.join(fields)} differ: model "
                            f"{record.describe()}, file {wanted.describe()}")
            break
    return problems
