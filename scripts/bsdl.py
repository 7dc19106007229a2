#!/usr/bin/env python3
"""Write the chip's BSDL (IEEE 1149.1-2001) from the boundary register's table.

The table is the one that the testbench's boundary-scan run reads. It must agree with the cell
list of the interface specification, with the pad order of the specification and with the RTL
top's boundary cells, and nothing is written while any of them differs. The instructions and the
device identification come from the interface specification and must match the TAP's RTL. Each
revision of the chip has its own description, checked against its own RTL and the interface's
IDCODE sentence of that version and part number.
"""

import argparse
import json
import re
import sys

ENTITY = "nandseq"
PIN_MAP_NAME = "PADS_96"
TAP_PADS = {"tck": "TAP_SCAN_CLOCK", "tms": "TAP_SCAN_MODE", "tdi": "TAP_SCAN_IN", "tdo": "TAP_SCAN_OUT",
            "trst_n": "TAP_SCAN_RESET"}
SUPPLIES = ["VDD", "VSS", "IOVDD", "IOVSS"]
DOC_KINDS = {"output": "output", "input": "input", "observe": "input, observe only", "control": "control"}


class Mismatch(Exception):
    pass


def read_table(path):
    cells = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[0].isdigit():
                raise Mismatch(f"{path}:{number}: not a row of bit, pad, cell and control: {line.strip()}")
            bit, pad, kind, control = fields
            if int(bit) != len(cells):
                raise Mismatch(f"{path}:{number}: bit {bit} where {len(cells)} comes next")
            if kind not in DOC_KINDS:
                raise Mismatch(f"{path}:{number}: unknown cell kind {kind}")
            cells.append({"bit": int(bit), "pad": pad, "kind": kind,
                          "control": None if control == "-" else int(control)})
    for cell in cells:
        control = cell["control"]
        if control is None:
            if cell["kind"] in ("output", "input") and any(
                    other["kind"] == "control" and base(other["pad"]) == base(cell["pad"]) for other in cells):
                raise Mismatch(f"table: cell {cell['bit']} ({cell['pad']}) names no control cell")
            continue
        if control >= len(cells) or cells[control]["kind"] != "control":
            raise Mismatch(f"table: cell {cell['bit']} names {control}, which is no control cell")
        if base(cells[control]["pad"]) != base(cell["pad"]):
            raise Mismatch(f"table: cell {cell['bit']} ({cell['pad']}) is controlled by {cells[control]['pad']}")
    return cells


def base(pad):
    return pad.split("[")[0]


def simple_tables(text):
    """Every reStructuredText simple table as (header, rows), each row a list of stripped cells."""
    lines = text.splitlines()
    border = re.compile(r"^=+( +=+)+\s*$")
    tables = []
    index = 0
    while index < len(lines):
        if not border.match(lines[index]):
            index += 1
            continue
        spans = [(match.start(), match.end()) for match in re.finditer(r"=+", lines[index])]
        cut = lambda line: [line[start:(spans[k + 1][0] if k + 1 < len(spans) else len(line))].strip()
                            for k, (start, _) in enumerate(spans)]
        header = cut(lines[index + 1])
        if not border.match(lines[index + 2]):
            index += 1
            continue
        rows = []
        index += 3
        while index < len(lines) and not border.match(lines[index]):
            if lines[index].strip():
                row = cut(lines[index])
                if rows and not row[0]:
                    rows[-1] = [(old + " " + new).strip() for old, new in zip(rows[-1], row)]
                else:
                    rows.append(row)
            index += 1
        tables.append((header, rows))
        index += 1
    return tables


def find_table(tables, header, path):
    for found_header, rows in tables:
        if found_header[:len(header)] == header:
            return rows
    raise Mismatch(f"{path}: no table headed {' / '.join(header)}")


def check_doc_cells(cells, path):
    rows = find_table(simple_tables(open(path).read()), ["Bit", "Pad", "Cell"], path)
    if len(rows) != len(cells):
        raise Mismatch(f"{path}: {len(rows)} boundary cells, the table has {len(cells)}")
    for row, cell in zip(rows, cells):
        expected = [str(cell["bit"]), cell["pad"], DOC_KINDS[cell["kind"]]]
        if row[:3] != expected:
            raise Mismatch(f"{path}: bit {row[0]} is '{row[1]}, {row[2]}', the table has "
                           f"'{cell['pad']}, {DOC_KINDS[cell['kind']]}' at bit {cell['bit']}")


