#!/usr/bin/env python3
import csv
import gzip
import hashlib
import json
import os
import re
import sys
import tomllib
from pathlib import Path

OUT = Path(os.environ.get("POWER_IR_DIR", "build/power_ir"))
ANNOTATED_PCT = 95.0
failures = []


def verdict(ok, name, figure):
    print(f"{'PASS' if ok else 'FAIL'} {name} {figure}")
    if not ok:
        failures.append(name)


def setting(name, default):
    return Path(os.environ.get(name) or default)


def read_toml(path):
    with open(path, "rb") as stream:
        return tomllib.load(stream)


def digest(path):
    return hashlib.sha256(path.read_bytes()).hexdigest()


def nominal_volts(libraries):
    for path in libraries:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            for _, line in zip(range(200), stream):
                if match := re.search(r"\bnom_voltage\s*:\s*\"?([\d.]+)", line):
                    return float(match[1])
    return None


# SETTINGS
# Limits, lane figures and port conditions, each from the file that declares it. Anything
# missing is a failure of its own, and the tools are not started.
def settings():
    top_limits = setting("TOP_LIMITS", "signoff/lsa.limits.toml")
    top_settings = setting("TOP_SETTINGS", "signoff/lsa.toml")
    lane_limits = setting("LANE_LIMITS", "signoff/lsa_lane.limits.toml")
    lane_report = setting("LANE_REPORT", "build/signoff/lsa_lane/report.json")
    top_report = setting("TOP_REPORT", "build/signoff/lsa/report.json")
    lane_odb = setting("LANE_ODB", "build/lsa_lane/final.odb")
    top_odb = setting("POWER_IR_ODB", "build/lsa/final.odb")
    inputs = [top_limits, top_settings, lane_limits, lane_report, top_report, lane_odb, top_odb,
              setting("POWER_IR_SPEF", ""), setting("POWER_IR_ACTIVITY", "")]
    missing = [str(path) for path in inputs if not path.is_file()]
    verdict(not missing, "inputs", "all present" if not missing else "missing: " + ", ".join(missing))
    if missing:
        return False

    top, lane, ports = read_toml(top_limits), read_toml(lane_limits), read_toml(top_settings)
    lane_figures = json.loads(lane_report.read_text()).get("figures", {})
    found = {
        "corner": top.get("power", {}).get("corner"),
        "top_ir_limit_pct": top.get("limits", {}).get("ir_drop_pct"),
        "lane_ir_limit_pct": lane.get("limits", {}).get("ir_drop_pct"),
        "macro_mw": top.get("power", {}).get("macro_mw"),
        "lane_macro_mw": lane.get("power", {}).get("macro_mw", {}),
        "lane_power_mw": lane_figures.get("power_mw"),
        "lane_ir_drop_pct": lane_figures.get("ir_drop_pct"),
        "volts": nominal_volts(os.environ.get("SS_LIBS", "").split()),
    }
    for name, value in found.items():
        if value is None:
            verdict(False, "settings", f"{name} not found")
    if None in found.values():
        return False
    verdict(found["corner"] == "SS", "corner", f"power.corner {found['corner']}, and this check measures SS only")
    for name in ("lane_power_mw", "lane_ir_drop_pct", "top_ir_limit_pct", "lane_ir_limit_pct"):
        if not isinstance(found[name], (int, float)) or found[name] <= 0:
            verdict(False, "settings", f"{name} is {found[name]!r}, not a positive number")

    # The SPEF and the activity come from the top's sign-off run, the lane's figures from its
    # own. Each run must have read the layout that stands now.
    for report, odb in ((top_report, top_odb), (lane_report, lane_odb)):
        recorded = json.loads(report.read_text()).get("inputs", {}).get(str(odb))
        verdict(recorded == digest(odb), f"current/{odb.parent.name}",
                f"{report} read {odb}" if recorded == digest(odb) else f"{report} did not read the {odb} that stands now")

    # Every port has the same driver and load in the sign-off settings
    entries = [entry for table in (top, ports) for entry in table.get("timing", {}).get("port", [])]
    drivers = {entry["driver"] for entry in entries if "driver" in entry}
    loads = {entry["load_ff"] for entry in entries if "load_ff" in entry}
    ok = len(drivers) == 1 and len(loads) == 1
    verdict(ok, "ports", f"drivers {sorted(drivers)}, loads {sorted(loads)} fF")
    if ok:
        found["port_driver"], found["port_load_ff"] = drivers.pop(), loads.pop()

    # OpenSTA keeps no activity, not even a set one, behind a macro's clocked outputs. The power
    # session reads copies of the memory and lane views with those arcs made combinational.
    views = []
    for source in os.environ.get("POWER_IR_MACRO_LIBS", "").split():
        copy = OUT / "liberty" / Path(source).name
        copy.parent.mkdir(exist_ok=True)
        text = re.sub(r'timing_type\s*:\s*"?(rising|falling)_edge"?', "timing_type : combinational", Path(source).read_text())
        copy.write_text(text)
        views.append(str(copy))
    verdict(bool(views), "views", f"{len(views)} macro and block views for the power session")

    (OUT / "settings.json").write_text(json.dumps(found, indent=1))
    if not failures:
        (OUT / "settings.env").write_text(f"POWER_IR_PORT_DRIVER={found['port_driver']}\n"
                                          f"POWER_IR_PORT_LOAD_FF={found['port_load_ff']}\n"
                                          f"POWER_IR_VOLTS={found['volts']}\n"
                                          f"POWER_IR_VIEWS=\"{' '.join(views)}\"\n")
    return not failures


