#!/usr/bin/env python3
# ============================================================================
# splice_def.py : routed nets of one DEF spliced into another
# ============================================================================

import argparse
import re
import sys

ENTRY_START = re.compile(r"^\s*- (\S+)")


def read_sections(path):
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i, line in enumerate(lines) if line.startswith("END NETS"))
    return lines, start, end


def split_entries(lines):
    entries = []
    current = None
    for line in lines:
        match = ENTRY_START.match(line)
        if match and current is None:
            current = [match.group(1), [line]]
        elif current is not None:
            current[1].append(line)
        else:
            raise SystemExit(f"splice_def: unexpected line in NETS: {line.rstrip()}")
        if line.rstrip().endswith(";"):
            entries.append(current)
            current = None
    if current is not None:
        raise SystemExit(f"splice_def: net {current[0]} has no end")
    return entries


def vias(lines):
    text = "".join(lines)
    match = re.search(r"^VIAS \d+ ;.*?^END VIAS", text, re.S | re.M)
    return match.group(0) if match else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base", help="DEF whose wiring is kept")
    parser.add_argument("routed", help="DEF that holds the listed nets' new wiring")
    parser.add_argument("nets", help="file of net names, one a line")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.nets) as handle:
        names = [line.strip() for line in handle if line.strip()]

    base, base_start, base_end = read_sections(args.base)
    routed, routed_start, routed_end = read_sections(args.routed)
    if vias(base) != vias(routed):
        sys.exit("splice_def: the two DEFs define different vias")

    new_wiring = {}
    for name, text in split_entries(routed[routed_start + 1:routed_end]):
        if name in names:
            if not any("+ ROUTED" in line for line in text):
                sys.exit(f"splice_def: net {name} has no wiring in {args.routed}")
            new_wiring[name] = text
    missing = [name for name in names if name not in new_wiring]
    if missing:
        sys.exit(f"splice_def: {len(missing)} listed nets are not in {args.routed}: {missing[:10]}")

    body = []
    spliced = 0
    for name, text in split_entries(base[base_start + 1:base_end]):
        if name in new_wiring:
            body.extend(new_wiring[name])
            spliced += 1
        else:
            body.extend(text)
    if spliced != len(names):
        sys.exit(f"splice_def: {spliced} of {len(names)} listed nets found in {args.base}")

    with open(args.output, "w") as handle:
        handle.writelines(base[:base_start + 1] + body + base[base_end:])
    print(f"splice_def: {spliced} nets spliced into {args.output}")


if __name__ == "__main__":
    main()
