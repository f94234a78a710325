#!/usr/bin/env python3
# Consistency of the hand-off views with one another and with the block's own timing

import argparse
import glob
import os
import re
import sys

top_name = "trancoso_tmu"
signal_layers = {"Metal2", "Metal3", "Metal4", "Metal5"}
obstruction_layers = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
supply_pins = {"VDD": "POWER", "VSS": "GROUND"}

# pin sides of the floorplan, first match wins
pin_sides = [("s_pix_", "west"), ("m_pix_", "east"), ("m_rec_", "east"), ("", "south")]

results = []


def result(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")


def finish():
    failed = results.count(False)
    print(f"{len(results) - failed} passed, {failed} failed")
    sys.exit(1 if failed or not results else 0)


def listed(names, count=5):
    names = sorted(names)
    more = f" and {len(names) - count} more" if len(names) > count else ""
    return ", ".join(names[:count]) + more


# Verilog ports, bit by bit
def verilog_ports(path):
    ports = {}
    buses = []
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;")
    with open(path) as stream:
        for line in stream:
            match = declaration.match(line)
            if not match:
                continue
            direction, msb, lsb, name = match.groups()
            if msb is None:
                ports[name] = direction
                buses.append((name, direction, None, None))
                continue
            msb, lsb = int(msb), int(lsb)
            for bit in range(min(msb, lsb), max(msb, lsb) + 1):
                ports[f"{name}[{bit}]"] = direction
            buses.append((name, direction, msb, lsb))
    return ports, buses


# LEF macro: size, pins with direction, use and rectangles, obstruction layers
def lef_macro(path):
    macro = {"size": None, "pins": {}, "obstructions": set(), "layers": set()}
    pin = None
    in_obstruction = False
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "rects": []}
                macro["pins"][words[1]] = pin
            elif words[0] == "OBS":
                in_obstruction = True
            elif words[0] == "END" and len(words) == 1 and in_obstruction and line.startswith("  END"):
                in_obstruction = False
            elif words[0] == "END" and pin is not None and len(words) == 2 and words[1] in macro["pins"]:
                pin = None
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
                macro["layers"].add(layer)
                if in_obstruction:
                    macro["obstructions"].add(layer)
            elif words[0] == "RECT" and pin is not None:
                pin["rects"].append((layer, *map(float, words[1:5])))
    return macro


# Liberty pins and supply pins of the one cell
def liberty_pins(path):
    pins = {}
    supplies = {}
    current = None
    with open(path) as stream:
        for line in stream:
            match = re.match(r'\s*(pg_pin|pin)\s*\(\s*"?([^")]+)"?\s*\)', line)
            if match:
                kind, name = match.groups()
                current = (kind, name)
                continue
            match = re.match(r"\s*(direction|pg_type)\s*:\s*(\w+)\s*;", line)
            if match and current:
                kind, name = current
                if kind == "pin" and match.group(1) == "direction":
                    pins[name] = match.group(2)
                elif kind == "pg_pin" and match.group(1) == "pg_type":
                    supplies[name] = match.group(2)
                current = None
    return pins, supplies


