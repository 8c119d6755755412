#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py : writes the testbench's codestreams and expected data
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import random
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(os.path.dirname(HERE)))
sys.path.insert(0, HERE)

import dci                                                    # noqa: E402
from model import t2p_model                                   # noqa: E402
from synth import Block, Layout, mb, precincts, synthesize    # noqa: E402


# =============================================================================
# Code-block plans for the synthesized streams
# =============================================================================
def random_plan(layout, seed, include=0.4, more=0.5, longest=20, zero_length=0.05,
                full_res=None, ff_length=0.0, lblock_extra=0.0, ff_last=False):
    rng = random.Random(seed)

    def plan(precinct, band, cb_x, cb_y, width, height):
        res = precinct[1]
        magnitude = mb(layout, res, band)
        zero_bp = rng.randint(0, 2)
        budget = 3 * (magnitude - zero_bp) - 2
        passes = [0] * layout.layers
        lengths = [0] * layout.layers
        extra = [0] * layout.layers

        # The last code-block of a packet sends the header's last bits, so a
        # length ending in eight ones there can end the header on 0xFF.
        if ff_last and band == precinct[4][-1][0] and (cb_x, cb_y) == (width - 1, height - 1):
            return Block(zero_bp, [1] * layout.layers,
                         [rng.choice((255, 511)) for _ in range(layout.layers)], extra)

        if res == full_res:
            layers = list(range(layout.layers))
        elif rng.random() < include:
            first = rng.randrange(layout.layers)
            layers = [first] + [layer for layer in range(first + 1, layout.layers)
                                if rng.random() < more]
        else:
            layers = []

        for layer in layers:
            left = budget - sum(passes) - (len(layers) - layers.index(layer) - 1)
            if res == full_res:
                count = 1
            else:
                count = min(left, rng.choice((1, 1, 1, 2, 3, 4, 5, 6, 9, 36, 37, 45)))
            if count < 1:
                break
            passes[layer] = count
            if rng.random() < zero_length:
                lengths[layer] = 0
            elif rng.random() < ff_length:
                lengths[layer] = rng.choice((255, 511))
            else:
                lengths[layer] = rng.randint(1, longest)
            if rng.random() < lblock_extra:
                extra[layer] = rng.randint(1, 4)
        return Block(zero_bp, passes, lengths, extra)

    return plan


def tail_plan(layout, seed, tail, **options):
    # The last precincts of the walk take their blocks from the tail table,
    # keyed by (precincts from the end, band, cb_x, cb_y); a block the table
    # leaves out is not included. The others are drawn as random_plan does.
    inner = random_plan(layout, seed, **options)
    order = [precinct[:4] for precinct in precincts(layout)]
    depth = 1 + max(back for back, _, _, _ in tail)

    def plan(precinct, band, cb_x, cb_y, width, height):
        back = len(order) - 1 - order.index(precinct[:4])
        if back >= depth:
            return inner(precinct, band, cb_x, cb_y, width, height)
        passes = [0] * layout.layers
        lengths = [0] * layout.layers
        for layer, count, length in tail.get((back, band, cb_x, cb_y), []):
            passes[layer] = count
            lengths[layer] = length
        return Block(1, passes, lengths)

    return plan


