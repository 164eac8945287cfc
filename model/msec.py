"""Reference model of the msec_tx egress engine (GCM-AES-XPN-256, IEEE Std 802.1AE)."""

import argparse
import sys
from dataclasses import dataclass, replace

from cryptography.hazmat.primitives.ciphers import Cipher, algorithms, modes

SA_COUNT = 64
PN_MAX = (1 << 64) - 1
FRAME_MIN = 24
FRAME_MAX = 9216
PROTECT_BIT = 1 << 6
SA_INDEX_MASK = 0x3F
REMINDER_MASK = 0xFFFF
ETHERTYPE = bytes([0x88, 0xE5])
TCI_BASE = 0x2C
SHORT_LENGTH_LIMIT = 48
ICV_LENGTH = 16
GHASH_REDUCTION = 0xE1 << 120
CRC_POLYNOMIAL = 0xEDB88320


def xor(left: bytes, right: bytes) -> bytes:
    return bytes(a ^ b for a, b in zip(left, right))


def invert(data: bytes) -> bytes:
    return bytes(byte ^ 0xFF for byte in data)


# block cipher

def aes_encrypt_block(key: bytes, block: bytes) -> bytes:
    encryptor = Cipher(algorithms.AES(key), modes.ECB()).encryptor()
    return encryptor.update(block) + encryptor.finalize()


def hash_subkey(key: bytes) -> bytes:
    return aes_encrypt_block(key, bytes(16))


# GHASH

def gf_multiply(x: int, y: int) -> int:
    # block bit 0 is the most significant bit of the integer
    product = 0
    for bit in range(127, -1, -1):
        if (y >> bit) & 1:
            product ^= x
        if x & 1:
            x = (x >> 1) ^ GHASH_REDUCTION
        else:
            x >>= 1
    return product


def padded_blocks(data: bytes) -> list:
    padded = data + bytes(-len(data) % 16)
    return [padded[offset:offset + 16] for offset in range(0, len(padded), 16)]


def ghash(h: bytes, aad: bytes, ciphertext: bytes) -> bytes:
    subkey = int.from_bytes(h, "big")
    lengths = (8 * len(aad)).to_bytes(8, "big") + (8 * len(ciphertext)).to_bytes(8, "big")
    accumulator = 0
    for block in padded_blocks(aad) + padded_blocks(ciphertext) + [lengths]:
        accumulator = gf_multiply(accumulator ^ int.from_bytes(block, "big"), subkey)
    return accumulator.to_bytes(16, "big")


# GCM with a 96-bit IV

def counter_block(iv: bytes, count: int) -> bytes:
    return iv + count.to_bytes(4, "big")


def gcm_encrypt(key: bytes, h: bytes, iv: bytes, aad: bytes, plaintext: bytes) -> tuple:
    keystream = bytearray()
    for index in range(len(padded_blocks(plaintext))):
        keystream += aes_encrypt_block(key, counter_block(iv, index + 2))
    ciphertext = xor(plaintext, keystream)
    tag_mask = aes_encrypt_block(key, counter_block(iv, 1))
    icv = xor(ghash(h, aad, ciphertext), tag_mask)
    return ciphertext, icv


def xpn_iv(salt: bytes, ssci: bytes, pn: int) -> bytes:
    return xor(salt, ssci + pn.to_bytes(8, "big"))


def gcm_xpn_encrypt(key, h, salt, ssci, pn, aad, plaintext) -> tuple:
    return gcm_encrypt(key, h, xpn_iv(salt, ssci, pn), aad, plaintext)


# FCS

def crc32(data: bytes) -> int:
    crc = 0xFFFFFFFF
    for byte in data:
        crc ^= byte
        for _ in range(8):
            if crc & 1:
                crc = (crc >> 1) ^ CRC_POLYNOMIAL
            else:
                crc >>= 1
    return crc ^ 0xFFFFFFFF


def fcs(data: bytes) -> bytes:
    return crc32(data).to_bytes(4, "little")


def append_fcs(body: bytes, error: bool) -> bytes:
    check = fcs(body)
    if error:
        check = invert(check)
    return body + check


# framing

@dataclass
class SecureAssociation:
    key: bytes
    hash_subkey: bytes
    salt: bytes
    sci: bytes
    ssci: bytes
    an: int
    next_pn: int

    def __post_init__(self):
        sizes = {"key": 32, "hash_subkey": 16, "salt": 12, "sci": 8, "ssci": 4}
        for name, size in sizes.items():
            if len(getattr(self, name)) != size:
                raise ValueError(f"{name} must have {size} bytes")
        if not 0 <= self.an <= 3:
            raise ValueError("an must be 0 to 3")
        if not 0 <= self.next_pn <= PN_MAX:
            raise ValueError("next_pn must fit 64 bits")


def short_length(secure_length: int) -> int:
    if secure_length < SHORT_LENGTH_LIMIT:
        return secure_length
    return 0


