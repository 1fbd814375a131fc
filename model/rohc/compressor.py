# ============================================================================
# compressor.py : ROHC compressor context, classifier and packet assembly
# ============================================================================

from dataclasses import dataclass, field

from . import crc as crcs
from . import headers
from . import lsb
from .packets import (TYPE_IR, TYPE_IRDYN, TYPE_UOR2, TYPE_UO1, TYPE_UO0, TYPE_NONE,
                      MODE_U, MODE_O, PROFILE_RTP, SDVL_BITS, cid_octets, sdvl_encode,
                      static_chain, dynamic_chain)

STATE_IR = 0
STATE_FO = 1
STATE_SO = 2

ACK_ACK = 0
ACK_NACK = 1
ACK_STATIC_NACK = 2
SEVERITY = {None: 0, ACK_ACK: 1, ACK_NACK: 2, ACK_STATIC_NACK: 3}
SN_WIDTHS = {0: 8, 1: 12, 2: 16, 3: None}


@dataclass
class Pending:
    kind: int = None
    sn: int = 0
    width: int = None
    mode: int = 0


@dataclass
class CompressorContext:
    valid: bool = False
    state: int = STATE_IR
    mode: int = MODE_U
    count: int = 0
    since_ir: int = 0
    since_dyn: int = 0
    ts_left: int = 0
    stride: int = 0
    last_sn: int = 0
    ack_sn: int = 0
    last_ts: int = 0
    last_ts_scaled: int = 0
    last_ip_id: int = 0
    rnd: int = 0
    static_key: tuple = None
    dynamic: tuple = None
    window: list = field(default_factory=list)
    pending: Pending = field(default_factory=Pending)


@dataclass
class Config:
    enable: int = 1
    ir_refresh: int = 0x0200
    fo_refresh: int = 0x0100
    repeat: int = 3
    ts_repeat: int = 3
    request_o: int = 0
    dcp_enable: int = 1


def dynamic_fields(header, rnd, stride):
    return (header.tos, header.ttl, header.df, rnd, header.payload_type, header.padding,
            header.extension, header.udp_checksum != 0, stride)


