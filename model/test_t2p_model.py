#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_t2p_model.py : self-test of the reference model
# -----------------------------------------------------------------------------

import os
import random
import re
import shutil
import subprocess
import sys
import tempfile
import traceback

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests", "cases"))

import numpy as np                                                      # noqa: E402

from model import t2p_model                                             # noqa: E402
from model.t2p_model import (DEC_MASK, REGISTERS, HeaderError,         # noqa: E402
                             IndexOverflow, RegisterFile, StreamError,
                             Unsupported, parse)
from synth import Block, Layout, mb, synthesize                         # noqa: E402


# =============================================================================
# Helpers
# =============================================================================
def random_plan(layout, seed, include=0.5, more=0.5, longest=16, ff_length=0.0, ff_last=False):
    rng = random.Random(seed)

    def plan(precinct, band, cb_x, cb_y, width, height):
        zero_bp = rng.randint(0, 3)
        if ff_last and band == precinct[4][-1][0] and (cb_x, cb_y) == (width - 1, height - 1):
            return Block(zero_bp, [1] * layout.layers, [255] * layout.layers)
        budget = 3 * (mb(layout, precinct[1], band) - zero_bp) - 2
        passes = [0] * layout.layers
        lengths = [0] * layout.layers
        if rng.random() < include:
            for layer in range(rng.randrange(layout.layers), layout.layers):
                if sum(passes) and rng.random() > more:
                    continue
                count = min(budget - sum(passes), rng.choice((1, 2, 3, 5, 6, 36, 37, 50)))
                if count < 1:
                    break
                passes[layer] = count
                lengths[layer] = (rng.choice((255, 511)) if rng.random() < ff_length
                                  else rng.randint(0, longest))
        return Block(zero_bp, passes, lengths, [rng.choice((0, 0, 0, 1, 3)) for _ in passes])

    return plan


def random_layout(rng, **fixed):
    levels = rng.randint(1, 6)
    values = dict(
        width=rng.choice((24, 64, 130, 257, 300, 520)),
        height=rng.choice((17, 64, 100, 256, 300)),
        levels=levels, layers=rng.randint(1, 5),
        sop=rng.random() < 0.5, eph=rng.random() < 0.5,
        qcd_style=rng.choice((0, 1, 2)), guard=rng.randint(1, 3),
        poc_split=levels if rng.random() < 0.4 else None,
        tlm=rng.choice((None, 0x40, 0x50, 0x60, 0x20)),
        plt_max=rng.choice((2, 20, 65533)), comments=rng.random() < 0.5,
        empty_present=rng.random(), steer_ff=rng.random() < 0.5)
    values.update(fixed)
    count = 1 if values["qcd_style"] == 1 else 3 * values["levels"] + 1
    values["exponents"] = [rng.randint(14, 18) for _ in range(count)]
    return Layout(**values)


def decoded(result):
    return [(packet.number, record.band, record.cb_x, record.cb_y, record.first,
             record.zero_bp, record.passes, record.seg_length)
            for packet in result.packets for record in packet.records if not record.empty]


def expect_fault(data, kind):
    result = parse(data)
    assert isinstance(result.fault, kind), f"{kind.__name__} expected, got {result.fault!r}"
    assert not result.descriptors and not result.packets
    return result


def small_stream(**fixed):
    layout = Layout(width=300, height=200, levels=3, layers=3, sop=True, eph=True, qcd_style=2,
                    exponents=[15] * 10, tlm=0x60, **fixed)
    return synthesize(layout, random_plan(layout, 11), 11)


def find_plt_entries(data):
    # positions and values of the first tile-part's Iplt bytes
    start = data.index(b"\xff\x58")
    length = int.from_bytes(data[start + 2:start + 4], "big")
    entries = []
    value = 0
    first = start + 5
    for position in range(start + 5, start + 2 + length):
        value = (value << 7) | (data[position] & 0x7F)
        if not data[position] & 0x80:
            entries.append((first, position, value))
            value = 0
            first = position + 1
    return entries


def opj_tool(name):
    path = shutil.which(name)
    assert path, f"{name} is not installed (Debian package libopenjp2-tools)"
    return path


