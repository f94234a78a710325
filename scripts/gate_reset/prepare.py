#!/usr/bin/env python3
"""Reduced SDF, reordered netlist and probe list for the bus reset sweep."""

import argparse
import re
import sys

INSTANCE_START = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}

# request half and acknowledge flops, found by the register names that synthesis keeps
PROBES = [
    ("probe_request_toggle", 1, r"u_axil_slave/bus_request_toggle\$\w+"),
    ("probe_request_write", 1, r"u_axil_slave/bus_request_write\$\w+"),
    ("probe_request_address", 10, r"u_axil_slave/bus_request_address\[(\d+)\]\$\w+"),
    ("probe_request_data", 32, r"u_axil_slave/bus_request_data\[(\d+)\]\$\w+"),
    ("probe_request_strobe", 4, r"u_axil_slave/bus_request_strobe\[(\d+)\]\$\w+"),
    ("probe_acknowledge", 1, r"u_regs/bus_acknowledge_toggle\$\w+"),
]
PROBE_CLOCK = ("probe_request_clock", r"u_axil_slave/bus_request_write\$\w+")


def fail(message):
    print(f"prepare: FAIL, {message}")
    sys.exit(1)


def sdf_instance(path):
    """Instance part of an SDF pin path, unescaped, or '' for a port of the top."""
    split = -1
    index = 0
    while index < len(path):
        if path[index] == "\\":
            index += 2
            continue
        if path[index] == "/":
            split = index
        index += 1
    if split < 0:
        return ""
    return re.sub(r"\\(.)", r"\1", path[:split])


def sdf_cells(lines):
    """Header lines and CELL blocks of an SDF file as OpenSTA writes it, one CELL from a line
    " (CELL" to the next line " )"."""
    header = []
    blocks = []
    current = None
    for line in lines:
        if current is None:
            if line == " (CELL":
                current = [line]
            elif blocks:
                if line not in (")", ""):
                    fail(f"unexpected line between cells in the SDF: {line}")
            else:
                header.append(line)
            continue
        current.append(line)
        if line == " )":
            blocks.append(current)
            current = None
    if current is not None:
        fail("unterminated CELL in the SDF")
    return header, blocks


IOPATH = re.compile(r"^(\s*)\(IOPATH\s+(\((?:posedge|negedge) \S+\)|\S+)\s+(\S+)\s+(.*?)\)+\s*$")


def delay_values(text):
    return [[float(value) if value else None for value in triple.split(":")]
            for triple in re.findall(r"\(([^()]*)", text)]


def unconditional(block):
    """The cell's block with every COND entry dropped where an IOPATH without condition covers
    the same ports, and made unconditional, with the largest of its delays, where none does.
    Icarus cannot parse every condition that OpenSTA writes, and it ignores conditions anyway."""
    plain = set()
    for line in block:
        match = IOPATH.match(line)
        if match:
            plain.add((match.group(2), match.group(3)))

    merged = {}
    order = []
    output = []
    index = 0
    while index < len(block):
        line = block[index]
        if line.strip().startswith("(COND"):
            match = IOPATH.match(block[index + 1]) if index + 1 < len(block) else None
            if match is None:
                fail(f"COND without IOPATH in the SDF: {line.strip()}")
            key = (match.group(2), match.group(3))
            if key not in plain:
                values = delay_values(match.group(4))
                if key in merged:
                    values = [[max(a, b) if a is not None and b is not None else a if b is None else b
                               for a, b in zip(old, new)] for old, new in zip(merged[key][1], values)]
                else:
                    order.append(key)
                merged[key] = (match.group(1), values)
            index += 2
            continue
        output.append(line)
        index += 1

    if order:
        # the merged entries go at the end of the ABSOLUTE list, before its closing parenthesis
        closing = next(position for position, line in enumerate(output) if line.strip() == "(ABSOLUTE")
        depth_end = closing + 1
        while not output[depth_end].strip() == ")":
            depth_end += 1
        entries = []
        for key in order:
            indent, values = merged[key]
            text = " ".join("(" + ":".join("" if value is None else f"{value:.4f}" for value in triple) + ")"
                            for triple in values)
            entries.append(f"{indent}(IOPATH {key[0]} {key[1]} {text})")
        output[depth_end:depth_end] = entries
    return output


