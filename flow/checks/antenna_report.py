"""Read the strict antenna deck's report (flow/checks/antenna_strict.sh).

Each marker is one gate over the deck's ratio on one layer; the metal rules
count cumulatively, so one gate appears once for each layer above its first
violation. The gates are listed with their worst ratio and the check fails
when any is listed (exit 1). A report that can't be read, a marker without
its ratio or a box, or a category that is not an antenna rule fails with 2.
"""
import re
import sys
import xml.etree.ElementTree as ET


def main(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL antenna, strict deck: report unreadable: {error}")
        return 2
    gates = {}
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        if not category.startswith("Ant."):
            print(f"FAIL antenna, strict deck: marker of unknown category {category!r}")
            return 2
        tags = {}
        box = None
        for value in item.iter("value"):
            text = value.text or ""
            found = re.match(r"\[#(\w+)\] float:\s*([-0-9.eE+]+)", text)
            if found:
                tags[found.group(1)] = float(found.group(2))
            elif text.startswith(("polygon:", "box:")):
                numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", text)]
                xs, ys = numbers[0::2], numbers[1::2]
                box = (min(xs), min(ys), max(xs), max(ys))
        # a metal rule's ratio is the cumulative sum up to its layer; any
        # other rule's marker carries the largest of its ratios
        layer = category.split("_", 1)[1] if "_" in category else ""
        short = {"Metal1": "m1", "Metal2": "m2", "Metal3": "m3", "Metal4": "m4", "Metal5": "m5",
                 "TopMetal1": "tm1", "TopMetal2": "tm2"}.get(layer)
        if short == "m1":
            ratio = tags.get("m1_ratio")
        elif short:
            ratio = tags.get(f"sum_m1_{short}")
        else:
            ratio = max((v for k, v in tags.items() if k != "has_diode"), default=None)
        if ratio is None or box is None:
            print(f"FAIL antenna, strict deck: a {category} marker without its ratio or a box")
            return 2
        worst = gates.get(box)
        if worst is None or ratio > worst[0]:
            gates[box] = (ratio, category)
    for box, (ratio, category) in sorted(gates.items(), key=lambda entry: -entry[1][0]):
        print(f"gate at ({box[0]:.2f}, {box[1]:.2f}) to ({box[2]:.2f}, {box[3]:.2f}) um: "
              f"ratio {ratio:.1f}, worst rule {category}")
    worst = max((ratio for ratio, _ in gates.values()), default=0.0)
    print(f"FIGURE antenna_strict_gates {len(gates)}")
    print(f"FIGURE antenna_strict_worst_ratio {worst:.1f}")
    if gates:
        print(f"FAIL antenna, strict deck: {len(gates)} gates over the kit's ratio, worst {worst:.1f}")
        return 1
    print("PASS antenna, strict deck: no gate over the kit's ratio")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1]))