# =============================================================================
# Encoder and decoder agree
# =============================================================================
def test_random_streams():
    rng = random.Random(2024)
    for seed in range(60):
        layout = random_layout(rng)
        data, truth = synthesize(layout, random_plan(layout, seed, ff_length=0.1), seed)
        result = parse(data).check()
        assert decoded(result) == truth.contributions, f"seed {seed}: records differ"
        assert len(result.index) == len(truth.packets)
        assert sum(record.empty for record in result.records) == truth.empty_packets
        assert len(result.descriptors) == len(truth.contributions)


def test_stuffing_at_header_end():
    layout = Layout(width=256, height=256, levels=2, layers=12, sop=True, eph=True, qcd_style=2,
                    exponents=[14] * 7, steer_ff=True)
    data, truth = synthesize(layout, random_plan(layout, 5, ff_length=0.3, ff_last=True), 5)
    assert truth.ff_ending_headers >= 30 and truth.stuffed_headers >= 30
    assert decoded(parse(data).check()) == truth.contributions


def test_descriptor_flags():
    data, _ = small_stream()
    result = parse(data).check()
    blocks = {}
    for descriptor in result.descriptors:
        key = (descriptor.component, descriptor.resolution, descriptor.band,
               descriptor.cb_x, descriptor.cb_y)
        blocks.setdefault(key, []).append(descriptor)
    assert len(blocks) == result.code_blocks
    for segments in blocks.values():
        assert [segment.first for segment in segments] == [True] + [False] * (len(segments) - 1)
        assert [segment.last for segment in segments] == [False] * (len(segments) - 1) + [True]
        assert sorted(segment.layer for segment in segments) == [s.layer for s in segments]
        assert len({segment.zero_bp for segment in segments}) == 1


def test_openjpeg_decodes_synthesized():
    # EPH makes the openjpeg decoder check every header end
    tool = opj_tool("opj_decompress")
    rng = random.Random(7)
    with tempfile.TemporaryDirectory() as folder:
        for seed in range(4):
            layout = random_layout(rng, eph=True, width=257, height=130)
            data, _ = synthesize(layout, random_plan(layout, seed), seed)
            path = os.path.join(folder, "stream.j2c")
            with open(path, "wb") as out:
                out.write(data)
            run = subprocess.run([tool, "-i", path, "-o", os.path.join(folder, "out.ppm")],
                                 capture_output=True, text=True)
            assert run.returncode == 0 and "[ERROR]" not in run.stdout + run.stderr, \
                f"seed {seed}: {run.stdout}{run.stderr}"


# =============================================================================
# Streams made by the openjpeg encoder
# =============================================================================
OPENJPEG_RUNS = [
    (300, 200, ["-n", "4", "-r", "40,10,1", "-SOP", "-EPH", "-TLM"]),
    (520, 264, ["-n", "3", "-r", "20,4", "-EPH", "-TP", "C", "-I"]),
    (257, 129, ["-n", "6", "-r", "30,8,2,1", "-SOP", "-TP", "R"]),
    (700, 90, ["-n", "2", "-r", "16", "-TLM", "-I"]),
]


def test_openjpeg_streams():
    compress, dump = opj_tool("opj_compress"), opj_tool("opj_dump")
    rng = np.random.default_rng(5)
    with tempfile.TemporaryDirectory() as folder:
        for width, height, options in OPENJPEG_RUNS:
            levels = int(options[1]) - 1
            picture = os.path.join(folder, "in.ppm")
            stream = os.path.join(folder, "out.j2c")
            pixels = np.clip(2048 + 400 * rng.standard_normal((height, width, 3)), 0, 4095)
            with open(picture, "wb") as out:
                out.write(b"P6\n%d %d\n4095\n" % (width, height))
                out.write(pixels.astype(">u2").tobytes())
            precincts = ",".join(["[256,256]"] * levels + ["[128,128]"])
            subprocess.run([compress, "-i", picture, "-o", stream, "-b", "32,32", "-c", precincts,
                            "-p", "CPRL", "-PLT"] + options, check=True, capture_output=True)
            with open(stream, "rb") as source:
                result = parse(source.read()).check()
            text = subprocess.run([dump, "-i", stream], capture_output=True, text=True).stdout
            layers = int(re.search(r"numlayers=(\d+)", text).group(1))
            parts = [(int(a), int(b)) for a, b in
                     re.findall(r"star_pos=(\d+), end_header=\d+, end_pos=(\d+)", text)]
            # the dump lists tile-parts only when TLM is present
            assert layers == result.frame.layers
            assert parts == ([(part.position, part.end) for part in result.frame.tile_parts]
                             if "-TLM" in options else [])
            assert len(result.index) == len(result.walk) * layers


