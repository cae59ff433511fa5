#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_markers.py   Markers of KLayout reports against a list of planted pairs
# ------------------------------------------------------------------------------

"""Holds the markers in one or more KLayout reports (.lyrdb) to the planted
pairs of LIST, whose lines give rule, pair, the pair's box in um
(x0 y0 x1 y1) and bad or good. Each bad pair needs a marker of its rule
within its box and each good pair none, and every marker of a listed rule
must fall within a pair of that rule. Exits 1 on any difference, on a rule
that no report holds (it did not run) and on a report or value that it
cannot read."""

import re
import sys
import xml.etree.ElementTree as ET


def read_report(path, categories, markers):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"drc-markers: FAIL: cannot read {path}: {error}")
        return False
    categories.update(element.findtext("name") for element in root.iter("category"))
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        for value in item.iter("value"):
            text = value.text or ""
            numbers = [float(number) for number in re.findall(r"-?\d+(?:\.\d+)?", text)]
            if not text.startswith("edge-pair:") or len(numbers) != 8:
                print(f"drc-markers: FAIL: cannot read marker {text!r} in {path}")
                return False
            markers.append((rule, numbers))
    return True


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drc_markers.py LIST REPORT...")
    listing, reports = sys.argv[1], sys.argv[2:]

    categories = set()
    markers = []
    for report in reports:
        if not read_report(report, categories, markers):
            return 1

    pairs = []
    with open(listing) as lines:
        for line in lines:
            rule, pair, x0, y0, x1, y1, verdict = line.split()
            pairs.append((rule, pair, float(x0), float(y0), float(x1), float(y1), verdict))
    rules = sorted({pair[0] for pair in pairs})

    status = 0
    for rule in rules:
        if rule not in categories:
            print(f"drc-markers: FAIL: no report has the rule {rule}, so it did not run")
            status = 1

    placed = set()
    for rule, pair, x0, y0, x1, y1, verdict in pairs:
        inside = [index for index, (marker_rule, numbers) in enumerate(markers)
                  if marker_rule == rule
                  and all(x0 <= x <= x1 for x in numbers[0::2])
                  and all(y0 <= y <= y1 for y in numbers[1::2])]
        placed.update(inside)
        if verdict == "bad" and not inside:
            print(f"drc-markers: FAIL: {rule} {pair} has no marker")
            status = 1
        elif verdict == "good" and inside:
            print(f"drc-markers: FAIL: {rule} {pair} has {len(inside)} markers")
            status = 1
        else:
            print(f"drc-markers: {rule} {pair}: {len(inside)} markers, as {verdict}")

    stray = [index for index, (rule, _) in enumerate(markers) if rule in rules and index not in placed]
    for index in stray:
        print(f"drc-markers: FAIL: {markers[index][0]} marker outside its rule's pairs: {markers[index][1]}")
        status = 1

    print(f"drc-markers: {'PASS' if status == 0 else 'FAIL'}: {len(markers)} markers of "
          f"{len(rules)} rules on {len(pairs)} planted pairs")
    return status


if __name__ == "__main__":
    sys.exit(main())