# =============================================================================
# Cases
# =============================================================================
# Every synthesized case: layout, plan options, synthesizer seed
SYNTHESIZED = {
    "syn42": (Layout(width=256, height=256, levels=5, layers=42, sop=True, eph=True,
                     qcd_style=1, guard=2, exponents=[20], tlm=0x40),
              dict(include=0.5, more=0.3, longest=12, full_res=5), 42),
    "syn43": (Layout(width=256, height=256, levels=5, layers=43, sop=True, eph=True,
                     qcd_style=1, guard=2, exponents=[20], tlm=0x40),
              dict(include=0.3, more=0.2, longest=4, full_res=5), 43),
    "overflow": (Layout(width=512, height=512, levels=5, layers=38, eph=True,
                        qcd_style=0, guard=2, exponents=[13] * 16, tlm=0x50),
                 dict(include=0.1, more=0.1, longest=6), 1026),
    "empty": (Layout(width=512, height=768, levels=4, layers=31, sop=True,
                     qcd_style=0, guard=1, exponents=[12, 13, 13, 14] * 3 + [14],
                     tile_parts=[300, 400, 323], plt_max=100, comments=True,
                     empty_present=0.5),
              dict(include=0.12, more=0.05, longest=30, zero_length=0.25), 1023),
    "small": (Layout(width=520, height=264, levels=3, layers=2, poc_split=3,
                     qcd_style=2, guard=2, exponents=[13, 13, 13, 14, 13, 13, 14, 13, 13, 14],
                     tlm=0x60),
              dict(include=0.45, more=0.6, longest=40), 520),
    "unsupported": (Layout(width=520, height=264, levels=3, layers=2, components=4,
                           qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60),
                    dict(include=0.3, more=0.5, longest=10), 4),
    "no_cod": (Layout(width=520, height=264, levels=3, layers=2, cod=False,
                      qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60),
               dict(include=0.3, more=0.5, longest=10), 5),
    "short_qcd": (Layout(width=520, height=264, levels=3, layers=2,
                         qcd_style=2, guard=2, exponents=[13] * 10, qcd_values=9, tlm=0x60),
                  dict(include=0.3, more=0.5, longest=10), 6),
    "bad_plt": (Layout(width=520, height=264, levels=3, layers=2, sop=True, eph=True,
                       qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60),
                dict(include=0.5, more=0.5, longest=10), 7),
    "bad_tlm": (Layout(width=520, height=264, levels=3, layers=2,
                       qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60),
                dict(include=0.3, more=0.5, longest=10), 8),
    "second_siz": (Layout(width=520, height=264, levels=3, layers=2,
                          qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60),
                   dict(include=0.3, more=0.5, longest=10), 9),
    "past_end": (Layout(width=520, height=264, levels=3, layers=2,
                        qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60,
                        tile_parts=[20, 20, 20]),
                 dict(include=0.3, more=0.5, longest=10), 10),
    "dup_cod": (Layout(width=520, height=264, levels=3, layers=2,
                       qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60),
                dict(include=0.3, more=0.5, longest=10), 11),
    "dup_qcd": (Layout(width=520, height=264, levels=3, layers=2,
                       qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60),
                dict(include=0.3, more=0.5, longest=10), 12),
    "tile_cod": (Layout(width=520, height=264, levels=3, layers=2,
                        qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60,
                        tile_parts=[20, 20, 20]),
                 dict(include=0.3, more=0.5, longest=10), 13),
    "tile_qcd": (Layout(width=520, height=264, levels=3, layers=2,
                        qcd_style=2, guard=2, exponents=[13] * 10, tlm=0x60,
                        tile_parts=[20, 20, 20]),
                 dict(include=0.3, more=0.5, longest=10), 14),
    "stuffing": (Layout(width=256, height=256, levels=2, layers=20, sop=True, eph=True,
                        qcd_style=2, guard=2, exponents=[14] * 7, tlm=0x20,
                        tile_parts=[60, 60, 60], steer_ff=True),
                 dict(include=0.6, more=0.5, longest=8, ff_length=0.1, lblock_extra=0.3,
                      ff_last=True), 255),
    "no_blocks": (Layout(width=520, height=264, levels=3, layers=12, sop=True, eph=True,
                         qcd_style=2, guard=2, exponents=[13, 13, 13, 14, 13, 13, 14, 13, 13, 14],
                         tlm=0x60, empty_present=0.5),
                  dict(include=0.0), 65),
}

