#!/usr/bin/env python3
"""Copy of the router's extraction rules with every capacitance scaled by one factor."""
import argparse
import os
import re
import sys

NUMBER = r"[-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?"
DATA = re.compile(rf"^\s*({NUMBER})\s+({NUMBER})\s+({NUMBER})\s+({NUMBER})\s*$")
HEADER = re.compile(r"^Metal \d+ (RESOVER|OVER|UNDER|DIAGUNDER|OVERUNDER)\b")
WORDS = re.compile(r"^(Extraction Rules|DIAGMODEL|LayerCount|DensityRate|DensityModel|WIDTH Table|DIST count|END DIST|END DensityModel)\b")


def scale(lines, factor):
    section = None
    scaled = 0
    for number, line in enumerate(lines, 1):
        text = line.rstrip("\n")
        header = HEADER.match(text)
        if header:
            section = header.group(1)
            yield line
            continue
        data = DATA.match(text)
        if data:
            if section is None:
                raise ValueError(f"line {number}: data before any table")
            # resistance tables keep their values, coupling and fringe columns of the rest scale
            if section != "RESOVER":
                distance, coupling, fringe, resistance = data.groups()
                text = f"{distance} {float(coupling) * factor:.6g} {float(fringe) * factor:.6g} {resistance}"
                scaled += 1
            yield text + "\n"
            continue
        if text.strip() and not WORDS.match(text):
            raise ValueError(f"line {number}: not understood: {text}")
        yield line
    if scaled == 0:
        raise ValueError("no capacitance table found")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rules", help="the kit's extraction rules")
    parser.add_argument("factor", type=float, help="factor on every capacitance")
    parser.add_argument("output")
    args = parser.parse_args()
    if not 0.5 <= args.factor <= 2.0:
        sys.exit(f"scale_rcx_rules: factor {args.factor} out of range")
    try:
        with open(args.rules) as source:
            text = "".join(scale(source.readlines(), args.factor))
    except (OSError, ValueError) as error:
        sys.exit(f"scale_rcx_rules: {args.rules}: {error}")

    # an equal copy stays untouched, so that make sees no change
    if os.path.exists(args.output) and open(args.output).read() == text:
        return
    os.makedirs(os.path.dirname(os.path.abspath(args.output)), exist_ok=True)
    with open(args.output + ".tmp", "w") as target:
        target.write(text)
    os.replace(args.output + ".tmp", args.output)


if __name__ == "__main__":
    main()
