#!/usr/bin/env python3
"""The block's footprint in its abstract LEF against a reference abstract.

The footprint is what a top places the block by: the macro's SIZE, and each
PIN section (direction, use, layer and every shape), read verbatim. The OBS
section and the header are left out, since the routing under the pins may
change from one release to the next. The two footprints are printed as a
unified diff; the check passes only when they are equal.
"""

import argparse
import difflib
import re
import sys
from pathlib import Path


def fail(message):
    print(f"CHECK FAIL {message}")
    sys.exit(1)


def footprint(text, label):
    """SIZE line and PIN sections of the one MACRO in an abstract LEF."""
    macros = re.findall(r"^MACRO\s+(\S+)", text, re.M)
    if len(macros) != 1:
        fail(f"{label}: {len(macros)} MACRO sections, one expected")
    size = re.findall(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if len(size) != 1:
        fail(f"{label}: {len(size)} SIZE lines, one expected")
    lines = [f"SIZE {size[0][0]} BY {size[0][1]}"]
    pins = {}
    name = None
    body = []
    for line in text.splitlines():
        stripped = line.strip()
        if name is None:
            match = re.match(r"PIN\s+(\S+)$", stripped)
            if match:
                name = match.group(1)
                body = []
            continue
        if stripped == f"END {name}":
            if name in pins:
                fail(f"{label}: pin {name} twice")
            # shapes are compared as numbers, so 1.50 and 1.5 agree
            pins[name] = [" ".join(_number(t) for t in b.split()) for b in body if b]
            name = None
            continue
        body.append(stripped)
    if name is not None:
        fail(f"{label}: pin {name} has no END line")
    if not pins:
        fail(f"{label}: no PIN section")
    for pin in sorted(pins):
        lines.append(f"PIN {pin}")
        lines.extend(f"{pin}: {b}" for b in pins[pin])
    return lines, len(pins), sum(1 for p in pins.values() for b in p if b.startswith("RECT"))


def _number(token):
    try:
        return f"{float(token):.4f}"
    except ValueError:
        return token


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", required=True, help="the released abstract LEF")
    parser.add_argument("--candidate", required=True, help="the abstract LEF of this build")
    parser.add_argument("--reference-label", default=None)
    args = parser.parse_args()

    texts = {}
    for role, path in (("reference", args.reference), ("candidate", args.candidate)):
        file = Path(path)
        if not file.is_file() or file.stat().st_size == 0:
            fail(f"{role} {path}: missing or empty")
        texts[role] = file.read_text()
    reference_label = args.reference_label or args.reference
    ref, ref_pins, ref_rects = footprint(texts["reference"], reference_label)
    new, new_pins, new_rects = footprint(texts["candidate"], args.candidate)
    print(f"reference {reference_label}: {ref[0]}, {ref_pins} pins, {ref_rects} shapes")
    print(f"candidate {args.candidate}: {new[0]}, {new_pins} pins, {new_rects} shapes")
    diff = list(difflib.unified_diff(ref, new, reference_label, args.candidate, lineterm="", n=1))
    if diff:
        print("\n".join(diff[:200]))
        if len(diff) > 200:
            print(f"... {len(diff) - 200} more diff lines")
        fail("footprint differs from the reference")
    print("CHECK PASS footprint: outline and every pin's direction, use, layer and shapes equal")


if __name__ == "__main__":
    main()