# Streams whose last precincts are written by hand: the tail table gives,
# for (precincts from the end, band, cb_x, cb_y), the (layer, passes, length)
# of every segment
TAILS = {
    "tail_one": (Layout(width=50, height=10, levels=2, layers=3,
                        qcd_style=2, guard=2, exponents=[13, 13, 13, 14, 13, 13, 14], tlm=0x60),
                 dict(include=0.8, more=0.6, longest=24),
                 {(0, 3, 0, 0): [(2, 3, 17)], (1, 1, 0, 0): [(2, 2, 8)], (1, 3, 0, 0): [(2, 1, 5)],
                  (2, 0, 0, 0): [(2, 4, 12)]}, 61),
    "tail_wide": (Layout(width=96, height=48, levels=2, layers=3, sop=True, eph=True,
                         qcd_style=2, guard=2, exponents=[13, 13, 13, 14, 13, 13, 14]),
                  dict(include=0.7, more=0.6, longest=30),
                  {**{(0, band, cb_x, 0): [(2, 1 + band, 5 + 7 * cb_x + band)]
                      for band in (1, 2, 3) for cb_x in (0, 1)},
                   (1, 2, 0, 0): [(2, 3, 10)], (2, 0, 0, 0): [(2, 1, 7)]}, 62),
    "tail_void": (Layout(width=50, height=10, levels=2, layers=4, sop=True, eph=True,
                         qcd_style=2, guard=2, exponents=[13, 13, 13, 14, 13, 13, 14], tlm=0x60,
                         empty_present=0.5),
                  dict(include=0.7, more=0.5, longest=20),
                  {(1, 1, 0, 0): [(3, 2, 9)], (1, 3, 0, 0): [(3, 1, 4)], (2, 0, 0, 0): [(3, 2, 6)]}, 63),
    "tail_layer": (Layout(width=128, height=64, levels=3, layers=1, sop=True, eph=True,
                          qcd_style=2, guard=2, exponents=[13, 13, 13, 14, 13, 13, 14, 13, 13, 14]),
                   dict(include=0.6, longest=30),
                   {(0, 1, 0, 0): [(0, 2, 11)], (0, 2, 1, 0): [(0, 1, 6)], (0, 3, 1, 0): [(0, 4, 21)]}, 64),
}

OPENJPEG = {"dci4k": dci.dci4k, "cprl2k": dci.cprl2k}


# =============================================================================
# Faults written into finished streams
# =============================================================================
def plt_entries(data):
    # position and value of every Iplt entry of the first tile-part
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


def move_plt_byte(data):
    # Packet 0 gains a byte that packet 1 loses, so the tile-part total still
    # holds and only a header decoder can see the fault.
    entries = plt_entries(data)
    require(entries[0][0] == entries[0][1] and entries[1][0] == entries[1][1]
            and entries[0][2] < 127 and entries[1][2] > 1, "bad_plt: first PLT entries not one byte each")
    bad = bytearray(data)
    bad[entries[0][0]] += 1
    bad[entries[1][0]] -= 1
    return bytes(bad)


def change_tlm_length(data):
    # low byte of the first tile-part's length in TLM (Ttlm of 16 bits, Ptlm of 32)
    start = data.index(b"\xff\x55")
    require(data[start + 5] == 0x60, "bad_tlm: TLM is not Stlm 0x60")
    bad = bytearray(data)
    bad[start + 6 + 2 + 3] ^= 0x04
    return bytes(bad)


def repeat_siz(data):
    # a copy of SIZ right after the first one, so the main header holds two
    require(data[2:4] == b"\xff\x51", "second_siz: SIZ does not follow SOC")
    end = 4 + int.from_bytes(data[4:6], "big")
    return data[:end] + data[2:end] + data[end:]


def lengthen_last_packet(data):
    # The last packet of the first tile-part grows by three bytes in PLT while
    # Psot and TLM stay, so it runs past the end of its tile-part.
    entries = plt_entries(data)
    first, last, value = entries[-1]
    require(first == last and value < 125, "past_end: last PLT entry is not one byte")
    bad = bytearray(data)
    bad[last] += 3
    return bytes(bad)


def main_segments(data):
    # code, start and end of every main header segment after SOC
    segments = []
    position = 2
    while data[position:position + 2] != b"\xff\x90":
        code = int.from_bytes(data[position:position + 2], "big")
        end = position + 2 + int.from_bytes(data[position + 2:position + 4], "big")
        segments.append((code, position, end))
        position = end
    return segments