# POWER PER INSTANCE
# The top's cells and memories at their Liberty power with the workload's activity, each
# memory with its power.macro_mw added, and each lane at its own sign-off figure. Memories
# that sit only inside the lanes are already in the lane's figure, at the lane's own
# power.macro_mw, which must match the top's.
def watts():
    found = json.loads((OUT / "settings.json").read_text())
    log = (OUT / "power.log").read_text()
    rows = [line.split("\t") for line in (OUT / "instances.tsv").read_text().splitlines()[1:]]
    cells = {row[0]: row[1] for row in rows}
    power = {row[0]: float(row[5]) for row in rows}

    count = re.search(r"^PINS (\d+) DEFAULT (\d+)$", log, re.M)
    annotated = 100.0 * (1 - int(count[2]) / int(count[1])) if count and int(count[1]) else None
    verdict(annotated is not None and annotated >= ANNOTATED_PCT, "annotated_pins_pct",
            f"{annotated:.2f}% of {count[1]} pins take the workload's activity (limit {ANNOTATED_PCT:g}%)"
            if annotated is not None else "no pin count in power.log")

    present = set(cells.values())
    lanes = [name for name, cell in cells.items() if cell == "lsa_lane"]
    verdict(bool(lanes), "lanes", f"{len(lanes)} lsa_lane instances")
    for master, milliwatts in found["macro_mw"].items():
        if master in present:
            continue
        inside = found["lane_macro_mw"].get(master)
        verdict(inside == milliwatts, f"macro_mw/{master}",
                f"inside the lanes only, counted in the lane's figure at {inside} mW (top limit {milliwatts} mW)")

    memories = {name: cell for name, cell in cells.items() if cell in found["macro_mw"]}
    parts = {
        "top_cells_mw": 1e3 * sum(power[name] for name, cell in cells.items() if name not in memories and cell != "lsa_lane"),
        "top_memories_liberty_mw": 1e3 * sum(power[name] for name in memories),
        "top_memories_added_mw": sum(found["macro_mw"][cell] for cell in memories.values()),
        "lanes_mw": len(lanes) * found["lane_power_mw"],
    }
    for index, part in enumerate(("internal", "switching", "leakage"), 2):
        parts[f"top_{part}_mw"] = 1e3 * sum(float(row[index]) for row in rows)
    for name, cell in memories.items():
        power[name] += found["macro_mw"][cell] / 1e3
    for name in lanes:
        power[name] = found["lane_power_mw"] / 1e3
    parts["total_mw"] = 1e3 * sum(power.values())
    parts["memories"] = {name: [cell, 1e3 * power[name]] for name, cell in memories.items()}
    (OUT / "parts.json").write_text(json.dumps(parts, indent=1))

    with open(OUT / "watts.tsv", "w") as stream:
        stream.write("instance\twatts\n")
        for name, value in power.items():
            stream.write(f"{name}\t{value!r}\n")

    print(f"top cells        {parts['top_cells_mw']:9.3f} mW (Liberty, workload activity, SS, SPEF)")
    for name, (cell, milliwatts) in sorted(parts["memories"].items()):
        print(f"  {name:<16s} {cell:<20s} {milliwatts:7.3f} mW with {found['macro_mw'][cell]} mW added")
    print(f"top memories     {parts['top_memories_liberty_mw'] + parts['top_memories_added_mw']:9.3f} mW "
          f"({parts['top_memories_liberty_mw']:.3f} Liberty + {parts['top_memories_added_mw']:.3f} power.macro_mw)")
    print(f"lanes            {parts['lanes_mw']:9.3f} mW ({len(lanes)} x {found['lane_power_mw']:.3f} mW, lane sign-off)")
    print(f"total            {parts['total_mw']:9.3f} mW")
    verdict(parts["total_mw"] > 0 and bool(lanes), "power_mw",
            f"{parts['total_mw']:.2f} mW at SS (no limit set, figure only)")
    return not failures


