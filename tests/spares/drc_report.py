#!/usr/bin/env python3
# Rule counts of a KLayout DRC report

import collections
import sys
import xml.etree.ElementTree as tree

if len(sys.argv) != 2:
    sys.exit("usage: drc_report.py REPORT.lyrdb")
report = sys.argv[1]

# The deck writes no report at all when its path cannot be opened, and KLayout
# still exits 0, so a missing or empty file fails here.
print(f"Reading {report}")
try:
    root = tree.parse(report).getroot()
except (OSError, tree.ParseError) as error:
    sys.exit(f"FAIL cannot read {report}: {error}")
if root.tag != "report-database" or root.find("categories") is None:
    sys.exit(f"FAIL {report} is not a report database with rule categories")

counts = collections.Counter(item.findtext("category", "").strip("'") for item in root.iter("item"))
rules = len(root.find("categories"))
for rule, count in sorted(counts.items()):
    print(f"  {rule}: {count}")
if counts:
    sys.exit(f"FAIL {sum(counts.values())} DRC errors in {len(counts)} of {rules} rules")
print(f"PASS no DRC errors in {rules} rules")