def main_segment(data, code):
    found = [(start, end) for found_code, start, end in main_segments(data) if found_code == code]
    require(len(found) == 1, f"{len(found)} main header segments {code:#06x}")
    return found[0]


def repeat_cod(data):
    # a copy of COD right after the first one
    start, end = main_segment(data, 0xFF52)
    return data[:end] + data[start:end] + data[end:]


def repeat_qcd(data):
    # a copy of QCD as the last segment of the main header, after TLM
    start, end = main_segment(data, 0xFF5C)
    last = main_segments(data)[-1][2]
    require(last > end, "dup_qcd: QCD is the last main header segment")
    return data[:last] + data[start:end] + data[last:]


def insert_in_tile_part(data, number, payload):
    # Places the payload right after SOT of tile-part 'number' and grows its
    # Psot and TLM length to match, so that nothing but the payload is wrong.
    tlm, _ = main_segment(data, 0xFF55)
    require(data[tlm + 5] == 0x60, "TLM is not Stlm 0x60")
    position = main_segments(data)[-1][2]
    for _ in range(number):
        position += int.from_bytes(data[position + 6:position + 10], "big")
    require(data[position:position + 2] == b"\xff\x90" and data[position + 10] == number,
            f"no SOT of tile-part {number}")
    psot = int.from_bytes(data[position + 6:position + 10], "big") + len(payload)
    entry = tlm + 6 + 6 * number + 2
    bad = bytearray(data)
    bad[position + 6:position + 10] = psot.to_bytes(4, "big")
    bad[entry:entry + 4] = psot.to_bytes(4, "big")
    return bytes(bad[:position + 12]) + payload + bytes(bad[position + 12:])


def twice_in_tile_part(data, code, number):
    # Two copies of a main header segment in one tile-part header. The same
    # bytes as COM segments must give a clean stream, which shows that Psot
    # and TLM were grown correctly.
    start, end = main_segment(data, code)
    copy = data[start:end]
    comment = b"\xff\x64" + copy[2:]
    clean = t2p_model.parse(insert_in_tile_part(data, number, 2 * comment))
    require(clean.fault is None, f"tile-part {number} with two COM segments: {clean.fault}")
    return insert_in_tile_part(data, number, 2 * copy)


FAULTS = {"bad_plt": move_plt_byte, "bad_tlm": change_tlm_length, "second_siz": repeat_siz,
          "past_end": lengthen_last_packet, "dup_cod": repeat_cod, "dup_qcd": repeat_qcd,
          "tile_cod": lambda data: twice_in_tile_part(data, 0xFF52, 1),
          "tile_qcd": lambda data: twice_in_tile_part(data, 0xFF5C, 0)}

# Main headers that the decoder cannot read, and streams with a written
# fault, so it is not run on them
MALFORMED = {"no_cod", "short_qcd", "bad_plt", "bad_tlm", "second_siz", "past_end",
             "dup_cod", "dup_qcd", "tile_cod", "tile_qcd"}

CASES = ["dci4k", "cprl2k", "syn42", "syn43", "overflow", "empty", "small",
         "unsupported", "no_cod", "short_qcd", "bad_plt", "bad_tlm", "second_siz", "past_end",
         "dup_cod", "dup_qcd", "tile_cod", "tile_qcd", "stuffing",
         "tail_one", "tail_wide", "tail_void", "tail_layer", "no_blocks"]


def synthesized(name):
    start = time.monotonic()
    if name in TAILS:
        layout, options, tail, seed = TAILS[name]
        plan = tail_plan(layout, seed, tail, **options)
    else:
        layout, options, seed = SYNTHESIZED[name]
        plan = random_plan(layout, seed, **options)
    data, truth = synthesize(layout, plan, seed)
    if name in FAULTS:
        data = FAULTS[name](data)
    return data, time.monotonic() - start, truth, layout


