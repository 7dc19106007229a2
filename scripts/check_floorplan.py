#!/usr/bin/env python3
"""Hold the placed design and the flow's settings to the floorplan and scan targets."""

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "L_HI", "L_LO"}
PAD_SIDES = {"IO_WEST_PINS": "west", "IO_NORTH_PINS": "north", "IO_EAST_PINS": "east", "IO_SOUTH_PINS": "south"}
NORTHEAST_SQUARE = 500.0
NORTH_INSET = (60.0, 150.0)
# the 16 KB derivative's 1024x32 blocks, selected by BANK_PAD_INSET in its settings: close to their
# pad edges, the release's distance from the side edges, and the corridor between them
PAD_INSET_16K = (20.0, 45.0)
SIDE_INSET_16K = (70.0, 100.0)
CORRIDOR_16K = 200.0
UTILIZATION = (0.25, 0.55)
SCAN_CHAINS = 8


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def expect(self, condition, message):
        if condition:
            self.passes += 1
            print(f"pass  {message}")
        else:
            self.failures += 1
            print(f"FAIL  {message}")


def read_settings(path):
    settings = {}
    text = open(path).read().replace("\\\n", " ")
    for line in text.splitlines():
        # a speed grade's configuration includes release 1.0's from its own folder
        include = re.match(r"\s*include\s+\$\(dir \$\(lastword \$\(MAKEFILE_LIST\)\)\)(\S+)\s*$", line)
        if include:
            settings.update(read_settings(os.path.join(os.path.dirname(path), include.group(1))))
            continue
        match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:?]?=\s*(.*)$", line)
        if match:
            settings[match.group(1)] = match.group(2).strip().replace("$$", "$")
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": {}, "nets": {}, "blockages": [], "rows": 0}
    section = None
    statement = ""
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            design["dbu"] = int(words[3])
        elif words[0] == "DIEAREA":
            numbers = [int(n) for n in re.findall(r"-?\d+", line)]
            design["die"] = numbers[:2] + numbers[2:4]
        elif words[0] == "ROW":
            design["rows"] += 1
        if words[0] in ("COMPONENTS", "NETS", "BLOCKAGES") and len(words) > 1:
            section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        if section is None:
            continue
        statement += " " + line.strip()
        if not statement.rstrip().endswith(";"):
            continue
        text, statement = statement.strip(), ""
        if section == "COMPONENTS":
            match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
            if match:
                name, master, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, int(x), int(y), orient)
        elif section == "NETS":
            match = re.match(r"- (\S+)", text)
            if match:
                pins = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])
                design["nets"][unescape(match.group(1))] = [(unescape(i), p) for i, p in pins]
        elif section == "BLOCKAGES" and "PLACEMENT" in text:
            numbers = [int(n) for n in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)[0]]
            design["blockages"].append(("SOFT" in text, numbers))
    return design


def unescape(name):
    return name.replace("\\", "")


