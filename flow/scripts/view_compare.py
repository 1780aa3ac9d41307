# ============================================================================
# view_compare.py : views read back against the sign-off slack
# ============================================================================

import json
import re
import sys

DESIGN = "vigor_mfe"
CHECKS = ["setup", "output_setup", "hold", "output_hold", "recovery", "removal"]
# Sign-off prints five significant digits (25.127 ns), and the hand-off SPEF
# scales each capacitance where sign-off scales the SPEF's unit
TOLERANCE_NS = 0.002

failures = 0


def verdict(item, passed, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'} {item:<36} {detail}")
    if not passed:
        failures += 1


def read_liberty(path):
    """{(pin, related pin, timing type): {table: [values]}} of one model"""
    arcs = {}
    pin = None
    arc = None
    table = None
    for line in open(path):
        found = re.match(r'\s*pin\("([^"]+)"\)', line)
        if found:
            pin = found.group(1)
            continue
        if re.match(r"\s*timing\(\)", line):
            arc = {"related": "", "type": "", "tables": {}}
            continue
        found = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if found and arc is not None:
            arc["related"] = found.group(1)
        found = re.match(r"\s*timing_type\s*:\s*(\w+)", line)
        if found and arc is not None:
            arc["type"] = found.group(1)
        found = re.match(r"\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
        if found and arc is not None:
            table = found.group(1)
        found = re.match(r'\s*values\("([^)]*)"\)', line)
        if found and arc is not None and table:
            arc["tables"][table] = [float(value) for value in found.group(1).replace('"', "").split(",")]
            table = None
            arcs[(pin, arc["related"], arc["type"])] = arc["tables"]
    return arcs


reference_file, report_dir, modes, corners, view_dir = sys.argv[1:6]
modes = modes.split()
corners = corners.split()
try:
    reference = json.load(open(reference_file))
except (OSError, ValueError) as error:
    print(f"FAIL reference {reference_file}: {error}")
    sys.exit(1)

items = {}
for check in reference.get("checks", {}).values():
    for item in check.get("items", []):
        items[item["name"]] = item["text"]

# ----------------------------------------------------------------------------
# Worst slack by check, mode and corner
# ----------------------------------------------------------------------------
for mode in modes:
    for corner in corners:
        report = f"{report_dir}/views_check_{mode}_{corner}.txt"
        try:
            lines = [line.rstrip("\n").split("\t") for line in open(report)]
        except OSError:
            verdict(f"readback/{mode}/{corner}", False, f"{report} is missing")
            continue
        for fields in lines:
            if fields[0] == "fail":
                verdict(f"readback/{mode}/{corner}/{fields[1]}", False, fields[2])
        measured = {fields[1]: (float(fields[2]), fields[4]) for fields in lines if fields[0] == "slack"}
        ports = [fields for fields in lines if fields[0] == "ports"]
        verdict(f"model/{mode}/{corner}/ports", bool(ports) and ports[0][3] == "0",
                f"{ports[0][1]} netlist ports, {ports[0][2]} model pins" if ports else "not read")
        for check in CHECKS:
            names = [name for name in items if re.fullmatch(rf"{check}/{mode}/{corner}_\w+", name)]
            if len(names) != 1:
                verdict(f"slack/{check}/{mode}/{corner}", False, "no single sign-off item to compare with")
                continue
            found = re.match(r"\s*(-?[0-9.eE+-]+) ns", items[names[0]])
            if not found or check not in measured:
                verdict(f"slack/{check}/{mode}/{corner}", False,
                        "sign-off figure unread" if not found else "no path in the read-back")
                continue
            signoff = float(found.group(1))
            slack, endpoint = measured[check]
            verdict(f"slack/{check}/{mode}/{corner}", abs(slack - signoff) <= TOLERANCE_NS,
                    f"{slack:.4f} ns against sign-off {signoff:.4f} ({endpoint})")

# ----------------------------------------------------------------------------
# Timing models by corner
# ----------------------------------------------------------------------------
# The fast model must have the same arcs as the slow one and be faster on
# every clock-to-output and clock tree arc. A fast model that took the slow
# clock to output, as with several corners loaded, fails here.
for mode in modes:
    models = {}
    for corner in corners:
        path = f"{view_dir}/{DESIGN}_{mode}_{corner}.lib"
        try:
            models[corner] = read_liberty(path)
        except OSError:
            verdict(f"model/{mode}/{corner}", False, f"{path} is missing")
    if "slow" not in models or "fast" not in models:
        continue
    slow, fast = models["slow"], models["fast"]
    verdict(f"model/{mode}/arcs", set(slow) == set(fast) and len(slow) > 0,
            f"{len(slow)} arcs at slow, {len(fast)} at fast")
    timed = [key for key in slow if key[2] in ("rising_edge", "falling_edge", "max_clock_tree_path")]
    slower = [key for key in timed if key in fast and slow[key].get("cell_rise")
              and all(a > b for a, b in zip(slow[key]["cell_rise"], fast[key].get("cell_rise", [])))]
    verdict(f"model/{mode}/fast_below_slow", len(timed) > 0 and len(slower) == len(timed),
            f"{len(slower)} of {len(timed)} clock arcs faster at the fast corner")

if failures:
    print(f"view_compare: {failures} failed")
    sys.exit(1)
print("view_compare: all passed")
