#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xcheck.py : four-state reset simulation of the RTL or a netlist
# -----------------------------------------------------------------------------

import argparse
import re
import shlex
import subprocess
import sys
from pathlib import Path

WATCHED = ["m_axi_arvalid", "m_axi_rready", "desc_valid", "apb_pready", "apb_pslverr", "apb_irq"] \
    + [f"scan_out[{chain}]" for chain in range(16)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kit", required=True, help="kit copy with verilog/")
    parser.add_argument("--tb", required=True, help="reset testbench source")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--sim", default="", help="simulator command; the top and '-f FILE' are appended")
    parser.add_argument("--timeout", type=float, default=1800.0, help="seconds")
    parser.add_argument("--plusargs", default="", help="reset lengths, e.g. '+core_reset_ns=80'")
    parser.add_argument("sources", nargs="+", help="RTL files in compile order, or one netlist")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    kit_verilog = Path(args.kit) / "verilog"
    sources = [Path(source) for source in args.sources]
    missing = [str(path) for path in sources + [Path(args.tb)] if not path.is_file()]
    if missing:
        print(f"xcheck: FAIL (missing {', '.join(missing)})")
        return 1
    if not args.sim.strip():
        print("xcheck: FAIL (no simulator command given)")
        return 1

    # kit models for the cells and the macros that the sources use
    text = "".join(path.read_text(errors="replace") for path in sources)
    macros = sorted(set(re.findall(r"\b(RM_IHPSG13_[12]P_\w+?)\b", text)))
    models = [kit_verilog / "sg13g2_udp.v", kit_verilog / "sg13g2_stdcell.v"]
    if any("_1P_" in name for name in macros):
        models.append(kit_verilog / "RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    if any("_2P_" in name for name in macros):
        models.append(kit_verilog / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
    models += [kit_verilog / f"{name}.v" for name in macros]
    missing = [str(path) for path in models if not path.is_file()]
    if missing:
        print(f"xcheck: FAIL (no kit model {', '.join(missing)})")
        return 1

    file_list = out / "files.f"
    file_list.write_text("+define+FUNCTIONAL\n"
                         + "".join(f"-v {path.resolve()}\n" for path in models)
                         + "".join(f"{path.resolve()}\n" for path in sources)
                         + f"{Path(args.tb).resolve()}\n")
    command = shlex.split(args.sim) + ["xcheck_tb", "-f", str(file_list)] + shlex.split(args.plusargs)
    print("xcheck: " + " ".join(command))
    log_path = out / "sim.log"
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        print(f"xcheck: FAIL (the simulation ran past {args.timeout:.0f} s)")
        return 1
    except OSError as error:
        print(f"xcheck: FAIL (the simulator did not start: {error})")
        return 1

    # results
    failures = []
    seen = {}
    passed = False
    for line in log_path.read_text(errors="replace").splitlines():
        found = re.match(r"\s*xcheck output (\S+)\s+first known at\s+(-?[\d.]+) ns, unknown in (\d+) samples", line)
        if found:
            seen[found.group(1)] = (float(found.group(2)), int(found.group(3)))
        elif line.startswith(("xcheck: ", "xcheck error")):
            print(f"  {line}")
        if line.strip() == "xcheck testbench: PASS":
            passed = True
    for name in WATCHED:
        if name not in seen:
            failures.append(f"no result for {name}")
            continue
        first, unknown = seen[name]
        print(f"  {name:14s} first known at {first:9.3f} ns, unknown in {unknown} samples after reset")
        if unknown or first < 0:
            failures.append(f"{name} is unknown after reset")
    if result.returncode != 0:
        failures.append(f"the simulator exited with {result.returncode} (log {log_path})")
    if not passed:
        failures.append(f"the testbench printed no pass line (log {log_path})")
    for message in failures:
        print(f"FAIL: {message}")
    print(f"xcheck: {'FAIL (' + str(len(failures)) + ')' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
