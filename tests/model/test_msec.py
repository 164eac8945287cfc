import contextlib
import io
import json
import os
import random
import shutil
import tempfile
import unittest
import zlib
from pathlib import Path

from cryptography.hazmat.primitives.ciphers.aead import AESGCM

from model import msec, vectors

PROTECT = msec.PROTECT_BIT


def make_sa(an=1, next_pn=1):
    key = bytes(range(32))
    return msec.SecureAssociation(
        key=key,
        hash_subkey=msec.hash_subkey(key),
        salt=bytes.fromhex("00112233445566778899AABB"),
        sci=bytes.fromhex("0200000000000001"),
        ssci=bytes.fromhex("00000001"),
        an=an,
        next_pn=next_pn,
    )


def make_frame(length, seed=1):
    generator = random.Random(seed)
    return bytes(generator.randrange(256) for _ in range(length))


class StandardVectors(unittest.TestCase):
    def test_every_vector_passes(self):
        outcomes = vectors.run()
        self.assertGreaterEqual(len(outcomes), 20)
        for vector, check, passed in outcomes:
            with self.subTest(vector=vector, check=check):
                self.assertTrue(passed)

    def test_engine_path_covers_two_vectors(self):
        checked = [vector for vector, check, _ in vectors.run() if check == "engine frame"]
        self.assertEqual(checked, ["IEEE Std 802.1AE C.6.4", "IEEE Std 802.1AE C.7.4"])

    def test_engine_reproduces_c64(self):
        case = next(case for case in vectors.load(vectors.FIXTURE_DIR, vectors.XPN_FILE) if case["name"] == "C.6.4")
        engine = msec.Engine()
        engine.install(9, vectors.vector_sa(case))
        output, error, events = engine.send(vectors.figure(case, "frame"), PROTECT | 9)
        self.assertFalse(error)
        self.assertEqual(events, [])
        self.assertEqual(output[28:-20], vectors.figure(case, "secure_data"))
        self.assertEqual(output[-20:-4], vectors.figure(case, "icv"))
        self.assertEqual(engine.read_pn(9), vectors.vector_pn(case) + 1)


class WrongFigures(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp())
        for name in (vectors.XPN_FILE, vectors.GCM_FILE):
            shutil.copy(vectors.FIXTURE_DIR / name, self.folder / name)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def corrupt(self, name, index, field):
        path = self.folder / name
        content = json.loads(path.read_text())
        value = bytearray(bytes.fromhex(content["cases"][index][field]))
        value[-1] ^= 0x01
        content["cases"][index][field] = value.hex()
        path.write_text(json.dumps(content))

    def selftest(self):
        with contextlib.redirect_stdout(io.StringIO()):
            return vectors.selftest(self.folder)

    def failures(self):
        return [(vector, check) for vector, check, passed in vectors.run(self.folder) if not passed]

    def test_wrong_icv_fails(self):
        self.corrupt(vectors.XPN_FILE, 2, "icv")
        self.assertEqual(self.failures(), [("IEEE Std 802.1AE C.5.4", "secure data and ICV")])
        self.assertEqual(self.selftest(), 1)

    def test_wrong_ciphertext_fails_engine_path(self):
        self.corrupt(vectors.XPN_FILE, 3, "secure_data")
        self.assertIn(("IEEE Std 802.1AE C.6.4", "engine frame"), self.failures())

    def test_wrong_iv_fails(self):
        self.corrupt(vectors.XPN_FILE, 0, "iv")
        self.assertEqual(self.failures(), [("IEEE Std 802.1AE C.1.4", "IV")])

    def test_wrong_gcm_tag_fails(self):
        self.corrupt(vectors.GCM_FILE, 1, "tag")
        self.assertEqual(self.failures(), [("GCM Test Case 16", "tag")])

    def test_missing_fixture_fails(self):
        os.remove(self.folder / vectors.GCM_FILE)
        self.assertEqual(self.selftest(), 1)