# =============================================================================
# Checks of each case against what it is made for
# =============================================================================
def records_by_precinct(result):
    counts = collections.Counter()
    for packet in result.packets:
        counts[packet.precinct.number] += sum(not record.empty for record in packet.records)
    return counts


def full_precincts(result):
    layers = result.frame.layers
    counts = records_by_precinct(result)
    return sum(1 for precinct in result.walk
               if precinct.code_blocks == 48 and counts[precinct.number] == 48 * layers)


def records_of(result, number):
    # records of one precinct of the walk, end-only records left out
    return [record for packet in result.packets if packet.precinct.number == number
            for record in packet.records if not record.empty]


def check_tail(name, result):
    # The frame must end on records that leave the queue straight for the
    # drain: every record of the last three precincts lies in the last layer,
    # so that no list is left to send behind them, and earlier precincts
    # queue segments.
    last = result.frame.layers - 1
    final = records_of(result, len(result.walk) - 1)
    before = records_of(result, len(result.walk) - 2)
    tail = [record for number in range(len(result.walk) - 3, len(result.walk))
            for record in records_of(result, number)]
    require(len(result.descriptors) >= 8, f"{name}: {len(result.descriptors)} descriptors")
    require(tail and all(record.layer == last for record in tail),
            f"{name}: a record of the last three precincts lies outside layer {last}")
    require(last == 0 or any(record.layer < last for record in result.records if not record.empty),
            f"{name}: no segment is queued")
    if name == "tail_one":
        require(len(final) == 1 and final[0].layer == last,
                f"{name}: last precinct not one record in layer {last}")
    if name == "tail_wide":
        require(len(final) == 6 and all(record.layer == last for record in final),
                f"{name}: last precinct not six records in layer {last}")
    if name == "tail_void":
        require(not final, f"{name}: last precinct includes a code-block")
        require(len(before) == 2 and all(record.layer == last for record in before),
                f"{name}: precinct before the last not two records in layer {last}")
    if name == "tail_layer":
        require(last == 0 and len(final) == 3, f"{name}: not one layer, or last precinct not three records")


def require(condition, message):
    if not condition:
        raise SystemExit(f"make_cases: {message}")


def check_truth(name, result, truth):
    # the model's records must be exactly what the synthesizer encoded
    decoded = [(packet.number, record.band, record.cb_x, record.cb_y, record.first,
                record.zero_bp, record.passes, record.seg_length)
               for packet in result.packets for record in packet.records if not record.empty]
    require(decoded == truth.contributions, f"{name}: decoded records differ from the encoded ones")
    empties = sum(record.empty for record in result.records)
    require(empties == truth.empty_packets, f"{name}: {empties} empty records,"
                                            f" {truth.empty_packets} empty packets encoded")