def read_instructions(path, revision, part):
    text = open(path).read()
    rows = find_table(simple_tables(text), ["Instruction", "Code", "Data register"], path)
    instructions = {row[0]: {"code": row[1], "register": row[2]} for row in rows}
    capture = re.search(r"instruction register has \w+ bits and captures ([01]+)", text)
    if not capture:
        raise Mismatch(f"{path}: no instruction capture value")
    for name in ("EXTEST", "IDCODE", "SAMPLE", "BYPASS"):
        if name not in instructions:
            raise Mismatch(f"{path}: no {name} in the instruction table")

    # one sentence per part and revision: "IDCODE 0x14E53001 is version 1, ..."
    sentences = [(int(value, 16), int(version)) for value, version
                 in re.findall(r"IDCODE\s+0x([0-9A-Fa-f]{8})\s+is\s+version\s+(\d+)", text)]
    found = [value for value, version in sentences if version == revision and (value >> 12) & 0xFFFF == part]
    if len(found) != 1:
        raise Mismatch(f"{path}: {len(found)} IDCODE sentences of version {revision} and part number "
                       f"0x{part:04X}, one expected")
    idcode = found[0]
    if idcode >> 28 != revision:
        raise Mismatch(f"{path}: IDCODE 0x{idcode:08X} is given as version {revision}, its bits [31:28] "
                       f"are {idcode >> 28}")
    return instructions, capture.group(1), idcode


def read_tck_limit(path):
    found = re.search(r"TCK\s+of\s+at\s+most\s+(\d+(?:\.\d+)?) MHz", open(path).read())
    if not found:
        raise Mismatch(f"{path}: no highest TCK frequency")
    return float(found.group(1))


def read_pads(path):
    rows = find_table(simple_tables(open(path).read()), ["No.", "Side", "Pos.", "Pad", "Cell"], path)
    pads = [(int(row[0]), row[3]) for row in rows]
    if [number for number, _ in pads] != list(range(1, len(pads) + 1)):
        raise Mismatch(f"{path}: the pad table is not numbered 1 to {len(pads)}")
    return pads


def read_ports(path):
    text = open(path).read()
    header = re.search(r"module\s+" + ENTITY + r"\s*#?\s*\(.*?\)\s*\((.*?)\);", text, re.S)
    if not header:
        raise Mismatch(f"{path}: no port list of {ENTITY}")
    ports = []
    for line in header.group(1).splitlines():
        found = re.match(r"\s*(input|output|inout)\s+wire\s*(\[(\d+):(\d+)\])?\s*(\w+)", line)
        if found:
            width = int(found.group(3)) - int(found.group(4)) + 1 if found.group(2) else None
            ports.append({"name": found.group(5), "dir": {"input": "in", "output": "out", "inout": "inout"}
                          [found.group(1)], "width": width})
        elif line.strip():
            raise Mismatch(f"{path}: port line not read: {line.strip()}")
    return ports


def check_rtl_cells(cells, top_path, bsr_path):
    """The RTL top's boundary cells in chain order, against the table."""
    bsr = open(bsr_path).read()
    length = re.search(r"parameter\s+int\s+CELLS\s*=\s*(\d+)", bsr)
    mask = re.search(r"DRIVE_MASK\s*=\s*(\d+)'h([0-9A-Fa-f_]+)", bsr)
    if not length or not mask:
        raise Mismatch(f"{bsr_path}: no CELLS or DRIVE_MASK")
    if int(length.group(1)) != len(cells) or int(mask.group(1)) != len(cells):
        raise Mismatch(f"{bsr_path}: {length.group(1)} cells, the table has {len(cells)}")
    mask = int(mask.group(2).replace("_", ""), 16)
    top = open(top_path).read()
    sense = {int(index): name + (f"[{bit}]" if bit else "")
             for index, name, bit in re.findall(r"assign bsr_sense\[(\d+)\] = (\w+?)_in(?:\[(\d+)\])?;", top)}
    drive = {}
    for name, bit, index in re.findall(r"assign (\w+?)(?:_drive(?:\[(\d+)\])?|_enable) = bsr_drive\[(\d+)\];", top):
        drive[int(index)] = (name + "[7:0]", "control") if not bit and name.endswith("_dq") else \
            (name + (f"[{bit}]" if bit else ""), "output")
    drivers = bin(mask).count("1")
    if sorted(sense) != list(range(len(cells) - drivers)) or sorted(drive) != list(range(drivers)):
        raise Mismatch(f"{top_path}: the boundary cells' assignments do not cover the register")
    below = 0
    for cell in cells:
        if mask >> cell["bit"] & 1:
            pad, kind = drive[below]
            below += 1
        else:
            pad, kind = sense[cell["bit"] - below], ("observe", "input")
        if pad != cell["pad"] or cell["kind"] not in (kind if isinstance(kind, tuple) else (kind,)):
            raise Mismatch(f"{top_path}: bit {cell['bit']} is {pad} in the RTL, {cell['pad']} "
                           f"({cell['kind']}) in the table")