def without_timing_checks(block):
    """Icarus ignores timing checks and warns about each, so they are left out."""
    output = []
    skipping = False
    for line in block:
        if line == "  (TIMINGCHECK":
            skipping = True
        elif skipping and line == "  )":
            skipping = False
        elif not skipping:
            output.append(line)
    return output


def reduce_sdf(source, target, annotated):
    """Writes the CELL entries of the annotated cells and returns the interconnect delays to
    their input pins as (instance, pin, rise, fall)."""
    with open(source) as stream:
        lines = stream.read().split("\n")
    header, blocks = sdf_cells(lines)
    if not blocks:
        fail(f"no CELL in {source}")

    # Icarus cannot choose a typical value from the min::max operating conditions.
    output = [line for line in header if not re.match(r"\s*\((VOLTAGE|PROCESS|TEMPERATURE)\b", line)]
    cells = 0
    wires = []
    for block in blocks:
        match = None
        for line in block[:4]:
            match = re.match(r"\s*\(INSTANCE\s*(.*)\)\s*$", line)
            if match:
                break
        if match is None:
            fail("CELL without INSTANCE in the SDF")
        instance = re.sub(r"\\(.)", r"\1", match.group(1).strip())
        if instance == "":
            for line in block:
                fields = line.split()
                if len(fields) >= 5 and fields[0] == "(INTERCONNECT":
                    load = sdf_instance(fields[2])
                    if load in annotated:
                        pin = fields[2][fields[2].rindex("/") + 1:]
                        values = delay_values(" ".join(fields[3:]))
                        rise = values[0][1]
                        fall = values[1][1] if len(values) > 1 else rise
                        if rise is None or fall is None:
                            fail(f"interconnect without a typical delay: {line.strip()}")
                        wires.append((load, pin, rise, fall))
        elif instance in annotated:
            output.extend(without_timing_checks(unconditional(block)))
            cells += 1
    output.append(")")

    with open(target, "w") as stream:
        stream.write("\n".join(output) + "\n")
    return cells, wires


def read_netlist(source):
    with open(source) as stream:
        lines = stream.read().split("\n")
    head = []
    statements = []
    tail = []
    current = None
    for line in lines:
        if current is not None:
            current.append(line)
            if line.rstrip().endswith(");"):
                statements.append(current)
                current = None
            continue
        match = INSTANCE_START.match(line)
        if match and match.group(1) not in KEYWORDS:
            current = [line]
            if line.rstrip().endswith(");"):
                statements.append(current)
                current = None
            continue
        (tail if statements else head).append(line)
    if current is not None:
        fail(f"unterminated instance in {source}")
    return head, statements, tail


def statement_name(statement):
    name = INSTANCE_START.match(statement[0]).group(2)
    return name[1:] if name.startswith("\\") else name


def statement_master(statement):
    return INSTANCE_START.match(statement[0]).group(1)


