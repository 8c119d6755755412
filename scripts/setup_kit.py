#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# setup_kit.py : build-time copy of the kit views, new memory release
# -----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys
from pathlib import Path

WITHDRAWN = re.compile(r"^RM_IHPSG13_\w+_1024x\d+")

CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ":  "typ_1p20V_25C",
    "fast": "fast_1p32V_m40C",
}
SRAM_CORNERS = {
    "slow": "slow_1p08V_125C",
    "typ":  "typ_1p20V_25C",
    "fast": "fast_1p32V_m55C",
}


def fail(message):
    print(f"setup_kit: {message}", file=sys.stderr)
    sys.exit(1)


def copy(source, target):
    if not source.is_file():
        fail(f"missing kit view {source}")
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copyfile(source, target)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pdk-root", default=os.environ.get("PDK_ROOT", "/opt/pdk"))
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    kit = Path(args.pdk_root) / "ihp-sg13g2"
    cells = kit / "libs.ref" / "sg13g2_stdcell"
    srams = kit / "libs.ref" / "sg13g2_sram"
    platform = Path(args.flow_home) / "platforms" / "ihp-sg13g2"
    out = Path(args.out)

    if out.exists():
        shutil.rmtree(out)

    # standard cells
    copy(cells / "lef" / "sg13g2_tech.lef", out / "lef" / "sg13g2_tech.lef")
    copy(cells / "lef" / "sg13g2_stdcell.lef", out / "lef" / "sg13g2_stdcell.lef")
    copy(cells / "gds" / "sg13g2_stdcell.gds", out / "gds" / "sg13g2_stdcell.gds")
    copy(cells / "verilog" / "sg13g2_stdcell.v", out / "verilog" / "sg13g2_stdcell.v")
    copy(cells / "verilog" / "sg13g2_udp.v", out / "verilog" / "sg13g2_udp.v")
    # Sign-off times the cells with the open flow's platform Liberty. The kit's
    # own revision gives pin capacitance ranges, whose upper ends read the same
    # layout 0.12 ns slower, so every timing step takes the platform's copy.
    for corner in CORNERS.values():
        name = f"sg13g2_stdcell_{corner}.lib"
        copy(platform / "lib" / name, out / "lib" / name)

    # SRAM shapes of the new release: every 1,024-word shape is withdrawn
    shapes = sorted(path.stem for path in (srams / "lef").glob("RM_IHPSG13_*.lef"))
    if not shapes:
        fail(f"no SRAM LEF found under {srams}")
    kept = [shape for shape in shapes if not WITHDRAWN.match(shape)]
    removed = [shape for shape in shapes if WITHDRAWN.match(shape)]
    if not removed:
        fail("no 1,024-word shape found to remove; the kit layout has changed")
    for shape in kept:
        copy(srams / "lef" / f"{shape}.lef", out / "lef" / f"{shape}.lef")
        copy(srams / "gds" / f"{shape}.gds", out / "gds" / f"{shape}.gds")
        copy(srams / "verilog" / f"{shape}.v", out / "verilog" / f"{shape}.v")
        for corner in SRAM_CORNERS.values():
            name = f"{shape}_{corner}.lib"
            copy(srams / "lib" / name, out / "lib" / name)

    # the SRAM models include these behavioural cores
    for core in sorted((srams / "verilog").glob("RM_IHPSG13_*_core_behavioral*.v")):
        copy(core, out / "verilog" / core.name)

    # extraction and routing values of the open flow's platform
    for name in ("setRC.tcl", "rcx_patterns.rules", "sg13g2.lyt", "sg13g2.lyp", "sg13g2.map"):
        copy(platform / name, out / "platform" / name)

    (out / "shapes.txt").write_text("".join(f"{shape}\n" for shape in kept))
    (out / "withdrawn.txt").write_text("".join(f"{shape}\n" for shape in removed))
    print(f"setup_kit: {len(kept)} SRAM shapes copied, {len(removed)} withdrawn: {' '.join(removed)}")


if __name__ == "__main__":
    main()