def check_tap(tap_path, instructions, capture, idcode):
    tap = open(tap_path).read()
    codes = dict(re.findall(r"localparam logic \[\d+:0\] I_(\w+) = \d+'b([01]+);", tap))
    if sorted(codes) != sorted(name for name in instructions if name != "BYPASS"):
        raise Mismatch(f"{tap_path}: instructions {', '.join(sorted(codes))} differ from the interface's")
    for name, code in codes.items():
        if instructions[name]["code"] != code:
            raise Mismatch(f"{tap_path}: {name} is {code}, the interface has {instructions[name]['code']}")
    value = re.search(r"IDCODE_VALUE = 32'h([0-9A-Fa-f_]+);", tap)
    if not value or int(value.group(1).replace("_", ""), 16) != idcode:
        raise Mismatch(f"{tap_path}: IDCODE differs from the interface's {idcode:08X}")
    captured = re.search(r"state == CAPTURE_IR\) begin\s+ir_shift <= \d+'b([01]+);", tap)
    if not captured or captured.group(1) != capture:
        raise Mismatch(f"{tap_path}: the instruction register does not capture {capture}")


def check_pads(cells, pads, ports):
    bits = {}
    for port in ports:
        if port["width"]:
            for index in range(port["width"]):
                bits[f"{port['name']}[{index}]"] = port
        else:
            bits[port["name"]] = port
    signal = [(number, name) for number, name in pads if name not in SUPPLIES]
    if sorted(name for _, name in signal) != sorted(bits):
        raise Mismatch("the specification's pads and the RTL top's ports differ: "
                       + ", ".join(sorted(set(bits) ^ set(name for _, name in signal))))
    number_of = {name: number for number, name in signal}
    scanned = {cell["pad"] for cell in cells if cell["kind"] != "control"}
    missing = sorted(set(number_of) - scanned - set(TAP_PADS))
    if missing or scanned & set(TAP_PADS):
        raise Mismatch("pads without a boundary cell: " + ", ".join(missing or sorted(scanned & set(TAP_PADS))))
    last = 0
    for cell in cells:
        pad = cell["pad"] if cell["kind"] != "control" else base(cell["pad"]) + "[0]"
        if number_of[pad] < last:
            raise Mismatch(f"bit {cell['bit']} ({cell['pad']}, pad {number_of[pad]}) is out of the pad order")
        last = number_of[pad]
    return number_of


def read_bsdl_idcode(text):
    found = re.search(r"attribute\s+IDCODE_REGISTER\s+of\s+\w+\s*:\s*entity\s+is(.*?);", text, re.S | re.I)
    if not found:
        return None
    bits = "".join(re.findall(r'"([01]+)"', re.sub(r"--[^\n]*", "", found.group(1))))
    return int(bits, 2) if len(bits) == 32 else None


def port_reference(pad):
    found = re.match(r"(\w+)\[(\d+)\]$", pad)
    return f"{found.group(1)}({found.group(2)})" if found else pad


def quoted(items, indent="    "):
    lines = [f'{indent}"{item}' + (',"' if k + 1 < len(items) else '"') for k, item in enumerate(items)]
    return " &\n".join(lines) + ";"