def write_probes(target, names, masters):
    lines = []
    for signal, width, pattern in PROBES:
        found = {}
        for name, master in zip(names, masters):
            match = re.fullmatch(pattern, name)
            if not re.match(r"sg13g2_s?df", master):
                continue
            if match:
                bit = int(match.group(1)) if match.groups() else 0
                if bit in found:
                    fail(f"two flops for {signal}[{bit}]: {found[bit]} and {name}")
                found[bit] = name
        if sorted(found) != list(range(width)):
            fail(f"{signal} needs {width} flops, found {len(found)}")
        for bit in range(width):
            index = f"[{bit}]" if width > 1 else ""
            lines.append(f"  assign {signal}{index} = dut.\\{found[bit]} .Q;")
    signal, pattern = PROBE_CLOCK
    name = [name for name, master in zip(names, masters) if re.fullmatch(pattern, name) and re.match(r"sg13g2_s?df", master)]
    lines.append(f"  assign {signal} = dut.\\{name[0]} .CLK;")
    with open(target, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--annotated", required=True)
    parser.add_argument("--sdf", nargs="+", required=True, help="SDF pairs, source then target")
    parser.add_argument("--netlist-output", required=True)
    parser.add_argument("--probes", required=True)
    arguments = parser.parse_args()

    with open(arguments.annotated) as stream:
        annotated = {re.sub(r"\\(.)", r"\1", line.strip()) for line in stream if line.strip()}
    if not annotated:
        fail("empty list of annotated cells")

    head, statements, tail = read_netlist(arguments.netlist)
    names = [statement_name(statement) for statement in statements]
    missing = annotated - set(names)
    if missing:
        fail(f"{len(missing)} annotated cells are not in the netlist, {sorted(missing)[0]} first")
    write_probes(arguments.probes, names, [statement_master(statement) for statement in statements])

    if len(arguments.sdf) % 2:
        fail("--sdf takes source and target pairs")
    corner_wires = []
    for source, target in zip(arguments.sdf[0::2], arguments.sdf[1::2]):
        cells, wires = reduce_sdf(source, target, annotated)
        if cells < len(annotated) * 0.9:
            fail(f"{target} has {cells} of {len(annotated)} annotated cells")
        print(f"prepare: {target} with {cells} cells and {len(wires)} interconnects")
        corner_wires.append(wires)

    # Interconnect delays
    # Icarus looks up both ends of an SDF INTERCONNECT by name in the whole design, which takes
    # minutes for a few thousand. Each one becomes a delayed copy of the net at the input pin
    # instead, with the delay of each corner selected by a macro.
    pins = {}
    for corner, wires in enumerate(corner_wires):
        for instance, pin, rise, fall in wires:
            pins.setdefault((instance, pin), [None] * len(corner_wires))[corner] = (rise, fall)
    by_instance = {}
    for (instance, pin), delays in pins.items():
        by_instance.setdefault(instance, []).append((pin, delays))

    declarations = []
    connected = 0
    for index, (statement, name) in enumerate(zip(statements, names)):
        if name not in by_instance:
            continue
        text = "\n".join(statement)
        for pin, delays in by_instance[name]:
            pattern = re.compile(r"\." + re.escape(pin) + r"\(([^()]*)\)")
            found = pattern.findall(text)
            if len(found) != 1:
                fail(f"pin {pin} of {name} found {len(found)} times in the netlist")
            net = found[0].strip()
            if not net:
                continue
            if net.startswith("\\"):
                net += " "
            connected += 1
            wire = f"interconnect_{connected}"
            text = pattern.sub(f".{pin}({wire})", text)
            declarations.append(f" wire {wire};")
            for corner, delay in enumerate(delays):
                rise, fall = delay if delay is not None else (0.0, 0.0)
                keyword = "`ifdef" if corner == 0 else "`elsif"
                declarations.append(f"{keyword} GATE_RESET_CORNER_{corner}")
                declarations.append(f" assign #({rise:.4f}, {fall:.4f}) {wire} = {net};")
            declarations.append("`else")
            declarations.append(f" assign {wire} = {net};")
            declarations.append("`endif")
        statements[index] = text.split("\n")
    print(f"prepare: {connected} input pins with an interconnect delay")

    # The annotated cells go first, so that the SDF search meets them early.
    first = [statement for statement, name in zip(statements, names) if name in annotated]
    rest = [statement for statement, name in zip(statements, names) if name not in annotated]
    with open(arguments.netlist_output, "w") as stream:
        stream.write("\n".join(["`timescale 1ns/1ps"] + head + declarations
                               + [line for statement in first + rest for line in statement] + tail))
    print(f"prepare: {len(statements)} instances, {len(first)} annotated")


if __name__ == "__main__":
    main()
