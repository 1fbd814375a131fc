# ============================================================================
# decompressor.py : ROHC decompressor context, decoding and rebuild
# ============================================================================

from dataclasses import dataclass, field

from . import crc as crcs
from . import headers
from . import lsb
from .packets import (TYPE_IR, TYPE_IRDYN, TYPE_UOR2, TYPE_UO1, TYPE_UO0, TYPE_NONE,
                      MODE_U, MODE_O, PROFILE_RTP, SDVL_BITS, Malformed, need, sdvl_decode,
                      parse_static_chain, parse_dynamic_chain)

STATE_NC = 0
STATE_SC = 1
STATE_FC = 2

STATUS_OK = 0
STATUS_CRC = 1
STATUS_NO_CONTEXT = 2
STATUS_MALFORMED = 3
STATUS_DISABLED = 4

FAILURE_LIMIT = 3


@dataclass
class Reference:
    sn: int = 0
    ts: int = 0
    ts_scaled: int = 0
    offset: int = 0


@dataclass
class DecompressorContext:
    state: int = STATE_NC
    failures: int = 0
    mode: int = MODE_U
    nack_sent: int = 0
    static: dict = None
    dynamic: dict = None
    stride: int = 0
    ts_offset: int = 0
    reference: Reference = field(default_factory=Reference)
    previous: Reference = field(default_factory=Reference)


class Bits:
    def __init__(self):
        self.value = 0
        self.count = 0

    def append(self, value, count):
        self.value = (self.value << count) | (value & ((1 << count) - 1))
        self.count += count


def swap16(value):
    return ((value & 0xFF) << 8) | (value >> 8)


def feedback_word(number, ack, mode, sn=None):
    width = 3 if sn is None else 2
    return number | ((sn or 0) << 8) | (width << 24) | (mode << 26) | (ack << 28)


