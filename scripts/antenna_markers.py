#!/usr/bin/env python3
"""Counts the markers of the strict antenna deck's report and fails on any.

usage: antenna_markers.py REPORT.lyrdb DECK.drc

The deck is the kit's antenna deck with the three edits that make it strict; DECK.drc must hold all three,
or the kit's deck has changed under them and the run proves nothing. The report must be a whole report
database of that deck: one category for each rule and an items section. Prints the markers of each rule
that has any and exits 1 when there is a marker or the report or the deck can't be read.
"""

import sys
import xml.etree.ElementTree as ElementTree

# The edits, as they read in the strict deck: no diode presence, and every ratio counted where the net has
# no diode over 0.16 um2
EDITS = ["put('has_diode', 0)", '"d" => diode', "area(d) > 0.16 ? 0 : area("]
# The kit's antenna rules that the report must hold
RULES = ["Ant.a", "Ant.b_Metal1", "Ant.b_TopMetal2", "Ant.d_Via1", "Ant.d_TopVia2", "Ant.g", "Ant.h", "Ant.i"]


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    report, deck = sys.argv[1:]
    try:
        with open(deck) as handle:
            text = handle.read()
        missing = [edit for edit in EDITS if edit not in text]
        if missing:
            sys.exit(f"antenna-strict: FAIL ({deck} lacks the edit {missing[0]!r})")
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        sys.exit(f"antenna-strict: FAIL (could not read: {error})")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        sys.exit(f"antenna-strict: FAIL ({report} is no whole report database)")
    rules = [category.findtext("name") for category in root.find("categories")]
    absent = [rule for rule in RULES if rule not in rules]
    if absent:
        sys.exit(f"antenna-strict: FAIL ({report} has no category {absent[0]})")
    counts = {}
    for item in root.find("items"):
        category = (item.findtext("category") or "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category, count in sorted(counts.items()):
        print(f"{category:20} {count} markers")
    print(f"{sum(counts.values())} markers in {len(rules)} rules")
    if counts:
        sys.exit("antenna-strict: FAIL")
    print("antenna-strict: PASS")


if __name__ == "__main__":
    main()
