#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutant_proof.py : unit against a mutated copy, by model checking
# -----------------------------------------------------------------------------

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent

DECODER = {
    "unit": "t2p_header_decoder",
    "files": ["t2p_pkg.sv", "t2p_clock_gate.sv", "t2p_hd_load_reg.sv", "t2p_hd_record_store.sv",
              "t2p_hd_tag_tree.sv", "t2p_header_decoder.sv"],
}
READER = {
    "unit": "t2p_marker_reader",
    "files": ["t2p_pkg.sv", "t2p_clock_gate.sv", "t2p_fe_byte_fetch.sv", "t2p_marker_reader.sv"],
}

# Mutants of the sign-off draw, as the line of the RTL that each one changes.
# 106 and 102 were caught by the testbench and serve as the bad cases.
MUTANTS = {
    107: (DECODER, 1575, "      if (pkt_begin) begin", "      if (!pkt_begin) begin"),
    109: (READER, 1275, "| (~fail & (state_q == S_SOD2));", "| (~1'b1 & (state_q == S_SOD2));"),
    106: (DECODER, 208, "  assign req_accept = req_valid_q && req_ready;",
          "  assign req_accept = !(req_valid_q && req_ready);"),
    102: (READER, 222, "    .seek        (seek),", "    .seek        (!seek),"),
}

# A mutant with invariants is proved by induction over the given number of
# cycles. Every register of the unit must then equal its copy's, but for the
# named ones, which the invariants hold instead.
INVARIANTS = {
    107: ("t2p_threshold_invariants.sv", 1, ["thr_q", "pi_n_q", "pi_mask_q", "pi_low_q", "pz_low_q",
                                             "lblk_q", r"u_(inc|zbp)_tree\..*\.low_q"]),
    109: ("t2p_limit_invariants.sv", 2, []),
}
FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$dffsr", "$dffsre"}


def run(command, log, cwd=None):
    with open(log, "w") as channel:
        return subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, cwd=cwd).returncode


def mutated_copy(rtl, unit, line, old, new, out):
    lines = (rtl / f"{unit}.sv").read_text().split("\n")
    if line > len(lines) or old not in lines[line - 1]:
        raise SystemExit(f"mutant_proof: line {line} of {unit}.sv no longer holds '{old.strip()}'")
    lines[line - 1] = lines[line - 1].replace(old, new)
    text = "\n".join(lines)
    text, count = re.subn(rf"^module {unit}$", f"module {unit}_mutant", text, flags=re.MULTILINE)
    if count != 1:
        raise SystemExit(f"mutant_proof: no single module header in {unit}.sv")
    out.write_text(text)


