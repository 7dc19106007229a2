"""Writes revision 2's sources: a copy of the RTL and testbench with the patches of eco/ applied,
and a design description that names the copies, so that sign-off and the flow read revision 2
while the project's own files stay those of release 1.0. The 125 MHz speed grade is made the same
way, with its own patch on top and its clock period and flow inputs in the description, and the
16 KB derivative with its macros and further testbench runs."""

import argparse
import json
import os
import shutil
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True, help="folder of the patched copy, under build/")
    parser.add_argument("--patch", action="append", default=[], help="a patch to apply, from the project root")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--clock", action="append", default=[],
                        help="PORT=NS: the period and target of a clock, for a speed grade")
    parser.add_argument("--flow-config", help="the flow configuration that the description names")
    parser.add_argument("--flow-sdc", action="append", default=[], help="the constraints that the description names")
    parser.add_argument("--macro", action="append", default=[], help="OLD=NEW: a macro that the sources change")
    parser.add_argument("--bench-test", action="append", default=[], help="a further run of the testbench")
    args = parser.parse_args()

    root = os.getcwd()
    out = os.path.relpath(os.path.abspath(args.out), root)
    if out.startswith(".."):
        sys.exit(f"rev2_source: {args.out} is outside the project")
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(out, folder))
    for patch in args.patch:
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "--no-backup-if-mismatch",
                                 "-d", out, "-i", os.path.abspath(patch)], capture_output=True, text=True)
        print(result.stdout, end="")
        if result.returncode != 0 or "FAILED" in result.stdout or result.stderr.strip():
            print(result.stderr, end="", file=sys.stderr)
            sys.exit(f"rev2_source: {patch} does not apply")
    leftovers = [name for folder in ("rtl", "tb") for name in os.listdir(os.path.join(out, folder))
                 if name.endswith((".rej", ".orig"))]
    if leftovers:
        sys.exit(f"rev2_source: rejected hunks {leftovers}")

    def moved(path):
        top = path.split("/")[0]
        return os.path.join(out, path) if top in ("rtl", "tb") else path

    with open(args.design) as handle:
        design = json.load(handle)
    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design.get("inc", [])]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench.get("inc", [])]
    for entry in args.clock:
        port, _, period = entry.partition("=")
        clocks = [clock for clock in design["clocks"] if clock["port"] == port]
        if len(clocks) != 1 or not period:
            sys.exit(f"rev2_source: --clock {entry} names no clock of the design")
        clocks[0]["period_ns"] = float(period)
        clocks[0]["target_ns"] = float(period)
    for entry in args.macro:
        old, _, new = entry.partition("=")
        if old not in design["macros"] or not new:
            sys.exit(f"rev2_source: --macro {entry} names no macro of the design")
        design["macros"] = [new if name == old else name for name in design["macros"]]
    for test in args.bench_test:
        bench["plusargs"].append(f"+test={test}")
    if args.flow_config:
        design["flow"]["config"] = args.flow_config
    if args.flow_sdc:
        design["flow"]["sdc"] = args.flow_sdc
    for path in [design["flow"]["config"]] + design["flow"]["sdc"]:
        if not os.path.exists(path):
            sys.exit(f"rev2_source: {path} is missing")
    for key in ("files", "inc"):
        for path in design[key] + bench[key]:
            if not os.path.exists(path):
                sys.exit(f"rev2_source: {path} is missing after the copy")
    with open(os.path.join(out, "design.json"), "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"rev2_source: {len(design['files'])} RTL and {len(bench['files'])} testbench files in {out}")


if __name__ == "__main__":
    main()
