#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# t2p_model.py : reference model of the Tier-2 packet parser
# -----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import dataclass, field

# =============================================================================
# Limits of the supported codestream
# =============================================================================
MAX_LAYERS     = 42
MAX_PACKETS    = 1024
MAX_LEVELS     = 6
MAX_BYTES      = 1 << 24
MAX_PRECINCTS  = 16          # per resolution, across and down
COMPONENTS     = 3
PROGRESSION    = 4           # CPRL
CODE_BLOCK     = 32
BAND_PRECINCT  = 128         # precinct size inside every band
LBLOCK_START   = 3

# =============================================================================
# Markers
# =============================================================================
SOC = 0xFF4F
SIZ = 0xFF51
COD = 0xFF52
QCD = 0xFF5C
POC = 0xFF5F
TLM = 0xFF55
PLT = 0xFF58
COM = 0xFF64
CRG = 0xFF63
SOT = 0xFF90
SOD = 0xFF93
EOC = 0xFFD9
SOP = 0xFF91
EPH = 0xFF92

# =============================================================================
# Interrupt bits (IRQ_STATUS)
# =============================================================================
IRQ_FRAME_DONE     = 0
IRQ_BUS_ERROR      = 1
IRQ_UNSUPPORTED    = 2
IRQ_INDEX_OVERFLOW = 3
IRQ_STREAM_ERROR   = 4
IRQ_HEADER_ERROR   = 5


# =============================================================================
# Error classes
# =============================================================================
class StreamFault(Exception):
    irq_bit = None


class Unsupported(StreamFault):
    irq_bit = IRQ_UNSUPPORTED


class IndexOverflow(StreamFault):
    irq_bit = IRQ_INDEX_OVERFLOW


class StreamError(StreamFault):
    irq_bit = IRQ_STREAM_ERROR


class HeaderError(StreamFault):
    irq_bit = IRQ_HEADER_ERROR


