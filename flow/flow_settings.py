# -----------------------------------------------------------------------------
# flow_settings.py : reader of the layout settings for Python steps
# -----------------------------------------------------------------------------

import re
from pathlib import Path

LINE = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)\s*$")


def load(path):
    """Return the settings file as a dict of numbers, words and lists."""
    values = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        match = LINE.match(text)
        if not match:
            raise SystemExit(f"{path}:{number}: not a plain set line: {text}")
        name, value = match.groups()
        if value.startswith("{"):
            values[name] = value[1:-1].split()
            continue
        try:
            values[name] = float(value)
        except ValueError:
            values[name] = value
    return values


def lef_sizes(paths):
    """Width and height of every MACRO in the given LEF files."""
    sizes = {}
    for path in paths:
        name = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes
