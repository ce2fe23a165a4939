"""List the markers of a KLayout DRC report and fail on any.

usage: drc_markers.py REPORT RULES NAME
RULES is a comma-separated list of the rule categories that the deck writes;
each must be in the report, or the deck did not run it. A marker is an edge
pair; the same pair seen from either side counts once. The check fails with 1
on any marker, and with 2 on a report that can't be read, a rule missing
from it, a marker of another category or one whose edge pair can't be read.
"""
import re
import sys
import xml.etree.ElementTree as ET


def main(path, rules, name):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {name}: report unreadable: {error}")
        return 2
    wanted = rules.split(",")
    written = {(category.findtext("name") or "").strip("'") for category in root.iter("category")}
    for rule in wanted:
        if rule not in written:
            print(f"FAIL {name}: rule {rule} not in the report")
            return 2
    markers = {rule: set() for rule in wanted}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in markers:
            print(f"FAIL {name}: marker of unknown category {category!r}")
            return 2
        pair = None
        for value in item.iter("value"):
            text = value.text or ""
            if text.startswith("edge-pair:"):
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]
                if len(numbers) == 8:
                    first = tuple(sorted([tuple(numbers[0:2]), tuple(numbers[2:4])]))
                    second = tuple(sorted([tuple(numbers[4:6]), tuple(numbers[6:8])]))
                    pair = tuple(sorted([first, second]))
        if pair is None:
            print(f"FAIL {name}: a {category} marker without an edge pair")
            return 2
        markers[category].add(pair)
    total = 0
    for rule in wanted:
        for pair in sorted(markers[rule]):
            points = [point for edge in pair for point in edge]
            x = sum(p[0] for p in points) / 4
            y = sum(p[1] for p in points) / 4
            run = max(abs(edge[1][0] - edge[0][0]) + abs(edge[1][1] - edge[0][1]) for edge in pair)
            print(f"{rule} at ({x:.2f}, {y:.2f}) um, run {run:.2f} um: "
                  f"{pair[0][0]}-{pair[0][1]} and {pair[1][0]}-{pair[1][1]}")
        print(f"FIGURE markers_{rule.replace('.', '_')} {len(markers[rule])}")
        total += len(markers[rule])
    if total:
        print(f"FAIL {name}: {total} markers")
        return 1
    print(f"PASS {name}: no marker of {', '.join(wanted)}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("FAIL drc markers: usage drc_markers.py REPORT RULES NAME")
        sys.exit(2)
    sys.exit(main(*sys.argv[1:]))