class Primitives(unittest.TestCase):
    def test_gcm_against_library(self):
        generator = random.Random(7)
        for length in (0, 1, 15, 16, 17, 48, 49, 200):
            key = bytes(generator.randrange(256) for _ in range(32))
            iv = bytes(generator.randrange(256) for _ in range(12))
            aad = bytes(generator.randrange(256) for _ in range(28))
            plaintext = bytes(generator.randrange(256) for _ in range(length))
            ciphertext, icv = msec.gcm_encrypt(key, msec.hash_subkey(key), iv, aad, plaintext)
            self.assertEqual(ciphertext + icv, AESGCM(key).encrypt(iv, plaintext, aad))

    def test_fcs_against_zlib(self):
        for length in (1, 7, 8, 9, 64, 1500, 9252):
            data = make_frame(length, seed=length)
            self.assertEqual(msec.fcs(data), zlib.crc32(data).to_bytes(4, "little"))

    def test_beats(self):
        data = bytes(range(1, 14))
        beats = msec.to_beats(data)
        self.assertEqual(beats, [(0x0807060504030201, 8), (0x0D0C0B0A09, 5)])
        self.assertEqual(msec.from_beats(beats), data)

    def test_short_length(self):
        self.assertEqual(msec.short_length(12), 12)
        self.assertEqual(msec.short_length(47), 47)
        self.assertEqual(msec.short_length(48), 0)

    def test_sa_sizes_checked(self):
        with self.assertRaises(ValueError):
            msec.SecureAssociation(bytes(16), bytes(16), bytes(12), bytes(8), bytes(4), 0, 0)
        with self.assertRaises(ValueError):
            make_sa(an=4)


class Framing(unittest.TestCase):
    def test_protected_layout(self):
        sa = make_sa(an=3)
        for length in (24, 59, 60, 61, 1500):
            frame = make_frame(length)
            output, error = msec.protect_frame(frame, sa, 0x0123456789ABCDEF)
            self.assertFalse(error)
            self.assertEqual(len(output), length + 36)
            self.assertEqual(output[:12], frame[:12])
            self.assertEqual(output[12:16], bytes([0x88, 0xE5, 0x2F, length - 12 if length < 60 else 0]))
            self.assertEqual(output[16:20], bytes.fromhex("89ABCDEF"))
            self.assertEqual(output[20:28], sa.sci)
            self.assertEqual(output[-4:], msec.fcs(output[:-4]))
            aad = output[:28]
            expected = AESGCM(sa.key).encrypt(msec.xpn_iv(sa.salt, sa.ssci, 0x0123456789ABCDEF), frame[12:], aad)
            self.assertEqual(output[28:-4], expected)

    def test_late_error_inverts_icv_and_fcs(self):
        sa = make_sa()
        frame = make_frame(100)
        good, _ = msec.protect_frame(frame, sa, 5)
        bad, error = msec.protect_frame(frame, sa, 5, late_error=True)
        self.assertTrue(error)
        self.assertEqual(bad[:-20], good[:-20])
        self.assertEqual(bad[-20:-4], msec.invert(good[-20:-4]))
        self.assertEqual(bad[-4:], msec.invert(msec.fcs(bad[:-4])))
        self.assertEqual(msec.protect_frame(frame, sa, 5, buffer_error=True), (bad, True))

    def test_killed_layout(self):
        frame = make_frame(40)
        output, error = msec.killed_frame(frame)
        self.assertTrue(error)
        self.assertEqual(len(output), 76)
        self.assertEqual(output[:12], frame[:12])
        self.assertEqual(output[12:28], bytes([0x88, 0xE5, 0x2C, 28]) + bytes(12))
        self.assertEqual(output[28:56], bytes(28))
        self.assertEqual(output[56:72], b"\xff" * 16)
        self.assertEqual(output[72:], msec.invert(msec.fcs(output[:72])))

    def test_bypass(self):
        frame = make_frame(64)
        self.assertEqual(msec.bypass_frame(frame), (frame + msec.fcs(frame), False))
        inverted = frame + msec.invert(msec.fcs(frame))
        self.assertEqual(msec.bypass_frame(frame, late_error=True), (inverted, True))
        self.assertEqual(msec.bypass_frame(frame, buffer_error=True), (inverted, True))


