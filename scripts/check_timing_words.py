"""Holds the timing rule's words at one clock period to a table of a document.

The table is the first whose header starts with "Register" and has the columns "Mode 0" and
"Mode 3", or with --column 8.695 "Mode 0, 8.695" and "Mode 3, 8.695" as in the specification. A cell holds the word, and for TIMING1 in mode 3 also the word for
tADL 400 ns.
"""

import argparse
import re
import sys

HEX = re.compile(r"0x([0-9A-Fa-f]{8})")


def rule_words(path):
    words = {}
    period = None
    for line in open(path):
        fields = line.split()
        if len(fields) < 4 or fields[0] != "words":
            continue
        period = fields[1]
        words[fields[2]] = [int(value, 16) for value in fields[3:]]
    return period, words


def doc_table(path, label):
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines):
        if not line.startswith("Register ") or index == 0 or not lines[index - 1].startswith("="):
            continue
        rule = lines[index - 1]
        starts = [match.start() for match in re.finditer(r"=+", rule)]
        ends = [match.end() for match in re.finditer(r"=+", rule)]
        cells = [line[start:end].strip() for start, end in zip(starts, ends)]
        wanted = [f"Mode 0{label}", f"Mode 3{label}"]
        if not all(name in cells for name in wanted):
            continue
        columns = [cells.index(name) for name in wanted]
        rows = {}
        for row in lines[index + 2:]:
            if row.startswith("="):
                break
            texts = [row[start:end if k + 1 < len(starts) else None].strip()
                     for k, (start, end) in enumerate(zip(starts, ends))]
            rows[texts[0]] = [[int(value, 16) for value in HEX.findall(texts[column])] for column in columns]
        return rows
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--words", required=True, help="the rule's words, as nsq_tb_rule prints them")
    parser.add_argument("--doc", required=True)
    parser.add_argument("--column", default="", help="the period in the column headers, if they name one")
    args = parser.parse_args()

    period, words = rule_words(args.words)
    table = doc_table(args.doc, f", {args.column}" if args.column else "")
    if not words or table is None:
        sys.exit(f"FAIL timing words: no rule words in {args.words} or no table in {args.doc}")

    failures = 0
    for register in ("TIMING0", "TIMING1", "TIMING2", "CONTROL"):
        if register not in words or register not in table:
            print(f"FAIL timing words: {register} missing")
            failures += 1
            continue
        mode0, mode3 = table[register]
        expected = mode0 + mode3
        got = words[register]
        if len(expected) != len(got) or expected != got:
            print(f"FAIL timing words: {register} at {period} ns is "
                  + " ".join(f"0x{value:08X}" for value in got) + ", the table of "
                  + f"{args.doc} holds " + " ".join(f"0x{value:08X}" for value in expected))
            failures += 1
        else:
            print(f"pass {register} " + " ".join(f"0x{value:08X}" for value in got))
    if failures:
        sys.exit(1)
    print(f"PASS timing words at {period} ns equal the table of {args.doc}")


if __name__ == "__main__":
    main()