def check_static(args):
    views = args.views
    lef_file = args.lef or os.path.join(views, f"{top_name}.lef")
    netlist_file = os.path.join(views, f"{top_name}.v")
    supply_netlist_file = os.path.join(views, f"{top_name}_pg.v")
    liberty_files = sorted(glob.glob(os.path.join(views, f"{top_name}_*_*.lib")))
    for path in [lef_file, netlist_file, supply_netlist_file, os.path.join(views, f"{top_name}.gds")]:
        if not os.path.isfile(path):
            result(False, "inputs", f"no {path}")
            finish()
    expected_libraries = {f"{top_name}_{mode}_{corner}{kind}.lib" for mode in args.modes for corner in args.lib_corners
                          for kind in ("", "_min")}
    missing = expected_libraries - {os.path.basename(path) for path in liberty_files}
    result(not missing, "liberty_files", f"{len(liberty_files)} models" + (f", missing {listed(missing)}" if missing else ""))

    # netlists
    ports, buses = verilog_ports(netlist_file)
    supply_ports, _ = verilog_ports(supply_netlist_file)
    result(bool(ports), "netlist_ports", f"{len(ports)} port bits in {os.path.basename(netlist_file)}")
    extra = {name: direction for name, direction in supply_ports.items() if name not in ports}
    lost = set(ports) - set(supply_ports)
    result(set(extra) == set(supply_pins) and all(direction == "inout" for direction in extra.values()) and not lost,
           "supply_netlist", f"{os.path.basename(supply_netlist_file)} adds {listed(extra)} to the ports"
           + (f" and lacks {listed(lost)}" if lost else ""))

    # LEF pins against the netlist
    macro = lef_macro(lef_file)
    lef_signals = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    lef_supplies = {name: pin["use"] for name, pin in macro["pins"].items() if pin["use"] in ("POWER", "GROUND")}
    missing = set(ports) - set(lef_signals)
    unknown = set(lef_signals) - set(ports)
    result(not missing and not unknown, "lef_pins",
           f"{len(lef_signals)} signal pins in the LEF, {len(ports)} ports in the netlist"
           + (f"; not in the LEF: {listed(missing)}" if missing else "")
           + (f"; not in the netlist: {listed(unknown)}" if unknown else ""))
    lef_direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}
    wrong = [name for name in set(ports) & set(lef_signals) if lef_signals[name]["direction"] != lef_direction[ports[name]]]
    result(not wrong, "lef_directions", f"{len(wrong)} pins differ from the netlist" + (f": {listed(wrong)}" if wrong else ""))
    result(lef_supplies == supply_pins, "lef_supply_pins", f"{listed(f'{name} {use}' for name, use in lef_supplies.items())}")

    # LEF geometry
    if not macro["size"]:
        result(False, "lef_size", "no SIZE")
        finish()
    width, height = macro["size"]
    off_edge = []
    wrong_side = []
    wrong_layer = []
    for name, pin in lef_signals.items():
        if len(pin["rects"]) != 1:
            off_edge.append(f"{name} ({len(pin['rects'])} shapes)")
            continue
        layer, x0, y0, x1, y1 = pin["rects"][0]
        if layer not in signal_layers:
            wrong_layer.append(f"{name} on {layer}")
        sides = {side for side, touches in
                 (("west", x0 <= 0), ("east", x1 >= width), ("south", y0 <= 0), ("north", y1 >= height)) if touches}
        if not sides:
            off_edge.append(name)
            continue
        side = next(side for prefix, side in pin_sides if name.startswith(prefix))
        if side not in sides:
            wrong_side.append(f"{name} on {'/'.join(sorted(sides))}")
    result(not off_edge, "lef_pin_edges", f"{len(lef_signals) - len(off_edge)} signal pins on the outline, one shape each"
           + (f"; not: {listed(off_edge)}" if off_edge else ""))
    result(not wrong_side, "lef_pin_sides", "pixels west, results east, the rest south"
           + (f"; wrong: {listed(wrong_side)}" if wrong_side else ""))
    result(not wrong_layer, "lef_pin_layers", "signal pins on Metal2 to Metal5" + (f"; not: {listed(wrong_layer)}" if wrong_layer else ""))
    stripes = {}
    for name in supply_pins:
        rects = macro["pins"].get(name, {"rects": []})["rects"]
        layers = {rect[0] for rect in rects}
        stripes[name] = [rect for rect in rects if rect[2] <= 0 and rect[4] >= height]
        result(layers == {"TopMetal1"} and len(stripes[name]) > 0, f"lef_{name.lower()}_stripes",
               f"{len(stripes[name])} full-height stripes, shapes on {listed(layers) or 'no layer'}")
    result(macro["obstructions"] == obstruction_layers, "lef_obstructions",
           f"on {listed(macro['obstructions'], 10)}, Metal1 to Metal5 wanted")
    result("TopMetal2" not in macro["layers"] and "TopVia2" not in macro["layers"], "lef_top_metal2",
           "nothing on TopMetal2" if "TopMetal2" not in macro["layers"] else "shapes on TopMetal2")

    # Liberty pins against the netlist
    for path in liberty_files:
        pins, supplies = liberty_pins(path)
        missing = set(ports) - set(pins)
        unknown = set(pins) - set(ports)
        wrong = [name for name in set(pins) & set(ports) if pins[name] != ports[name]]
        wanted_supplies = {"VDD": "primary_power", "VSS": "primary_ground"}
        result(not missing and not unknown and not wrong and supplies == wanted_supplies, f"liberty_pins {os.path.basename(path)}",
               f"{len(pins)} pins, supplies {listed(supplies)}"
               + (f"; not in the model: {listed(missing)}" if missing else "")
               + (f"; not in the netlist: {listed(unknown)}" if unknown else "")
               + (f"; direction differs: {listed(wrong)}" if wrong else ""))

    # SDC
    for mode in args.sdcs or args.modes:
        path = os.path.join(views, f"{top_name}_{mode}.sdc")
        if not os.path.isfile(path):
            result(False, f"sdc {mode}", f"no {path}")
            continue
        with open(path) as stream:
            commands = [line for line in stream if line.strip() and not line.lstrip().startswith("#")]
        sourced = [line.strip() for line in commands if re.match(r"\s*(source|read_sdc|include)\b", line) or "/opt/" in line]
        clocks = [line for line in commands if line.startswith(("create_clock", "create_generated_clock"))]
        delays = [line for line in commands if line.startswith(("set_input_delay", "set_output_delay"))]
        result(not sourced and clocks and delays, f"sdc {mode}",
               f"{len(clocks)} clocks, {len(delays)} port delays, sources nothing"
               if not sourced else f"reads other files: {sourced[0]}")

    # SPEF
    for corner in args.spef_corners:
        path = os.path.join(views, f"{top_name}_{corner}.spef")
        nets = 0
        design = None
        if os.path.isfile(path):
            with open(path) as stream:
                for line in stream:
                    if line.startswith("*DESIGN "):
                        design = line.split()[1].strip('"')
                    elif line.startswith("*D_NET"):
                        nets += 1
        result(design == top_name and nets > 0, f"spef {corner}", f"design {design}, {nets} nets")

    # GDS
    check_gds(os.path.join(views, f"{top_name}.gds"), width, height, stripes)

    # wrapper for the timing models, the chip's view of one copy
    if args.wrapper:
        with open(args.wrapper, "w") as stream:
            names = [name for name, _, _, _ in buses]
            stream.write(f"module {top_name}_chip ({', '.join(names)});\n")
            for name, direction, msb, lsb in buses:
                width_text = f"[{msb}:{lsb}] " if msb is not None else ""
                stream.write(f"  {direction} {width_text}{name};\n")
            connections = ",\n    ".join(f".{name}({name})" for name in names)
            stream.write(f"  {top_name} u_block (\n    {connections}\n  );\nendmodule\n")