class EngineRules(unittest.TestCase):
    def setUp(self):
        self.engine = msec.Engine()
        self.sa = make_sa(an=2, next_pn=5)
        self.engine.install(4, self.sa)
        self.frame = make_frame(80)

    def test_pn_advances(self):
        for pn in (5, 6, 7):
            output, error, events = self.engine.send(self.frame, PROTECT | 4)
            self.assertEqual((output, error), msec.protect_frame(self.frame, self.sa, pn))
            self.assertEqual(events, [])
        self.assertEqual(self.engine.read_pn(4), 8)
        self.assertEqual(self.sa.next_pn, 5)

    def test_reserved_descriptor_bits_ignored(self):
        output, _, _ = self.engine.send(self.frame, 0xFF80 | PROTECT | 4)
        self.assertEqual(output, msec.protect_frame(self.frame, self.sa, 5)[0])

    def test_not_installed_is_killed(self):
        output, error, events = self.engine.send(self.frame, PROTECT | 5)
        self.assertEqual((output, error), msec.killed_frame(self.frame))
        self.assertEqual(events, [])
        self.assertEqual(self.engine.read_pn(5), 0)

    def test_pn_at_maximum_is_killed(self):
        self.engine.install(4, make_sa(next_pn=msec.PN_MAX - 1))
        _, error, _ = self.engine.send(self.frame, PROTECT | 4)
        self.assertFalse(error)
        for _ in range(3):
            output, error, events = self.engine.send(self.frame, PROTECT | 4)
            self.assertEqual((output, error), msec.killed_frame(self.frame))
            self.assertEqual(events, [])
        self.assertEqual(self.engine.read_pn(4), msec.PN_MAX)

    def test_parity_error_is_killed(self):
        output, error, events = self.engine.send(self.frame, PROTECT | 4, parity_error=True)
        self.assertEqual((output, error), msec.killed_frame(self.frame))
        self.assertEqual(events, [("parity", 4)])
        self.assertEqual(self.engine.read_pn(4), 5)

    def test_injected_parity_holds_until_install(self):
        self.engine.install(4, self.sa, inject=1 << 4)
        for _ in range(2):
            _, error, events = self.engine.send(self.frame, PROTECT | 4)
            self.assertTrue(error)
            self.assertEqual(events, [("parity", 4)])
        self.assertEqual(self.engine.read_pn(4), 5)
        self.engine.install(4, self.sa)
        _, error, events = self.engine.send(self.frame, PROTECT | 4)
        self.assertFalse(error)

    def test_threshold_event(self):
        self.engine.set_threshold(6)
        found = [self.engine.send(self.frame, PROTECT | 4)[2] for _ in range(3)]
        self.assertEqual(found, [[], [("threshold", 4)], []])

    def sent_events(self, index, count):
        return [self.engine.send(self.frame, PROTECT | index)[2] for _ in range(count)]

    def test_threshold_reminders(self):
        self.engine.set_threshold(0x1_2345)
        reached = [pn for pn in range(0x1_2340, 0x4_0002) if self.engine.threshold_reached(pn)]
        self.assertEqual(reached, [0x1_2345, 0x2_0000, 0x3_0000, 0x4_0000])
        self.engine.set_threshold(0x2_0000)
        reached = [pn for pn in range(0x1_0000, 0x3_0001) if self.engine.threshold_reached(pn)]
        self.assertEqual(reached, [0x2_0000, 0x3_0000])
        self.engine.set_threshold(0xFFFF_FFFF_FFFF_0000)
        self.assertFalse(self.engine.threshold_reached(msec.PN_MAX))
        self.assertFalse(self.engine.threshold_reached(0xFFFF_FFFF_FFFE_0000))

    def test_threshold_zero_raises_nothing(self):
        self.engine.install(4, make_sa(next_pn=0))
        self.engine.install(5, make_sa(next_pn=0x3_FFFF))
        self.assertEqual(self.engine.threshold, 0)
        self.assertEqual(self.sent_events(4, 2) + self.sent_events(5, 2), [[]] * 4)

    def test_installed_above_threshold(self):
        self.engine.set_threshold(6)
        self.engine.install(7, make_sa(next_pn=0x5_FFFE))
        self.assertEqual(self.sent_events(7, 4), [[], [], [("threshold", 7)], []])

    def test_threshold_loaded_below_running_pn(self):
        self.engine.install(4, make_sa(next_pn=0x2_FFFD))
        self.assertEqual(self.sent_events(4, 2), [[], []])
        self.engine.set_threshold(0x2_0000)
        self.assertEqual(self.sent_events(4, 3), [[], [("threshold", 4)], []])

    def test_threshold_on_a_reminder_pn_fires_once(self):
        self.engine.set_threshold(0x4_0000)
        self.engine.install(4, make_sa(next_pn=0x3_FFFF))
        self.assertEqual(self.sent_events(4, 3), [[], [("threshold", 4)], []])

    def test_no_reminder_below_threshold(self):
        self.engine.set_threshold(0x5_0000)
        self.engine.install(4, make_sa(next_pn=0x3_FFFF))
        self.assertEqual(self.sent_events(4, 3), [[], [], []])

    def test_killed_frame_raises_no_threshold_event(self):
        self.engine.set_threshold(6)
        self.engine.install(4, make_sa(next_pn=0x3_0000), inject=1 << 4)
        self.assertEqual(self.sent_events(4, 2), [[("parity", 4)]] * 2)
        self.assertEqual(self.sent_events(9, 1), [[]])
        self.engine.set_threshold(msec.PN_MAX)
        self.engine.install(4, make_sa(next_pn=msec.PN_MAX))
        self.assertEqual(self.sent_events(4, 1), [[]])

    def test_late_error_at_reminder_raises_event(self):
        self.engine.set_threshold(6)
        self.engine.install(4, make_sa(next_pn=0x3_0000))
        _, error, events = self.engine.send(self.frame, PROTECT | 4, in_error=True)
        self.assertTrue(error)
        self.assertEqual(events, [("threshold", 4)])

    def test_late_error_uses_pn(self):
        output, error, events = self.engine.send(self.frame, PROTECT | 4, in_error=True)
        self.assertEqual((output, error), msec.protect_frame(self.frame, self.sa, 5, late_error=True))
        self.assertEqual(events, [])
        self.assertEqual(self.engine.read_pn(4), 6)

    def test_buffer_error(self):
        output, error, events = self.engine.send(self.frame, PROTECT | 4, buffer_error=True)
        self.assertEqual((output, error), msec.protect_frame(self.frame, self.sa, 5, buffer_error=True))
        self.assertEqual(events, [("buffer_parity", None)])
        output, error, events = self.engine.send(self.frame, 4, buffer_error=True)
        self.assertEqual((output, error), msec.bypass_frame(self.frame, buffer_error=True))
        self.assertEqual(events, [("buffer_parity", None)])

    def test_lookup_kill_wins(self):
        output, error, events = self.engine.send(self.frame, PROTECT | 5, in_error=True, buffer_error=True)
        self.assertEqual((output, error), msec.killed_frame(self.frame))
        self.assertEqual(events, [("buffer_parity", None)])

    def test_bypass_leaves_pn(self):
        output, error, events = self.engine.send(self.frame, 4, in_error=True)
        self.assertEqual((output, error), msec.bypass_frame(self.frame, late_error=True))
        self.assertEqual(self.engine.read_pn(4), 5)

    def test_core_reset(self):
        self.engine.set_threshold(5)
        self.engine.core_reset()
        self.assertEqual(self.engine.threshold, 0)
        self.assertEqual(self.engine.read_pn(4), 0)
        _, error, events = self.engine.send(self.frame, PROTECT | 4)
        self.assertTrue(error)
        self.assertEqual(events, [])

    def test_frame_length_limits(self):
        for length in (23, 9217):
            with self.assertRaises(ValueError):
                self.engine.send(make_frame(length), PROTECT | 4)
        self.engine.send(make_frame(24), PROTECT | 4)
        self.engine.send(make_frame(9216), PROTECT | 4)


if __name__ == "__main__":
    unittest.main()
