#!/usr/bin/env python3
# ============================================================================
# gen_stress.py : random decompressor streams for the stress run
# ============================================================================

import argparse
import copy
import filecmp
import functools
import os
import random
import sys
import tempfile

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from rohc import compressor, crc, decompressor, flows, headers  # noqa: E402
from rohc.packets import (MODE_O, MODE_U, SDVL_BITS, TYPE_UO0, TYPE_UO1, TYPE_UOR2,  # noqa: E402
                          cid_octets, dynamic_chain, sdvl_encode, static_chain)
from gen_vectors import TITLE, Case  # noqa: E402

FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases",
                      "stress")
SEEDS = range(1, 17)
PACKETS = 600
STRIDES = [1, 2, 3, 7, 80, 160, 240, 320, 1000, 3000, 8000, 30000, 65535]

# Shortest packet sequences of the mismatches found, as items of a seed's stream
REDUCED = {
    "reserved_mode_b": (59, [2, 31]),
    "wrap_stride_a": (4, [374, 379, 423, 426]),
    "wrap_stride_b": (13, [33, 39, 42]),
    "previous_unscaled_a": (61, [50, 57, 58, 60]),
    "previous_unscaled_b": (14, [281, 288, 299, 302, 305]),
    "previous_unscaled_c": (114, [262, 265, 274, 275, 283]),
    "previous_offset_a": (20, [9, 81, 89, 128, 130]),
    "previous_offset_b": (50, [446, 453, 465, 466]),
    "previous_stride": (110, [8, 39, 42, 58, 70]),
}

# Streams that stand as known misses
KNOWN = set()


# ----------------------------------------------------------------------------
# Flow of one context
# ----------------------------------------------------------------------------

class Flow:
    def __init__(self, rng, context):
        self.context = context
        self.version = rng.choice((4, 4, 6))
        self.large = rng.randrange(2)
        self.cid = rng.randrange(1, 16) if not self.large else rng.choice((3, 127, 200, 9000))
        self.rnd = 1 if self.version == 4 and rng.randrange(6) == 0 else 0
        self.checksum = rng.randrange(4) == 0
        self.stride = rng.choice(STRIDES)
        self.sn = rng.choice((rng.getrandbits(16), 0xFFFF - rng.randrange(40)))
        near_wrap = (1 << 32) - self.stride * rng.randrange(1, 60) - rng.randrange(self.stride)
        self.ts = rng.choice((rng.getrandbits(32), near_wrap & 0xFFFFFFFF, near_wrap & 0xFFFFFFFF))
        self.ip_id = rng.getrandbits(16)
        self.ssrc = rng.getrandbits(32)
        self.payload_type = rng.choice((0, 96, 111))
        self.marker = 0
        self.fresh = True

    def step(self, rng):
        kind = rng.randrange(100)
        delta_sn = 1
        if kind < 8:
            delta_sn = rng.randrange(2, 20)
        elif kind < 10:
            delta_sn = rng.randrange(20, 3000)
        delta_ts = delta_sn * self.stride
        if 10 <= kind < 18:
            delta_ts = rng.randrange(0, 40) * self.stride
        elif 18 <= kind < 24:
            delta_ts = rng.getrandbits(rng.choice((4, 10, 16, 24, 32)))
        elif 24 <= kind < 30:
            self.stride = rng.choice(STRIDES + [rng.randrange(1, 65536)])
            delta_ts = delta_sn * self.stride
        elif 30 <= kind < 32:
            delta_ts = ((1 << 32) - self.ts - rng.randrange(3) * self.stride
                        + rng.randrange(2) * rng.randrange(self.stride)) & 0xFFFFFFFF
        self.sn = (self.sn + delta_sn) & 0xFFFF
        self.ts = (self.ts + delta_ts) & 0xFFFFFFFF
        if self.rnd:
            self.ip_id = rng.getrandbits(16)
        elif rng.randrange(20) == 0:
            self.ip_id = (self.ip_id + delta_sn + rng.randrange(1, 40)) & 0xFFFF
        else:
            self.ip_id = (self.ip_id + delta_sn) & 0xFFFF
        self.marker = 1 if rng.randrange(8) == 0 else 0

    def header(self, payload, checksum):
        source = bytes([10, 0, self.context, 1]) if self.version == 4 else None
        data = flows.make_header(version=self.version, sn=self.sn, ts=self.ts, ip_id=self.ip_id,
                                 marker=self.marker, payload_type=self.payload_type,
                                 source=source, ssrc=self.ssrc, udp_checksum=checksum,
                                 payload=payload)
        return data, headers.parse(data, len(data))