def check_case(name, result, truth):
    fault = type(result.fault).__name__ if result.fault else None
    expected_fault = {"syn43": "Unsupported", "unsupported": "Unsupported",
                      "no_cod": "Unsupported", "short_qcd": "Unsupported",
                      "bad_plt": "HeaderError", "bad_tlm": "StreamError",
                      "second_siz": "StreamError", "past_end": "StreamError",
                      "dup_cod": "StreamError", "dup_qcd": "StreamError",
                      "tile_cod": "Unsupported", "tile_qcd": "Unsupported",
                      "overflow": "IndexOverflow"}.get(name)
    require(fault == expected_fault, f"{name}: model reports {fault} ({result.fault}),"
                                     f" {expected_fault} expected")
    cause = {"second_siz": "second SIZ", "past_end": "PLT of tile-part 0 covers",
             "dup_cod": "second COD in the main header", "dup_qcd": "second QCD in the main header",
             "tile_cod": "marker 0xff52 in a tile-part header",
             "tile_qcd": "marker 0xff5c in a tile-part header"}.get(name)
    require(cause is None or str(result.fault).startswith(cause),
            f"{name}: model reports '{result.fault}', not the written fault")
    if fault:
        return
    frame = result.frame
    if truth is not None:
        check_truth(name, result, truth)
    if name == "dci4k":
        require((frame.levels, frame.layers, frame.poc_split) == (6, 1, 6), "dci4k: not the DCI 4K form")
        require(len(frame.tile_parts) == 6 and frame.tlm is not None, "dci4k: tile-parts or TLM")
        require(20000 <= len(result.descriptors) <= 26000,
                f"dci4k: {len(result.descriptors)} descriptors")
    if name == "cprl2k":
        require(len(result.index) == 885, f"cprl2k: {len(result.index)} packets")
        require(frame.sop and frame.eph and frame.tlm is not None, "cprl2k: SOP, EPH or TLM missing")
        require(full_precincts(result) >= 1, "cprl2k: no precinct with 48 x 5 records")
    if name == "syn42":
        require(len(result.index) == 756, f"syn42: {len(result.index)} packets")
        require(full_precincts(result) == 3, "syn42: top precincts not full in every layer")
    if name == "empty":
        segments = sum(1 for record in result.records if not record.empty and record.seg_length == 0)
        require(len(result.index) == 1023, f"empty: {len(result.index)} packets")
        require(truth.zero_length_packets >= 100 and
                truth.empty_packets - truth.zero_length_packets >= 100,
                "empty: too few empty packets of either form")
        require(segments >= 10, f"empty: {segments} zero-length segments")
    if name in TAILS:
        check_tail(name, result)
    if name == "no_blocks":
        require(not result.descriptors and len(result.index) >= 80 and truth.empty_packets == len(result.index)
                and truth.zero_length_packets < len(result.index),
                f"no_blocks: {len(result.descriptors)} descriptors, {len(result.index)} packets,"
                f" {truth.zero_length_packets} zero-length")
    if name == "stuffing":
        require(truth.stuffed_headers >= 50 and truth.ff_ending_headers >= 50,
                f"stuffing: {truth.stuffed_headers} stuffed headers,"
                f" {truth.ff_ending_headers} ending on 0xFF")


def check_dump(name, path, result):
    # frame parameters and tile-part bounds against the encoder's own dump
    dump = subprocess.run(["opj_dump", "-i", path], capture_output=True, text=True).stdout
    frame = result.frame
    layers = {int(value) for value in re.findall(r"numlayers=(\d+)", dump)}
    resolutions = {int(value) for value in re.findall(r"numresolutions=(\d+)", dump)}
    progression = {int(value, 16) for value in re.findall(r"prg=0x(\d+)", dump)}
    guards = {int(value) for value in re.findall(r"numgbits=(\d+)", dump)}
    steps = re.findall(r"stepsizes \(m,e\)=(.*)", dump)
    exponents = [int(value) for value in re.findall(r",(\d+)\)", steps[0])] if steps else []
    parts = [(int(a), int(b)) for a, b in re.findall(r"star_pos=(\d+), end_header=\d+, end_pos=(\d+)", dump)]
    require(layers == {frame.layers}, f"{name}: opj_dump layers {layers}")
    require(resolutions == {frame.levels + 1}, f"{name}: opj_dump resolutions {resolutions}")
    require(progression == {4}, f"{name}: opj_dump progression {progression}")
    require(guards == {frame.guard}, f"{name}: opj_dump guard bits {guards}")
    require(exponents[:len(frame.exponents)] == frame.exponents, f"{name}: opj_dump exponents")
    require(parts == [(part.position, part.end) for part in frame.tile_parts],
            f"{name}: opj_dump tile-parts {parts}")


def check_decoder(name, folder):
    # the openjpeg decoder must take every synthesized stream without a complaint
    picture = os.path.join(folder, "decoded.pgx")
    run = subprocess.run(["opj_decompress", "-i", os.path.join(folder, "stream.j2c"),
                          "-o", picture], capture_output=True, text=True)
    complaints = [line for line in (run.stdout + run.stderr).splitlines()
                  if "ERROR" in line or "WARNING" in line]
    for leftover in os.listdir(folder):
        if leftover.startswith("decoded"):
            os.remove(os.path.join(folder, leftover))
    require(run.returncode == 0 and not complaints,
            f"{name}: openjpeg decoder fails: {complaints or run.returncode}")