def write_bsdl(cells, pads, ports, number_of, instructions, capture, idcode, tck_mhz, sources, revision, title,
               target):
    supplies = {name: [number for number, pad in pads if pad == name] for name in SUPPLIES}
    width = max(len(port["name"]) for port in ports)
    declarations = []
    for port in ports:
        kind = f"bit_vector({port['width'] - 1} downto 0)" if port["width"] else "bit"
        declarations.append(f"    {port['name']:<{width}} : {port['dir']:<7} {kind}")
    for name, numbers in supplies.items():
        declarations.append(f"    {name:<{width}} : {'linkage':<7} bit_vector(1 to {len(numbers)})")

    pin_map = []
    for port in ports:
        if port["width"]:
            numbers = ", ".join(str(number_of[f"{port['name']}[{index}]"])
                                for index in range(port["width"] - 1, -1, -1))
            pin_map.append(f"{port['name']} : ({numbers})")
        else:
            pin_map.append(f"{port['name']} : {number_of[port['name']]}")
    for name, numbers in supplies.items():
        pin_map.append(f"{name} : ({', '.join(str(number) for number in numbers)})")

    length = len(instructions["IDCODE"]["code"])
    used = {entry["code"] for name, entry in instructions.items() if name != "BYPASS"}
    bypass = [instructions["BYPASS"]["code"]] + [format(code, f"0{length}b") for code in range(2 ** length)
                                                 if format(code, f"0{length}b") not in used
                                                 and format(code, f"0{length}b") != instructions["BYPASS"]["code"]]
    opcodes = []
    access = []
    for name, entry in instructions.items():
        if name == "BYPASS":
            continue
        opcodes.append(f"{name} ({entry['code']})")
        if name == "SAMPLE":
            opcodes.append(f"PRELOAD ({entry['code']})")
        if name not in ("EXTEST", "SAMPLE", "IDCODE"):
            register = re.match(r"(\w+), (\d+)", entry["register"])
            access.append(f"{name}_STATUS[{register.group(2)}] ({name})")
    opcodes.append(f"BYPASS ({', '.join(bypass)})")

    boundary = []
    for cell in cells:
        if cell["kind"] == "control":
            boundary.append(f"{cell['bit']} (BC_1, *, control, 0)")
        elif cell["kind"] == "output" and cell["control"] is not None:
            boundary.append(f"{cell['bit']} (BC_1, {port_reference(cell['pad'])}, output3, X, {cell['control']}, 0, Z)")
        elif cell["kind"] == "output":
            boundary.append(f"{cell['bit']} (BC_1, {port_reference(cell['pad'])}, output2, X)")
        else:
            function = "clock" if cell["kind"] == "observe" else "input"
            boundary.append(f"{cell['bit']} (BC_4, {port_reference(cell['pad'])}, {function}, X)")

    idcode_bits = format(idcode, "032b")
    tap = {attribute: name for name, attribute in TAP_PADS.items()}
    text = f"""-- BSDL of {ENTITY}, {title} (IEEE 1149.1-2001), generated by scripts/bsdl.py with make {target}.
-- Cells: {sources['table']}, checked against {sources['interface']} and {sources['rtl']}/{ENTITY}.sv.
-- Instructions and IDCODE version {revision}: {sources['interface']} and {sources['rtl']}/nsq_tap.sv.
-- Pads: {sources['spec']}.
-- Highest TCK: {sources['integration']}. Edit those, not this file.

entity {ENTITY} is

  generic (PHYSICAL_PIN_MAP : string := "{PIN_MAP_NAME}");

  port (
{(';' + chr(10)).join(declarations)}
  );

  use STD_1149_1_2001.all;

  attribute COMPONENT_CONFORMANCE of {ENTITY} : entity is "STD_1149_1_2001";

  attribute PIN_MAP of {ENTITY} : entity is PHYSICAL_PIN_MAP;

  -- pad numbers of the specification's pad order, clockwise from the south-west corner
  constant {PIN_MAP_NAME} : PIN_MAP_STRING :=
{quoted(pin_map)}

  attribute TAP_SCAN_IN of {tap['TAP_SCAN_IN']} : signal is true;
  attribute TAP_SCAN_MODE of {tap['TAP_SCAN_MODE']} : signal is true;
  attribute TAP_SCAN_OUT of {tap['TAP_SCAN_OUT']} : signal is true;
  attribute TAP_SCAN_RESET of {tap['TAP_SCAN_RESET']} : signal is true;
  -- TDO meets the rising edge of TCK at the slow corner up to this frequency
  attribute TAP_SCAN_CLOCK of {tap['TAP_SCAN_CLOCK']} : signal is ({tck_mhz:.1f}e6, BOTH);

  -- test_mode high turns DQ[3:0] into scan inputs and DQ[7:4] into scan outputs
  attribute COMPLIANCE_PATTERNS of {ENTITY} : entity is "(test_mode) (0)";

  attribute INSTRUCTION_LENGTH of {ENTITY} : entity is {length};

  attribute INSTRUCTION_OPCODE of {ENTITY} : entity is
{quoted(opcodes)}

  attribute INSTRUCTION_CAPTURE of {ENTITY} : entity is "{capture}";

  attribute IDCODE_REGISTER of {ENTITY} : entity is
    "{idcode_bits[0:4]}" &              -- version
    "{idcode_bits[4:20]}" &  -- part number
    "{idcode_bits[20:31]}" &       -- manufacturer
    "{idcode_bits[31]}";

  attribute REGISTER_ACCESS of {ENTITY} : entity is
{quoted(access)}

  attribute BOUNDARY_LENGTH of {ENTITY} : entity is {len(cells)};

  -- bit 0 is nearest TDO; input cells capture only, so the core always sees its pads
  attribute BOUNDARY_REGISTER of {ENTITY} : entity is
{quoted(boundary)}

  attribute DESIGN_WARNING of {ENTITY} : entity is
    "The TAP has no power-on reset: hold trst_n low until the tester drives it. " &
    "Under EXTEST the core keeps running with its data inputs held low: apply rst_n " &
    "before functional use. MBIST overwrites the microcode SRAMs of both channels.";

end {ENTITY};
"""
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--table", default="tb/nsq_boundary.txt")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--spec", default="doc/spec.rst")
    parser.add_argument("--integration", default="doc/integration.rst")
    parser.add_argument("--revision", type=int, required=True, help="the IDCODE version of the chip")
    parser.add_argument("--part", default="4E53", help="the IDCODE part number, in hexadecimal")
    parser.add_argument("--name", help="the part as the description's first line names it "
                        "(default: release 1.0 or revision N)")
    parser.add_argument("--target", default="bsdl", help="the make target that writes the description")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--named-rtl", help="the RTL folder that the description names, when another part's "
                        "RTL with the same boundary register and TAP is checked against it (default: --rtl)")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--output", help="write the BSDL here")
    parser.add_argument("--check", help="compare the BSDL with this file")
    arguments = parser.parse_args()

    sources = {"table": arguments.table, "interface": arguments.interface, "spec": arguments.spec,
               "integration": arguments.integration, "rtl": arguments.named_rtl or arguments.rtl}
    try:
        cells = read_table(arguments.table)
        check_doc_cells(cells, arguments.interface)
        check_rtl_cells(cells, f"{arguments.rtl}/nandseq.sv", f"{arguments.rtl}/nsq_bsr.sv")
        instructions, capture, idcode = read_instructions(arguments.interface, arguments.revision,
                                                          int(arguments.part, 16))
        check_tap(f"{arguments.rtl}/nsq_tap.sv", instructions, capture, idcode)
        boundary = re.match(r"boundary, (\d+)", instructions["EXTEST"]["register"])
        if not boundary or int(boundary.group(1)) != len(cells):
            raise Mismatch(f"{arguments.interface}: EXTEST's register is '{instructions['EXTEST']['register']}', "
                           f"the table has {len(cells)} cells")
        pads = read_pads(arguments.spec)
        ports = read_ports(f"{arguments.rtl}/nandseq.sv")
        number_of = check_pads(cells, pads, ports)
        clocks = {clock["port"] for clock in json.load(open(arguments.design))["clocks"]}
        for cell in cells:
            if cell["kind"] == "observe" and cell["pad"] not in clocks:
                raise Mismatch(f"table: observe-only cell {cell['bit']} on {cell['pad']}, which is no clock")
        title = arguments.name or ("release 1.0" if arguments.revision == 1 else f"revision {arguments.revision}")
        text = write_bsdl(cells, pads, ports, number_of, instructions, capture, idcode,
                          read_tck_limit(arguments.integration), sources, arguments.revision, title, arguments.target)
    except (Mismatch, OSError) as error:
        print(f"FAIL bsdl: {error}")
        return 1

    if arguments.check:
        try:
            committed = open(arguments.check).read()
        except OSError as error:
            print(f"FAIL bsdl: {error}")
            return 1
        if committed != text:
            given = read_bsdl_idcode(committed)
            if given != idcode:
                shown = "none" if given is None else f"0x{given:08X}"
                print(f"FAIL bsdl: {arguments.check} gives IDCODE {shown}, revision {arguments.revision} "
                      f"has 0x{idcode:08X}")
            else:
                line = next(number for number, (old, new) in enumerate(
                    zip(committed.splitlines() + [""], text.splitlines() + [""]), 1) if old != new)
                print(f"FAIL bsdl: {arguments.check} differs from the BSDL written from {arguments.table} "
                      f"at line {line}")
            return 1
    if arguments.output:
        with open(arguments.output, "w") as output:
            output.write(text)
    elif not arguments.check:
        sys.stdout.write(text)
    print(f"PASS bsdl: revision {arguments.revision}, IDCODE 0x{idcode:08X}, {len(cells)} cells agree with "
          f"{arguments.interface}, {arguments.spec} and the RTL top in {arguments.rtl}",
          file=sys.stderr if not arguments.output and not arguments.check else sys.stdout)
    return 0


if __name__ == "__main__":
    sys.exit(main())