def ceil_div(a, b):
    return -(-a // b)


# =============================================================================
# Data formats
# =============================================================================
@dataclass
class TilePart:
    position: int            # byte offset of SOT
    psot: int
    number: int              # TPsot
    body: int                # first byte after SOD
    end: int                 # first byte after the tile-part
    lengths: list = field(default_factory=list)


@dataclass
class Frame:
    width: int = 0
    height: int = 0
    precision: int = 0
    levels: int = 0
    layers: int = 0
    sop: bool = False
    eph: bool = False
    poc_split: int = 0
    guard: int = 0
    qcd_style: int = 0
    exponents: list = field(default_factory=list)
    tlm: list = None
    tile_parts: list = field(default_factory=list)

    @property
    def progressions(self):
        if self.poc_split == self.levels + 1:
            return [(0, self.levels + 1)]
        return [(0, self.poc_split), (self.poc_split, self.levels + 1)]

    def exponent(self, res, band):
        index = 0 if res == 0 else 3 * (res - 1) + band
        if self.qcd_style == 1:
            return self.exponents[0] - res + (1 if res else 0)
        return self.exponents[index]

    def mb(self, res, band):
        return self.guard + self.exponent(res, band) - 1


@dataclass
class Precinct:
    number: int              # position in the walk
    comp: int
    res: int
    px: int
    py: int
    bands: tuple             # band code of each slot
    cbw: tuple               # code-blocks across, per slot (three slots, LL in slot 0)
    cbh: tuple               # code-blocks down, per slot

    @property
    def code_blocks(self):
        return sum(w * h for w, h in zip(self.cbw, self.cbh))


@dataclass
class Record:
    layer: int
    empty: bool = False
    last: bool = False
    first: bool = False
    cb_x: int = 0
    cb_y: int = 0
    band: int = 0
    zero_bp: int = 0
    passes: int = 0
    seg_length: int = 0
    seg_offset: int = 0

    def pack(self):
        # an empty record keeps its layer tag, every other field is zero
        return ((self.layer & 3) << 62
                | int(self.empty) << 61
                | int(self.last) << 60
                | int(self.first) << 59
                | self.cb_x << 57
                | self.cb_y << 55
                | self.band << 53
                | self.zero_bp << 48
                | self.passes << 40
                | self.seg_length << 24
                | self.seg_offset)


@dataclass
class Descriptor:
    seg_addr: int
    seg_length: int
    passes: int
    zero_bp: int
    mb: int
    band: int
    resolution: int
    component: int
    cb_x: int
    cb_y: int
    layer: int
    first: bool
    last: bool
    frame: int = 0

    def pack(self):
        return (self.frame << 95
                | int(self.last) << 94
                | int(self.first) << 93
                | self.layer << 87
                | self.cb_y << 80
                | self.cb_x << 73
                | self.component << 71
                | self.resolution << 68
                | self.band << 66
                | self.mb << 61
                | self.zero_bp << 56
                | self.passes << 48
                | self.seg_length << 32
                | (self.seg_addr & 0xFFFFFFFF))


@dataclass
class Packet:
    number: int
    precinct: Precinct
    layer: int
    offset: int
    length: int
    header_bytes: int = 0
    records: list = field(default_factory=list)


@dataclass
class Result:
    frame: Frame = None
    index: list = field(default_factory=list)
    walk: list = field(default_factory=list)
    packets: list = field(default_factory=list)
    descriptors: list = field(default_factory=list)
    code_blocks: int = 0
    fault: StreamFault = None

    @property
    def records(self):
        return [record for packet in self.packets for record in packet.records]

    @property
    def irq_status(self):
        if self.fault is not None:
            return 1 << self.fault.irq_bit
        return 1 << IRQ_FRAME_DONE

    def check(self):
        if self.fault is not None:
            raise self.fault
        return self


# =============================================================================
# Marker segments
# =============================================================================
class Cursor:
    def __init__(self, data, position=0):
        self.data = data
        self.position = position

    def need(self, count):
        if self.position + count > len(self.data):
            raise StreamError(f"codestream ends inside a marker segment at byte {self.position}")

    def u8(self):
        self.need(1)
        value = self.data[self.position]
        self.position += 1
        return value

    def u16(self):
        self.need(2)
        value = int.from_bytes(self.data[self.position:self.position + 2], "big")
        self.position += 2
        return value

    def u32(self):
        self.need(4)
        value = int.from_bytes(self.data[self.position:self.position + 4], "big")
        self.position += 4
        return value

    def marker(self):
        start = self.position
        code = self.u16()
        if code >> 8 != 0xFF:
            raise StreamError(f"no marker at byte {start} ({code:#06x})")
        return code

    def segment(self):
        # returns the marker, its body cursor and the position after it
        code = self.marker()
        length = self.u16()
        if length < 2:
            raise StreamError(f"marker {code:#06x} with length {length}")
        self.need(length - 2)
        body = Cursor(self.data[self.position:self.position + length - 2])
        self.position += length - 2
        return code, body


def read_siz(frame, body):
    body.u16()                               # Rsiz
    xsiz, ysiz, xosiz, yosiz = body.u32(), body.u32(), body.u32(), body.u32()
    xtsiz, ytsiz, xtosiz, ytosiz = body.u32(), body.u32(), body.u32(), body.u32()
    csiz = body.u16()
    if csiz != COMPONENTS:
        raise Unsupported(f"{csiz} components")
    if xosiz or yosiz or xtosiz or ytosiz:
        raise Unsupported("image or tile offset")
    if xtsiz < xsiz or ytsiz < ysiz:
        raise Unsupported("more than one tile")
    for comp in range(csiz):
        ssiz, xrsiz, yrsiz = body.u8(), body.u8(), body.u8()
        if xrsiz != 1 or yrsiz != 1:
            raise Unsupported(f"component {comp} subsampled")
        frame.precision = (ssiz & 0x7F) + 1
    frame.width = xsiz
    frame.height = ysiz


def read_cod(frame, body):
    scod = body.u8()
    progression = body.u8()
    layers = body.u16()
    body.u8()                                # multiple component transform
    levels = body.u8()
    xcb, ycb, style, _transform = body.u8(), body.u8(), body.u8(), body.u8()
    if scod & ~0x07:
        raise Unsupported(f"Scod {scod:#04x}")
    if not scod & 1:
        raise Unsupported("default precincts")
    if progression != PROGRESSION:
        raise Unsupported(f"progression {progression}")
    if not 1 <= layers <= MAX_LAYERS:
        raise Unsupported(f"{layers} layers")
    if not 1 <= levels <= MAX_LEVELS:
        raise Unsupported(f"{levels} decomposition levels")
    if xcb != 3 or ycb != 3:
        raise Unsupported("code-block size other than 32x32")
    if style != 0:
        raise Unsupported(f"code-block style {style:#04x}")
    sizes = [body.u8() for _ in range(levels + 1)]
    if sizes[0] != 0x77 or any(size != 0x88 for size in sizes[1:]):
        raise Unsupported(f"precinct sizes {bytes(sizes).hex()}")
    frame.sop = bool(scod & 2)
    frame.eph = bool(scod & 4)
    frame.layers = layers
    frame.levels = levels


def read_qcd(frame, body, length):
    sqcd = body.u8()
    style = sqcd & 0x1F
    subbands = 3 * frame.levels + 1
    if style == 0:
        count = length - 1
        exponents = [body.u8() >> 3 for _ in range(min(count, subbands))]
    elif style == 1:
        count = (length - 1) // 2
        exponents = [body.u16() >> 11] if count == 1 else []
    elif style == 2:
        count = (length - 1) // 2
        exponents = [body.u16() >> 11 for _ in range(min(count, subbands))]
    else:
        raise Unsupported(f"quantization style {style}")
    if count != (1 if style == 1 else subbands):
        raise Unsupported(f"QCD holds {count} values for {subbands} subbands")
    frame.qcd_style = style
    frame.guard = sqcd >> 5
    frame.exponents = exponents
    for res in range(frame.levels + 1):
        for band in ((0,) if res == 0 else (1, 2, 3)):
            if not 0 <= frame.mb(res, band) <= 31:
                raise Unsupported(f"Mb {frame.mb(res, band)} at resolution {res}")


def read_poc_entries(body, length):
    # The fields that need no other segment are checked where the segment
    # stands, as the marker reader checks them while it reads the bytes.
    if length != 14:
        raise Unsupported(f"POC of {length} bytes, not two entries")
    entries = [(body.u8(), body.u8(), body.u16(), body.u8(), body.u8(), body.u8()) for _ in range(2)]
    for _rs, cs, _lye, _re, ce, order in entries:
        if cs != 0 or ce != COMPONENTS or order != PROGRESSION:
            raise Unsupported(f"POC {entries} is not the DCI form")
    if entries[0][0] != 0:
        raise Unsupported(f"POC {entries} is not the DCI form")
    return entries


def read_poc(frame, entries):
    split = entries[0][3]
    expected = [(0, 0, frame.layers, split, COMPONENTS, PROGRESSION),
                (split, 0, frame.layers, frame.levels + 1, COMPONENTS, PROGRESSION)]
    if entries != expected or not 1 <= split <= frame.levels:
        raise Unsupported(f"POC {entries} is not the DCI form")
    frame.poc_split = split


def read_tlm(frame, body, length):
    body.u8()                                # Ztlm
    stlm = body.u8()
    tile_size = (stlm >> 4) & 3
    length_size = 4 if stlm & 0x40 else 2
    if tile_size == 3:
        raise StreamError(f"Stlm {stlm:#04x}")
    entry = tile_size + length_size
    if (length - 2) % entry:
        raise StreamError("TLM length is not a whole number of entries")
    if frame.tlm is None:
        frame.tlm = []
    for _ in range((length - 2) // entry):
        tile = (body.u8() if tile_size == 1 else body.u16() if tile_size == 2 else 0)
        size = body.u32() if length_size == 4 else body.u16()
        if tile != 0:
            raise StreamError(f"TLM entry for tile {tile}")
        frame.tlm.append(size)


def read_plt(lengths, body, length):
    body.u8()                                # Zplt
    value = 0
    pending = False
    while body.position < length:
        byte = body.u8()
        value = (value << 7) | (byte & 0x7F)
        pending = bool(byte & 0x80)
        if not pending:
            lengths.append(value)
            value = 0
    if pending:
        raise StreamError("packet length split across PLT marker segments")


def read_main_header(data):
    frame = Frame()
    cursor = Cursor(data)
    if len(data) >= MAX_BYTES:
        raise Unsupported("codestream of 16 MiB or more")
    if cursor.marker() != SOC:
        raise StreamError("no SOC")
    code, body = cursor.segment()
    if code != SIZ:
        raise StreamError("SIZ does not follow SOC")
    read_siz(frame, body)
    seen = set()
    while True:
        start = cursor.position
        code = cursor.marker()
        if code == SOT:
            cursor.position = start
            break
        cursor.position = start
        code, body = cursor.segment()
        length = len(body.data)
        if code in (COD, QCD, POC) and code in seen:
            name = {COD: "COD", QCD: "QCD", POC: "POC"}[code]
            raise StreamError(f"second {name} in the main header")
        if code == COD:
            read_cod(frame, body)
        elif code == QCD:
            seen.add(QCD)
            qcd = body
        elif code == POC:
            poc = read_poc_entries(body, length)
        elif code == TLM:
            read_tlm(frame, body, length)
        elif code in (COM, CRG):
            pass
        elif code == SIZ:
            raise StreamError("second SIZ in the main header")
        else:
            raise Unsupported(f"marker {code:#06x} in the main header")
        seen.add(code)
    if COD not in seen or QCD not in seen:
        raise Unsupported("no COD or QCD in the main header")
    read_qcd(frame, qcd, len(qcd.data))
    frame.poc_split = frame.levels + 1
    if POC in seen:
        read_poc(frame, poc)
    if frame.width > MAX_PRECINCTS * 256 or frame.height > MAX_PRECINCTS * 256:
        raise Unsupported(f"{frame.width}x{frame.height} needs more than {MAX_PRECINCTS} precincts")
    return frame, cursor.position


# =============================================================================
# Tile-parts and packet index
# =============================================================================
def read_tile_parts(data, frame, position):
    cursor = Cursor(data, position)
    while True:
        start = cursor.position
        code = cursor.marker()
        if code == EOC:
            break
        if code != SOT:
            raise StreamError(f"marker {code:#06x} where SOT or EOC was expected")
        cursor.position = start
        _, body = cursor.segment()
        if len(body.data) != 8:
            raise StreamError("Lsot is not 10")
        isot, psot, tpsot, _tnsot = body.u16(), body.u32(), body.u8(), body.u8()
        if isot != 0:
            raise Unsupported(f"tile {isot}")
        if psot == 0:
            raise Unsupported("Psot of zero (tile-part up to EOC)")
        if tpsot != len(frame.tile_parts):
            raise StreamError(f"tile-part {tpsot} out of sequence")
        part = TilePart(position=start, psot=psot, number=tpsot, body=0, end=start + psot)
        if part.end > len(data):
            raise StreamError(f"tile-part {tpsot} ends past the codestream")
        has_plt = False
        while True:
            start = cursor.position
            if cursor.marker() == SOD:
                break
            cursor.position = start
            code, body = cursor.segment()
            if code == PLT:
                has_plt = True
                read_plt(part.lengths, body, len(body.data))
            elif code == COM:
                pass
            else:
                raise Unsupported(f"marker {code:#06x} in a tile-part header")
        # a tile-part may hold no packet, then its PLT lists none
        if not has_plt:
            raise Unsupported(f"tile-part {tpsot} without PLT")
        part.body = cursor.position
        if part.body + sum(part.lengths) != part.end:
            raise StreamError(f"PLT of tile-part {tpsot} covers {sum(part.lengths)} bytes,"
                              f" the body holds {part.end - part.body}")
        frame.tile_parts.append(part)
        if sum(len(tile.lengths) for tile in frame.tile_parts) > MAX_PACKETS:
            raise IndexOverflow(f"more than {MAX_PACKETS} packets")
        cursor.position = part.end
    if frame.tlm is not None:
        psots = [part.psot for part in frame.tile_parts]
        if frame.tlm != psots:
            raise StreamError(f"TLM lengths {frame.tlm} differ from Psot {psots}")


def build_index(frame):
    index = []
    for part in frame.tile_parts:
        offset = part.body
        for length in part.lengths:
            index.append((offset, length))
            offset += length
    return index


@dataclass
class IndexEntry:
    offset: int
    carry: int
    length: int
    first_beats: int

    def pack(self):
        return (self.first_beats << 56
                | self.length << 32
                | self.carry << 24
                | self.offset)

    def address(self, base):
        # each 4-bit part of base + offset takes its carry from the entry
        address = 0
        for part in range(6):
            carry_in = (self.carry >> (part - 1)) & 1 if part else 0
            shift = 4 * part
            address |= (((base >> shift) + (self.offset >> shift) + carry_in) & 0xF) << shift
        address |= (((base >> 24) + (self.carry >> 5)) & 0xFF) << 24
        return address


def first_beats(address, length):
    # from the beat holding the first byte to the one holding the last, at most 8
    if length == 0:
        return 1
    return min(8, ((address % 8 + length - 1) >> 3) + 1)


def index_entry(base, offset, length):
    carry = 0
    for part in range(6):
        mask = (1 << (4 * part + 4)) - 1
        carry |= (((base & mask) + (offset & mask)) >> (4 * part + 4)) << part
    return IndexEntry(offset=offset, carry=carry, length=length,
                      first_beats=first_beats(base + offset, length))


# =============================================================================
# Progression walk and precinct geometry
# =============================================================================
def band_size(size, level, high):
    if high:
        return max(0, ceil_div(size - (1 << (level - 1)), 1 << level))
    return ceil_div(size, 1 << level)


def precinct_grid(frame, res):
    if res == 0:
        return 128 << frame.levels
    return 256 << (frame.levels - res)


def make_precinct(frame, number, comp, res, px, py):
    levels = frame.levels
    if res == 0:
        bands = (0,)
        sizes = [(band_size(frame.width, levels, False), band_size(frame.height, levels, False))]
    else:
        level = levels - res + 1
        bands = (1, 2, 3)
        sizes = [(band_size(frame.width, level, high_x), band_size(frame.height, level, high_y))
                 for high_x, high_y in ((True, False), (False, True), (True, True))]
    cbw = []
    cbh = []
    for width, height in sizes:
        x0, y0 = px * BAND_PRECINCT, py * BAND_PRECINCT
        x1, y1 = min(x0 + BAND_PRECINCT, width), min(y0 + BAND_PRECINCT, height)
        across = ceil_div(x1 - x0, CODE_BLOCK) if x1 > x0 else 0
        down = ceil_div(y1 - y0, CODE_BLOCK) if y1 > y0 else 0
        cbw.append(across if down else 0)
        cbh.append(down if across else 0)
    padding = [0] * (3 - len(bands))
    return Precinct(number, comp, res, px, py, bands, tuple(cbw + padding), tuple(cbh + padding))


def walk(frame):
    precincts = []
    for first_res, end_res in frame.progressions:
        for comp in range(COMPONENTS):
            for y in range(0, frame.height, 256):
                for x in range(0, frame.width, 256):
                    for res in range(first_res, end_res):
                        grid = precinct_grid(frame, res)
                        if x % grid or y % grid:
                            continue
                        precincts.append(make_precinct(frame, len(precincts), comp, res,
                                                       x // grid, y // grid))
    return precincts


# =============================================================================
# Packet header decoding
# =============================================================================
class HeaderBits:
    def __init__(self, data, position, end):
        self.data = data
        self.position = position
        self.end = end
        self.byte = 0
        self.count = 0
        self.previous = 0

    def fetch(self):
        if self.position >= self.end:
            raise HeaderError(f"packet header runs past the packet end at byte {self.end}")
        byte = self.data[self.position]
        self.position += 1
        stuffed = self.previous == 0xFF
        if stuffed and byte & 0x80:
            raise HeaderError(f"marker {0xFF00 | byte:#06x} inside a packet header")
        self.previous = byte
        self.byte = byte
        self.count = 7 if stuffed else 8

    def bit(self):
        if self.count == 0:
            self.fetch()
        self.count -= 1
        return (self.byte >> self.count) & 1

    def bits(self, width):
        value = 0
        for _ in range(width):
            value = (value << 1) | self.bit()
        return value

    def align(self):
        # a header never ends on 0xFF: the byte after it, stuffed bit included, belongs to it
        self.count = 0
        if self.previous == 0xFF:
            self.fetch()
            self.count = 0
        return self.position


class TagTree:
    UNKNOWN = 1 << 30

    def __init__(self, width, height):
        levels = [(width, height)]
        while levels[-1][0] * levels[-1][1] > 1:
            w, h = levels[-1]
            levels.append(((w + 1) // 2, (h + 1) // 2))
        bases = []
        total = 0
        for w, h in levels:
            bases.append(total)
            total += w * h
        self.parent = [None] * total
        for level, (w, h) in enumerate(levels[:-1]):
            upper = bases[level + 1]
            upper_width = levels[level + 1][0]
            for y in range(h):
                for x in range(w):
                    self.parent[bases[level] + y * w + x] = upper + (y // 2) * upper_width + x // 2
        self.value = [self.UNKNOWN] * total
        self.low = [0] * total

    def decode(self, bits, leaf, threshold):
        path = []
        node = leaf
        while node is not None:
            path.append(node)
            node = self.parent[node]
        low = 0
        for node in reversed(path):
            low = max(low, self.low[node])
            while low < threshold and low < self.value[node]:
                if bits.bit():
                    self.value[node] = low
                else:
                    low += 1
            self.low[node] = low
        return self.value[leaf] < threshold

    def decode_value(self, bits, leaf, limit):
        threshold = 1
        while not self.decode(bits, leaf, threshold):
            threshold += 1
            if threshold > limit + 1:
                raise HeaderError(f"zero bit-plane count above {limit}")
        return threshold - 1


def read_passes(bits):
    if not bits.bit():
        return 1
    if not bits.bit():
        return 2
    value = bits.bits(2)
    if value < 3:
        return 3 + value
    value = bits.bits(5)
    if value < 31:
        return 6 + value
    return 37 + bits.bits(7)


class CodeBlockState:
    def __init__(self):
        self.included = False
        self.lblock = LBLOCK_START
        self.zero_bp = 0


def decode_precinct(data, frame, precinct, index):
    slots = []
    for slot, band in enumerate(precinct.bands):
        width, height = precinct.cbw[slot], precinct.cbh[slot]
        if width == 0:
            continue
        slots.append((band, width, height, TagTree(width, height), TagTree(width, height),
                      [CodeBlockState() for _ in range(width * height)]))

    packets = []
    for layer in range(frame.layers):
        number = precinct.number * frame.layers + layer
        offset, length = index[number]
        packet = Packet(number, precinct, layer, offset, length)
        end = offset + length
        position = offset

        if frame.sop:
            marker = int.from_bytes(data[position:position + 4], "big")
            if marker != (SOP << 16 | 4) or position + 6 > end:
                raise HeaderError(f"packet {number}: no SOP")
            sequence = int.from_bytes(data[position + 4:position + 6], "big")
            if sequence != number & 0xFFFF:
                raise HeaderError(f"packet {number}: SOP sequence number {sequence}")
            position += 6

        bits = HeaderBits(data, position, end)
        contributions = []
        if bits.bit():
            for band, width, height, inclusion, zero_planes, blocks in slots:
                for leaf, block in enumerate(blocks):
                    if block.included:
                        included = bits.bit()
                    else:
                        included = inclusion.decode(bits, leaf, layer + 1)
                    if not included:
                        continue
                    first = not block.included
                    if first:
                        block.zero_bp = zero_planes.decode_value(bits, leaf, 31)
                        block.included = True
                    passes = read_passes(bits)
                    while bits.bit():
                        block.lblock += 1
                    seg_length = bits.bits(block.lblock + passes.bit_length() - 1)
                    if seg_length > 0xFFFF:
                        raise HeaderError(f"packet {number}: segment of {seg_length} bytes")
                    contributions.append(Record(layer=layer, first=first,
                                                cb_x=leaf % width, cb_y=leaf // width, band=band,
                                                zero_bp=block.zero_bp if first else 0,
                                                passes=passes, seg_length=seg_length))
        position = bits.align()

        if frame.eph:
            if data[position:position + 2] != EPH.to_bytes(2, "big") or position + 2 > end:
                raise HeaderError(f"packet {number}: no EPH at byte {position}")
            position += 2

        # header and segments must fill the packet exactly as PLT states
        packet.header_bytes = position - offset
        body = sum(record.seg_length for record in contributions)
        if position + body != end:
            raise HeaderError(f"packet {number}: header {packet.header_bytes} + segments {body}"
                              f" bytes, PLT gives {length}")
        for record in contributions:
            record.seg_offset = position
            position += record.seg_length
        if contributions:
            contributions[-1].last = True
        else:
            contributions.append(Record(layer=layer, empty=True, last=True))
        packet.records = contributions
        packets.append(packet)
    return packets


# =============================================================================
# Descriptors
# =============================================================================
def make_descriptors(frame, packets):
    blocks = {}
    for packet in packets:
        precinct = packet.precinct
        for record in packet.records:
            if record.empty:
                continue
            key = (precinct.comp, precinct.res, record.band,
                   precinct.px * 4 + record.cb_x, precinct.py * 4 + record.cb_y)
            blocks.setdefault(key, []).append(record)
    descriptors = []
    for (comp, res, band, cb_x, cb_y), records in blocks.items():
        for position, record in enumerate(records):
            descriptors.append(Descriptor(
                seg_addr=record.seg_offset, seg_length=record.seg_length, passes=record.passes,
                zero_bp=records[0].zero_bp, mb=frame.mb(res, band), band=band, resolution=res,
                component=comp, cb_x=cb_x, cb_y=cb_y, layer=record.layer,
                first=position == 0, last=position == len(records) - 1))
    return descriptors, len(blocks)


# =============================================================================
# Register map
# =============================================================================
NUM_DECODERS = 4
FULL_STROBE  = 0xF
DEC_MASK     = 0x030


@dataclass(frozen=True)
class Register:
    name: str
    access: str              # RO, RW, WO or W1C
    reset: int = 0
    fields: int = 0          # bits that a write changes


REGISTERS = {
    0x000: Register("ID",              "RO",  0x5432_0001),
    0x004: Register("CTRL",            "RW",  0, 0x1),
    0x008: Register("IRQ_STATUS",      "W1C", 0, 0x3F),
    0x00C: Register("IRQ_ENABLE",      "RW",  0, 0x3F),
    0x010: Register("FRAME_ADDR",      "RW",  0, 0xFFFF_FFFF),
    0x014: Register("FRAME_START",     "WO"),
    0x018: Register("STATUS",          "RO",  0x8),
    0x01C: Register("FRAME_COUNT",     "RO"),
    0x020: Register("PACKET_COUNT",    "RO"),
    0x024: Register("DESC_COUNT",      "RO"),
    0x030: Register("DEC_MASK",        "RW",  0, (1 << NUM_DECODERS) - 1),
    0x040: Register("PERF_CTRL",       "WO"),
    0x044: Register("DEC_BUSY",        "RO"),
    0x048: Register("DEC_RECORDS",     "RO"),
    0x04C: Register("MERGE_RECORDS",   "RO"),
    0x050: Register("MERGE_SPAN",      "RO"),
    0x054: Register("LAT_INDEX_AR",    "RO"),
    0x058: Register("LAT_RECORD_DESC", "RO"),
}


class RegisterFile:
    # Every register lives in the core domain: a core reset clears it and
    # presetn alone leaves it. STATUS reads its value once the marker reader
    # is ready.
    def __init__(self):
        self.start_ready = True
        self.core_reset()

    def core_reset(self):
        self.values = {address: register.reset for address, register in REGISTERS.items()}

    def apb_reset(self):
        pass

    def read(self, address):
        # returns the read data and PSLVERR
        register = REGISTERS.get(address)
        if register is None:
            return 0, True
        if register.access == "WO":
            return 0, False
        return self.values[address], False

    def write(self, address, data, strobe=FULL_STROBE):
        # returns PSLVERR
        register = REGISTERS.get(address)
        if register is None or register.access == "RO" or strobe != FULL_STROBE:
            return True
        if register.access == "RW":
            self.values[address] = data & register.fields
        elif register.access == "W1C":
            self.values[address] &= ~data & register.fields
        elif register.name == "FRAME_START":
            return not self.start_ready
        return False

    def free_decoders(self):
        # decoders that may be offered a new precinct
        mask = self.values[DEC_MASK]
        return [decoder for decoder in range(NUM_DECODERS) if not mask >> decoder & 1]


# =============================================================================
# Whole frame
# =============================================================================
def parse(data):
    result = Result()
    try:
        data = bytes(data)
        frame, position = read_main_header(data)
        result.frame = frame
        read_tile_parts(data, frame, position)
        result.index = build_index(frame)
        result.walk = walk(frame)
        expected = len(result.walk) * frame.layers
        if expected != len(result.index):
            raise StreamError(f"PLT lists {len(result.index)} packets, the walk needs {expected}")
        for precinct in result.walk:
            result.packets.extend(decode_precinct(data, frame, precinct, result.index))
        result.descriptors, result.code_blocks = make_descriptors(frame, result.packets)
    except StreamFault as fault:
        result.fault = fault
        result.packets = []
        result.descriptors = []
        result.code_blocks = 0
    return result


# =============================================================================
# Command line
# =============================================================================
def summary(result, name):
    lines = [f"codestream  {name}"]
    frame = result.frame
    if frame is not None and frame.levels:
        lines.append(f"frame       {frame.width}x{frame.height}, {frame.levels} levels,"
                     f" {frame.layers} layers, SOP {int(frame.sop)}, EPH {int(frame.eph)},"
                     f" POC split {frame.poc_split}, QCD style {frame.qcd_style},"
                     f" guard {frame.guard}, tile-parts {len(frame.tile_parts)},"
                     f" TLM {'yes' if frame.tlm is not None else 'no'}")
    lines.append(f"packets     {sum(len(part.lengths) for part in frame.tile_parts) if frame else 0}")
    lines.append(f"precincts   {len(result.walk)}")
    lines.append(f"records     {len(result.records)}"
                 f" ({sum(record.empty for record in result.records)} empty)")
    lines.append(f"code-blocks {result.code_blocks}")
    lines.append(f"descriptors {len(result.descriptors)}")
    lines.append(f"irq_status  {result.irq_status:#04x}")
    if result.fault is not None:
        lines.append(f"fault       {type(result.fault).__name__}: {result.fault}")
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tier-2 packet parser reference model")
    parser.add_argument("codestream")
    parser.add_argument("--walk", action="store_true", help="list the precincts in walk order")
    parser.add_argument("--packets", action="store_true", help="list every packet and its records")
    parser.add_argument("--descriptors", metavar="FILE", help="write descriptors as hex, one a line")
    arguments = parser.parse_args(argv)

    with open(arguments.codestream, "rb") as stream:
        result = parse(stream.read())
    print(summary(result, arguments.codestream))

    if arguments.walk:
        for precinct in result.walk:
            print(f"precinct {precinct.number:4d} comp {precinct.comp} res {precinct.res}"
                  f" px {precinct.px:2d} py {precinct.py:2d}"
                  f" cbw {precinct.cbw} cbh {precinct.cbh}")
    if arguments.packets:
        for packet in result.packets:
            print(f"packet {packet.number:4d} offset {packet.offset:8d} length {packet.length:6d}"
                  f" header {packet.header_bytes:4d} precinct {packet.precinct.number:4d}"
                  f" layer {packet.layer:2d}")
            for record in packet.records:
                print(f"    {record.pack():016x}")
    if arguments.descriptors:
        with open(arguments.descriptors, "w") as out:
            for descriptor in result.descriptors:
                out.write(f"{descriptor.pack():024x}\n")
    return 0 if result.fault is None else 1


if __name__ == "__main__":
    sys.exit(main())
