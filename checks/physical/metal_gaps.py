"""Verdict of the metal gap deck (metal_gaps.drc) from its marker database."""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

RULES = ("M1.S.1", "M2.S.1", "M3.S.1")
EDGE_PAIR = re.compile(r"^edge-pair: \(([-\d.e]+),([-\d.e]+);([-\d.e]+),([-\d.e]+)\)[|/]\(([-\d.e]+),([-\d.e]+);([-\d.e]+),([-\d.e]+)\)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("markers")
    parser.add_argument("--level", required=True)
    parser.add_argument("--places", type=int, default=10)
    args = parser.parse_args()

    try:
        root = ElementTree.parse(args.markers).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"FAIL metal-gaps {args.level}: marker database not read ({error})")
        return 1

    categories = [node.findtext("name") for node in root.iterfind("categories/category")]
    missing = [rule for rule in RULES if rule not in categories]
    if missing:
        print(f"FAIL metal-gaps {args.level}: the deck wrote no category {', '.join(missing)}")
        return 1

    places = {rule: [] for rule in RULES}
    for item in root.iterfind("items/item"):
        rule = item.findtext("category", "").strip("'")
        values = [value.text or "" for value in item.iterfind("values/value")]
        match = EDGE_PAIR.match(values[0]) if len(values) == 1 else None
        if rule not in places or match is None:
            print(f"FAIL metal-gaps {args.level}: unread marker {rule} {values}")
            return 1
        x = [float(match.group(i)) for i in (1, 3, 5, 7)]
        y = [float(match.group(i)) for i in (2, 4, 6, 8)]
        places[rule].append((round(sum(x) / 4, 3), round(sum(y) / 4, 3)))

    failed = False
    for rule in RULES:
        found = sorted(places[rule])
        if not found:
            print(f"PASS metal-gaps {args.level} {rule}: no gap under 18 nm")
            continue
        failed = True
        shown = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in found[: args.places])
        count = f"{len(found)} gap" + ("s" if len(found) > 1 else "")
        print(f"FAIL metal-gaps {args.level} {rule}: {count} under 18 nm, at {shown} um")
    print(f"{'FAIL' if failed else 'PASS'} metal-gaps {args.level}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