# =============================================================================
# Bench files
# =============================================================================
def write_lines(path, lines):
    with open(path, "w") as out:
        out.write("\n".join(lines))
        out.write("\n")


def stream_figures(truth, layout):
    # packets, layers and precincts as coded, for streams the model rejects
    return len(truth.packets), layout.layers, len(truth.packets) // layout.layers


def write_case(folder, name, data, result, truth, layout, seconds, command):
    os.makedirs(folder, exist_ok=True)
    with open(os.path.join(folder, "stream.j2c"), "wb") as out:
        out.write(data)

    padded = data + bytes(-len(data) % 8)
    words = [int.from_bytes(padded[i:i + 8], "little") for i in range(0, len(padded), 8)]
    write_lines(os.path.join(folder, "mem.hex"), [f"{word:016x}" for word in words])
    write_lines(os.path.join(folder, "expect.hex"),
                [f"{descriptor.pack():024x}" for descriptor in result.descriptors])
    write_lines(os.path.join(folder, "records.hex"),
                [f"{record.pack():016x}" for record in result.records])
    write_lines(os.path.join(folder, "index.hex"),
                [f"{length:08x}{offset:08x}" for offset, length in result.index])
    write_lines(os.path.join(folder, "walk.txt"),
                [" ".join(str(value) for value in (precinct.comp, precinct.res, precinct.px,
                                                   precinct.py) + precinct.cbw + precinct.cbh)
                 for precinct in result.walk])

    if result.fault is None:
        packets, layers, precincts = len(result.index), result.frame.layers, len(result.walk)
    else:
        packets, layers, precincts = stream_figures(truth, layout)
    meta = [len(words), len(result.descriptors), packets, result.irq_status,
            len(result.records), result.code_blocks, layers, precincts]
    write_lines(os.path.join(folder, "meta.hex"), [f"{value:08x}" for value in meta])

    summary = t2p_model.summary(result, name)
    summary += f"\nwords       {len(words)}\nmade in     {seconds:.2f} s"
    if command:
        summary += f"\nencoder     {' '.join(command)}"
    if truth is not None:
        summary += (f"\nheaders     {truth.stuffed_headers} with a stuffed byte,"
                    f" {truth.ff_ending_headers} ending on 0xFF,"
                    f" {truth.empty_packets} empty ({truth.zero_length_packets} zero-length)")
    with open(os.path.join(folder, "summary.txt"), "w") as out:
        out.write(summary + "\n")
    return meta, seconds


def make(name, root):
    folder = os.path.join(root, name)
    os.makedirs(folder, exist_ok=True)
    truth = layout = command = None
    if name in OPENJPEG:
        data, seconds, command = OPENJPEG[name](folder)
    else:
        data, seconds, truth, layout = synthesized(name)
    result = t2p_model.parse(data)
    check_case(name, result, truth)
    meta = write_case(folder, name, data, result, truth, layout, seconds, command)
    if name in OPENJPEG:
        check_dump(name, os.path.join(folder, "stream.j2c"), result)
    elif name in MALFORMED:
        pass
    else:
        check_decoder(name, folder)
    return meta


def main():
    parser = argparse.ArgumentParser(description="write the testbench cases")
    parser.add_argument("--out", required=True, help="folder that receives one folder per case")
    parser.add_argument("cases", nargs="*", help=f"cases to write (all: {' '.join(CASES)})")
    arguments = parser.parse_args()
    for name in arguments.cases or CASES:
        if name not in CASES:
            raise SystemExit(f"make_cases: unknown case {name}")
        meta, seconds = make(name, arguments.out)
        print(f"{name:12s} words {meta[0]:7d}  descriptors {meta[1]:6d}  packets {meta[2]:5d}"
              f"  irq {meta[3]:#04x}  records {meta[4]:6d}  code-blocks {meta[5]:6d}"
              f"  layers {meta[6]:2d}  precincts {meta[7]:4d}  {seconds:6.2f} s")


if __name__ == "__main__":
    main()