# STATIC DROP
# The worst drop at any instance with signal pins, as a share of the corner's supply. The
# lanes' drops add to the top's at their pins, so each rail is also judged from the worst
# lane pin through the lane's own signed-off drop against the sum of both levels' limits.
def drops():
    found = json.loads((OUT / "settings.json").read_text())
    parts = json.loads((OUT / "parts.json").read_text())
    volts = found["volts"]
    limit, overall = found["top_ir_limit_pct"], found["top_ir_limit_pct"] + found["lane_ir_limit_pct"]
    lanes = {line.split("\t")[0] for line in (OUT / "instances.tsv").read_text().splitlines()[1:]
             if line.split("\t")[1] == "lsa_lane"}
    for net in ("VDD", "VSS"):
        log = (OUT / f"ir_{net}.log").read_text()
        if made_up := re.search(r"\[(WARNING|ERROR) PSM-007[123]\][^\n]*", log):
            verdict(False, f"ir_drop_{net}", f"the solver found no node under the pins: {made_up[0]}")
            continue
        given = re.search(r"^INSTANCES (\d+) POWERED (\d+) WATTS (\S+)$", log, re.M)
        if not given or abs(1e3 * float(given[3]) - parts["total_mw"]) > 1e-6 * parts["total_mw"]:
            verdict(False, f"ir_drop_{net}", f"the solver was given {given[3] if given else 'no'} W of {parts['total_mw'] / 1e3:.6g} W")
            continue
        loads = set((OUT / f"{net}.loads.txt").read_text().split())
        with open(OUT / f"{net}.voltage.csv") as stream:
            rows = [row | {"Instance": row["Instance"].replace("\\", "")} for row in csv.DictReader(stream)]
        rows = [row for row in rows if row["Instance"] in loads]
        if not rows:
            verdict(False, f"ir_drop_{net}", "no voltages at the instances, see " + str(OUT / f"ir_{net}.log"))
            continue
        supply = volts if net == "VDD" else 0.0
        for row in rows:
            row["drop"] = abs(float(row["Voltage"]) - supply)
        worst = max(rows, key=lambda row: row["drop"])
        share = 100 * worst["drop"] / volts
        verdict(share <= limit, f"ir_drop_{net}",
                f"{share:.3f}% ({1e3 * worst['drop']:.2f} mV of {volts:g} V) at {worst['Instance']} "
                f"({float(worst['X location']):g}, {float(worst['Y location']):g}) um, limit {limit:g}%")
        at_lanes = [row for row in rows if row["Instance"] in lanes]
        if not at_lanes:
            verdict(False, f"ir_drop_overall_{net}", "no voltage at a lane supply pin")
            continue
        lane_worst = max(at_lanes, key=lambda row: row["drop"])
        lane_share = 100 * lane_worst["drop"] / volts
        total = lane_share + found["lane_ir_drop_pct"]
        verdict(total <= overall, f"ir_drop_overall_{net}",
                f"{total:.3f}% ({lane_share:.3f}% to {lane_worst['Instance']} at "
                f"({float(lane_worst['X location']):g}, {float(lane_worst['Y location']):g}) um "
                f"+ {found['lane_ir_drop_pct']:.3f}% inside the lane), limit {overall:g}%")
    return not failures


if __name__ == "__main__":
    step = {"settings": settings, "watts": watts, "drops": drops}.get(sys.argv[1] if len(sys.argv) > 1 else "")
    if step is None:
        sys.exit("usage: scripts/top_power_ir.py settings|watts|drops")
    try:
        sys.exit(0 if step() else 1)
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"FAIL {sys.argv[1]} could not run: {error!r}")
        sys.exit(1)