# ----------------------------------------------------------------------------
# Packet formats
# ----------------------------------------------------------------------------

def low(value, count):
    return value & ((1 << count) - 1)


def initialization(rng, flow, header, state, with_static, mode=None):
    stride = flow.stride if rng.randrange(8) else rng.choice((0, rng.randrange(1, 65536)))
    if mode is None:
        mode = state.mode if rng.randrange(10) else rng.choice((MODE_U, MODE_O))
    add_cid, large_cid = cid_octets(flow.large, flow.cid)
    body = static_chain(header) if with_static else b""
    body += dynamic_chain(header, flow.rnd, stride, mode)
    packet = bytearray(add_cid + bytes([0xFD if with_static else 0xF8]) + large_cid
                       + bytes([0x01, 0]) + body)
    position = len(add_cid) + 1 + len(large_cid) + 1
    packet[position] = crc.crc(8, packet)
    return bytes(packet)


def compressed(rng, flow, header, original, state, rescue=False, mode=None):
    """A random UO-0, UO-1 or UOR-2 packet with its fields taken from the header."""
    reference = state.reference
    version = flow.version
    class_b = version == 4 and state.dynamic is not None and state.dynamic["rnd"] == 0
    stride = state.stride
    offset = state.ts_offset
    new_stride = None
    scaled = True
    ts_value = header.ts
    if stride:
        distance = (header.ts - reference.ts) & 0xFFFFFFFF
        if distance % stride == 0:
            ts_value = (reference.ts_scaled + distance // stride) & 0xFFFFFFFF
        elif ((1 << 32) - distance) % stride == 0:
            ts_value = (reference.ts_scaled - ((1 << 32) - distance) // stride) & 0xFFFFFFFF
        else:
            ts_value = ((header.ts - offset) & 0xFFFFFFFF) // stride
    id_offset = (header.ip_id - header.sn) & 0xFFFF
    family = rng.choice(("UO-0", "UO-1", "UO-1", "UOR-2", "UOR-2", "UOR-2", "UOR-2"))
    variant = "TS" if not class_b else rng.choice(("ID", "TS"))
    extension = None
    if family == "UOR-2" or (family == "UO-1" and variant == "ID" and rng.randrange(2)):
        extension = rng.choice((None, 0, 1, 2, 3, 3, 3)) if family == "UOR-2" else \
            rng.choice((0, 1, 2, 3))
    if rescue:
        family = "UOR-2"
        extension = 3

    # Extension 3 choices decide Tsc before any TS bit is placed
    ext3 = None
    if extension == 3:
        ext3 = dict(s=rng.randrange(2), rts=rng.choice((0, 1, 1, 2, 3, 4)), tsc=1, i=0, rtp=0,
                    tss=0, mode=state.mode, tis=0)
        if version == 4 and rng.randrange(4) == 0:
            ext3["i"] = 1
        if rng.randrange(4) == 0 or not stride:
            ext3["tsc"] = 0
        if rng.randrange(3) == 0:
            ext3["rtp"] = 1
            if rng.randrange(3) == 0:
                ext3["tss"] = 1
                ext3["tsc"] = 0
                new_stride = flow.stride if rng.randrange(4) else rng.randrange(1, 65536)
            if rng.randrange(8) == 0:
                ext3["mode"] = rng.choice((MODE_U, MODE_O))
            ext3["tis"] = int(rng.randrange(8) == 0)
        if rescue:
            ext3.update(s=1, rts=rng.choice((3, 4)), tsc=0, i=int(version == 4))
            if flow.stride != stride and rng.randrange(2):
                ext3.update(rtp=1, tss=1)
                new_stride = flow.stride
        if mode is not None:
            ext3.update(rtp=1, mode=mode)
        scaled = bool(ext3["tsc"])
    if not stride and new_stride is None:
        scaled = False
    ts_bits = ts_value if scaled else header.ts

    # Bit budget of the extension
    ext_sn = ext_plus = ext_minus = 0
    if extension in (0, 1, 2):
        ext_sn = 3
        ext_plus = 3 if extension < 2 else 11
        ext_minus = 8 if extension >= 1 else 0
    ts_ext = ext_id = 0
    if ext3 is not None:
        ext_sn = 8 * ext3["s"]
        ts_ext = SDVL_BITS[ext3["rts"]] if ext3["rts"] else 0
        ext_id = 16 * ext3["i"]
    plus_is_ts = not (class_b and variant == "ID")
    if extension in (0, 1, 2):
        if plus_is_ts:
            ts_ext, ext_id = ext_plus, ext_minus
        else:
            ext_id, ts_ext = ext_plus, ext_minus

    sn_total = {"UO-0": 4, "UO-1": 4, "UOR-2": 6}[family] + ext_sn
    sn_all = low(header.sn, sn_total)
    add_cid, large_cid = cid_octets(flow.large, flow.cid)
    x_bit = 1 if extension is not None else 0
    if family == "UO-0":
        crc3 = crc.header_crc(3, original)
        base = [((header.sn & 0xF) << 3) | crc3]
        kind = TYPE_UO0
    elif family == "UO-1":
        crc3 = crc.header_crc(3, original)
        sn_base = sn_all >> ext_sn
        if not class_b:
            total = 6
            first = 0x80 | low(ts_bits, total)
            second = (header.marker << 7) | ((sn_base & 0xF) << 3) | crc3
        elif variant == "ID":
            total_id = 5 + ext_id
            first = 0x80 | low(low(id_offset, total_id) >> ext_id, 5)
            second = (x_bit << 7) | ((sn_base & 0xF) << 3) | crc3
        else:
            first = 0xA0 | low(ts_bits, 5)
            second = (header.marker << 7) | ((sn_base & 0xF) << 3) | crc3
        base = [first, second]
        kind = TYPE_UO1
    else:
        crc7 = crc.header_crc(7, original)
        sn_base = sn_all >> ext_sn
        if not class_b:
            total = 6 + ts_ext
            value = low(ts_bits, total) >> ts_ext
            first = 0xC0 | (value >> 1)
            second = ((value & 1) << 7) | (header.marker << 6) | (sn_base & 0x3F)
        elif variant == "ID":
            total_id = 5 + ext_id
            first = 0xC0 | (low(id_offset, total_id) >> ext_id)
            second = (header.marker << 6) | (sn_base & 0x3F)
        else:
            total = 5 + ts_ext
            first = 0xC0 | (low(ts_bits, total) >> ts_ext)
            second = 0x80 | (header.marker << 6) | (sn_base & 0x3F)
        base = [first, second, (x_bit << 7) | crc7]
        kind = TYPE_UOR2

    # Extension octets
    tail = b""
    if extension in (0, 1, 2):
        sn3 = low(sn_all, 3)
        plus_value = low(ts_bits, ext_plus) if plus_is_ts else low(id_offset, ext_plus)
        minus_value = low(id_offset, 8) if plus_is_ts else low(ts_bits, 8)
        if extension == 0:
            tail = bytes([(sn3 << 3) | plus_value])
        elif extension == 1:
            tail = bytes([0x40 | (sn3 << 3) | plus_value, minus_value])
        else:
            tail = bytes([0x80 | (sn3 << 3) | (plus_value >> 8), plus_value & 0xFF, minus_value])
    elif ext3 is not None:
        flags = (0xC0 | (ext3["s"] << 5) | ((1 if ext3["rts"] else 0) << 4) | (ext3["tsc"] << 3)
                 | (ext3["i"] << 2) | ext3["rtp"])
        tail = bytes([flags])
        if ext3["s"]:
            tail += bytes([header.sn & 0xFF])
        if ext3["rts"]:
            tail += sdvl_encode(low(ts_bits, ts_ext), ext3["rts"])
        if ext3["i"]:
            tail += id_offset.to_bytes(2, "big")
        if ext3["rtp"]:
            rtp_flags = ((ext3["mode"] << 6) | (header.marker << 4) | (ext3["tss"] << 1)
                         | ext3["tis"])
            tail += bytes([rtp_flags])
            if ext3["tss"]:
                tail += sdvl_encode(new_stride)
            if ext3["tis"]:
                tail += sdvl_encode(rng.randrange(1, 1000))
    packet = add_cid + bytes(base[:1]) + large_cid + bytes(base[1:]) + tail
    if version == 4 and state.dynamic is not None and state.dynamic["rnd"]:
        packet += header.ip_id.to_bytes(2, "big")
    if header.udp_checksum:
        packet += header.udp_checksum.to_bytes(2, "big")
    return kind, packet, new_stride


# ----------------------------------------------------------------------------
# Stream
# ----------------------------------------------------------------------------

def beats_of(received, header_length, context, large):
    packet_length = len(received)
    base = context | (large << 8) | (packet_length << 18)
    if header_length > 64:
        second = received[64:128]
        return [(base | (64 << 9) | (1 << 16), received[:64]),
                (base | (len(second) << 9) | (1 << 17), second)]
    first = received[:64]
    return [(base | (len(first) << 9), first)]


def trial(model, context, beats):
    saved = copy.deepcopy(model.contexts[context])
    counters = dict(model.counters)
    (side, rebuilt), _ = model.decompress(beats)
    model.contexts[context] = saved
    model.counters = counters
    return (side >> 27) & 7, rebuilt


@functools.lru_cache(maxsize=None)
def make_stream(seed, packets):
    """Items of a stream: ("packet", octets, header length, context, large) or ("invalidate", word)."""
    rng = random.Random(seed * 7919 + 13)
    config = compressor.Config()
    shadow = decompressor.Decompressor(config)
    receiver = decompressor.Decompressor(config)
    numbers = rng.sample(range(256), 4)
    active = {number: Flow(rng, number) for number in numbers}
    items = []
    held = None
    for _ in range(packets):
        number = rng.choice(numbers)
        flow = active[number]

        # INVALIDATE of a decompressor context, or of all of them
        if rng.randrange(150) == 0:
            word = 0x100 | number if rng.randrange(4) else 0x300
            items.append(("invalidate", word))
            target = None if word & 0x200 else number
            shadow.invalidate(target)
            receiver.invalidate(target)
            if held is not None:
                items.append(held)
                held = None

        if not flow.fresh:
            flow.step(rng)
        flow.fresh = False
        payload = rng.randrange(0, 48)
        checksum = rng.getrandbits(16) | 1 if flow.checksum else 0
        original, header = flow.header(payload, checksum)
        state = shadow.contexts[number]
        lagging = receiver.contexts[number].state != decompressor.STATE_FC

        # A packet that the shadow rebuilds exactly, else an IR
        packet = None
        tries = 0 if state.state == decompressor.STATE_NC or (lagging and rng.randrange(10) == 0) \
            else 12
        for attempt in range(tries):
            if rng.randrange(12) == 0:
                candidate = initialization(rng, flow, header, state, False)
            else:
                _, candidate, _ = compressed(rng, flow, header, original, state,
                                             rescue=attempt >= 8)
            received = candidate + flows.payload_bytes(len(items), payload)
            status, rebuilt = trial(shadow, number, beats_of(received, len(candidate), number,
                                                             flow.large))
            if status == 0 and rebuilt == original:
                packet = candidate
                break
        if packet is None:
            packet = initialization(rng, flow, header, state, True)
        received = bytearray(packet + flows.payload_bytes(len(items), payload))
        beats = beats_of(bytes(received), len(packet), number, flow.large)
        shadow.decompress(beats)
        framing = len(b"".join(cid_octets(flow.large, flow.cid)))
        if packet[framing if not flow.large else 0] in (0xFD, 0xF8):
            error_bits = [8 * (framing + 2) + index for index in range(8)]
        else:
            error_bits = list(range(8 * min(len(packet), framing + 3)))

        # Channel: loss, a bit error in the header, or one packet held back
        channel = rng.randrange(100)
        if channel < 6:
            continue
        if channel < 8:
            bit = rng.choice(error_bits)
            received[bit // 8] ^= 0x80 >> (bit % 8)
        item = ("packet", bytes(received), len(packet), number, flow.large)
        if channel >= 97 and held is None:
            held = item
            continue
        items.append(item)
        if held is not None:
            items.append(held)
            held = None
    if held is not None:
        items.append(held)
    return tuple(items)


def mode_stream():
    """IR, IR-DYN and extension 3 with the reserved Mode values 0 and 3, each after an IR."""
    rng = random.Random(3095)
    model = decompressor.Decompressor(compressor.Config())
    flow = Flow(rng, 20)
    flow.version, flow.rnd, flow.large, flow.cid, flow.stride = 4, 0, 0, 2, 160
    items = []

    def send(build):
        payload = 10
        original, header = flow.header(payload, 0)
        packet = build(original, header, model.contexts[flow.context])
        received = packet + flows.payload_bytes(len(items), payload)
        item = ("packet", received, len(packet), flow.context, flow.large)
        model.decompress(beats_of(received, len(packet), flow.context, flow.large))
        items.append(item)
        flow.step(rng)

    for reserved in (0, 3):
        for with_static in (False, True):
            send(lambda original, header, state: initialization(rng, flow, header, state, True,
                                                                MODE_O))
            send(lambda original, header, state: initialization(rng, flow, header, state,
                                                                with_static, reserved))
        send(lambda original, header, state: initialization(rng, flow, header, state, True,
                                                            MODE_O))
        send(lambda original, header, state: compressed(rng, flow, header, original, state,
                                                        rescue=True, mode=reserved)[1])
    return items


def play(name, items):
    """Runs a stream through the reference decompressor and returns its recorded case."""
    case = Case(name, record_compressor=False)
    case.events = []
    for item in items:
        if item[0] == "invalidate":
            case.events.append((len(case.dcp_in), len(case.dcp_out), item[1]))
            word = item[1]
            case.decompressor.invalidate(None if word & 0x200 else word & 0xFF)
        else:
            _, received, header_length, number, large = item
            case.receive(received, header_length, number, large)
    return case


def write_case(case, folder):
    counts = case.write(folder)
    with open(os.path.join(folder, "%s.events.hex" % case.name), "w") as handle:
        handle.write(TITLE.replace("gen_vectors", "gen_stress") + "\n")
        for position, outputs, word in case.events:
            handle.write("%04x%04x%08x\n" % (position, outputs, word))
    for key in ("cmp_in", "cmp_out", "dcp_in", "dcp_out", "fb_in", "fb_out", "count"):
        path = os.path.join(folder, "%s.%s.hex" % (case.name, key))
        with open(path) as handle:
            text = handle.read()
        with open(path, "w") as handle:
            handle.write(text.replace("gen_vectors", "gen_stress"))
    return counts


def summary(case):
    kinds = {}
    for side, _ in case.dcp_out:
        key = ("type%d" % ((side >> 22) & 7), "status%d" % ((side >> 27) & 7),
               "repair%d" % ((side >> 25) & 3))
        for part in key:
            kinds[part] = kinds.get(part, 0) + 1
    return kinds


def generate(folder, seeds=SEEDS, packets=PACKETS, verbose=False):
    os.makedirs(folder, exist_ok=True)
    names = []
    streams = [("stress_%02d" % seed, lambda seed=seed: make_stream(seed, packets))
               for seed in seeds]
    streams.append(("reserved_mode", mode_stream))
    for name, (seed, indices) in REDUCED.items():
        streams.append((name, lambda seed=seed, indices=indices:
                        [make_stream(seed, PACKETS)[index] for index in indices]))
    for name, build in streams:
        case = play(name, build())
        write_case(case, folder)
        names.append(name)
        if verbose:
            print(name, len(case.dcp_out), "headers", len(case.events), "invalidations",
                  len(case.fb_out), "feedback words", sorted(summary(case).items()))
    with open(os.path.join(folder, "index.txt"), "w") as handle:
        for name in names:
            handle.write(name + (" known" if name in KNOWN else "") + "\n")
    return names


def main():
    parser = argparse.ArgumentParser(description="Write or check the decompressor stress streams.")
    parser.add_argument("--out", default=FOLDER)
    parser.add_argument("--check", action="store_true")
    arguments = parser.parse_args()
    if not arguments.check:
        generate(arguments.out, verbose=True)
        return 0
    with tempfile.TemporaryDirectory() as scratch:
        generate(scratch)
        expected = sorted(os.listdir(scratch))
        present = sorted(os.listdir(arguments.out))
        differ = [name for name in expected if name not in present
                  or not filecmp.cmp(os.path.join(scratch, name),
                                     os.path.join(arguments.out, name), shallow=False)]
        extra = [name for name in present if name not in expected]
        for name in differ:
            print("differs: %s" % name)
        for name in extra:
            print("not generated: %s" % name)
        if differ or extra:
            print("stress check: FAIL")
            return 1
        print("stress check: PASS (%d files)" % len(expected))
        return 0


if __name__ == "__main__":
    sys.exit(main())
