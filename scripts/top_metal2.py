#!/usr/bin/env python3
# Nothing of the block on TopMetal2, and the kit's TM2.bR measured on whatever is there

import os
import sys

import klayout.db as db

root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
results = os.environ.get("REPORT_RESULTS") or f"{root}/build/flow/results/ihp-sg13g2/trancoso_tmu/base"
gds_file = os.path.abspath(os.environ.get("REPORT_GDS") or f"{results}/6_final.gds")
report_dir = os.path.abspath(os.environ.get("REPORT_DIR") or f"{root}/build/reports")
top_name = os.environ.get("REPORT_TOP") or "trancoso_tmu"
layer_map = f"{os.environ.get('PDK_ROOT') or '/opt/pdk'}/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map"

# TM2.bR of the kit's design rules: TopMetal2 lines keep 5.0 um apart where one of them is wider
# than 5.0 um and they run side by side for more than 50.0 um.
rule_space = 5.0
rule_width = 5.0
rule_run = 50.0


def fail(message):
    print(f"FAIL: {message}", file=sys.stderr)
    sys.exit(1)


# build/ is usually a link to a cache disk, so its target is mapped back to build/ before the root
# is stripped.
def repository_path(path):
    path = os.path.join(os.path.realpath(os.path.dirname(path)), os.path.basename(path))
    for prefix, label in ((os.path.realpath(os.path.join(root, "build")), "build"), (os.path.realpath(root), "")):
        if path.startswith(prefix + os.sep):
            return os.path.join(label, os.path.relpath(path, prefix))
    return path


def table(header, body):
    widths = [max(len(row[column]) for row in [header] + body) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule])


# TopMetal2 layers from the kit's layer map (sg13g2.map), one row per layer and purpose
top_metal2 = {}
try:
    with open(layer_map) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not (fields[2].isdigit() and fields[3].isdigit()):
                fail(f"{layer_map}:{number}: cannot read '{line.strip()}'")
            name, purposes, layer, datatype = fields
            if name == "TopMetal2" or purposes.startswith("TopMetal2/"):
                top_metal2[(int(layer), int(datatype))] = f"{name} {purposes}"
except OSError as error:
    fail(f"cannot read the layer map: {error}")
drawing = [key for key, label in top_metal2.items() if label.startswith("TopMetal2 ") and "NET" in label.split()[1].split(",")]
if len(drawing) != 1:
    fail(f"{layer_map} gives {len(drawing)} TopMetal2 drawing layers, one wanted")

# layout
if not os.path.isfile(gds_file):
    fail(f"no GDS at {gds_file}")
layout = db.Layout()
try:
    layout.read(gds_file)
except RuntimeError as error:
    fail(f"cannot read {gds_file}: {error}")
tops = [cell for cell in layout.top_cells() if cell.name == top_name] or layout.top_cells()
if len(tops) != 1:
    fail(f"{gds_file} has {len(layout.top_cells())} top cells and none is {top_name}")
top = tops[0]
if top.bbox().empty():
    fail(f"top cell {top.name} of {gds_file} has no shapes")

# shapes on TopMetal2, the whole hierarchy
rows = []
total = 0
for (layer, datatype), label in sorted(top_metal2.items()):
    index = layout.find_layer(layer, datatype)
    count = 0
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            count += 1
            shapes.next()
    total += count
    rows.append((label, f"{layer}/{datatype}", str(count)))

# TM2.bR
# The check runs unshielded. Each wide line is also part of the metal it is checked against, and
# with shielding two wide lines hide each other, so a pair of wide straps 3 um apart passed. The
# kit's deck exempts wide lines under the inductor marker, but the block draws no inductor, so here
# every wide line counts.
drawing_index = layout.find_layer(*drawing[0])
violations = []
if drawing_index is not None:
    metal = db.Region(top.begin_shapes_rec(drawing_index))
    metal.merge()
    half = int(round(rule_width / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    pairs = metal.separation_check(
        wide, int(round(rule_space / layout.dbu)),
        min_projection=int(round(rule_run / layout.dbu)) + 1, shielded=False)
    # Two wide lines give the same pair once from each side.
    unique = {}
    for pair in pairs.each():
        ends = [tuple(sorted(((edge.x1, edge.y1), (edge.x2, edge.y2)))) for edge in (pair.first, pair.second)]
        unique.setdefault(frozenset(ends), pair)
    violations = list(unique.values())

# report
text = ["TopMetal2", "=========", "",
        f"GDS {repository_path(gds_file)}, top cell {top.name}, layers from the kit's layer map {layer_map}.", "",
        table(("Layer and purpose", "GDS layer", "Shapes"), rows), ""]
if drawing_index is None or metal.is_empty():
    text.append("TM2.bR has nothing to measure, because there is no TopMetal2 drawing.")
else:
    text.append(f"TM2.bR ({rule_space} um where a line is wider than {rule_width} um over a run of more "
                f"than {rule_run} um) finds {len(violations)} violations.")
    marks = [(f"{pair.bbox().center().x * layout.dbu:.3f}, {pair.bbox().center().y * layout.dbu:.3f}",
              f"{pair.distance() * layout.dbu:.3f}") for pair in violations[:20]]
    if marks:
        text += ["", table(("At (um)", "Space (um)"), marks)]
text = "\n".join(text) + "\n"
os.makedirs(report_dir, exist_ok=True)
report_file = os.path.join(report_dir, "top_metal2.rst")
with open(report_file, "w") as stream:
    stream.write(text)
print(text)
print(f"Written to {repository_path(report_file)}")

if total or violations:
    fail(f"{total} shapes on TopMetal2, {len(violations)} TM2.bR violations")
print("PASS top-metal2")
