#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# drc_markers.py   Markers of one rule in a KLayout report, against a list
# ------------------------------------------------------------------------------

"""Holds the markers of RULE in REPORT (a KLayout .lyrdb) to the planted
pairs of LIST (name, left x, right x, bad or good, in um): each bad pair
needs a marker within its x span and each good pair none, and every marker
must fall in a listed pair. Exits 1 on any difference, and on a report
without the rule, without markers or with a value it cannot read."""

import re
import sys
import xml.etree.ElementTree as ET


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drc_markers.py REPORT RULE LIST")
    report, rule, listing = sys.argv[1:]

    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"drc-markers: FAIL: cannot read {report}: {error}")
        return 1
    categories = [element.findtext("name") for element in root.iter("category")]
    if rule not in categories:
        print(f"drc-markers: FAIL: {report} has no category {rule}, so the rule did not run")
        return 1

    markers = []
    for item in root.iter("item"):
        category = item.findtext("category").strip("'")
        if category != rule:
            continue
        for value in item.iter("value"):
            numbers = [float(text) for text in re.findall(r"-?\d+(?:\.\d+)?", value.text or "")]
            if not value.text.startswith("edge-pair:") or len(numbers) != 8:
                print(f"drc-markers: FAIL: cannot read marker {value.text!r}")
                return 1
            markers.append(numbers)

    pairs = []
    with open(listing) as lines:
        for line in lines:
            name, left, right, verdict = line.split()
            pairs.append((name, float(left), float(right), verdict))

    status = 0
    placed = set()
    for name, left, right, verdict in pairs:
        inside = [m for m in markers if all(left <= x <= right for x in m[0::2])]
        placed.update(id(m) for m in inside)
        if verdict == "bad" and not inside:
            print(f"drc-markers: FAIL: {name} has no {rule} marker")
            status = 1
        elif verdict == "good" and inside:
            print(f"drc-markers: FAIL: {name} has {len(inside)} {rule} markers")
            status = 1
        else:
            print(f"drc-markers: {name}: {len(inside)} markers, as {verdict}")
    stray = [m for m in markers if id(m) not in placed]
    if stray:
        print(f"drc-markers: FAIL: {len(stray)} {rule} markers outside the planted pairs")
        status = 1
    print(f"drc-markers: {'PASS' if status == 0 else 'FAIL'} ({len(markers)} markers of {rule})")
    return status


if __name__ == "__main__":
    sys.exit(main())
