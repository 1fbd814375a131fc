# ============================================================================
# test_rohc.py : self-test of the ROHC reference model
# ============================================================================

import os
import random
import subprocess
import sys
import unittest

from rohc import compressor, crc, decompressor, flows, lsb
from rohc.packets import TYPE_UO0, TYPE_IR


class CrcTest(unittest.TestCase):
    # Check values of the CRC catalogue entries CRC-3/ROHC, CRC-7/ROHC and CRC-8/ROHC
    def test_crc3(self):
        self.assertEqual(crc.crc(3, b"123456789"), 0x6)

    def test_crc7(self):
        self.assertEqual(crc.crc(7, b"123456789"), 0x53)

    def test_crc8(self):
        self.assertEqual(crc.crc(8, b"123456789"), 0xD0)

    def test_static_then_dynamic(self):
        header = flows.make_header(version=4, sn=7, ts=1000, ip_id=9)
        self.assertEqual(len(crc.static_octets(header)) + len(crc.dynamic_octets(header)), 40)
        header6 = flows.make_header(version=6, sn=7, ts=1000)
        self.assertEqual(len(crc.static_octets(header6)) + len(crc.dynamic_octets(header6)), 60)


class IntervalTest(unittest.TestCase):
    # Interpretation intervals of RFC 3095, sections 4.5.1, 4.5.3 and 4.5.5
    def interval(self, field, reference, k):
        return [v for v in range(reference - 100, reference + 200)
                if lsb.in_interval(field, v % (1 << 16), reference, k)]

    def test_sn_small_k(self):
        self.assertEqual(lsb.p_sn(4), 1)
        values = self.interval("sn", 1000, 4)
        self.assertEqual((values[0], values[-1]), (999, 1014))

    def test_sn_large_k(self):
        self.assertEqual(lsb.p_sn(6), 1)
        self.assertEqual(lsb.p_sn(5), 0)
        self.assertEqual(lsb.p_sn(8), 7)
        values = self.interval("sn", 1000, 6)
        self.assertEqual((values[0], values[-1]), (999, 1062))

    def test_ts(self):
        self.assertEqual(lsb.p_ts(5), 7)
        values = [v for v in range(900, 1100) if lsb.in_interval("ts", v, 1000, 5)]
        self.assertEqual((values[0], values[-1]), (993, 1024))

    def test_offset(self):
        values = self.interval("offset", 1000, 5)
        self.assertEqual((values[0], values[-1]), (1000, 1031))

    def test_unscaled_ts_decode(self):
        # design case 2: last TS 1,000,000 and 13 unscaled bits of value 876
        self.assertEqual(1000300 % (1 << 13), 876)
        self.assertEqual(lsb.decode("ts", 876, 13, 1000000), 1000300)


class BitStringTest(unittest.TestCase):
    def least_k(self, field, distance):
        width = lsb.K_FUNCTIONS[field][1]
        for k in range(width + 1):
            if lsb.in_interval(field, distance, 0, k):
                return k

    def check(self, field, distances):
        width = lsb.K_FUNCTIONS[field][1]
        for distance in distances:
            k = lsb.k_entry(field, distance, 0)
            if field == "ts" and distance == 0:
                self.assertEqual(k, 0)
                continue
            self.assertEqual(k, self.least_k(field, distance), (field, distance))
            for larger in range(k, width + 1):
                self.assertTrue(lsb.in_interval(field, distance, 0, larger), (field, distance))

    def test_sn(self):
        self.check("sn", range(0, 1 << 15))

    def test_offset(self):
        self.check("offset", range(0, 1 << 15))

    def test_ts(self):
        rng = random.Random(3)
        distances = list(range(0, 5000)) + [rng.randrange(1 << 31) for _ in range(2000)]
        distances += [3 << e for e in range(30)] + [(3 << e) + 1 for e in range(30)]
        self.check("ts", distances)

    def test_backward_needs_full_width(self):
        self.assertEqual(lsb.k_entry("sn", 99, 100), 16)
        self.assertEqual(lsb.k_window("sn", 120, [100, 110, 119]), 5)


