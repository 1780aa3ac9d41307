#!/usr/bin/env python3
"""margins.py : global-route estimate against extraction, net by net.

Reads the two lists of flow/scripts/margins.tcl (the global-route database
with the estimate its repair used, and the routed database with the flow's
extraction at the slow corner, sign-off capacitance factor included) and the
slow-corner Liberty files. Each net's limits are the Liberty's: capacitance
at the driver, transition the lowest over the net's pins. The report gives
the ratio of extracted to estimated load and slew over the nets that a
repair margin can bind, and for each margin the nets that would reach the
limit, or the ECO stage's repair threshold, at that ratio.

The margin that the measurement gives is the one that keeps a net left at
the repair's bound under the ECO stage's threshold after extraction at the
99th percentile of the ratio: 1 - (1 - ECO margin) / ratio, rounded up to
5%. The script fails when the flow's global-route margin lies below it.
Both margins are read from the header line of the estimate list, which
margins.tcl takes from the flow's scripts.

With --spef FLOW SIGNOFF (once for each corner), it also compares each
net's total capacitance in the flow's extraction of a layout with the
sign-off command's parasitics of the same layout, so that the ratio above
carries over to the sign-off figures.

Usage: margins.py ESTIMATE EXTRACTED REPORT LIB [LIB ...] [--spef FLOW SIGNOFF ...]
Stops with an error on a missing or unparsed file or line.
"""

import math

