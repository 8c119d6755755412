#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# synth.py : codestream synthesizer with encoded packet headers
# -----------------------------------------------------------------------------

import random
from dataclasses import dataclass, field


MAX_LENGTH_BITS = 16                     # length field width that encoders stay within
CPRL            = 4


def ceil_div(a, b):
    return -(-a // b)


# =============================================================================
# Stream layout
# =============================================================================
@dataclass
class Layout:
    width: int
    height: int
    levels: int
    layers: int
    components: int = 3
    precision: int = 12
    sop: bool = False
    eph: bool = False
    qcd_style: int = 0
    guard: int = 2
    exponents: list = None               # per subband, or one value for style 1
    poc_split: int = None
    tlm: int = None                      # Stlm byte, None for no TLM
    tile_parts: list = None              # packets per tile-part, None for one
    plt_max: int = 65533                 # Iplt bytes per PLT segment
    comments: bool = False
    empty_present: float = 0.0           # chance that a packet with nothing included says present
    steer_ff: bool = False               # end headers on 0xFF where a length allows it
    cod: bool = True                     # False leaves COD out of the main header
    qcd_values: int = None               # QCD values written, None for all exponents


@dataclass
class Block:
    zero_bp: int
    passes: list                         # per layer, 0 when not included
    lengths: list
    lblock_extra: list = None            # extra Lblock increments per layer


# A contribution is (packet, band, cb_x, cb_y, first, zero_bp, passes, length)
@dataclass
class Truth:
    packets: list = field(default_factory=list)          # (precinct, layer, length)
    contributions: list = field(default_factory=list)
    stuffed_headers: int = 0
    ff_ending_headers: int = 0
    empty_packets: int = 0
    zero_length_packets: int = 0


# =============================================================================
# Header bit writer with bit stuffing
# =============================================================================
class BitWriter:
    def __init__(self):
        self.out = bytearray()
        self.value = 0
        self.count = 0
        self.room = 8

    def copy(self):
        other = BitWriter()
        other.out = bytearray(self.out)
        other.value, other.count, other.room = self.value, self.count, self.room
        return other

    def put(self, bit):
        self.value = (self.value << 1) | bit
        self.count += 1
        if self.count == self.room:
            self.emit()

    def put_bits(self, value, width):
        for shift in range(width - 1, -1, -1):
            self.put((value >> shift) & 1)

    def emit(self):
        byte = self.value << (self.room - self.count)
        self.out.append(byte)
        self.room = 7 if byte == 0xFF else 8
        self.value = 0
        self.count = 0

    def flush(self):
        # a header whose bits end on 0xFF gets one more byte, so it never ends on 0xFF
        if self.count:
            self.emit()
        self.ends_on_ff = bool(self.out) and self.out[-1] == 0xFF
        if self.ends_on_ff:
            self.out.append(0x00)
        return bytes(self.out)


class TagTreeEncoder:
    def __init__(self, width, height, values):
        self.levels = [(width, height)]
        while self.levels[-1][0] * self.levels[-1][1] > 1:
            w, h = self.levels[-1]
            self.levels.append(((w + 1) // 2, (h + 1) // 2))
        self.nodes = []
        for level, (w, h) in enumerate(self.levels):
            row = []
            for y in range(h):
                for x in range(w):
                    if level == 0:
                        value = values[y * width + x]
                    else:
                        below_w, below_h = self.levels[level - 1]
                        children = [self.nodes[level - 1][cy * below_w + cx]
                                    for cy in (2 * y, 2 * y + 1) for cx in (2 * x, 2 * x + 1)
                                    if cy < below_h and cx < below_w]
                        value = min(child["value"] for child in children)
                    row.append({"value": value, "low": 0, "known": False})
            self.nodes.append(row)

    def path(self, leaf):
        width = self.levels[0][0]
        x, y = leaf % width, leaf // width
        chain = []
        for level, (w, _) in enumerate(self.levels):
            chain.append(self.nodes[level][y * w + x])
            x, y = x // 2, y // 2
        return reversed(chain)

    def encode(self, writer, leaf, threshold):
        low = 0
        for node in self.path(leaf):
            low = max(low, node["low"])
            while low < threshold:
                if low >= node["value"]:
                    if not node["known"]:
                        writer.put(1)
                        node["known"] = True
                    break
                writer.put(0)
                low += 1
            node["low"] = low


def put_passes(writer, passes):
    if passes == 1:
        writer.put(0)
    elif passes == 2:
        writer.put_bits(0b10, 2)
    elif passes <= 5:
        writer.put_bits(0b1100 | (passes - 3), 4)
    elif passes <= 36:
        writer.put_bits(0b1111, 4)
        writer.put_bits(passes - 6, 5)
    else:
        writer.put_bits(0b111111111, 9)
        writer.put_bits(passes - 37, 7)


def put_length(writer, lblock, extra, passes, length):
    # returns the new Lblock after the comma code and the length bits
    bits = lblock + extra + passes.bit_length() - 1
    increment = extra
    while length >= 1 << bits:
        bits += 1
        increment += 1
    writer.put_bits((1 << (increment + 1)) - 2, increment + 1)
    writer.put_bits(length, bits)
    return lblock + increment


# =============================================================================
# Geometry
# =============================================================================
def subband_extent(size, level, high):
    offset = (1 << (level - 1)) if high else 0
    return max(0, ceil_div(size - offset, 1 << level))


def precincts(layout):
    levels = layout.levels
    ranges = [(0, levels + 1)]
    if layout.poc_split is not None:
        ranges = [(0, layout.poc_split), (layout.poc_split, levels + 1)]
    found = []
    for first, end in ranges:
        for comp in range(layout.components):
            for y in range(0, layout.height, 256):
                for x in range(0, layout.width, 256):
                    for res in range(first, end):
                        size_log = 7 + levels if res == 0 else 8 + levels - res
                        if x % (1 << size_log) or y % (1 << size_log):
                            continue
                        found.append((comp, res, x >> size_log, y >> size_log,
                                      precinct_bands(layout, res, x >> size_log, y >> size_log)))
    return found


def precinct_bands(layout, res, px, py):
    levels = layout.levels
    if res == 0:
        spans = [(0, subband_extent(layout.width, levels, False),
                  subband_extent(layout.height, levels, False))]
    else:
        level = levels - res + 1
        spans = [(band, subband_extent(layout.width, level, band in (1, 3)),
                  subband_extent(layout.height, level, band in (2, 3))) for band in (1, 2, 3)]
    bands = []
    for band, band_width, band_height in spans:
        x0, x1 = px * 128, min(px * 128 + 128, band_width)
        y0, y1 = py * 128, min(py * 128 + 128, band_height)
        if x1 <= x0 or y1 <= y0:
            continue
        bands.append((band, ceil_div(x1, 32) - x0 // 32, ceil_div(y1, 32) - y0 // 32))
    return bands


def mb(layout, res, band):
    if layout.qcd_style == 1:
        exponent = layout.exponents[0] - (res - 1 if res else 0)
    else:
        exponent = layout.exponents[0 if res == 0 else 3 * (res - 1) + band]
    return layout.guard + exponent - 1


# =============================================================================
# Packet bodies
# =============================================================================
def body_bytes(rng, length):
    # random bytes that never form a marker code and never end on 0xFF
    data = bytearray(rng.getrandbits(8) for _ in range(length))
    for i in range(1, length):
        if data[i - 1] == 0xFF and data[i] >= 0x90:
            data[i] &= 0x7F
    if length and data[-1] == 0xFF:
        data[-1] = 0xFE
    return bytes(data)


# =============================================================================
# Packets of one precinct
# =============================================================================
def encode_precinct(layout, precinct, plan, first_packet, rng, truth):
    comp, res, px, py, bands = precinct
    state = []
    for band, width, height in bands:
        blocks = [plan(precinct, band, index % width, index // width, width, height)
                  for index in range(width * height)]
        first_layers = [next((layer for layer, passes in enumerate(block.passes) if passes),
                             layout.layers) for block in blocks]
        state.append({
            "band": band, "width": width, "blocks": blocks, "first": first_layers,
            "lblock": [3] * len(blocks),
            "inclusion": TagTreeEncoder(width, height, first_layers),
            "zero": TagTreeEncoder(width, height, [block.zero_bp for block in blocks]),
        })

    packets = []
    for layer in range(layout.layers):
        number = first_packet + layer
        included = [(slot, leaf) for slot in state for leaf, block in enumerate(slot["blocks"])
                    if block.passes[layer]]
        writer = BitWriter()
        present = bool(included) or rng.random() < layout.empty_present
        writer.put(int(present))
        segments = []
        if present:
            last = included[-1] if included else None
            for slot in state:
                for leaf, block in enumerate(slot["blocks"]):
                    passes = block.passes[layer]
                    first = slot["first"][leaf] == layer
                    if slot["first"][leaf] >= layer:
                        slot["inclusion"].encode(writer, leaf, layer + 1)
                    else:
                        writer.put(int(passes > 0))
                    if not passes:
                        continue
                    if first:
                        slot["zero"].encode(writer, leaf, block.zero_bp + 1)
                    put_passes(writer, passes)
                    length = block.lengths[layer]
                    room = max(0, MAX_LENGTH_BITS - slot["lblock"][leaf] - passes.bit_length() + 1)
                    extra = min(room, block.lblock_extra[layer] if block.lblock_extra else 0)
                    if (layout.steer_ff and slot is last[0] and leaf == last[1]
                            and length & 0xFF == 0xFF):
                        extra = steer_to_ff(writer, slot["lblock"][leaf], passes, length, room)
                    slot["lblock"][leaf] = put_length(writer, slot["lblock"][leaf], extra,
                                                      passes, length)
                    segments.append(body_bytes(rng, length))
                    truth.contributions.append((number, slot["band"], leaf % slot["width"],
                                                leaf // slot["width"], first,
                                                block.zero_bp if first else 0, passes, length))
        header = writer.flush()

        if any(header[i] == 0xFF for i in range(len(header) - 1)):
            truth.stuffed_headers += 1
        if writer.ends_on_ff:
            truth.ff_ending_headers += 1
        if not included:
            truth.empty_packets += 1
            truth.zero_length_packets += int(not present)

        packet = bytearray()
        if layout.sop:
            packet += b"\xff\x91\x00\x04" + (number & 0xFFFF).to_bytes(2, "big")
        packet += header
        if layout.eph:
            packet += b"\xff\x92"
        for segment in segments:
            packet += segment
        truth.packets.append((precinct, layer, len(packet)))
        packets.append(bytes(packet))
    return packets


def steer_to_ff(writer, lblock, passes, length, room):
    # extra Lblock increments are legal, so pick the count that ends the header on 0xFF
    for extra in range(min(9, room + 1)):
        trial = writer.copy()
        put_length(trial, lblock, extra, passes, length)
        if trial.count == 0 and trial.out[-1] == 0xFF:
            return extra
    return 0


# =============================================================================
# Marker segments
# =============================================================================
def u8(value):
    return value.to_bytes(1, "big")


def u16(value):
    return value.to_bytes(2, "big")


def u32(value):
    return value.to_bytes(4, "big")


def segment(code, payload):
    return u16(code) + u16(len(payload) + 2) + payload


def main_header(layout, tile_part_lengths):
    siz = u16(0) + u32(layout.width) + u32(layout.height) + u32(0) + u32(0)
    siz += u32(layout.width) + u32(layout.height) + u32(0) + u32(0) + u16(layout.components)
    siz += (u8(layout.precision - 1) + u8(1) + u8(1)) * layout.components

    scod = 1 | (2 if layout.sop else 0) | (4 if layout.eph else 0)
    cod = u8(scod) + u8(CPRL) + u16(layout.layers) + u8(1) + u8(layout.levels)
    cod += u8(3) + u8(3) + u8(0) + u8(1) + u8(0x77) + u8(0x88) * layout.levels

    written = layout.exponents[:layout.qcd_values]
    if layout.qcd_style == 0:
        qcd = u8(layout.guard << 5) + b"".join(u8(e << 3) for e in written)
    else:
        qcd = u8(layout.guard << 5 | layout.qcd_style)
        qcd += b"".join(u16(e << 11 | 0x123) for e in written)

    out = b"\xff\x4f" + segment(0xFF51, siz)
    if layout.cod:
        out += segment(0xFF52, cod)
    out += segment(0xFF5C, qcd)
    if layout.poc_split is not None:
        split = layout.poc_split
        poc = u8(0) + u8(0) + u16(layout.layers) + u8(split) + u8(layout.components) + u8(CPRL)
        poc += u8(split) + u8(0) + u16(layout.layers) + u8(layout.levels + 1)
        poc += u8(layout.components) + u8(CPRL)
        out += segment(0xFF5F, poc)
    if layout.tlm is not None:
        tile_size = (layout.tlm >> 4) & 3
        tlm = u8(0) + u8(layout.tlm)
        for length in tile_part_lengths:
            tlm += (0).to_bytes(tile_size, "big")
            tlm += length.to_bytes(4 if layout.tlm & 0x40 else 2, "big")
        out += segment(0xFF55, tlm)
    if layout.comments:
        out += segment(0xFF64, u16(1) + b"synthesized test codestream")
    return out


def plt_segments(layout, lengths):
    out = b""
    payload = bytearray()
    index = 0
    for length in lengths:
        groups = [length & 0x7F]
        length >>= 7
        while length:
            groups.append(0x80 | (length & 0x7F))
            length >>= 7
        encoded = bytes(reversed(groups))
        if payload and len(payload) + len(encoded) > layout.plt_max:
            out += segment(0xFF58, bytes([index]) + payload)
            payload = bytearray()
            index += 1
        payload += encoded
    return out + segment(0xFF58, bytes([index]) + payload)


def tile_part(layout, number, count, packets):
    plt = plt_segments(layout, [len(packet) for packet in packets])
    if layout.comments and number == 1:
        plt += segment(0xFF64, u16(1) + b"tile-part comment")
    body = b"".join(packets)
    psot = 12 + len(plt) + 2 + len(body)
    sot = u16(0) + u32(psot) + u8(number) + u8(count)
    return segment(0xFF90, sot) + plt + b"\xff\x93" + body


# =============================================================================
# Whole codestream
# =============================================================================
def synthesize(layout, plan, seed):
    rng = random.Random(seed)
    truth = Truth()
    packets = []
    for precinct in precincts(layout):
        packets += encode_precinct(layout, precinct, plan, len(packets), rng, truth)

    split = layout.tile_parts or [len(packets)]
    assert sum(split) == len(packets), f"tile-parts hold {sum(split)} of {len(packets)} packets"
    parts = []
    start = 0
    for number, count in enumerate(split):
        parts.append(tile_part(layout, number, len(split), packets[start:start + count]))
        start += count
    return main_header(layout, [len(part) for part in parts]) + b"".join(parts) + b"\xff\xd9", truth