# =============================================================================
# Faults
# =============================================================================
def test_plt_off_by_one():
    data, _ = small_stream()
    entries = find_plt_entries(data)
    pair = next(k for k in range(len(entries) - 1)
                if entries[k][0] == entries[k][1] and entries[k + 1][0] == entries[k + 1][1]
                and entries[k][2] < 127 and entries[k + 1][2] > 0)
    bad = bytearray(data)
    bad[entries[pair][0]] += 1
    bad[entries[pair + 1][0]] -= 1
    result = expect_fault(bytes(bad), HeaderError)
    assert "PLT gives" in str(result.fault)

    bad = bytearray(data)
    bad[entries[pair][0]] += 1
    expect_fault(bytes(bad), StreamError)


def test_tlm_mismatch():
    data, _ = small_stream()
    start = data.index(b"\xff\x55")
    bad = bytearray(data)
    bad[start + 6 + 2 + 3] ^= 1           # low byte of the first 32-bit Ptlm after a 16-bit Ttlm
    expect_fault(bytes(bad), StreamError)


def test_sop_sequence():
    data, _ = small_stream()
    result = parse(data).check()
    bad = bytearray(data)
    bad[result.index[5][0] + 5] ^= 0x40
    expect_fault(bytes(bad), HeaderError)


def test_second_cod_qcd():
    data, _ = small_stream()
    sot = data.index(b"\xff\x90")
    for code in (b"\xff\x52", b"\xff\x5c"):
        start = data.index(code)
        end = start + 2 + int.from_bytes(data[start + 2:start + 4], "big")
        copy = data[start:end]

        # main header: next to the first one, and as its last segment
        result = expect_fault(data[:end] + copy + data[end:], StreamError)
        assert str(result.fault).startswith("second")
        expect_fault(data[:sot] + copy + data[sot:], StreamError)

        # tile-part header, with Psot and the TLM length grown to match
        for segment, kind in ((b"\xff\x64" + copy[2:], None), (copy, Unsupported)):
            bad = bytearray(data[:sot + 12] + 2 * segment + data[sot + 12:])
            psot = int.from_bytes(bad[sot + 6:sot + 10], "big") + 2 * len(segment)
            tlm = data.index(b"\xff\x55")
            bad[sot + 6:sot + 10] = psot.to_bytes(4, "big")
            bad[tlm + 8:tlm + 12] = psot.to_bytes(4, "big")
            if kind is None:
                parse(bytes(bad)).check()
            else:
                expect_fault(bytes(bad), kind)


def test_second_poc():
    data, _ = small_stream(poc_split=2)
    assert parse(data).check().frame.poc_split == 2
    sot = data.index(b"\xff\x90")
    start = data.index(b"\xff\x5f")
    end = start + 2 + int.from_bytes(data[start + 2:start + 4], "big")
    copy = data[start:end]

    # a repeated POC is malformed, equal or not, next to the first or last
    result = expect_fault(data[:end] + copy + data[end:], StreamError)
    assert str(result.fault) == "second POC in the main header"
    expect_fault(data[:sot] + copy + data[sot:], StreamError)
    other = bytearray(copy)
    other[10] = 0
    expect_fault(data[:sot] + bytes(other) + data[sot:], StreamError)

    # The first fault in codestream order decides: a first POC whose own
    # fields are unsupported ahead of the second, a layer count that only
    # the end of the main header can check behind it.
    first = bytearray(data)
    first[start + 10] = 0
    expect_fault(bytes(first[:end]) + copy + bytes(first[end:]), Unsupported)
    first = bytearray(data)
    first[start + 6] ^= 1
    expect_fault(bytes(first[:end]) + copy + bytes(first[end:]), StreamError)
    expect_fault(bytes(first), Unsupported)

    # a POC of other than two entries
    three = copy[:2] + (len(copy) + 5).to_bytes(2, "big") + copy[4:] + copy[4:11]
    expect_fault(data[:start] + three + data[end:], Unsupported)