import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\((.*)\)\s*\{')
ATTR = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')

# Nets whose estimate is below this share of a limit are left out: a
# repair margin above 80% is not considered
FLOOR = 0.2
MARGINS = [0.20, 0.25, 0.30, 0.35, 0.40, 0.45, 0.50, 0.55, 0.60]
QUANTILES = [0.5, 0.9, 0.99, 0.999, 1.0]


def fail(message):
    sys.exit(f"margins: {message}")


def read_liberty(path, limits):
    """Cell/pin to (max_capacitance, max_transition), defaults applied."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    lines = re.sub(r"/\*.*?\*/", "", text, flags=re.S).splitlines()
    defaults = {}
    stack = []
    pins = {}
    cells = 0
    for line in lines:
        opened = GROUP.match(line)
        if "{" in line and not opened:
            fail(f"{path}: unparsed group line: {line.strip()}")
        if opened:
            kind, name = opened.group(1), opened.group(2).strip().strip('"')
            stack.append((kind, name))
            if kind == "cell":
                cells += 1
            elif kind in ("pin", "bus") and len(stack) >= 2:
                cell = next((group for what, group in reversed(stack) if what == "cell"), None)
                if cell:
                    pins.setdefault((cell, name), {})
        attr = ATTR.match(line)
        if attr and stack and not opened:
            key, value = attr.group(1), attr.group(2)
            if key in ("default_max_capacitance", "default_max_transition") and len(stack) == 1:
                defaults[key] = float(value)
            elif key in ("max_capacitance", "max_transition"):
                kinds = [kind for kind, _ in stack]
                if kinds[-1] in ("pin", "bus") and "cell" in kinds:
                    cell = next(name for kind, name in reversed(stack) if kind == "cell")
                    pins[(cell, stack[-1][1])][key] = float(value)
        closes = line.count("}")
        for _ in range(closes):
            if not stack:
                fail(f"{path}: unbalanced braces")
            stack.pop()
    if stack:
        fail(f"{path}: {len(stack)} groups left open")
    if cells == 0 or "default_max_transition" not in defaults:
        fail(f"{path}: no cell or no default_max_transition")
    for (cell, pin), values in pins.items():
        limits[f"{cell}/{pin}"] = (
            values.get("max_capacitance", defaults.get("default_max_capacitance")),
            values.get("max_transition", defaults["default_max_transition"]),
        )


def limit_of(limits, pin):
    if pin in limits:
        return limits[pin]
    bus = re.sub(r"\[\d+\]$", "", pin)
    if bus in limits:
        return limits[bus]
    fail(f"no Liberty pin {pin}")


def read_list(path):
    nets = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not lines or not lines[0].startswith("# net driver cap_pf slew_ns loads | "):
        fail(f"{path}: no header line")
    words = lines[0].split("|", 1)[1].split()
    if len(words) != 8:
        fail(f"{path}: unparsed margins in the header line")
    try:
        margins = {words[index]: float(words[index + 1]) / 100.0 for index in range(0, 8, 2)}
    except ValueError:
        fail(f"{path}: unparsed margins in the header line")
    for name in ("repair_slew_margin", "repair_cap_margin", "eco_slew_margin", "eco_cap_margin"):
        if name not in margins:
            fail(f"{path}: no {name} in the header line")
    for number, line in enumerate(lines[1:], 2):
        words = line.split()
        if len(words) != 5:
            fail(f"{path}:{number}: unparsed line")
        name, driver, cap, slew, loads = words
        try:
            nets[name] = (driver, float(cap), float(slew), loads.split(","))
        except ValueError:
            fail(f"{path}:{number}: unparsed figures")
    if not nets:
        fail(f"{path}: no net")
    return nets, margins


def read_spef(path):
    """Net name to total capacitance in pF, the C_UNIT applied."""
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = {}
    totals = {}
    unit = None
    in_map = False
    with handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                words = line.split()
                scale = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper()) if len(words) == 3 else None
                if scale is None:
                    fail(f"{path}: unparsed C_UNIT line")
                unit = float(words[1]) * scale
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line.startswith("*D_NET") and \
                    len(line.split()) == 2 and line[1].isdigit():
                key, name = line.split()
                names[key] = name
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    fail(f"{path}: unparsed D_NET line")
                totals[names.get(words[1], words[1])] = float(words[2])
    if unit is None or not totals:
        fail(f"{path}: no C_UNIT or no net")
    return {name: value * unit for name, value in totals.items()}


def compare_spefs(pairs, lines):
    for flow_path, signoff_path in pairs:
        flow = read_spef(flow_path)
        signoff = read_spef(signoff_path)
        common = set(flow) & set(signoff)
        if not common:
            fail(f"{flow_path} and {signoff_path} share no net")
        worst = max(abs(flow[name] - signoff[name]) / max(signoff[name], 1e-9) for name in common)
        lines.append(f"flow's extraction {flow_path}")
        lines.append(f"  against sign-off's {signoff_path}:")
        lines.append(f"  nets {len(flow)} and {len(signoff)}, {len(common)} in both, "
                     f"largest difference of total capacitance {worst * 100:.3f}%")
    lines.append("")


def quantile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * (len(ordered) - 1) + 0.5))]


def main():
    args = sys.argv[1:]
    spefs = []
    if "--spef" in args:
        rest = args[args.index("--spef"):]
        args = args[:args.index("--spef")]
        if len(rest) % 3:
            fail("--spef takes a flow and a sign-off SPEF")
        for index in range(0, len(rest), 3):
            if rest[index] != "--spef":
                fail("--spef takes a flow and a sign-off SPEF")
            spefs.append((rest[index + 1], rest[index + 2]))
    if len(args) < 4:
        fail("usage: margins.py ESTIMATE EXTRACTED REPORT LIB [LIB ...] [--spef FLOW SIGNOFF ...]")
    estimate, margins = read_list(args[0])
    extracted, _ = read_list(args[1])
    report = args[2]
    setting = {"capacitance": margins["repair_cap_margin"], "slew": margins["repair_slew_margin"]}
    eco = {"capacitance": margins["eco_cap_margin"], "slew": margins["eco_slew_margin"]}
    limits = {}
    for path in args[3:]:
        read_liberty(path, limits)

    common = sorted(set(estimate) & set(extracted))
    if len(common) < 0.99 * max(len(estimate), len(extracted)):
        fail(f"the lists share {len(common)} nets of {len(estimate)} and {len(extracted)}: "
             "not the same layout, or a list cut short")
    rows = {"capacitance": [], "slew": []}
    over = {"capacitance": 0, "slew": 0}
    near = {"capacitance": 0, "slew": 0}
    for name in common:
        driver, cap_est, slew_est, loads = estimate[name]
        _, cap_ext, slew_ext, loads_ext = extracted[name]
        cap_limit = limit_of(limits, driver)[0]
        slew_limit = min(limit_of(limits, pin)[1] for pin in [driver] + loads + loads_ext)
        for kind, est, ext, limit in (("capacitance", cap_est, cap_ext, cap_limit),
                                      ("slew", slew_est, slew_ext, slew_limit)):
            if limit is None or limit <= 0.0:
                fail(f"net {name}: no {kind} limit")
            if ext > limit:
                over[kind] += 1
            if ext > (1.0 - eco[kind]) * limit:
                near[kind] += 1
            if est >= FLOOR * limit and est > 0.0:
                rows[kind].append((ext / est, est / limit, ext / limit, name))

    failures = []
    lines = []
    lines.append("Global-route estimate against the flow's extraction (slow corner, sign-off")
    lines.append("capacitance factor in both), written by flow/scripts/margins.py")
    lines.append("")
    lines.append(f"nets in the estimate {len(estimate)}, extracted {len(extracted)}, in both {len(common)}")
    lines.append("Repair margins of the flow: global route {:.0f}% slew, {:.0f}% capacitance; "
                 "ECO stage on extraction {:.0f}% slew, {:.0f}% capacitance".format(
                     setting["slew"] * 100, setting["capacitance"] * 100,
                     eco["slew"] * 100, eco["capacitance"] * 100))
    lines.append("")
    for kind in ("capacitance", "slew"):
        data = rows[kind]
        if not data:
            fail(f"no net at {FLOOR * 100:.0f}% of its {kind} limit")
        ratios = [ratio for ratio, _, _, _ in data]
        lines.append(f"{kind}: {len(data)} nets estimated at {FLOOR * 100:.0f}% of the limit or more")
        lines.append("  ratio extracted/estimate at quantile " +
                     "  ".join(f"{share:g}:{quantile(ratios, share):.3f}" for share in QUANTILES))
        lines.append(f"  extracted over the limit {over[kind]}, over the ECO threshold {near[kind]} (all nets)")
        worst = sorted(data, reverse=True)[:5]
        for ratio, est_share, ext_share, name in worst:
            lines.append(f"  highest ratio {ratio:.3f}  estimate {est_share * 100:5.1f}%  extracted {ext_share * 100:5.1f}% of limit  {name}")
        lines.append("  margin  over limit at bound  over ECO threshold at bound")
        for margin in MARGINS:
            at_limit = sum(1 for ratio in ratios if ratio * (1.0 - margin) > 1.0)
            at_eco = sum(1 for ratio in ratios if ratio * (1.0 - margin) > 1.0 - eco[kind])
            lines.append(f"  {margin * 100:5.0f}%  {at_limit:19d}  {at_eco:27d}")
        ratio = quantile(ratios, 0.99)
        derived = math.ceil(max(0.0, 1.0 - (1.0 - eco[kind]) / ratio) * 20.0 - 1e-9) / 20.0
        verdict = "holds" if setting[kind] >= derived - 1e-9 else "is BELOW it"
        if verdict != "holds":
            failures.append(kind)
        lines.append(f"  margin from the 99th percentile ({ratio:.3f}): {derived * 100:.0f}%; "
                     f"the flow's {setting[kind] * 100:.0f}% {verdict}")
        lines.append("")
    lines.append("A net 'at bound' is one that the global-route repair left exactly at")
    lines.append("(1 - margin) of its limit; the counts take each measured ratio as such a net's.")
    lines.append("")
    if spefs:
        compare_spefs(spefs, lines)
    else:
        lines.append("No sign-off parasitics given: the flow's extraction was not compared with them.")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        fail(f"the flow's repair margin lies below the measured one for {', '.join(failures)}")


if __name__ == "__main__":
    main()
