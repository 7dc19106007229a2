#!/usr/bin/env python3
"""The flow's setup slack of each endpoint against a sign-off run's, by group and over the worst endpoints."""
import argparse
import glob
import sys

GROUPS = ("register to register", "SRAM reads", "SRAM inputs", "ports")


def signoff_slacks(run, mode, corner):
    paths = glob.glob(f"{run}/timing/{mode}/{corner}*/sta.tsv")
    if len(paths) != 1:
        sys.exit(f"timer_agreement: {len(paths)} timing facts for {mode} at {corner}* under {run}")
    slacks = {}
    for number, line in enumerate(open(paths[0]), 1):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack" or fields[1] != "max":
            continue
        if len(fields) != 7:
            sys.exit(f"timer_agreement: {paths[0]}:{number}: not understood")
        _, _, role, port, slack, end, start = fields
        if end not in slacks or float(slack) < slacks[end][0]:
            slacks[end] = (float(slack), start, role, port == "1")
    if not slacks:
        sys.exit(f"timer_agreement: no setup slack in {paths[0]}")
    return slacks


def flow_slacks(path):
    slacks = {}
    for number, line in enumerate(open(path), 1):
        words = line.split()
        if len(words) != 2:
            sys.exit(f"timer_agreement: {path}:{number}: not understood")
        slacks[words[1]] = float(words[0])
    if not slacks:
        sys.exit(f"timer_agreement: {path} lists no endpoint")
    return slacks


def group(end, start, port):
    if port or "/" not in start or "/" not in end:
        return "ports"
    if "u_mem/" in start:
        return "SRAM reads"
    if "u_mem/" in end:
        return "SRAM inputs"
    return "register to register"


def spread(differences):
    mean = sum(differences) / len(differences)
    return f"{mean:+.3f} ({min(differences):+.3f} to {max(differences):+.3f})"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off run's folder")
    parser.add_argument("flow", help="the flow's endpoint slacks, as scripts/routed_slack.tcl lists them")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--below", type=float, default=2.5, help="endpoints with less sign-off slack than this")
    parser.add_argument("--worst", type=int, nargs="+", default=[5, 20, 100])
    args = parser.parse_args()
    signoff = signoff_slacks(args.run, args.mode, args.corner)
    flow = flow_slacks(args.flow)

    # setup checks only; recovery and the path delay bounds go their own way
    ends = sorted((end for end, fact in signoff.items() if fact[0] < args.below and fact[2] in ("setup", "output setup")),
                  key=lambda end: signoff[end][0])
    missing = [end for end in ends if end not in flow]
    if missing:
        sys.exit(f"timer_agreement: {len(missing)} endpoints missing from {args.flow}, first {missing[0]}")

    print(f"{'group':22s} {'ends':>5s} {'sign-off':>9s} {'flow':>9s}   flow less sign-off, mean (range)")
    for name in GROUPS:
        members = [end for end in ends if group(end, signoff[end][1], signoff[end][3]) == name]
        if not members:
            continue
        differences = [flow[end] - signoff[end][0] for end in members]
        print(f"{name:22s} {len(members):5d} {signoff[members[0]][0]:+9.3f} {min(flow[end] for end in members):+9.3f}"
              f"   {spread(differences)}")
    # the pad nets differ by the bond pad's extraction alone (run record "DQ pad load")
    inside = [end for end in ends if group(end, signoff[end][1], signoff[end][3]) != "ports"]
    for count in args.worst:
        differences = [flow[end] - signoff[end][0] for end in inside[:count]]
        print(f"worst {count:3d} off the ports      {spread(differences)}")


if __name__ == "__main__":
    main()
