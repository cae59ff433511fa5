# ------------------------------------------------------------------------------
# report_excerpt.py   Item lines of a sign-off report, by check
# ------------------------------------------------------------------------------

# Prints the verdict and, for each check named, its status and the lines of
# its items, as the run records quote them. A check that the report lacks is
# an error, never an empty excerpt.
import argparse
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("checks", nargs="+")
parser.add_argument("--items", default="", help="only items whose name starts with one of these, comma-separated")
args = parser.parse_args()

report = json.load(open(args.report))
prefixes = [prefix for prefix in args.items.split(",") if prefix]
print(f"verdict {report['verdict']}")
missing = []
for name in args.checks:
    check = report["checks"].get(name)
    if check is None:
        missing.append(name)
        continue
    print(f"{name} {check['status']} ({check['seconds']:.0f} s)")
    for item in check["items"]:
        if prefixes and not any(item["name"].startswith(prefix) for prefix in prefixes):
            continue
        print(f"  {item['name']} {item['status']} {item['text']}")
if missing:
    sys.exit(f"report_excerpt: no check {', '.join(missing)} in {args.report}")