def check_gds(path, width, height, stripes):
    import klayout.db as db

    layer_map = f"{os.environ.get('PDK_ROOT') or '/opt/pdk'}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"
    layers = {"TopMetal1": set(), "TopMetal2": set()}
    with open(layer_map) as stream:
        for line in stream:
            fields = line.split()
            if len(fields) == 4 and fields[0] in layers:
                layers[fields[0]].add((int(fields[2]), int(fields[3])))
    if not all(layers.values()):
        result(False, "gds", f"{layer_map} has no TopMetal1 or TopMetal2 rows")
        return

    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if cell.name == top_name]
    if len(tops) != 1:
        result(False, "gds", f"{path} has no top cell {top_name}")
        return
    top = tops[0]
    box = top.dbbox()
    same = all(abs(a - b) < 0.001 for a, b in ((box.left, 0), (box.bottom, 0), (box.right, width), (box.top, height)))
    result(same, "gds_outline", f"GDS {box.width():.2f} x {box.height():.2f} um at ({box.left:.2f}, {box.bottom:.2f}), "
           f"LEF {width:.2f} x {height:.2f} um")

    count = 0
    for layer, datatype in layers["TopMetal2"]:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            count += db.Region(top.begin_shapes_rec(index)).count() + db.Texts(top.begin_shapes_rec(index)).count()
    result(count == 0, "gds_top_metal2", f"{count} shapes on TopMetal2")

    # Every TopMetal1 shape must lie on a supply stripe of the LEF, or the abstract hides metal.
    metal = db.Region()
    for layer, datatype in layers["TopMetal1"]:
        index = layout.find_layer(layer, datatype)
        if index is not None:
            metal += db.Region(top.begin_shapes_rec(index))
    pins = db.Region()
    for rects in stripes.values():
        for _, x0, y0, x1, y1 in rects:
            pins.insert(db.DBox(x0, y0, x1, y1).to_itype(layout.dbu))
    outside = metal - pins
    result(not metal.is_empty() and outside.is_empty(), "gds_top_metal1",
           f"{metal.merged().count()} TopMetal1 shapes, {outside.merged().count()} of them off the LEF's supply stripes")


# slack at the probe ports, block against model
def check_timing(args):
    tolerance = args.tolerance_ps / 1000.0
    rows = []
    for path in sorted(glob.glob(os.path.join(args.check_dir, "block_*.tsv"))):
        session = os.path.basename(path)[len("block_"):-len(".tsv")]
        model_path = os.path.join(args.check_dir, f"model_{session}.tsv")
        figures = {}
        for side, side_path in (("block", path), ("model", model_path)):
            if not os.path.isfile(side_path):
                result(False, f"timing {session}", f"no {side_path}")
                continue
            with open(side_path) as stream:
                for line in stream:
                    port, check, slack = line.split()
                    figures.setdefault((port, check), {})[side] = slack
        for (port, check), sides in sorted(figures.items()):
            block, model = sides.get("block", "none"), sides.get("model", "none")
            if "none" in (block, model):
                result(False, f"timing {session} {port} {check}", f"no path: block {block}, model {model}")
                continue
            difference = float(model) - float(block)
            rows.append((session, port, check, block, model, f"{difference * 1000:+.1f}"))
            result(abs(difference) <= tolerance, f"timing {session} {port} {check}",
                   f"slack {float(block):.3f} ns on the block, {float(model):.3f} ns on the model, "
                   f"{difference * 1000:+.1f} ps (at most {args.tolerance_ps:g})")
    if not rows:
        result(False, "timing", f"no slack figures in {args.check_dir}")


parser = argparse.ArgumentParser()
parser.add_argument("--views", required=True)
parser.add_argument("--lef")
parser.add_argument("--wrapper")
parser.add_argument("--modes", nargs="+", default=["func", "shift"])
parser.add_argument("--sdcs", nargs="+", help="SDC of each grade and mode (default: one per mode)")
parser.add_argument("--lib-corners", nargs="+", default=["slow", "fast"])
parser.add_argument("--spef-corners", nargs="+", default=["slow", "fast", "typ"])
parser.add_argument("--timing", action="store_true")
parser.add_argument("--check-dir")
parser.add_argument("--tolerance-ps", type=float, default=5.0)
arguments = parser.parse_args()
if arguments.timing:
    check_timing(arguments)
else:
    check_static(arguments)
finish()
