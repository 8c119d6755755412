#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_flow.py : landing checks on the flow's last stage
# -----------------------------------------------------------------------------
"""Fails on an unconstrained endpoint, a constraint that matches nothing, an
illegal macro, an unconnected supply, an unrouted net, global-route overflow,
a router rule violation or negative slack, unless signoff/pending lists the
item under its flow- key."""

import argparse
import os
import re
import subprocess
import sys


def pending_rows(path):
    rows = {}
    if not os.path.exists(path):
        return rows
    for line in open(path):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        rows[key] = reason.strip()
    return rows


def overflow_tracks(report):
    tracks = 0
    for line in open(report):
        match = re.search(r"congestion:(\d+)", line)
        if match:
            tracks += int(match.group(1))
    return tracks


def parse(text, sdc_warnings, setup_lines):
    """Findings of one session; its constraint warnings and check_setup lines
    are added to the lists, once for all sessions."""
    findings = {}
    section = None
    warnings = []
    lines = []
    for line in text.splitlines():
        if line.startswith("flow-check-sdc ") or line.startswith("flow-check-setup "):
            name, state = line.split()
            section = name if state == "begin" else None
            continue
        if line.startswith("flow-check "):
            parts = line.split(None, 3)
            if parts[1] == "done":
                continue
            if len(parts) < 3:
                print(f"FAIL: unparsed line '{line}'")
                return None
            findings[parts[1]] = float(parts[2])
            continue
        if section == "flow-check-sdc" and re.search(r"\b(WARNING|Warning|ERROR|Error)\b", line):
            warnings.append(line)
        if line.startswith("flow-check-detail"):
            continue
        if section == "flow-check-setup" and line.strip():
            lines.append(line)
    for line in warnings:
        if line not in sdc_warnings:
            sdc_warnings.append(line)
    for line in lines:
        if line not in setup_lines:
            setup_lines.append(line)
    return findings


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True)
    parser.add_argument("--stage", required=True, choices=["placed", "cts", "grouted", "routed"])
    parser.add_argument("--kit", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--congestion", help="congestion report of global routing")
    parser.add_argument("--drc", help="violation report of detailed routing")
    parser.add_argument("--spef", help="extracted parasitics of a routed layout; {corner} stands for the corner")
    parser.add_argument("--corners", default="slow fast", help="corners, one session each")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    for path in [args.database, args.sdc]:
        if not os.path.exists(path):
            print(f"FAIL: {path} is missing")
            return 1

    # one session a corner, side by side
    sessions = {}
    for corner in args.corners.split():
        spef = args.spef.replace("{corner}", corner) if args.spef else ""
        if spef and not os.path.exists(spef):
            print(f"FAIL: {spef} is missing")
            return 1
        env = dict(os.environ, KIT_DIR=args.kit, STAGE=args.stage, DATABASE=args.database, SDC=args.sdc,
                   SPEF=spef, CORNER=corner)
        sessions[corner] = subprocess.Popen([args.openroad, "-no_init", "-exit", "scripts/check_flow.tcl"], env=env,
                                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    texts = {}
    for corner, session in sessions.items():
        try:
            texts[corner], _ = session.communicate(timeout=args.timeout)
        except subprocess.TimeoutExpired:
            for other in sessions.values():
                other.kill()
            print(f"FAIL: the {corner} session ran past {args.timeout} s")
            return 1
        log = args.log.replace(".log", f"_{corner}.log")
        open(log, "w").write(texts[corner])
        if session.returncode != 0 or "flow-check done" not in texts[corner]:
            print(f"FAIL: the {corner} check session stopped (exit {session.returncode}); see {log}")
            return 1

    # ===========================================================================
    # Findings
    # ===========================================================================
    findings = {}
    sdc_warnings = []
    setup_lines = []
    for corner, text in texts.items():
        corner_findings = parse(text, sdc_warnings, setup_lines)
        if corner_findings is None:
            return 1
        for item in ("macros_illegal", "supplies_unconnected", "setup_slack", "hold_slack"):
            if item not in corner_findings:
                print(f"FAIL: no figure for {item} in the {corner} session")
                return 1
        if args.stage == "routed" and "nets_unrouted" not in corner_findings:
            print(f"FAIL: no figure for nets_unrouted in the {corner} session")
            return 1
        for item, value in corner_findings.items():
            if item in ("setup_slack", "hold_slack"):
                findings[f"{item}_{corner}"] = value
                findings[item] = min(value, findings.get(item, value))
            else:
                findings[item] = max(value, findings.get(item, value))

    failures = {}
    if sdc_warnings:
        failures["flow-constraints"] = f"{len(sdc_warnings)} warnings while reading the constraints"
    if setup_lines:
        failures["flow-unconstrained"] = f"{len(setup_lines)} lines from check_setup"
    for item, key in (("macros_illegal", "flow-macros"), ("supplies_unconnected", "flow-supplies"),
                      ("nets_unrouted", "flow-unrouted")):
        if findings.get(item, 0) > 0:
            failures[key] = f"{int(findings[item])} {item.replace('_', ' ')}"
    if findings["setup_slack"] < 0:
        failures["flow-setup-slack"] = f"{findings['setup_slack']:.3f} ns"
    if findings["hold_slack"] < 0:
        failures["flow-hold-slack"] = f"{findings['hold_slack']:.3f} ns"

    if args.stage in ("grouted", "routed"):
        if not args.congestion or not os.path.exists(args.congestion):
            print("FAIL: the congestion report of global routing is missing")
            return 1
        tracks = overflow_tracks(args.congestion)
        findings["overflow_tracks"] = tracks
        if tracks > 0:
            failures["flow-overflow"] = f"{tracks} tracks over capacity"
    if args.stage == "routed":
        if not args.drc or not os.path.exists(args.drc):
            print("FAIL: the violation report of detailed routing is missing")
            return 1
        markers = sum(1 for line in open(args.drc) if line.startswith("violation type"))
        findings["router_violations"] = markers
        if markers > 0:
            failures["flow-router-drc"] = f"{markers} router violations"

    # ===========================================================================
    # Verdict against the pending list
    # ===========================================================================
    rows = pending_rows(args.pending)
    for name, value in sorted(findings.items()):
        print(f"{name:24s} {value:g}")
    for line in sdc_warnings[:10] + setup_lines[:10]:
        print(f"  {line}")

    status = 0
    for key, text_ in sorted(failures.items()):
        if key in rows:
            print(f"PENDING {key}: {text_} ({rows[key]})")
        else:
            print(f"FAIL {key}: {text_}")
            status = 1
    for key in sorted(rows):
        if key.startswith("flow-") and key not in failures:
            print(f"FAIL {key}: listed as pending, but nothing fails under it; remove the row")
            status = 1
    print("flow check: " + ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