# One assertion that every register bit of the unit equals its copy's
def add_register_pairs(path, top, excluded):
    design = json.load(open(path))
    module = design["modules"][top]
    flop_bits = set()
    for cell in module["cells"].values():
        if cell["type"] in FLOPS:
            flop_bits.update(bit for bit in cell["connections"]["Q"] if isinstance(bit, int))
    nets = {name: net["bits"] for name, net in module["netnames"].items()}
    skipped = set()
    for pattern in excluded:
        found = [bits for name, bits in nets.items() if re.fullmatch(rf"u_gold\.{pattern}", name)]
        if not found:
            raise SystemExit(f"mutant_proof: no register u_gold.{pattern}")
        for bits in found:
            skipped.update(bits)
    gold, mutant, seen = [], [], set()
    for name, bits in sorted(nets.items()):
        if not name.startswith("u_gold."):
            continue
        other = nets.get("u_mutant." + name[len("u_gold."):])
        if other is None or len(other) != len(bits):
            continue
        for bit, copy in zip(bits, other):
            if bit in flop_bits and copy in flop_bits and bit not in skipped and bit not in seen:
                seen.add(bit)
                gold.append(bit)
                mutant.append(copy)
    if not gold:
        raise SystemExit("mutant_proof: no register pairs found")

    # The copy's logic reads the unit's register wherever the pair is equal,
    # so that both copies share their logic and the induction step stays
    # small. The copy's register still takes its own next value, which the
    # pair assertion compares with the unit's.
    shared = dict(zip(mutant, gold))
    for cell in module["cells"].values():
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "input":
                cell["connections"][pin] = [shared.get(bit, bit) for bit in bits]
    out = 1 + max(bit for bits in nets.values() for bit in bits if isinstance(bit, int))
    module["cells"]["$register_pairs"] = {
        "type": "$eq",
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": len(gold), "B_WIDTH": len(gold), "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": gold, "B": mutant, "Y": [out]},
    }
    module["netnames"]["registers_equal"] = {"hide_name": 0, "bits": [out], "attributes": {"keep": 1}}

    # Both copies start from one state: registers without a reset may hold
    # any value, the same in each.
    first = nets["first"][0]
    module["cells"]["$first_not"] = {
        "type": "$not",
        "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "Y": "output"},
        "connections": {"A": [first], "Y": [out + 1]},
    }
    module["cells"]["$start_equal"] = {
        "type": "$or",
        "parameters": {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": [out + 1], "B": [out], "Y": [out + 2]},
    }
    module["netnames"]["start_equal"] = {"hide_name": 0, "bits": [out + 2], "attributes": {"keep": 1}}
    json.dump(design, open(path, "w"))
    return len(gold)


# value of a one-bit signal at the last time of a trace
def last_value(vcd, signal):
    codes, value = set(), None
    for line in open(vcd):
        fields = line.split()
        if len(fields) >= 5 and fields[0] == "$var" and fields[4] == signal:
            codes.add(fields[3])
        elif len(fields) == 1 and fields[0][:1] in "01" and fields[0][1:] in codes:
            value = fields[0][0]
        elif len(fields) == 2 and fields[0] in ("b0", "b1") and fields[1] in codes:
            value = fields[0][1]
    return value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--mutant", type=int, choices=sorted(MUTANTS), required=True)
    parser.add_argument("--rtl", default="rtl", help="folder of the unmutated RTL")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", choices=["equal", "different"], default="equal")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the model checker")
    parser.add_argument("--no-invariants", action="store_true", help="induction on the register pairs alone")
    parser.add_argument("--engine", default="smtbmc yices", help="model checker engine of an induction")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--sby", default="sby")
    args = parser.parse_args()

    unit_set, line, old, new = MUTANTS[args.mutant]
    unit = unit_set["unit"]
    top = f"{unit}_miter"
    rtl = Path(args.rtl).resolve()
    out = Path(args.out).resolve()
    shutil.rmtree(out, ignore_errors=True)
    out.mkdir(parents=True)

    # Mutated copy, then both units flattened with the clock gates as boxes.
    # An undefined value reads as 0 in both, or the solver could pick a
    # different value in each copy in a state that reset never reaches.
    mutated_copy(rtl, unit, line, old, new, out / f"{unit}_mutant.sv")
    sources = [str(rtl / name) for name in unit_set["files"]]
    sources += [str(out / f"{unit}_mutant.sv"), str(HERE / "clock_gate_box.sv"), str(HERE / f"{top}.sv")]
    invariants = INVARIANTS.get(args.mutant)
    if invariants and not args.no_invariants:
        sources.append(str(HERE / invariants[0]))
    script = (f"read_slang {' '.join(sources)} --top {top} --ignore-assertions; hierarchy -top {top}; "
              f"proc; flatten; opt_clean; setundef -zero; write_json {out / 'flat.json'}")
    if run([args.yosys, "-p", script], out / "read.log") != 0:
        print(f"mutant_proof: the design was not read, see {out / 'read.log'}")
        return 1

    # every gated flip-flop on the root clock with the gate's enable
    if run([sys.executable, str(HERE / "gates_to_enables.py"), str(out / "flat.json"), top,
            str(out / "gated.json")], out / "gates.log") != 0:
        print((out / "gates.log").read_text().strip())
        return 1
    print((out / "gates.log").read_text().strip())

    # induction with the register pairs and the invariants, else PDR alone
    asserts = "add -assert ok"
    engine = "abc pdr"
    depth = 1
    if invariants:
        depth = invariants[1]
        pairs = add_register_pairs(out / "gated.json", top, invariants[2])
        held = f", {len(invariants[2])} registers or groups held by invariants" if invariants[2] else ""
        print(f"mutant_proof: {pairs} register bits paired{held}")
        asserts += "\nadd -assume start_equal\nadd -assert registers_equal"
        if not args.no_invariants:
            asserts += "\nadd -assert u_invariants.held"
        engine = args.engine

    (out / "proof.sby").write_text(f"""[options]
mode prove
depth {depth}
timeout {args.timeout}

[engines]
{engine}

[script]
read_json gated.json
hierarchy -top {top}
{asserts}
prep -top {top}

[files]
{out / 'gated.json'}
""")
    run([args.sby, "-f", "proof.sby"], out / "sby.log", cwd=out)
    log = (out / "sby.log").read_text()
    status = re.findall(r"DONE \((\w+), rc=", log)
    status = status[-1] if status else "ERROR"
    print(f"mutant_proof: mutant {args.mutant} ({unit}.sv:{line}): {status}")
    if status == "PASS":
        outcome = "equal"
    elif status == "FAIL":
        traces = sorted((out / "proof" / "engine_0").glob("trace*.vcd"))
        if not traces or last_value(traces[0], "ok") != "0":
            print(f"mutant_proof: an invariant or register pair failed from reset, see {out / 'sby.log'}")
            return 1
        outcome = "different"
    else:
        print(f"mutant_proof: no answer, see {out / 'sby.log'}")
        return 1
    if outcome != args.expect:
        print(f"mutant_proof: outputs {outcome}, {args.expect} expected")
        return 1
    if outcome == "equal":
        print("mutant_proof: every output equal in every cycle from reset")
    else:
        print(f"mutant_proof: outputs differ, trace in {out / 'proof' / 'engine_0'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
