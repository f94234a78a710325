#!/usr/bin/env python3
"""Antenna results of the strict deck, judged against the metal ratio that may stand."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
METAL_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
VIA_RATIOS = ["v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

VALUE = re.compile(r"^\[#(\w+)\] float: (\S+)$")
POLYGON = re.compile(r"^polygon: \((.*)\)$")


def parse_items(path):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"FAIL antenna: cannot read {path}: {error}")
    categories = [element.findtext("name").strip("'") for element in root.iter("category")
                  if element.find("name") is not None]
    if not any(name.startswith("Ant.b") for name in categories):
        sys.exit(f"FAIL antenna: {path} has no Ant.b categories, so the deck did not run its ratio rules")
    items = []
    for item in root.find("items").iter("item"):
        category = item.findtext("category").strip("'")
        ratios = {}
        polygon = None
        for value in item.iter("value"):
            text = value.text or ""
            match = VALUE.match(text)
            if match:
                ratios[match.group(1)] = float(match.group(2))
                continue
            match = POLYGON.match(text)
            if match:
                polygon = match.group(1)
                continue
            sys.exit(f"FAIL antenna: unparsed value in {category}: {text}")
        items.append((category, polygon, ratios))
    return items


def cumulative(ratios, names, last):
    try:
        return sum(ratios[name] for name in names[:last + 1])
    except KeyError as missing:
        sys.exit(f"FAIL antenna: a marker lacks the ratio {missing}")


def centre(polygon):
    points = [tuple(float(coordinate) for coordinate in point.split(",")) for point in polygon.split(";")]
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--limit", type=float, default=200.0)
    parser.add_argument("--stand", type=float, default=220.0)
    options = parser.parse_args()

    # worst cumulative metal ratio of each gate
    gates = {}
    others = []
    for category, polygon, ratios in parse_items(options.report):
        rule, _, layer = category.partition("_")
        if rule in ("Ant.b", "Ant.e") and layer in METALS:
            ratio = cumulative(ratios, METAL_RATIOS, METALS.index(layer))
            first, worst = gates.get(polygon, (layer, 0.0))
            if METALS.index(layer) < METALS.index(first):
                first = layer
            gates[polygon] = (first, max(worst, ratio))
        else:
            others.append((category, polygon))

    failed = 0
    standing = 0
    for polygon, (layer, ratio) in sorted(gates.items(), key=lambda entry: -entry[1][1]):
        x, y = centre(polygon)
        if ratio > options.stand:
            failed += 1
            print(f"FAIL antenna: gate at ({x:.3f}, {y:.3f}) {ratio:.1f}, over {options.limit:g} from {layer} on "
                  f"and over {options.stand:g}")
        else:
            standing += 1
            print(f"note: gate at ({x:.3f}, {y:.3f}) {ratio:.1f}, over {options.limit:g} from {layer} on "
                  f"and within {options.stand:g}")
    for category, polygon in others:
        failed += 1
        x, y = centre(polygon) if polygon else (float("nan"), float("nan"))
        print(f"FAIL antenna: {category} at ({x:.3f}, {y:.3f})")

    print(f"antenna: {len(gates)} gates over the metal ratio of {options.limit:g}, {standing} of them within "
          f"{options.stand:g}, {len(others)} markers of other rules")
    if failed:
        print(f"FAIL antenna: {failed} markers")
        sys.exit(1)
    print("PASS antenna")


if __name__ == "__main__":
    main()