class RoundTripTest(unittest.TestCase):
    def run_flow(self, version, large, cid, headers_count=60):
        config = compressor.Config()
        comp = compressor.Compressor(4, config)
        decomp = decompressor.Decompressor(config)
        rng = random.Random(version * 100 + large)
        sn, ts, ip_id = rng.getrandbits(16), rng.getrandbits(32), rng.getrandbits(16)
        types = []
        for index in range(headers_count):
            payload = 20 + index
            header = flows.make_header(version=version, sn=sn, ts=ts, ip_id=ip_id,
                                       payload=payload, marker=int(index % 13 == 12))
            packet = header + flows.payload_bytes(index, payload)
            count = min(64, len(packet))
            side = 5 | (large << 8) | (cid << 9) | (count << 23)
            beats = comp.compress(packet[:64], side)
            compressed = b"".join(beat[1] for beat in beats)
            received = compressed + packet[len(header):]
            in_beats = [(5 | (large << 8) | (min(64, len(received)) << 9)
                         | (len(received) << 18), received[:64])]
            if len(compressed) > 64:
                in_beats = [(5 | (large << 8) | (64 << 9) | (1 << 16) | (len(received) << 18),
                             received[:64]),
                            (5 | (large << 8) | ((len(compressed) - 64) << 9) | (1 << 17)
                             | (len(received) << 18), received[64:len(compressed)])]
            (out_side, rebuilt), _ = decomp.decompress(in_beats)
            self.assertEqual(rebuilt, header, (version, index))
            types.append((beats[0][0] >> 24) & 7)
            sn, ts, ip_id = (sn + 1) & 0xFFFF, (ts + 160) & 0xFFFFFFFF, (ip_id + 1) & 0xFFFF
        return types

    def test_ipv4_small(self):
        types = self.run_flow(4, 0, 3)
        self.assertEqual(types[0], TYPE_IR)
        self.assertIn(TYPE_UO0, types)

    def test_ipv6_large(self):
        types = self.run_flow(6, 1, 300)
        self.assertIn(TYPE_UO0, types)


class FeedbackTest(unittest.TestCase):
    # CONTROL = 7 with fb_out looped to fb_in: both ends reach O-mode, the
    # decompressor context is invalidated, and its STATIC-NACK in U-mode
    # brings the IR that rebuilds the flow
    def test_invalidated_in_o_mode(self):
        config = compressor.Config(request_o=1)
        comp = compressor.Compressor(2, config)
        decomp = decompressor.Decompressor(config)
        sn, ts, ip_id = 100, 5000, 7
        statuses, modes, words, types = [], [], [], []
        for index in range(200):
            if index == 60:
                decomp.invalidate(20)
            header = flows.make_header(version=4, sn=sn, ts=ts, ip_id=ip_id, payload=20)
            packet = header + flows.payload_bytes(index, 20)
            beats = comp.compress(packet[:64], 20 | (len(packet) << 23))
            compressed = b"".join(beat[1] for beat in beats)
            received = compressed + packet[len(header):]
            (out_side, _), word = decomp.decompress(
                [(20 | (len(received) << 9) | (len(received) << 18), received)])
            if word is not None:
                comp.feedback(word)
            statuses.append((out_side >> 27) & 7)
            modes.append((out_side >> 30) & 1)
            words.append(word)
            types.append((beats[0][0] >> 24) & 7)
            sn, ts, ip_id = sn + 1, ts + 160, ip_id + 1
        self.assertEqual(statuses[:60], [0] * 60)
        self.assertEqual(modes[59], 1)
        static_nacks = [w for w in words[60:] if w is not None and w >> 28 & 3 == 2]
        self.assertEqual(len(static_nacks), 1)
        self.assertIn(TYPE_IR, types[60:])
        self.assertEqual(statuses[-20:], [0] * 20)


class VectorTest(unittest.TestCase):
    def test_cases_are_current(self):
        here = os.path.dirname(os.path.abspath(__file__))
        folder = os.path.join(here, "..", "tests", "cases")
        if not os.path.isdir(folder):
            self.skipTest("no tests/cases folder")
        run = subprocess.run([sys.executable, os.path.join(here, "gen_vectors.py"), "--check",
                              "--out", folder], capture_output=True, text=True)
        self.assertEqual(run.returncode, 0, run.stdout)


if __name__ == "__main__":
    unittest.main()