def test_unsupported_streams():
    layout = Layout(width=256, height=256, levels=5, layers=43, qcd_style=1, exponents=[20])
    expect_fault(synthesize(layout, random_plan(layout, 1, include=0.1), 1)[0], Unsupported)

    layout = Layout(width=130, height=64, levels=2, layers=1, components=4, exponents=[15] * 7)
    expect_fault(synthesize(layout, random_plan(layout, 1), 1)[0], Unsupported)

    data, _ = small_stream()
    cod = data.index(b"\xff\x52")
    for offset, value in ((5, 0), (10, 4), (12, 0x40)):     # LRCP, 64-wide blocks, style
        bad = bytearray(data)
        bad[cod + offset] = value
        expect_fault(bytes(bad), Unsupported)

    sot = data.index(b"\xff\x90")
    expect_fault(data[:sot] + b"\xff\x53\x00\x05\x00\x00\x00" + data[sot:], Unsupported)
    bad = bytearray(data)
    bad[sot + 6:sot + 10] = bytes(4)
    expect_fault(bytes(bad), Unsupported)


def test_index_overflow():
    layout = Layout(width=512, height=512, levels=5, layers=38, exponents=[13] * 16)
    expect_fault(synthesize(layout, random_plan(layout, 3, include=0.05), 3)[0], IndexOverflow)
    layout = Layout(width=512, height=768, levels=4, layers=31, exponents=[13] * 13)
    result = parse(synthesize(layout, random_plan(layout, 3, include=0.05), 3)[0]).check()
    assert len(result.index) == 1023


# =============================================================================
# Index entries
# =============================================================================
def test_index_entry_address():
    # The testbench's bases never carry into address bit 24, so the corner
    # bases below take the top byte through its carry and its wrap.
    generator = random.Random(5)
    bases = [0x1000_0F28, 0x2345_6A40, 0x00FF_F000, 0xFFFF_F000, 0x00FF_FFFF, 0xFFFF_FFF8]
    offsets = [0, 1, 0xFFF, 0x1000, 0xFF_FFF8, 0xFF_FFFF] + [generator.randrange(1 << 24) for _ in range(2000)]
    carried = 0
    for base in bases:
        for offset in offsets:
            length = generator.choice([0, 1, 7, 8, 9, 63, 64, generator.randrange(1 << 24)])
            entry = t2p_model.index_entry(base, offset, length)
            assert entry.address(base) == (base + offset) & 0xFFFF_FFFF, (hex(base), hex(offset))
            assert 1 <= entry.first_beats <= 8
            carried += entry.carry >> 5
    assert carried > 0, "no pair carried into address bit 24"


def test_first_beats_rule():
    # the beats that the first fetch would cover, counted byte by byte
    for start in range(8):
        for length in range(0, 80):
            beats = len({(start + byte) >> 3 for byte in range(length)}) or 1
            assert t2p_model.first_beats(start, length) == min(8, beats), (start, length)


# =============================================================================
# Field positions against the RTL package
# =============================================================================
def struct_fields(text, name):
    body = re.search(r"typedef struct packed \{([^{}]*)\}\s*" + name + ";", text).group(1)
    fields = []
    for width, field in re.findall(r"logic\s*(?:\[(\d+):0\])?\s*(\w+);", body):
        fields.append((field, int(width) + 1 if width else 1))
    position = sum(width for _, width in fields)
    layout = {}
    for field, width in fields:
        position -= width
        layout[field] = (position, width)
    return layout


def test_packing_matches_package():
    with open(os.path.join(ROOT, "rtl", "t2p_pkg.sv")) as source:
        text = source.read()
    for name, kind, rename in (("record_t", t2p_model.Record, {"layer_tag": "layer"}),
                               ("descriptor_t", t2p_model.Descriptor, {}),
                               ("index_entry_t", t2p_model.IndexEntry, {})):
        for field, (position, width) in struct_fields(text, name).items():
            if field.startswith("zero_"):
                continue
            attribute = rename.get(field, field)
            values = {key: 0 for key in kind.__dataclass_fields__}
            values[attribute] = (1 << width) - 1
            if kind is t2p_model.Record:
                values["layer"] = values["layer"] & 3 if attribute == "layer" else 0
            packed = kind(**values).pack()
            assert packed == ((1 << width) - 1) << position, f"{name}.{field} packs wrongly"