class Compressor:
    def __init__(self, window_depth=2, config=None):
        self.window_depth = window_depth
        self.config = config or Config()
        self.contexts = [CompressorContext() for _ in range(256)]
        self.counters = dict(ir=0, irdyn=0, uor2=0, uo1=0, uo0=0, passed=0, fb_in=0,
                             fb_refused=0)

    # Feedback input
    def feedback(self, word):
        ack = (word >> 28) & 3
        mode = (word >> 26) & 3
        if ack == 3 or mode == 3 or word >> 30:
            self.counters["fb_refused"] += 1
            return False
        self.counters["fb_in"] += 1
        pending = self.contexts[word & 0xFF].pending
        if SEVERITY[ack] > SEVERITY[pending.kind]:
            pending.kind = ack
        width = SN_WIDTHS[(word >> 24) & 3]
        if ack == ACK_ACK and width is not None:
            pending.sn = (word >> 8) & ((1 << width) - 1)
            pending.width = width
        if mode:
            pending.mode = mode
        return True

    def invalidate(self, context=None):
        targets = range(256) if context is None else [context]
        for number in targets:
            self.contexts[number] = CompressorContext()

    # Header input
    def compress(self, data, side):
        number = side & 0xFF
        large = (side >> 8) & 1
        cid = (side >> 9) & 0x3FFF
        count = (side >> 23) & 0x7F
        header = headers.parse(data, count) if self.config.enable else None
        if header is None:
            self.counters["passed"] += 1
            out_side = number | (TYPE_NONE << 24) | (large << 31)
            return [(out_side, b"")]
        context = self.contexts[number]
        original = bytes(data[:header.length])
        packet_type, extension, packet = self.classify(context, header, original, side, large,
                                                       cid)
        self.counters[{TYPE_IR: "ir", TYPE_IRDYN: "irdyn", TYPE_UOR2: "uor2", TYPE_UO1: "uo1",
                       TYPE_UO0: "uo0"}[packet_type]] += 1
        base_side = (number | (header.length << 15) | (packet_type << 24) | (extension << 27)
                     | ((1 if context.mode == MODE_O else 0) << 28) | (context.state << 29)
                     | (large << 31))
        if len(packet) <= 64:
            return [(base_side | (len(packet) << 8), packet)]
        return [(base_side | (64 << 8) | (1 << 22), packet[:64]),
                (base_side | ((len(packet) - 64) << 8) | (1 << 23), packet[64:])]

    def repeat_target(self):
        return self.config.repeat or 1

    def reset(self, context, header):
        context.__init__()
        context.valid = True
        context.static_key = header.static_key()
        context.last_sn = header.sn
        context.ack_sn = header.sn
        context.last_ts = header.ts
        context.last_ip_id = header.ip_id

    @staticmethod
    def restart(context):
        # Entries sent before a mode change, NACK, STATIC-NACK or dynamic
        # change no longer count as sent in the present state
        context.window = [entry[:3] + (False,) for entry in context.window]

    def apply_feedback(self, context):
        pending = context.pending
        context.pending = Pending()
        mode_changed = pending.mode and pending.mode != context.mode
        if mode_changed:
            context.mode = pending.mode
            if context.state == STATE_SO:
                context.state = STATE_FO
            context.count = 0
            self.restart(context)
        if pending.kind == ACK_STATIC_NACK:
            context.state = STATE_IR
            context.count = 0
            self.restart(context)
        elif pending.kind == ACK_NACK:
            if context.state == STATE_SO:
                context.state = STATE_FO
            context.count = 0
            self.restart(context)
        elif pending.kind == ACK_ACK and not mode_changed and context.mode == MODE_O:
            # An ACK is used only while the SN has moved by less than 2^k
            # since the last ACK used, so that its k bits name one header
            moved = (context.last_sn - context.ack_sn) & 0xFFFF
            if pending.width is not None and moved < 1 << pending.width:
                mask = (1 << pending.width) - 1
                context.ack_sn = (context.last_sn - ((context.last_sn - pending.sn) & mask)) & 0xFFFF
                for index in range(len(context.window)):
                    if context.window[index][0] & mask == pending.sn:
                        del context.window[:index]
                        if context.window[0][3]:
                            context.state = STATE_SO
                            context.count = 0
                        break

    def timestamp_step(self, context, header, reset):
        if reset:
            return 0, False
        delta_ts = (header.ts - context.last_ts) & 0xFFFFFFFF
        delta_sn = (header.sn - context.last_sn) & 0xFFFF
        stride = context.stride
        if stride:
            multiple, remainder = divmod(delta_ts, stride)
            if remainder == 0 and multiple <= 15 and header.ts >= context.last_ts:
                return (context.last_ts_scaled + multiple) & 0xFFFFFFFF, False
        if delta_sn == 1 and 1 <= delta_ts <= 0xFFFF:
            context.stride = delta_ts
            return header.ts // delta_ts, True
        if stride:
            return header.ts // stride, True
        return 0, False

    def classify(self, context, header, original, side, large, cid):
        config = self.config
        reset = ((side >> 30) & 1 or not context.valid
                 or context.static_key != header.static_key())
        if reset:
            self.reset(context, header)
        else:
            self.apply_feedback(context)

        old_stride = context.stride
        ts_scaled, reseed = self.timestamp_step(context, header, reset)
        if reseed:
            context.window = []
            context.ts_left = config.ts_repeat or 1

        if header.version == 4 and not reset:
            rnd = 1 if ((header.ip_id - context.last_ip_id) & 0xFFFF) >= 1024 else 0
        else:
            rnd = 0 if reset else context.rnd
        dynamic = dynamic_fields(header, rnd, context.stride)
        if not reset and (dynamic != context.dynamic or context.stride != old_stride):
            if context.state == STATE_SO:
                context.state = STATE_FO
            context.count = 0
            self.restart(context)

        offset = (header.ip_id - header.sn) & 0xFFFF
        u_mode = context.mode == MODE_U
        extension = 0
        if (side >> 31) & 1 or context.state == STATE_IR:
            packet_type = TYPE_IR
        elif u_mode and config.ir_refresh and context.since_ir + 1 >= config.ir_refresh:
            packet_type = TYPE_IR
        elif context.state == STATE_FO or context.ts_left or context.stride == 0:
            packet_type = TYPE_IRDYN
        elif u_mode and config.fo_refresh and context.since_dyn + 1 >= config.fo_refresh:
            packet_type = TYPE_IRDYN
        else:
            packet_type, extension, packet = self.compressed(context, header, original, rnd,
                                                             ts_scaled, offset, large, cid)
        if packet_type == TYPE_IR:
            packet = self.initialization(header, rnd, context, large, cid, True)
        elif packet_type == TYPE_IRDYN and extension == 0:
            packet = self.initialization(header, rnd, context, large, cid, False)

        # Context update
        context.window.append((header.sn, ts_scaled, offset, True))
        del context.window[:-self.window_depth]
        if context.state in (STATE_IR, STATE_FO):
            context.count += 1
            if context.count >= self.repeat_target():
                context.state = STATE_SO
                context.count = 0
        if context.ts_left:
            context.ts_left -= 1
        context.since_ir = 0 if packet_type == TYPE_IR else min(context.since_ir + 1, 0xFFFF)
        context.since_dyn = (0 if packet_type in (TYPE_IR, TYPE_IRDYN)
                             else min(context.since_dyn + 1, 0xFFFF))
        context.last_sn = header.sn
        context.last_ts = header.ts
        context.last_ts_scaled = ts_scaled
        context.last_ip_id = header.ip_id
        context.rnd = rnd
        context.dynamic = dynamic
        return packet_type, extension, packet

    def initialization(self, header, rnd, context, large, cid, with_static):
        add_cid, large_cid = cid_octets(large, cid)
        body = static_chain(header) if with_static else b""
        body += dynamic_chain(header, rnd, context.stride, context.mode)
        first = 0xFD if with_static else 0xF8
        packet = bytearray(add_cid + bytes([first]) + large_cid + bytes([PROFILE_RTP, 0]) + body)
        crc_position = len(add_cid) + 1 + len(large_cid) + 1
        packet[crc_position] = crcs.crc(8, packet)
        return bytes(packet)

    def compressed(self, context, header, original, rnd, ts_scaled, offset, large, cid):
        window = context.window
        k_sn = lsb.k_window("sn", header.sn, [entry[0] for entry in window])
        k_ts = lsb.k_window("ts", ts_scaled, [entry[1] for entry in window])
        follow = bool(window) and all(
            (entry[1] + ((header.sn - entry[0]) & 0xFFFF)) & 0xFFFFFFFF == ts_scaled
            for entry in window)
        class_b = header.version == 4 and rnd == 0
        k_id = lsb.k_window("offset", offset, [entry[2] for entry in window]) if class_b else 0
        marker = header.marker
        choice = None
        if not class_b:
            if k_sn <= 4 and follow and marker == 0:
                choice = ("UO-0", 0)
            elif k_sn <= 4 and k_ts <= 6:
                choice = ("UO-1", 0)
            elif k_sn <= 6 and k_ts <= 6:
                choice = ("UOR-2", 0)
            elif k_sn <= 14:
                choice = ("UOR-2", 1)
        else:
            if k_sn <= 4 and follow and k_id == 0 and marker == 0:
                choice = ("UO-0", 0)
            elif k_sn <= 4 and follow and k_id <= 5 and marker == 0:
                choice = ("UO-1-ID", 0)
            elif k_sn <= 4 and k_ts <= 5 and k_id == 0:
                choice = ("UO-1-TS", 0)
            elif k_sn <= 6 and follow and k_id <= 5:
                choice = ("UOR-2-ID", 0)
            elif k_sn <= 6 and k_ts <= 5 and k_id == 0:
                choice = ("UOR-2-TS", 0)
            elif k_sn <= 14 and k_id == 0:
                choice = ("UOR-2-TS", 1)
            elif k_sn <= 14 and k_id <= 5 and (follow or k_ts <= 29):
                choice = ("UOR-2-ID", 1)
        if choice is None:
            return TYPE_IRDYN, 0, self.initialization(header, rnd, context, large, cid, False)
        name, with_extension = choice
        packet = self.assemble(name, with_extension, header, original, rnd, ts_scaled, offset,
                               k_sn, k_ts, follow, large, cid)
        packet_type = {"UO-0": TYPE_UO0, "UO-1": TYPE_UO1, "UO-1-ID": TYPE_UO1,
                       "UO-1-TS": TYPE_UO1}.get(name, TYPE_UOR2)
        return packet_type, with_extension, packet

    def assemble(self, name, with_extension, header, original, rnd, ts_scaled, offset, k_sn,
                 k_ts, follow, large, cid):
        add_cid, large_cid = cid_octets(large, cid)
        sn = header.sn
        marker = header.marker
        extension = b""
        sn_ext_bits = 0
        ts_ext_bits = 0
        if with_extension:
            base_ts_bits = {"UOR-2": 6, "UOR-2-TS": 5, "UOR-2-ID": 0}[name]
            s_flag = 1 if k_sn > 6 else 0
            sn_ext_bits = 8 * s_flag
            need_ts = base_ts_bits < k_ts if name != "UOR-2-ID" else not follow
            ts_size = 0
            if need_ts:
                for size in (1, 2, 3, 4):
                    if base_ts_bits + SDVL_BITS[size] >= k_ts:
                        ts_size = size
                        break
                ts_ext_bits = SDVL_BITS[ts_size]
            flags = 0xC0 | (s_flag << 5) | ((1 if ts_size else 0) << 4) | (1 << 3)
            extension = bytes([flags])
            if s_flag:
                extension += bytes([sn & 0xFF])
            if ts_size:
                extension += sdvl_encode(ts_scaled & ((1 << ts_ext_bits) - 1), ts_size)
        sn_base = sn >> sn_ext_bits
        ts_base = ts_scaled >> ts_ext_bits
        if name in ("UO-0",):
            crc = crcs.header_crc(3, original)
            first = ((sn & 0xF) << 3) | crc
            rest = b""
        elif name in ("UO-1", "UO-1-ID", "UO-1-TS"):
            crc = crcs.header_crc(3, original)
            if name == "UO-1":
                first = 0x80 | (ts_scaled & 0x3F)
            elif name == "UO-1-ID":
                first = 0x80 | (offset & 0x1F)
            else:
                first = 0xA0 | (ts_scaled & 0x1F)
            bit7 = 0 if name == "UO-1-ID" else marker
            rest = bytes([(bit7 << 7) | ((sn & 0xF) << 3) | crc])
        else:
            crc = crcs.header_crc(7, original)
            if name == "UOR-2":
                first = 0xC0 | ((ts_base >> 1) & 0x1F)
                second = ((ts_base & 1) << 7) | (marker << 6) | (sn_base & 0x3F)
            elif name == "UOR-2-ID":
                first = 0xC0 | (offset & 0x1F)
                second = (marker << 6) | (sn_base & 0x3F)
            else:
                first = 0xC0 | (ts_base & 0x1F)
                second = 0x80 | (marker << 6) | (sn_base & 0x3F)
            rest = bytes([second, (with_extension << 7) | crc])
        packet = add_cid + bytes([first]) + large_cid + rest + extension
        if header.version == 4 and rnd:
            packet += header.ip_id.to_bytes(2, "big")
        if header.udp_checksum:
            packet += header.udp_checksum.to_bytes(2, "big")
        return packet