def sectag(tci_an: int, sl: int, pn: int, sci: bytes = b"") -> bytes:
    return ETHERTYPE + bytes([tci_an, sl]) + (pn & 0xFFFFFFFF).to_bytes(4, "big") + sci


def encapsulate(frame: bytes, sa: SecureAssociation, pn: int, tag: bytes, confidential: bool = True) -> bytes:
    header = frame[:12] + tag
    user_data = frame[12:]
    if confidential:
        secure_data, icv = gcm_xpn_encrypt(sa.key, sa.hash_subkey, sa.salt, sa.ssci, pn, header, user_data)
    else:
        secure_data = user_data
        _, icv = gcm_xpn_encrypt(sa.key, sa.hash_subkey, sa.salt, sa.ssci, pn, header + user_data, b"")
    return header + secure_data + icv


def engine_sectag(frame: bytes, sa: SecureAssociation, pn: int) -> bytes:
    return sectag(TCI_BASE | sa.an, short_length(len(frame) - 12), pn, sa.sci)


def protect_frame(frame: bytes, sa: SecureAssociation, pn: int, late_error: bool = False, buffer_error: bool = False) -> tuple:
    body = encapsulate(frame, sa, pn, engine_sectag(frame, sa, pn))
    error = late_error or buffer_error
    if error:
        body = body[:-ICV_LENGTH] + invert(body[-ICV_LENGTH:])
    return append_fcs(body, error), error


def killed_frame(frame: bytes) -> tuple:
    # no key material, so an IV that may repeat an earlier frame's is never used
    tag = sectag(TCI_BASE, short_length(len(frame) - 12), 0, bytes(8))
    body = frame[:12] + tag + bytes(len(frame) - 12) + b"\xff" * ICV_LENGTH
    return append_fcs(body, True), True


def bypass_frame(frame: bytes, late_error: bool = False, buffer_error: bool = False) -> tuple:
    error = late_error or buffer_error
    return append_fcs(frame, error), error


# beats

def to_beats(data: bytes) -> list:
    beats = []
    for offset in range(0, len(data), 8):
        chunk = data[offset:offset + 8]
        beats.append((int.from_bytes(chunk, "little"), len(chunk)))
    return beats


def from_beats(beats) -> bytes:
    return b"".join(word.to_bytes(8, "little")[:count] for word, count in beats)


# engine

class Engine:
    def __init__(self):
        self.slots = [None] * SA_COUNT
        self.installed = [False] * SA_COUNT
        self.parity_fault = [False] * SA_COUNT
        self.threshold = 0

    def install(self, index: int, sa: SecureAssociation, inject: int = 0):
        # any INJECT bit 5:0 leaves a stored parity bit wrong until the next install
        self.slots[index] = replace(sa)
        self.parity_fault[index] = bool(inject & 0x3F)
        self.installed[index] = True

    def core_reset(self):
        self.installed = [False] * SA_COUNT
        self.threshold = 0

    def set_threshold(self, value: int):
        self.threshold = value

    def threshold_reached(self, pn: int) -> bool:
        # past the threshold the event comes back on every PN whose low 16 bits
        # are 0, so that an SA installed or running above it is still reported
        if not self.threshold:
            return False
        return pn == self.threshold or (pn > self.threshold and not pn & REMINDER_MASK)

    def read_pn(self, index: int) -> int:
        if not self.installed[index]:
            return 0
        return self.slots[index].next_pn

    def send(self, frame: bytes, desc: int, in_error: bool = False, buffer_error: bool = False, parity_error: bool = False) -> tuple:
        if not FRAME_MIN <= len(frame) <= FRAME_MAX:
            raise ValueError(f"frame length {len(frame)} outside {FRAME_MIN} to {FRAME_MAX}")
        events = []
        if buffer_error:
            events.append(("buffer_parity", None))
        if not desc & PROTECT_BIT:
            output, error = bypass_frame(frame, in_error, buffer_error)
            return output, error, events

        # lookup
        index = desc & SA_INDEX_MASK
        if not self.installed[index]:
            output, error = killed_frame(frame)
            return output, error, events
        if parity_error or self.parity_fault[index]:
            events.append(("parity", index))
            output, error = killed_frame(frame)
            return output, error, events
        sa = self.slots[index]
        if sa.next_pn == PN_MAX:
            output, error = killed_frame(frame)
            return output, error, events

        # packet number
        pn = sa.next_pn
        sa.next_pn = pn + 1
        if self.threshold_reached(pn):
            events.append(("threshold", index))

        output, error = protect_frame(frame, sa, pn, in_error, buffer_error)
        return output, error, events


def main(argv=None) -> int:
    parser = argparse.ArgumentParser(prog="python3 -m model.msec")
    parser.add_argument("--selftest", action="store_true", help="check the model against the standard vectors")
    parser.add_argument("--fixtures", default=None, help="fixture folder (default tests/fixtures)")
    arguments = parser.parse_args(argv)
    if not arguments.selftest:
        parser.print_help()
        return 2
    from model import vectors
    return vectors.selftest(arguments.fixtures)


if __name__ == "__main__":
    sys.exit(main())