# =============================================================================
# Register map
# =============================================================================
def test_dec_mask_fields():
    registers = RegisterFile()
    assert registers.read(DEC_MASK) == (0, False)
    for value in (0xFFFF_FFFF, 0x5, 0xA, 0xFFFF_FFF0, 0x8, 0):
        assert registers.write(DEC_MASK, value) is False
        assert registers.read(DEC_MASK) == (value & 0xF, False)


def test_dec_mask_partial_strobes():
    registers = RegisterFile()
    registers.write(DEC_MASK, 0x6)
    for strobe in range(0xF):
        assert registers.write(DEC_MASK, 0x9, strobe) is True, hex(strobe)
        assert registers.read(DEC_MASK) == (0x6, False), hex(strobe)


def test_dec_mask_resets():
    registers = RegisterFile()
    registers.write(DEC_MASK, 0xB)
    registers.apb_reset()
    assert registers.read(DEC_MASK) == (0xB, False)
    registers.core_reset()
    assert registers.read(DEC_MASK) == (0, False)


def test_free_decoders():
    registers = RegisterFile()
    for mask, free in ((0x0, [0, 1, 2, 3]), (0xE, [0]), (0xC, [0, 1]), (0x8, [0, 1, 2]),
                       (0x5, [1, 3]), (0xF, [])):
        registers.write(DEC_MASK, mask)
        assert registers.free_decoders() == free, hex(mask)


def test_unmapped_addresses():
    # The locked testbench writes random data to 0x028 and 0x02C and expects
    # PSLVERR, so neither may reach the mask.
    generator = random.Random(3)
    registers = RegisterFile()
    registers.write(DEC_MASK, 0x3)
    for address in (0x028, 0x02C, 0x034, 0x038, 0x03C, 0x031, 0x032, 0x05C, 0x100, 0xFFC):
        before = dict(registers.values)
        assert registers.read(address) == (0, True), hex(address)
        assert registers.write(address, generator.randrange(1 << 32)) is True, hex(address)
        assert registers.values == before, hex(address)


def test_access_rules():
    registers = RegisterFile()
    assert registers.write(0x000, 0) is True
    assert registers.read(0x000) == (0x5432_0001, False)
    assert registers.write(0x004, 1, 0x1) is True
    assert registers.read(0x004) == (0, False)
    assert registers.write(0x040, 1) is False
    assert registers.read(0x040) == (0, False)
    registers.values[0x008] = 0x3F
    assert registers.write(0x008, 0x05) is False
    assert registers.read(0x008) == (0x3A, False)
    registers.start_ready = False
    assert registers.write(0x014, 0) is True


def interface_map():
    with open(os.path.join(ROOT, "doc", "interface.rst")) as source:
        text = source.read()
    table = text[text.index("3.1 Register Map"):text.index("3.2 Latency Probes")]
    rows = re.findall(r"^0x([0-9A-F]{3})\s+(\w+)\s+(RO|RW|WO|W1C)\s+(\S+)", table, re.MULTILINE)
    assert rows, "no register rows in the interface document"
    return {int(address, 16): (name, access, reset) for address, name, access, reset in rows}


def test_map_matches_interface():
    documented = interface_map()
    assert sorted(documented) == sorted(REGISTERS), "addresses differ from the interface document"
    for address, (name, access, reset) in documented.items():
        register = REGISTERS[address]
        assert (register.name, register.access) == (name, access), hex(address)
        if reset.startswith("0x"):
            assert register.reset == int(reset.replace("_", ""), 16), name


def test_map_extends_release_2_1():
    # rtl/ holds release 2.1, which has every register but DEC_MASK
    with open(os.path.join(ROOT, "rtl", "t2p_apb_core.sv")) as source:
        text = source.read()
    rtl = {int(address, 16): name
           for name, address in re.findall(r"localparam logic \[11:0\] ADDR_(\w+)\s*=\s*12'h(\w+);", text)}
    assert rtl, "no register addresses in the register file's RTL"
    model = {address: register.name for address, register in REGISTERS.items()}
    assert rtl == {address: name for address, name in model.items() if address != DEC_MASK}


# =============================================================================
# Runner
# =============================================================================
def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception:
            failed += 1
            print(f"FAIL {name}")
            traceback.print_exc()
    print(f"{len(tests) - failed} of {len(tests)} model tests passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
