#!/usr/bin/env python3
import argparse
import sys

DATED = (b"\x01\x02", b"\x05\x02")


def records(path):
    with open(path, "rb") as stream:
        data = stream.read()
    offset = 0
    while offset < len(data):
        length = int.from_bytes(data[offset:offset + 2], "big")
        if length < 4:
            break
        yield data[offset + 2:offset + 4], data[offset + 4:offset + length]
        offset += length


def main():
    parser = argparse.ArgumentParser(description="two GDS streams, record by record, apart from the dates of BGNLIB and BGNSTR")
    parser.add_argument("first")
    parser.add_argument("second")
    args = parser.parse_args()

    first = list(records(args.first))
    second = list(records(args.second))
    dates = 0
    others = []
    for index, ((kind_a, body_a), (kind_b, body_b)) in enumerate(zip(first, second)):
        if kind_a == kind_b and body_a == body_b:
            continue
        if kind_a == kind_b and kind_a in DATED:
            dates += 1
        else:
            others.append(index)
    print(f"{len(first)} and {len(second)} records, {dates} differ only in their dates, "
          f"{len(others)} differ otherwise")
    if others or len(first) != len(second):
        if others:
            print(f"FAIL gds compare: first other difference at record {others[0]}")
        else:
            print("FAIL gds compare: the record counts differ")
        return 1
    print("PASS gds compare: equal apart from dates")
    return 0


if __name__ == "__main__":
    sys.exit(main())