def box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = sizes[master]
    dbu = design["dbu"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height, orient)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--limits", default="signoff/nandseq.limits.toml")
    args = parser.parse_args()

    check = Check()
    settings = read_settings(args.config)
    limits = tomllib.load(open(args.limits, "rb"))
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    sizes = read_lef_sizes([os.path.join(platform, "sg13g2_stdcell.lef"), os.path.join(platform, "sg13g2_io.lef"),
                            os.path.join(sram, "RM_IHPSG13_1P_256x32_c2_bm_bist.lef"),
                            os.path.join(sram, "RM_IHPSG13_1P_512x32_c2_bm_bist.lef"),
                            os.path.join(sram, "RM_IHPSG13_1P_1024x32_c2_bm_bist.lef")])
    design = read_def(args.def_file)
    dbu = design["dbu"]
    components = design["components"]

    # die and core
    die = [v / dbu for v in design["die"]]
    check.expect(die == [float(v) for v in settings["DIE_AREA"].split()], f"die {die} is DIE_AREA")
    core = [float(v) for v in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])

    # utilization: cells and macros over the core
    cell_area = 0.0
    macros = {}
    for name, (master, x, y, orient) in components.items():
        if master.startswith("RM_IHPSG13"):
            macros[name] = box(design, sizes, name)
        if master.startswith("sg13g2_") and not master.startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner")):
            cell_area += sizes[master][0] * sizes[master][1]
        elif master.startswith("RM_IHPSG13"):
            cell_area += sizes[master][0] * sizes[master][1]
    utilization = cell_area / core_area
    check.expect(UTILIZATION[0] <= utilization <= UTILIZATION[1],
                 f"utilization {utilization:.3f} within {UTILIZATION[0]} to {UTILIZATION[1]}")

    # routing layers
    low, high = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
    top = limits["routing"]["top_layer"]
    check.expect((low, high) == ("Metal2", "Metal5"), f"signals route on {low} to {high}, as the specification plans")
    check.expect(LAYERS.index(high) <= LAYERS.index(top), f"{high} is not above the locked top layer {top}")

    # pads: each side in the specification's order, clockwise from the southwest corner
    for variable, side in PAD_SIDES.items():
        pads = settings[variable].split()
        missing = [p for p in pads if p not in components]
        check.expect(not missing and len(pads) == 24, f"{side}: 24 pads placed ({len(missing)} missing)")
        if missing:
            continue
        centres = [box(design, sizes, p) for p in pads]
        centres = [((b[0] + b[2]) / 2, (b[1] + b[3]) / 2) for b in centres]
        axis, forward = {"west": (1, True), "north": (0, True), "east": (1, False), "south": (0, False)}[side]
        edge = {"west": lambda c: c[0] < die[2] / 4, "north": lambda c: c[1] > die[3] * 3 / 4,
                "east": lambda c: c[0] > die[2] * 3 / 4, "south": lambda c: c[1] < die[3] / 4}[side]
        along = [c[axis] for c in centres]
        ordered = along == sorted(along, reverse=not forward)
        check.expect(all(edge(c) for c in centres) and ordered, f"{side}: pads on their side and in order")

    # macros: orientation, blocks, channels, keep-out
    halo = float(settings["MACRO_HALO"])
    channel = float(settings["BANK_CHANNEL"])
    centre_x, centre_y = (core[0] + core[2]) / 2, (core[1] + core[3]) / 2
    derivative = "BANK_PAD_INSET" in settings
    blocks = {}
    if derivative:
        pad_inset, side_inset = float(settings["BANK_PAD_INSET"]), float(settings["BANK_SIDE_INSET"])
        check.expect(PAD_INSET_16K[0] <= pad_inset <= PAD_INSET_16K[1],
                     f"settings: banks {pad_inset:g} um from their pad edges, within {PAD_INSET_16K}")
        check.expect(SIDE_INSET_16K[0] <= side_inset <= SIDE_INSET_16K[1],
                     f"settings: banks {side_inset:g} um from the side edges, within {SIDE_INSET_16K}")
    for ch, orient, facing in ((0, "N", "south"), (1, "E", "west")):
        banks = [macros.get(f"u_core.u_ch{ch}.u_buf.u_bank{b}.u_mem") for b in range(4)]
        ucode = macros.get(f"u_core.u_ch{ch}.u_seq.u_ucode.u_mem")
        check.expect(None not in banks and ucode is not None, f"channel {ch}: four banks and a microcode SRAM")
        if None in banks or ucode is None:
            continue
        check.expect(all(b[4] == orient for b in banks + [ucode]),
                     f"channel {ch}: every SRAM {'R0' if orient == 'N' else 'R270'}, pins facing {facing}")
        block = (min(b[0] for b in banks), min(b[1] for b in banks), max(b[2] for b in banks), max(b[3] for b in banks))
        blocks[ch] = block
        mid_x, mid_y = (block[0] + block[2]) / 2, (block[1] + block[3]) / 2
        if ch == 0:
            rows = sorted({round(b[1], 2) for b in banks})
            gap = rows[1] - (rows[0] + banks[0][3] - banks[0][1]) if len(rows) == 2 else 0
            inset = core[3] - block[3]
            check.expect(mid_x < centre_x and mid_y > centre_y, "channel 0: bank block toward the northwest")
            if derivative:
                side = block[0] - core[0]
                check.expect(PAD_INSET_16K[0] <= inset <= PAD_INSET_16K[1] and abs(inset - pad_inset) <= 1.0,
                             f"channel 0: block {inset:.1f} um in from the north edge, within {PAD_INSET_16K} and as set")
                check.expect(SIDE_INSET_16K[0] <= side <= SIDE_INSET_16K[1] and abs(side - side_inset) <= 1.0,
                             f"channel 0: block {side:.1f} um in from the west edge, within {SIDE_INSET_16K} and as set")
            else:
                check.expect(NORTH_INSET[0] <= inset <= NORTH_INSET[1], f"channel 0: block {inset:.1f} um in from the north edge")
            check.expect(ucode[0] >= block[2], "channel 0: microcode east of its block")
        else:
            columns = sorted({round(b[0], 2) for b in banks})
            gap = columns[1] - (columns[0] + banks[0][2] - banks[0][0]) if len(columns) == 2 else 0
            check.expect(mid_x > centre_x and mid_y < centre_y, "channel 1: bank block toward the southeast")
            if derivative:
                inset = core[2] - block[2]
                side = block[1] - core[1]
                check.expect(PAD_INSET_16K[0] <= inset <= PAD_INSET_16K[1] and abs(inset - pad_inset) <= 1.0,
                             f"channel 1: block {inset:.1f} um in from the east edge, within {PAD_INSET_16K} and as set")
                check.expect(SIDE_INSET_16K[0] <= side <= SIDE_INSET_16K[1] and abs(side - side_inset) <= 1.0,
                             f"channel 1: block {side:.1f} um in from the south edge, within {SIDE_INSET_16K} and as set")
            check.expect(ucode[1] >= block[3], "channel 1: microcode north of its block")
        check.expect(gap >= channel - 0.5, f"channel {ch}: datapath channel of {gap:.1f} um between the bank rows")
        if "CAPTURE_DEPTH" not in settings:
            softs = [[v / dbu for v in b] for soft, b in design["blockages"] if soft]
            covered = any(s[0] <= block[0] + 1 and s[2] >= block[2] - 1 and s[1] <= mid_y <= s[3] for s in softs) if ch == 0 \
                else any(s[1] <= block[1] + 1 and s[3] >= block[3] - 1 and s[0] <= mid_x <= s[2] for s in softs)
            check.expect(covered, f"channel {ch}: soft blockage over the datapath channel")
            continue

        # capture strips: each SRAM's 32 read registers within the strip along its pin edge
        depth = float(settings["CAPTURE_DEPTH"])
        for name in [f"u_core.u_ch{ch}.u_buf.u_bank{b}.u_mem" for b in range(4)] + [f"u_core.u_ch{ch}.u_seq.u_ucode.u_mem"]:
            x0, y0, x1, y1, _ = macros[name]
            if orient == "N":
                strip = (x0, y0 - halo - depth, x1, y0 - halo)
            else:
                strip = (x0 - halo - depth, y0, x0 - halo, y1)
            base = name[:-len(".u_mem")]
            registers = [n for n in components if re.fullmatch(re.escape(base) + r"\.dout_q\[\d+\]\$_DFF_P_", n)]
            outside = []
            for register in registers:
                cell = box(design, sizes, register)
                if not (cell[0] >= strip[0] - 0.01 and cell[2] <= strip[2] + 0.01
                        and cell[1] >= strip[1] - 0.01 and cell[3] <= strip[3] + 0.01):
                    far = max(strip[0] - cell[0], cell[2] - strip[2], strip[1] - cell[1], cell[3] - strip[3])
                    outside.append(f"{register.rsplit('.', 1)[1]} {far:.1f} um out")
            check.expect(len(registers) == 32 and not outside,
                         f"{base}: {len(registers)} capture registers in the {depth:.0f} um strip at its pins {outside[:3]}")
    square = (core[2] - NORTHEAST_SQUARE, core[3] - NORTHEAST_SQUARE, core[2], core[3])
    if not derivative:
        intruders = [n for n, b in macros.items() if overlaps((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), square)]
        check.expect(not intruders, f"northeast {NORTHEAST_SQUARE:.0f} um square free of macros and halos {intruders}")
    else:
        # the square holds the sequencers and microcode SRAMs, and no bank
        intruders = [n for n, b in macros.items() if ".u_bank" in n
                     and overlaps((b[0] - halo, b[1] - halo, b[2] + halo, b[3] + halo), square)]
        check.expect(not intruders, f"northeast {NORTHEAST_SQUARE:.0f} um square free of banks and their halos {intruders}")
        ucodes = [n for n in macros if ".u_ucode." in n]
        outside = [n for n in ucodes if not overlaps(macros[n], square)]
        check.expect(len(ucodes) == 2 and not outside, f"both microcode SRAMs reach into the northeast square {outside}")
        if len(blocks) == 2:
            across = blocks[1][0] - blocks[0][2]
            up = blocks[0][1] - blocks[1][3]
            check.expect(min(across, up) >= CORRIDOR_16K,
                         f"corridor of {across:.1f} x {up:.1f} um between the blocks' near corners, at least {CORRIDOR_16K:.0f}")
            # the strips between each block and its pads carry wires only
            strips = {0: (blocks[0][0], blocks[0][3], blocks[0][2], core[3]), 1: (blocks[1][2], blocks[1][1], core[2], blocks[1][3])}
            for ch, strip in strips.items():
                inside = [n for n, c in components.items() if c[0].startswith("sg13g2_")
                          and not c[0].startswith(("sg13g2_IOPad", "sg13g2_Filler", "sg13g2_Corner"))
                          and overlaps(box(design, sizes, n), strip)]
                check.expect(not inside, f"channel {ch}: no cells between the block and its pads {inside[:3]}")

    # scan chains
    drivers = {}
    loads = defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in OUTPUT_PINS or (inst == "PIN"):
                drivers[net] = (inst, pin)
    pin_net = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            pin_net[(inst, pin)] = net
            loads[net].append((inst, pin))

    def clock_root(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(64):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source.startswith("u_pad_"):
                return source[len("u_pad_"):]
            master = components[source][0]
            net = pin_net.get((source, "CLK" if "gcp" in master else "A"))
        return None

    first_stage = re.compile(settings["SYNC_FIRST_STAGE"].replace("\\\\?", ""))
    # spare flops have their inputs tied and stay out of the chains
    scan_flops = {n for n, c in components.items() if c[0].startswith("sg13g2_sdfrbpq") and not n.startswith("spare_")}
    stitched = set()
    chains = int(settings.get("SCAN_CHAINS", SCAN_CHAINS))
    check.expect(chains == SCAN_CHAINS, f"{chains} scan chains")
    def follow(net):
        # the loads of a net, seen through the buffers that repair put in, and never the placeholders
        found, frontier = [], [net]
        while frontier:
            current = frontier.pop()
            for inst, pin in loads.get(current, []):
                buffer = components[inst][0].startswith(("sg13g2_buf", "sg13g2_dlygate"))
                if pin == "A" and buffer and not inst.startswith("u_scan_"):
                    frontier.append(pin_net.get((inst, "X")))
                elif pin not in OUTPUT_PINS:
                    found.append((inst, pin))
        return found

    for k in range(chains):
        net = pin_net.get((f"u_scan_in{k}", "X"))
        chain = []
        while net is not None:
            nexts = [inst for inst, pin in follow(net) if pin == "SCD"]
            if len(nexts) != 1 or nexts[0] in chain:
                break
            chain.append(nexts[0])
            net = pin_net.get((nexts[0], "Q"))
        ends = net is not None and (f"u_scan_out{k}", "A") in follow(net)
        domain = "host_rx_clk" if k == 0 else "clk"
        roots = {clock_root(f) for f in chain}
        check.expect(ends and chain, f"chain {k}: {len(chain)} flops from u_scan_in{k} to u_scan_out{k}")
        check.expect(roots == {domain}, f"chain {k}: all flops on {domain} ({sorted(str(r) for r in roots)})")
        check.expect(bool(chain) and not first_stage.search(chain[-1]), f"chain {k}: does not end on a synchronizer's first stage")
        stitched.update(chain)
    check.expect(stitched == scan_flops, f"every scan flop is in a chain ({len(scan_flops - stitched)} left out)")
    tck_scanned = [f for f in scan_flops if clock_root(f) == "tck"]
    check.expect(not tck_scanned, "no tck flop is scanned")

    # scan enable reaches every scan flop through a tree of at most eight loads a net
    scan_en = pin_net.get(("u_pad_scan_en", "p2c"))
    reached, widest, frontier = set(), (0, None), [scan_en]
    while frontier:
        net = frontier.pop()
        fanout = sum(1 for inst, pin in loads[net] if pin not in OUTPUT_PINS)
        if net != scan_en and fanout > widest[0]:
            widest = (fanout, net)
        for inst, pin in loads[net]:
            if pin == "SCE":
                reached.add(inst)
            elif pin == "A" and components[inst][0].startswith("sg13g2_buf"):
                frontier.append(pin_net.get((inst, "X")))
    check.expect(scan_flops <= reached, f"scan_en reaches every scan flop ({len(scan_flops - reached)} not)")
    check.expect(widest[0] <= 8, f"scan_en tree: at most {widest[0]} loads on a net below the pad ({widest[1]})")

    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
