#!/usr/bin/env python3
# ============================================================================
# antenna_report.py : the strict antenna count's markers, one line a gate
# ============================================================================
# Reads the report database of the strict antenna deck (make
# check-antennas) and its log. Each marked gate is listed once, with the
# first rule that it breaks, the cumulative ratio at that layer and its
# highest cumulative ratio. The check fails on any marker, and also on a
# missing or unreadable report, a log that does not reach the deck's last
# rule, or a marker that cannot be read.
#
# Usage: antenna_report.py REPORT.lyrdb DECK.log SUMMARY.txt
import re
import sys
import xml.etree.ElementTree as ElementTree

LAST_RULE = "Executing rule Ant.i"
ORDER = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
         "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CUMULATIVE = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
              "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
              "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1", "Via2": "sum_v1_v2",
              "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}


def fail(message):
    print(f"FAIL strict antenna check: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 4:
        fail("usage: antenna_report.py REPORT.lyrdb DECK.log SUMMARY.txt")
    report, log, summary = sys.argv[1:]
    try:
        with open(log, encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        fail(f"no deck log: {error}")
    if LAST_RULE not in text:
        fail(f"the deck log {log} does not reach its last rule (Ant.i)")
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"report {report} unreadable: {error}")
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        fail(f"report {report} has no item list")

    gates = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        values = [value.text or "" for value in item.iter("value")]
        shapes = [text for text in values if not text.startswith("[#")]
        props = {}
        for text in values:
            found = re.match(r"\[#(\w+)\] float: (\S+)$", text)
            if found:
                props[found.group(1)] = float(found.group(2))
        if not category or not shapes:
            fail(f"a marker without a rule or a shape: {category!r} in {cell!r}")
        rule = re.match(r"Ant\.([a-i])(?:_(\w+))?$", category)
        if not rule:
            fail(f"unknown rule {category!r}")
        layer = rule.group(2)
        ratio = props.get(CUMULATIVE.get(layer, ""), None) if layer else None
        if layer and ratio is None:
            fail(f"marker {category} in {cell} carries no cumulative ratio")
        key = (cell, shapes[0])
        rank = ORDER.index(layer) if layer in ORDER else -1
        entry = gates.setdefault(key, {"first": (rank, category, ratio), "worst": 0.0})
        if rank < entry["first"][0]:
            entry["first"] = (rank, category, ratio)
        if ratio is not None:
            entry["worst"] = max(entry["worst"], ratio)

    lines = []
    for (cell, shape), entry in sorted(gates.items(), key=lambda pair: -pair[1]["worst"]):
        _, category, ratio = entry["first"]
        first = f"{ratio:.1f}" if ratio is not None else "-"
        lines.append(f"{category:18s} {first:>8s} worst {entry['worst']:8.1f}  {cell} {shape}")
    with open(summary, "w", encoding="utf-8") as handle:
        handle.write(f"# strict antenna count: {len(gates)} gates marked, from {report}\n")
        handle.write("# rule, cumulative ratio at that layer, highest cumulative ratio, cell, gate\n")
        handle.writelines(line + "\n" for line in lines)
    for line in lines[:20]:
        print(line)
    if gates:
        fail(f"{len(gates)} gates over the ratio, highest {max(e['worst'] for e in gates.values()):.1f}"
             f" (summary in {summary})")
    print(f"PASS strict antenna check: no gate over the ratio ({report})")


if __name__ == "__main__":
    main()
