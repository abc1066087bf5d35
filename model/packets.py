# =============================================================================
# packets.py : QUIC and DTLS 1.3 header rules and packet building
# =============================================================================

from dataclasses import dataclass, field
from functools import lru_cache

from aes import Aes
from gcm import Gcm

QUIC   = 0
DTLS   = 1
AES128 = 0
AES256 = 1

QUIC_NUMBER_LIMIT = 1 << 62
DTLS_NUMBER_LIMIT = 1 << 48


# -----------------------------------------------------------------------------
# Common functions
# -----------------------------------------------------------------------------

def xor_bytes(left, right):
    return bytes(a ^ b for a, b in zip(left, right))


@lru_cache(maxsize=512)
def _cipher(key):
    return Aes(key)


@lru_cache(maxsize=512)
def _aead(key, subkey):
    engine = Gcm(key)
    if subkey is not None and subkey != engine.subkey:
        engine = Gcm(key, subkey)
    return engine


def hp_mask(hp_key, sample):
    return _cipher(bytes(hp_key)).encrypt_block(bytes(sample))


def aead(key, subkey=None):
    return _aead(bytes(key), None if subkey is None else bytes(subkey))


def quic_nonce(iv, number):
    return xor_bytes(iv, number.to_bytes(12, "big"))


def dtls_nonce(iv, sequence):
    return xor_bytes(iv, sequence.to_bytes(12, "big"))


# -----------------------------------------------------------------------------
# Packet number expansion (RFC 9000, Appendix A.3)
# -----------------------------------------------------------------------------

def expand_number(largest, truncated, bits, limit=QUIC_NUMBER_LIMIT):
    expected = largest + 1
    window = 1 << bits
    half = window // 2
    candidate = (expected & ~(window - 1)) | truncated
    if candidate <= expected - half and candidate < limit - window:
        return candidate + window
    if candidate > expected + half and candidate >= window:
        return candidate - window
    return candidate


def truncate_number(number, length):
    return (number & ((1 << (8 * length)) - 1)).to_bytes(length, "big")


# -----------------------------------------------------------------------------
# Flow configuration
# -----------------------------------------------------------------------------

@dataclass
class FlowConfig:
    index: int
    suite: int
    protocol: int
    key: bytes
    hp_key: bytes
    iv: bytes
    cid: bytes = b""
    epoch: int = 0
    start: int = 0
    window: int = 0
    subkey: bytes = field(default=None)
    spare: int = 0

    def __post_init__(self):
        size = 16 if self.suite == AES128 else 32
        if len(self.key) != size or len(self.hp_key) != size:
            raise ValueError("key length does not match the suite")
        if len(self.iv) != 12 or len(self.cid) > 20:
            raise ValueError("bad IV or connection ID length")
        if self.subkey is None:
            self.subkey = Aes(self.key).encrypt_block(bytes(16))

    # CONFIG bits other than 0, 1 and 12:8 have no effect. The epoch goes
    # into bits 31:16, so that every DTLS case shows that the nonce ignores
    # them, and spare sets any of bits 15:13 and 7:2.
    @property
    def config_word(self):
        return (self.suite | (self.protocol << 1) | (len(self.cid) << 8)
                | ((self.epoch & 0xFFFF) << 16) | (self.spare & 0xE0FC))


# -----------------------------------------------------------------------------
# QUIC short header (RFC 9000 section 17.3.1, RFC 9001 section 5.4)
# -----------------------------------------------------------------------------

def quic_first_byte(number_length, key_phase=0, spin=0, reserved=0):
    return 0x40 | (spin << 5) | (reserved << 3) | (key_phase << 2) | (number_length - 1)


def build_quic(flow, number, number_length, payload, key_phase=0, spin=0, reserved=0):
    """Encrypt and protect one short-header packet. Returns (packet, header)."""
    header = (bytes([quic_first_byte(number_length, key_phase, spin, reserved)])
              + flow.cid + truncate_number(number, number_length))
    ciphertext, tag = aead(flow.key).encrypt(quic_nonce(flow.iv, number), payload, header)
    packet = bytearray(header + ciphertext + tag)

    offset = 1 + len(flow.cid)
    if len(packet) < offset + 20:
        raise ValueError("packet too short for the header protection sample")
    mask = hp_mask(flow.hp_key, packet[offset + 4:offset + 20])
    packet[0] ^= mask[0] & 0x1F
    for i in range(number_length):
        packet[offset + i] ^= mask[1 + i]
    return bytes(packet), header


def quic_min_payload(number_length):
    # the sample needs 4 bytes past the packet number offset before the tag
    return max(0, 4 - number_length)


# -----------------------------------------------------------------------------
# DTLS 1.3 unified header (RFC 9147 sections 4 and 4.2.3)
# -----------------------------------------------------------------------------

def dtls_first_byte(with_cid, long_sequence, with_length, epoch_bits):
    return 0x20 | (with_cid << 4) | (long_sequence << 3) | (with_length << 2) | (epoch_bits & 3)


def build_dtls(flow, sequence, payload, long_sequence=1, with_length=1, with_cid=None,
               epoch_bits=None, length_value=None):
    """Encrypt and protect one record. Returns (record, header).

    length_value overrides the length field after encryption, to build a
    record whose length runs past the datagram.
    """
    if with_cid is None:
        with_cid = 1 if flow.cid else 0
    if epoch_bits is None:
        epoch_bits = flow.epoch & 3
    sequence_length = 2 if long_sequence else 1
    ciphertext_length = len(payload) + 16

    header = bytes([dtls_first_byte(with_cid, long_sequence, with_length, epoch_bits)])
    if with_cid:
        header += flow.cid
    header += truncate_number(sequence, sequence_length)
    if with_length:
        header += ciphertext_length.to_bytes(2, "big")

    nonce = dtls_nonce(flow.iv, sequence)
    ciphertext, tag = aead(flow.key).encrypt(nonce, payload, header)
    record = bytearray(header + ciphertext + tag)

    # record number encryption covers the sequence number bytes only
    position = len(header) - sequence_length - (2 if with_length else 0)
    mask = hp_mask(flow.hp_key, record[len(header):len(header) + 16])
    for i in range(sequence_length):
        record[position + i] ^= mask[i]
    if length_value is not None:
        header = header[:-2] + length_value.to_bytes(2, "big")
        record[len(header) - 2:len(header)] = header[-2:]
    return bytes(record), header
