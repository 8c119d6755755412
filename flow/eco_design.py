#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# eco_design.py : patched sources and their design description
# -----------------------------------------------------------------------------

import argparse
import json
import os
import subprocess
import sys


def patched_paths(patch):
    paths = []
    with open(patch) as handle:
        for line in handle:
            if line.startswith("+++ ") or line.startswith("--- "):
                path = line[4:].split("\t")[0].strip()
                if path != "/dev/null":
                    paths.append(path.split("/", 1)[1] if "/" in path else path)
    return paths


def apply(args):
    if not os.path.isfile(args.patch):
        sys.exit(f"eco: no patch {args.patch}")
    paths = patched_paths(args.patch)
    if not paths:
        sys.exit(f"eco: {args.patch} changes no file")
    outside = [path for path in paths if not path.startswith(args.folder + "/")]
    if outside:
        sys.exit(f"eco: {args.patch} changes files outside {args.folder}/: {' '.join(sorted(set(outside)))}")

    # A dry run first, so that a patch that does not apply leaves the copy untouched.
    command = ["patch", "-p1", "--fuzz", "0", "--batch", "--forward", "--no-backup-if-mismatch",
               "-d", args.root, "-i", os.path.abspath(args.patch)]
    for extra in (["--dry-run"], []):
        result = subprocess.run(command + extra, capture_output=True, text=True)
        if result.returncode != 0:
            sys.stdout.write(result.stdout + result.stderr)
            sys.exit(f"eco: {args.patch} does not apply to {args.folder}/")
    print(f"eco: {args.patch} applied to {os.path.join(args.root, args.folder)}, "
          f"{len(set(paths))} files changed")


# RTL paths move to the copy; the testbench and every other path stay.
def design(args):
    with open(args.design) as handle:
        description = json.load(handle)

    def moved(path):
        return os.path.join(args.root, path) if path.startswith("rtl/") else path

    description["files"] = [moved(path) for path in description["files"]]
    description["inc"] = [moved(path) for path in description.get("inc", [])]
    for path in description["files"] + description["bench"]["files"]:
        if not os.path.isfile(path):
            sys.exit(f"eco: {path} of the design description is missing")
    with open(args.out, "w") as handle:
        json.dump(description, handle, indent=1)
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    patch = commands.add_parser("apply")
    patch.add_argument("--patch", required=True)
    patch.add_argument("--folder", required=True)
    patch.add_argument("--root", required=True)
    described = commands.add_parser("design")
    described.add_argument("--design", required=True)
    described.add_argument("--root", required=True)
    described.add_argument("--out", required=True)
    args = parser.parse_args()
    {"apply": apply, "design": design}[args.command](args)


if __name__ == "__main__":
    main()