class Decompressor:
    def __init__(self, config):
        self.config = config
        self.contexts = [DecompressorContext() for _ in range(256)]
        self.counters = dict(ir=0, irdyn=0, uor2=0, uo1=0, uo0=0, crc_fail=0, repair_wrap=0,
                             repair_prev=0, dropped=0, fb_dropped=0)

    def invalidate(self, context=None):
        targets = range(256) if context is None else [context]
        for number in targets:
            self.contexts[number] = DecompressorContext()

    # Header input
    def decompress(self, beats):
        side = beats[0][0]
        number = side & 0xFF
        large = (side >> 8) & 1
        packet_length = (side >> 18) & 0x3FFF
        data = b"".join(beat[1][:(beat[0] >> 9) & 0x7F] for beat in beats)
        context = self.contexts[number]
        result = dict(number=number, large=large, type=TYPE_NONE, status=STATUS_OK, repair=0,
                      length=0, header=b"", feedback=None)
        if not self.config.dcp_enable:
            result["status"] = STATUS_DISABLED
        else:
            try:
                self.process(context, data, large, packet_length, result)
            except Malformed:
                result["status"] = STATUS_MALFORMED
                result["length"] = 0
                result["header"] = b""
        if result["status"] != STATUS_OK:
            self.counters["dropped"] += 1
            result["header"] = b""
            if result["status"] not in (STATUS_OK, STATUS_CRC):
                result["length"] = 0
        out_side = (number | (len(result["header"]) << 8) | (result["length"] << 15)
                    | (result["type"] << 22) | (result["repair"] << 25)
                    | (result["status"] << 27)
                    | ((1 if context.mode == MODE_O else 0) << 30) | (large << 31))
        return (out_side, result["header"]), result["feedback"]

    def process(self, context, data, large, packet_length, result):
        position = 0
        need(data, position, 1)
        if not large and data[0] >> 4 == 0xE:
            position = 1
            need(data, position, 1)
        first = data[position]
        if first == 0xFD:
            packet_type = TYPE_IR
        elif first == 0xF8:
            packet_type = TYPE_IRDYN
        elif first >> 7 == 0:
            packet_type = TYPE_UO0
        elif first >> 6 == 0b10:
            packet_type = TYPE_UO1
        elif first >> 5 == 0b110:
            packet_type = TYPE_UOR2
        else:
            raise Malformed("unknown packet type")
        result["type"] = packet_type
        self.counters[{TYPE_IR: "ir", TYPE_IRDYN: "irdyn", TYPE_UOR2: "uor2", TYPE_UO1: "uo1",
                       TYPE_UO0: "uo0"}[packet_type]] += 1
        start = position
        position += 1
        if large:
            need(data, position, 1)
            if data[position] >> 7 == 0:
                position += 1
            elif data[position] >> 6 == 0b10:
                position += 2
            else:
                raise Malformed("large CID")
            need(data, position, 0)
        if packet_type in (TYPE_IR, TYPE_IRDYN):
            self.initialization(context, data, start, position, packet_type, packet_length, result)
        else:
            self.compressed(context, data, start, position, packet_type, first, packet_length,
                            result)

    # Feedback words
    def failure_feedback(self, context, result, static):
        kind = 2 if static else 1
        if context.mode != MODE_O and not self.config.request_o:
            return
        if context.nack_sent >= kind:
            return
        number = result["number"]
        if static:
            word = feedback_word(number, 2, 0)
        else:
            word = feedback_word(number, 1, 0, context.reference.sn)
        context.nack_sent = kind
        result["feedback"] = word

    def success_feedback(self, context, result, sn, packet_type):
        if packet_type not in (TYPE_IR, TYPE_IRDYN, TYPE_UOR2):
            return
        number = result["number"]
        if context.mode == MODE_O:
            result["feedback"] = feedback_word(number, 0, 0, sn)
        elif self.config.request_o:
            result["feedback"] = feedback_word(number, 0, MODE_O, sn)

    def record_failure(self, context, result):
        result["status"] = STATUS_CRC
        static = context.state != STATE_FC
        if context.state != STATE_NC:
            context.failures += 1
            if context.failures >= FAILURE_LIMIT:
                context.state = STATE_SC if context.state == STATE_FC else STATE_NC
                context.failures = 0
        self.failure_feedback(context, result, static)

    def no_context(self, context, result):
        result["status"] = STATUS_NO_CONTEXT
        self.failure_feedback(context, result, True)

    # IR and IR-DYN
    def initialization(self, context, data, start, position, packet_type, packet_length, result):
        if packet_type == TYPE_IRDYN and context.state == STATE_NC:
            self.no_context(context, result)
            return
        need(data, position, 2)
        if data[position] != PROFILE_RTP:
            raise Malformed("profile")
        received_crc = data[position + 1]
        crc_position = position + 1
        position += 2
        if packet_type == TYPE_IR:
            static, position = parse_static_chain(data, position, data[position] >> 4)
        else:
            static = context.static
        dynamic, position = parse_dynamic_chain(data, position, static["version"])
        if dynamic["mode"] not in (None, MODE_U, MODE_O):
            raise Malformed("mode")
        covered = bytearray(data[:position])
        covered[crc_position] = 0
        result["length"] = position
        if packet_length < position:
            raise Malformed("packet shorter than its header")
        if crcs.crc(8, covered) != received_crc:
            self.counters["crc_fail"] += 1
            self.record_failure(context, result)
            return
        context.static = static
        udp_checksum = dynamic["udp_checksum"]
        context.dynamic = dict(tos=dynamic["tos"], ttl=dynamic["ttl"], df=dynamic["df"],
                               rnd=dynamic["rnd"], nbo=dynamic["nbo"],
                               padding=dynamic["padding"], extension=dynamic["extension"],
                               payload_type=dynamic["payload_type"],
                               checksum_present=udp_checksum != 0)
        context.stride = dynamic["stride"]
        if dynamic["mode"] is not None:
            context.mode = dynamic["mode"]
        ts = dynamic["ts"]
        ts_scaled, context.ts_offset = divmod(ts, context.stride) if context.stride else (0, 0)
        ip_id = dynamic["ip_id"] if dynamic["nbo"] else swap16(dynamic["ip_id"])
        reference = Reference(dynamic["sn"], ts, ts_scaled, (ip_id - dynamic["sn"]) & 0xFFFF)
        context.reference = reference
        context.previous = Reference(**vars(reference))
        context.state = STATE_FC
        context.failures = 0
        context.nack_sent = 0
        fields = self.fields(context, context.dynamic, dynamic["sn"], ts, dynamic["marker"],
                             dynamic["ip_id"], udp_checksum, packet_length - position)
        result["header"] = headers.build(fields)
        self.success_feedback(context, result, dynamic["sn"], packet_type)

    def fields(self, context, dynamic, sn, ts, marker, ip_id, udp_checksum, payload):
        static = context.static
        version = static["version"]
        return headers.Header(
            version=version, tos=dynamic["tos"], ttl=dynamic["ttl"],
            ip_id=ip_id if version == 4 else 0, df=dynamic["df"] if version == 4 else 0,
            protocol=static["protocol"], source=static["source"],
            destination=static["destination"], flow_label=static["flow_label"],
            ip_length=(40 + payload if version == 4 else 20 + payload) & 0xFFFF, ip_checksum=0,
            source_port=static["source_port"], destination_port=static["destination_port"],
            udp_length=(20 + payload) & 0xFFFF, udp_checksum=udp_checksum,
            padding=dynamic["padding"], extension=dynamic["extension"], marker=marker,
            payload_type=dynamic["payload_type"], sn=sn, ts=ts, ssrc=static["ssrc"])

    # UO-0, UO-1 and UOR-2 families
    def compressed(self, context, data, start, position, packet_type, first, packet_length,
                   result):
        if context.state == STATE_NC or (context.state == STATE_SC
                                         and packet_type in (TYPE_UO0, TYPE_UO1)):
            self.no_context(context, result)
            return
        dynamic = dict(context.dynamic)
        version = context.static["version"]
        class_b = version == 4 and dynamic["rnd"] == 0
        sn_bits, ts_bits, id_bits = Bits(), Bits(), Bits()
        marker = 0
        extension_flag = 0
        t_bit = None
        if packet_type == TYPE_UO0:
            sn_bits.append(first >> 3, 4)
            crc_width, received_crc = 3, first & 7
        elif packet_type == TYPE_UO1:
            need(data, position, 1)
            second = data[position]
            position += 1
            if not class_b:
                ts_bits.append(first, 6)
                marker = second >> 7
            elif (first >> 5) & 1:
                t_bit = 1
                ts_bits.append(first, 5)
                marker = second >> 7
            else:
                t_bit = 0
                id_bits.append(first, 5)
                extension_flag = second >> 7
            sn_bits.append(second >> 3, 4)
            crc_width, received_crc = 3, second & 7
        else:
            need(data, position, 2)
            second, third = data[position], data[position + 1]
            position += 2
            if not class_b:
                ts_bits.append(((first & 0x1F) << 1) | (second >> 7), 6)
            elif second >> 7:
                t_bit = 1
                ts_bits.append(first, 5)
            else:
                t_bit = 0
                id_bits.append(first, 5)
            marker = (second >> 6) & 1
            sn_bits.append(second, 6)
            extension_flag = third >> 7
            crc_width, received_crc = 7, third & 0x7F

        scaled = True
        new_stride = None
        new_mode = None
        if extension_flag:
            need(data, position, 1)
            octet = data[position]
            position += 1
            kind = octet >> 6
            if kind < 3:
                plus_bits = 3
                plus = octet & 7
                minus = None
                if kind == 2:
                    need(data, position, 1)
                    plus = (plus << 8) | data[position]
                    plus_bits = 11
                    position += 1
                if kind >= 1:
                    need(data, position, 1)
                    minus = data[position]
                    position += 1
                sn_bits.append(octet >> 3, 3)
                plus_target, minus_target = (id_bits, ts_bits) if t_bit == 0 else (ts_bits, id_bits)
                plus_target.append(plus, plus_bits)
                if minus is not None:
                    minus_target.append(minus, 8)
            else:
                s_flag = (octet >> 5) & 1
                rts_flag = (octet >> 4) & 1
                tsc_flag = (octet >> 3) & 1
                i_flag = (octet >> 2) & 1
                ip_flag = (octet >> 1) & 1
                rtp_flag = octet & 1
                ip_flags = 0
                if ip_flag:
                    need(data, position, 1)
                    ip_flags = data[position]
                    position += 1
                    if ip_flags & 0x10 or ip_flags & 0x08 or ip_flags & 0x01:
                        raise Malformed("PR, IPX or ip2")
                if s_flag:
                    need(data, position, 1)
                    sn_bits.append(data[position], 8)
                    position += 1
                if rts_flag:
                    value, size, position = sdvl_decode(data, position)
                    ts_bits.append(value, SDVL_BITS[size])
                if ip_flag:
                    if ip_flags & 0x80:
                        need(data, position, 1)
                        dynamic["tos"] = data[position]
                        position += 1
                    if ip_flags & 0x40:
                        need(data, position, 1)
                        dynamic["ttl"] = data[position]
                        position += 1
                    if version == 4:
                        dynamic["df"] = (ip_flags >> 5) & 1
                        dynamic["nbo"] = (ip_flags >> 2) & 1
                        dynamic["rnd"] = (ip_flags >> 1) & 1
                if i_flag:
                    need(data, position, 2)
                    id_bits.append((data[position] << 8) | data[position + 1], 16)
                    position += 2
                if rtp_flag:
                    need(data, position, 1)
                    rtp_flags = data[position]
                    position += 1
                    new_mode = rtp_flags >> 6
                    if new_mode not in (MODE_U, MODE_O):
                        raise Malformed("mode")
                    if rtp_flags & 0x04:
                        raise Malformed("CSRC list")
                    marker = (rtp_flags >> 4) & 1
                    dynamic["extension"] = (rtp_flags >> 3) & 1
                    if rtp_flags & 0x20:
                        need(data, position, 1)
                        dynamic["padding"] = data[position] >> 7
                        dynamic["payload_type"] = data[position] & 0x7F
                        position += 1
                    if rtp_flags & 0x02:
                        if tsc_flag:
                            raise Malformed("TSS with Tsc = 1")
                        new_stride, _, position = sdvl_decode(data, position)
                        if new_stride > 0xFFFF:
                            raise Malformed("TS_STRIDE above 65535")
                    if rtp_flags & 0x01:
                        _, _, position = sdvl_decode(data, position)
                scaled = bool(tsc_flag)

        rnd = dynamic["rnd"] if version == 4 else 0
        raw_ip_id = None
        if version == 4 and rnd:
            need(data, position, 2)
            raw_ip_id = (data[position] << 8) | data[position + 1]
            position += 2
        udp_checksum = 0
        if dynamic["checksum_present"]:
            need(data, position, 2)
            udp_checksum = (data[position] << 8) | data[position + 1]
            position += 2
        result["length"] = position
        if packet_length < position:
            raise Malformed("packet shorter than its header")
        payload = packet_length - position
        stride = context.stride if new_stride is None else new_stride
        if ts_bits.count and (not scaled or stride == 0):
            scaled = False

        def candidate(reference, sn_add):
            sn = lsb.decode("sn", sn_bits.value, sn_bits.count, reference.sn)
            sn = (sn + sn_add) & 0xFFFF
            delta_sn = (sn - reference.sn) & 0xFFFF
            if ts_bits.count == 0:
                ts = (reference.ts + delta_sn * stride) & 0xFFFFFFFF
                ts_scaled = (reference.ts_scaled + delta_sn) & 0xFFFFFFFF
            elif not scaled:
                ts = lsb.decode("ts", ts_bits.value, ts_bits.count, reference.ts)
                ts_scaled = None
            else:
                ts_scaled = lsb.decode("ts", ts_bits.value, ts_bits.count, reference.ts_scaled)
                ts = (ts_scaled * stride + context.ts_offset) & 0xFFFFFFFF
            if version == 4 and raw_ip_id is not None:
                ip_id = raw_ip_id
                offset = ((ip_id if dynamic["nbo"] else swap16(ip_id)) - sn) & 0xFFFF
            elif version == 4:
                offset = reference.offset
                if id_bits.count:
                    offset = lsb.decode("offset", id_bits.value, id_bits.count, reference.offset)
                ip_id = (offset + sn) & 0xFFFF
                if not dynamic["nbo"]:
                    ip_id = swap16(ip_id)
            else:
                ip_id = 0
                offset = 0
            fields = self.fields(context, dynamic, sn, ts, marker, ip_id, udp_checksum, payload)
            header = headers.build(fields)
            return header, Reference(sn, ts, ts_scaled, offset)

        def passes(header):
            return crcs.header_crc(crc_width, header) == received_crc

        chosen = None
        header, decoded = candidate(context.reference, 0)
        if passes(header):
            chosen = (0, header, decoded)
        else:
            self.counters["crc_fail"] += 1
            header, decoded = candidate(context.reference, 1 << sn_bits.count)
            if passes(header):
                chosen = (1, header, decoded)
                self.counters["repair_wrap"] += 1
            else:
                header, decoded = candidate(context.previous, 0)
                if passes(header):
                    chosen = (2, header, decoded)
                    self.counters["repair_prev"] += 1
        if chosen is None:
            self.record_failure(context, result)
            return

        repair, header, decoded = chosen
        result["repair"] = repair
        result["header"] = header
        context.dynamic = dynamic
        if new_stride is not None:
            context.stride = new_stride
        if new_mode is not None:
            context.mode = new_mode
        if decoded.ts_scaled is None or new_stride is not None:
            if context.stride:
                decoded.ts_scaled, context.ts_offset = divmod(decoded.ts, context.stride)
            else:
                decoded.ts_scaled, context.ts_offset = 0, 0
        if repair == 2:
            context.reference = decoded
        else:
            context.previous = context.reference
            context.reference = decoded
        context.state = STATE_FC
        context.failures = 0
        context.nack_sent = 0
        self.success_feedback(context, result, decoded.sn, packet_type)
