#!/usr/bin/env python3

import argparse
import collections
import glob
import os
import re
import sys

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
]
TOP_RTL = ["rtl/common/*.sv", "rtl/top/*.sv"]
LANE_RTL = "rtl/lane/*.sv"
TOP_FILE = "rtl/top/lsa.sv"
MACRO_MODELS = "tb/macros/*.sv"
LANE_MODULE = "lsa_lane"
RTL_PROBE = "u_clock.lane_clock"
JOIN_INSTANCE = "u_clock.u_join.u_cell"
KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}
SENSOR_INPUTS = ("sensor_data", "sensor_valid", "sensor_sol")
CORE_INPUTS = ("cfg_req", "cfg_write", "cfg_addr", "cfg_wdata", "rd_start", "rd_weight")
INPUT_MARGIN = 100.0
CORNER_VALUES = {"ss": "max", "ff": "min"}

IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);\s*$",
                      re.DOTALL | re.MULTILINE)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[^()\s]*)\s*\)")
KIT_MODULE = re.compile(r"^module\s+(\w+)\s*\(([^)]*)\);(.*?)^endmodule", re.DOTALL | re.MULTILINE)
KIT_PRIMITIVE = re.compile(r"^primitive\s.*?^endprimitive", re.DOTALL | re.MULTILINE)
SPECIFY = re.compile(r"^\s*specify\b(.*?)^\s*endspecify", re.DOTALL | re.MULTILINE)
PATH = re.compile(r"\(\s*(?:(?:posedge|negedge)\s+)?(\w+)\s*[*=]>\s*\(?\s*(\w+)")
DIRECTION = re.compile(r"^\s*(input|output)\s+([^;]+);", re.MULTILINE)


def fail(message):
    print(f"gate_filelist: {message}", file=sys.stderr)
    sys.exit(1)


def bare(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def reference(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


# NETLIST
def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    return text, parse_netlist(text, path)


def parse_netlist(text, path):
    modules = re.findall(r"^\s*module\s+(" + IDENTIFIER + r")", text, re.MULTILINE)
    if LANE_MODULE not in modules:
        fail(f"{path} defines no module {LANE_MODULE}")
    if len(modules) != 1:
        fail(f"{path} defines {len(modules)} modules ({', '.join(modules)}), a flat {LANE_MODULE} is expected")
    instances = []
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in KEYWORDS:
            continue
        pins = {bare(pin): bare(net) for pin, net in CONNECTION.findall(body)}
        instances.append((cell, bare(name), pins, match.start(), match.end()))
    if not instances:
        fail(f"no cell instances found in {path}")
    return instances


# Icarus splits SDF instance paths at every dot, also at an escaped one, so for a run with
# delays every instance gets a plain name, in the netlist copy and in the SDF alike.
def plain_instance_names(text, instances):
    used = {bare(name) for name in re.findall(IDENTIFIER, text)}
    names = {}
    for _, name, _, _, _ in instances:
        if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name):
            names[name] = name
            continue
        plain = re.sub(r"[^A-Za-z0-9_]", "_", name)
        candidate = plain
        count = 1
        while candidate in used:
            candidate = f"{plain}_{count}"
            count += 1
        used.add(candidate)
        names[name] = candidate

    def rename(match):
        if match.group(1) in KEYWORDS:
            return match.group(0)
        start, end = match.start(2) - match.start(), match.end(2) - match.start()
        return match.group(0)[:start] + names[bare(match.group(2))] + match.group(0)[end:]

    return INSTANCE.sub(rename, text), names


# KIT MODELS
def read_kit(kit_dir):
    models = {}
    for name in KIT_FILES:
        path = os.path.join(kit_dir, name)
        if not os.path.isfile(path):
            fail(f"kit model file {path} is missing")
        with open(path) as handle:
            text = handle.read()
        for module, _, body in KIT_MODULE.findall(text):
            ports = []
            for direction, names in DIRECTION.findall(body):
                ports += [(direction, port.strip()) for port in names.split(",")]
            sequential = "altos_dff" in body or "altos_latch" in body
            models[module] = (path, ports, sequential)
    return models


def read_kit_texts(kit_dir):
    texts = {}
    primitives = {}
    for name in KIT_FILES:
        with open(os.path.join(kit_dir, name)) as handle:
            text = handle.read()
        for match in KIT_MODULE.finditer(text):
            texts[match.group(1)] = match.group(0)
        for primitive in KIT_PRIMITIVE.findall(text):
            primitives.setdefault(re.match(r"primitive\s+(\w+)", primitive).group(1), primitive)
    return texts, list(primitives.values())


def cells_in_rtl(root):
    cells = set()
    for pattern in TOP_RTL + [LANE_RTL]:
        for path in glob.glob(os.path.join(root, pattern)):
            with open(path) as handle:
                cells |= set(re.findall(r"\b(\w+_ASAP7_75t_(?:R|L|SL))\b", handle.read()))
    return cells


def macro_modules(root):
    modules = set()
    for path in glob.glob(os.path.join(root, MACRO_MODELS)):
        with open(path) as handle:
            modules |= set(re.findall(r"^\s*module\s+(\w+)", handle.read(), re.MULTILINE))
    return modules


def alias(cell, base, ports, delayed):
    names = ", ".join(port for _, port in ports)
    lines = [f"module {cell} ({names});"]
    for direction, port in ports:
        lines.append(f"  {direction} {port};")
    if delayed:
        outputs = [port for direction, port in ports if direction == "output"]
        for port in outputs:
            lines.append(f"  wire {port}_model;")
        connections = ", ".join(f".{port}({port}_model)" if port in outputs else f".{port}({port})"
                                for _, port in ports)
        lines.append(f"  {base} u_model ({connections});")
        for port in outputs:
            lines.append(f"  assign #(`GATE_CLOCK_TO_OUTPUT) {port} = {port}_model;")
    else:
        connections = ", ".join(f".{port}({port})" for _, port in ports)
        lines.append(f"  {base} u_model ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def write_cells(path, needed, models, macros, unconnected, clock_to_output):
    text = ["// Generated by tests/clock_mux/gate_filelist.py, not edited by hand.",
            "`timescale 1ps/1ps",
            "`ifndef GATE_CLOCK_TO_OUTPUT",
            f"`define GATE_CLOCK_TO_OUTPUT {clock_to_output}",
            "`endif",
            ""]
    counts = collections.Counter()
    for cell in sorted(needed):
        base = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if cell in macros:
            counts["macro"] += 1
        elif cell in models:
            if models[cell][2] and not cell.startswith("ICG") and clock_to_output > 0:
                fail(f"{cell} is a kit RVT register, whose model takes no clock-to-output delay here")
            counts["kit"] += 1
        elif KIT_SUFFIX.search(cell) and base in models:
            _, ports, sequential = models[base]
            delayed = sequential and not cell.startswith("ICG") and clock_to_output > 0
            text.append(alias(cell, base, ports, delayed))
            counts["delayed alias" if delayed else "alias"] += 1
        elif cell in unconnected:
            text.append(f"module {cell};\nendmodule\n")
            counts["empty"] += 1
        else:
            fail(f"no model for cell {cell}")
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    return counts


# TIMED CELL MODELS
# Icarus rejects the kit's edge-sensitive ifnone paths and matches SDF entries to paths by
# their pins alone, so each model keeps its function and timing checks and gets one plain
# path per input and output pair. Registers keep the clock-to-output delay as the path's
# default, which the SDF replaces where it is annotated. Icarus takes IOPATH values in the
# cell model's time unit and INTERCONNECT values in the bench's, whatever the SDF's TIMESCALE
# says, so the models use the bench's unit of 1 ns and the SDF is rewritten in ns.
def timed_model(cell, text, delay):
    text = re.sub(r"^module\s+\w+", f"module {cell}", text, count=1)
    block = SPECIFY.search(text)
    if not block:
        return text, 0
    paths = list(dict.fromkeys(PATH.findall(block.group(1))))
    checks = [statement.strip() for statement in block.group(1).split(";") if statement.strip().startswith("$")]
    lines = ["\tspecify"]
    lines += [f"\t\t({source} => {target}) = {delay};" for source, target in paths]
    lines += [f"\t\t{check};" for check in checks]
    lines.append("\tendspecify")
    return text[:block.start()] + "\n".join(lines) + text[block.end():], len(paths)


def write_timed_cells(path, needed, models, texts, primitives, macros, unconnected, clock_to_output):
    text = ["// Generated by tests/clock_mux/gate_filelist.py from the kit models, not edited by hand.",
            "`timescale 1ns/1fs",
            ""]
    text += primitives
    counts = collections.Counter()
    timed = set()
    for cell in sorted(needed):
        base = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if cell in macros:
            counts["macro"] += 1
        elif base in models:
            register = models[base][2] and not cell.startswith("ICG")
            model, paths = timed_model(cell, texts[base], f"{clock_to_output / 1000.0:.3f}" if register else "0")
            text.append(model)
            if paths:
                timed.add(cell)
            counts["timed register" if register else "timed" if paths else "without paths"] += 1
        elif cell in unconnected:
            text.append(f"module {cell};\nendmodule\n")
            counts["empty"] += 1
        else:
            fail(f"no model for cell {cell}")
    with open(path, "w") as handle:
        handle.write("\n".join(text) + "\n")
    return counts, timed


# SDF FOR ICARUS
# OpenSTA's SDF is rewritten for Icarus: plain instance names, the renamed lane module, one
# value of each triple (the slow corner's maximum or the fast corner's minimum), and ns units.
# Icarus cannot read OpenSTA's COND expressions, so each arc keeps its unconditional entry.
# Where an arc has conditional entries alone (XOR and XNOR), the slowest of them at SS, or the
# fastest at FF, becomes its entry. Timing checks are dropped, since Icarus does not run them.
TRIPLE = re.compile(r"\(([^():]*):([^():]*):([^():]*)\)")
IOPATH = re.compile(r"\(IOPATH\s+(\((?:pos|neg)edge\s+\S+\)|\S+)\s+(\S+)\s+(.*)$")
ENDPOINT = re.compile(r"^(.*?)(?<!\\)\.(\w+(?:\[\d+\])?)$")


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def convert_sdf(source, target, names, module, timed, macros, pick):
    with open(source) as handle:
        lines = handle.read().split("\n")
    counts = collections.Counter()
    annotated = set()
    macro_delays = {}

    def chosen(match):
        low, _, high = (part.strip() for part in match.groups())
        number = (high or low) if pick == "max" else (low or high)
        return float(number) if number else None

    def written(number):
        if number is None:
            return "()"
        number /= 1000.0
        return f"({number:.6f}:{number:.6f}:{number:.6f})"

    def value(match):
        return written(chosen(match))

    # Unconditional entries for the arcs that have only conditional ones
    def merged(conditional, plain):
        lines = []
        for arc, entries in conditional.items():
            if arc in plain:
                continue
            values = []
            for position in range(max(len(entry) for entry in entries)):
                numbers = [entry[position] for entry in entries if position < len(entry) and entry[position] is not None]
                values.append(written((max if pick == "max" else min)(numbers) if numbers else None))
            lines.append(f"    (IOPATH {arc[0]} {arc[1]} {' '.join(values)})")
            counts["IOPATH from COND entries"] += 1
        return lines

    def endpoint(token):
        match = ENDPOINT.match(token)
        if not match:
            return token
        instance = unescape(match.group(1))
        if instance not in names:
            fail(f"SDF instance {instance} is not in the netlist")
        return f"{names[instance]}.{match.group(2)}"

    output = []
    block = []
    conditional = {}
    plain = set()
    depth = 0
    skip = None
    skipped = ""
    for line in lines:
        stripped = line.strip()
        change = line.count("(") - line.count(")")
        if skip is None and stripped.startswith(("(COND", "(TIMINGCHECK")):
            counts["COND entries" if stripped.startswith("(COND") else "TIMINGCHECK blocks"] += 1
            skip = depth
            skipped = ""
        if skip is not None:
            depth += change
            skipped += " " + stripped
            if depth <= skip:
                skip = None
                arc = IOPATH.search(skipped) if skipped.startswith(" (COND") else None
                if arc:
                    numbers = [chosen(match) for match in TRIPLE.finditer(arc.group(3))]
                    conditional.setdefault((arc.group(1), arc.group(2)), []).append(numbers)
            continue
        if depth == 1 and stripped.startswith("(CELL") and not stripped.startswith("(CELLTYPE"):
            block = [line]
            conditional = {}
            plain = set()
            depth += change
            continue
        if stripped.startswith(("(VOLTAGE", "(PROCESS", "(TEMPERATURE")):
            continue
        depth += change
        if stripped.startswith("(TIMESCALE"):
            if stripped != "(TIMESCALE 1ps)":
                fail(f"{source} has {stripped}, 1ps is expected")
            line = line.replace("1ps", "1ns")
        elif stripped.startswith("(DESIGN"):
            line = line.replace(f'"{LANE_MODULE}"', f'"{module}"')
        elif stripped.startswith("(INTERCONNECT"):
            fields = stripped[1:].split(None, 3)
            line = f"    (INTERCONNECT {endpoint(fields[1])} {endpoint(fields[2])} {TRIPLE.sub(value, fields[3])}"
            counts["INTERCONNECT"] += 1
        elif stripped.startswith("(IOPATH"):
            arc = IOPATH.search(stripped)
            plain.add((arc.group(1), arc.group(2)))
            line = TRIPLE.sub(value, line)
            counts["IOPATH"] += 1
        if not block:
            output.append(line)
            continue
        block.append(line)
        if depth == 1:
            celltype = re.search(r'\(CELLTYPE "([^"]+)"\)', "\n".join(block)).group(1)
            instance = re.search(r"\(INSTANCE\s*([^)]*)\)", "\n".join(block)).group(1).strip()
            if celltype == LANE_MODULE and not instance:
                block = [entry.replace(f'"{LANE_MODULE}"', f'"{module}"') for entry in block]
                output += block
            elif celltype in timed:
                name = names.get(unescape(instance))
                if name is None:
                    fail(f"SDF instance {unescape(instance)} is not in the netlist")
                block = [re.sub(r"\(INSTANCE\s*[^)]*\)", f"(INSTANCE {name})", entry) for entry in block]
                extra = merged(conditional, plain)
                if extra:
                    opening = next(index for index, entry in enumerate(block) if entry.strip() == "(ABSOLUTE")
                    block[opening + 1:opening + 1] = extra
                output += block
                annotated.add(name)
            elif celltype in macros:
                for entry in block:
                    for number in re.findall(r"\(([\d.]+):[\d.]+:[\d.]+\)", entry):
                        delay = float(number) * 1000.0
                        macro_delays[celltype] = max(delay, macro_delays.get(celltype, 0.0))
                counts[f"{celltype} clock-to-output into a wrapper"] += 1
            else:
                counts[f"cells of {celltype} left out"] += 1
            block = []
    with open(target, "w") as handle:
        handle.write("\n".join(output))
    return counts, annotated, macro_delays


# The macros' behavioural models have no paths, so in a netlist with delays each macro sits in
# a wrapper that delays its outputs by the clock-to-output of its SDF entry. With the read data
# at the clock edge, the registers behind a macro would see it before their own clock arrives.
def write_macro_wrappers(path, root, macro_delays):
    lines = ["// Generated by tests/clock_mux/gate_filelist.py", "`timescale 1ps/1fs"]
    for macro, delay in sorted(macro_delays.items()):
        model = os.path.join(root, "tb/macros", macro + ".sv")
        with open(model) as handle:
            ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*(\w+)", handle.read(), re.MULTILINE)
        lines.append(f"module {macro}_timed ({', '.join(name for _, _, name in ports)});")
        for direction, width, name in ports:
            lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
        for direction, width, name in ports:
            if direction == "output":
                lines.append(f"  wire {width + ' ' if width else ''}{name}_model;")
                lines.append(f"  assign #({delay:.1f}) {name} = {name}_model;")
        connections = ", ".join(f".{name}({name}_model)" if direction == "output" else f".{name}({name})"
                                for direction, _, name in ports)
        lines.append(f"  {macro} u_model ({connections});")
        lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def retype_macros(text, macro_delays):
    def retype(match):
        if match.group(1) not in macro_delays:
            return match.group(0)
        return match.group(0).replace(match.group(1), match.group(1) + "_timed", 1)

    return INSTANCE.sub(retype, text)


def read_arrival(path):
    arrival = {}
    with open(path) as handle:
        for line in handle:
            if line.strip():
                clock, value = line.split()
                arrival[clock] = float(value)
    for clock in ("clk_hs", "clk_hr", "clk_core"):
        if clock not in arrival:
            fail(f"{path} gives no mean arrival of {clock}")
    return arrival


# LANE CLOCK PROBE
# The probe is the clock pin of a register at the end of the longest clock tree branch from
# the join, so a short pulse is seen where the registers see it.
def clock_leaf(instances, models, join):
    by_name = {name: (cell, pins) for cell, name, pins, _, _ in instances}
    if join not in by_name:
        fail(f"the netlist has no instance {join}")
    join_cell, join_pins = by_name[join]
    if "Y" not in join_pins:
        fail(f"{join} ({join_cell}) has no output Y")
    root = join_pins["Y"]

    loads = collections.defaultdict(list)
    for cell, name, pins, _, _ in instances:
        for pin, net in pins.items():
            loads[net].append((cell, name, pin))

    def kind(cell):
        base = KIT_SUFFIX.sub("_ASAP7_75t_R", cell)
        if base.startswith(("BUF", "HB")):
            return "buffer"
        if base.startswith(("INV", "CKINV")):
            return "inverter"
        if base in models and models[base][2] and not base.startswith("ICG"):
            return "register"
        return "other"

    leaves = []
    frontier = [(root, 0, 0)]
    seen = {root}
    while frontier:
        net, depth, inversions = frontier.pop(0)
        for cell, name, pin in loads[net]:
            role = kind(cell)
            output = by_name[name][1].get("Y")
            if role in ("buffer", "inverter") and pin == "A" and output and output not in seen:
                seen.add(output)
                frontier.append((output, depth + 1, inversions + (role == "inverter")))
            elif role == "register" and pin == "CLK" and inversions % 2 == 0:
                leaves.append((-depth, name, net))
    if not leaves:
        fail(f"no register clock pin is reached from {join} through buffers")
    depth, name, net = min(leaves)
    return root, name, net, -depth, len(leaves)


# LANE MODULES
# The netlist and the RTL lane are renamed, and a module lsa_lane in their place picks one of
# them by a parameter, so that each lane of the top can be either.
def rename(text, name):
    renamed, count = re.subn(r"^(\s*module\s+)" + LANE_MODULE + r"\b", r"\g<1>" + name, text,
                             count=1, flags=re.MULTILINE)
    if count != 1:
        fail(f"no module {LANE_MODULE} to rename")
    return renamed


def write_netlists(out, text, instances, join):
    good = os.path.join(out, "lane_netlist.v")
    bad = os.path.join(out, "lane_netlist_bad.v")
    with open(good, "w") as handle:
        handle.write("// Generated by tests/clock_mux/gate_filelist.py: the lane netlist, renamed.\n")
        handle.write(rename(text, "lsa_lane_netlist"))
    for cell, name, pins, start, end in instances:
        if name == join:
            select = (f"  assign {reference(pins['Y'])} = test_mode ? scan_clk : "
                      "(clk_sel ? clk_hr : clk_hs);\n")
            with open(bad, "w") as handle:
                handle.write("// Generated by tests/clock_mux/gate_filelist.py: the lane netlist, renamed,\n")
                handle.write(f"// with the lane clock join {cell} replaced by a plain select.\n")
                handle.write(rename(text[:start] + "\n" + select + text[end:], "lsa_lane_netlist"))
            return good, bad
    fail(f"the netlist has no instance {join}")


def write_rtl_lane(root, out):
    with open(os.path.join(root, "rtl/lane", LANE_MODULE + ".sv")) as handle:
        text = handle.read()
    path = os.path.join(out, "lane_rtl.sv")
    with open(path, "w") as handle:
        handle.write("// Generated by tests/clock_mux/gate_filelist.py: the lane RTL, renamed.\n")
        handle.write(rename(text, "lsa_lane_rtl"))
    return path


def write_lane_select(path, text, leaf, timing=None):
    ports = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([A-Za-z_][A-Za-z0-9_$]*)\s*;", text,
                       re.MULTILINE)
    if not ports:
        fail("no port declarations in the netlist")
    names = [name for _, _, name in ports]
    delays = timing["delays"] if timing else {}
    connections = ", ".join(f".{name}({name}_late)" if name in delays else f".{name}({name})" for name in names)
    rtl_connections = ", ".join(f".{name}({name})" for name in names)
    lines = ["// Generated by tests/clock_mux/gate_filelist.py"]
    if timing:
        lines.append("`timescale 1ps/1fs")
    lines += [f"module {LANE_MODULE} ({', '.join(names)});",
              "  parameter bit NETLIST = 1'b1;"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines += ["  wire lane_clock_probe;",
              "  if (NETLIST) begin : netlist"]
    if timing:
        lines.append("    // Synchronous inputs arrive after the lane's mean clock arrival, as from a balanced top.")
        for direction, width, name in ports:
            if name in delays:
                lines.append(f"    wire {width + ' ' if width else ''}{name}_late;")
                lines.append(f"    assign #({delays[name]:.1f}) {name}_late = {name};")
    lines += [f"    lsa_lane_netlist u_lane ({connections});",
              f"    assign lane_clock_probe = u_lane.{reference(leaf)}.CLK;"]
    if timing:
        lines.append(f"    initial $sdf_annotate(\"{timing['sdf']}\", u_lane);")
    lines += ["  end else begin : rtl",
              f"    lsa_lane_rtl u_lane ({rtl_connections});",
              f"    assign lane_clock_probe = u_lane.{RTL_PROBE};",
              "  end",
              "endmodule"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def lane_instances(root):
    with open(os.path.join(root, TOP_FILE)) as handle:
        found = re.findall(r"^\s*" + LANE_MODULE + r"\s+(u_lane(\d+))\s*\(", handle.read(), re.MULTILINE)
    if not found:
        fail(f"no {LANE_MODULE} instance in {TOP_FILE}")
    return {int(index): name for name, index in found}


def write_filelist(path, probes, kit_files, cells, root, lane_files):
    lines = [probes]
    lines += kit_files
    lines.append(cells)
    for pattern in TOP_RTL + [MACRO_MODELS]:
        matches = sorted(glob.glob(os.path.join(root, pattern)))
        if not matches:
            fail(f"no file matches {pattern}")
        lines += [os.path.relpath(match, root) for match in matches]
    lines += lane_files
    with open(path, "w") as handle:
        handle.write("# Generated by tests/clock_mux/gate_filelist.py\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Filelists for the clock-mux test on the lane netlist.")
    parser.add_argument("--netlist", required=True, help="flat lane netlist from OpenROAD write_verilog")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--lanes", default="all",
                        help="lanes that take the netlist, comma-separated indices or all (the rest stay RTL)")
    parser.add_argument("--clock-to-output", type=int, default=10,
                        help="delay in ps on register and latch outputs, 0 for none")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/asap7/verilog/stdcell"))
    parser.add_argument("--sdf", help="SDF of the netlist from write_sdf.tcl, annotated on every netlist lane")
    parser.add_argument("--sdf-corner", choices=sorted(CORNER_VALUES),
                        help="corner of the SDF: ss takes the maximum values, ff the minimum")
    parser.add_argument("--arrival", help="mean clock arrivals of the SDF's session (default: the SDF's name "
                                          "with .arrival)")
    args = parser.parse_args()
    if args.sdf and not args.sdf_corner:
        fail("--sdf needs --sdf-corner")

    root = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
    netlist = os.path.abspath(args.netlist)
    if not os.path.isfile(netlist):
        fail(f"netlist {args.netlist} not found")
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # LANE CHOICE
    instances_of_top = lane_instances(root)
    if args.lanes == "all":
        netlist_lanes = sorted(instances_of_top)
    else:
        try:
            netlist_lanes = sorted({int(index) for index in args.lanes.split(",")})
        except ValueError:
            fail(f"lanes {args.lanes} is not a list of indices")
        unknown = [index for index in netlist_lanes if index not in instances_of_top]
        if unknown or not netlist_lanes:
            fail(f"lanes {args.lanes} do not match the top's lanes {sorted(instances_of_top)}")
    rtl_lanes = [index for index in sorted(instances_of_top) if index not in netlist_lanes]

    text, instances = read_netlist(netlist)
    models = read_kit(args.kit)
    macros = macro_modules(root)
    join = JOIN_INSTANCE
    if args.sdf:
        text, names = plain_instance_names(text, instances)
        instances = parse_netlist(text, netlist)
        join = names[JOIN_INSTANCE]

    # CELL MODELS
    needed = {cell for cell, _, _, _, _ in instances} | cells_in_rtl(root)
    connected = {cell for cell, _, pins, _, _ in instances if pins}
    unconnected = {cell for cell, _, _, _, _ in instances} - connected
    if args.sdf:
        cells = os.path.join(out, "timed_cells.v")
        texts, primitives = read_kit_texts(args.kit)
        counts, timed = write_timed_cells(cells, needed, models, texts, primitives, macros, unconnected,
                                          args.clock_to_output)
        kit_files = []
    else:
        cells = os.path.join(out, "cells.v")
        counts = write_cells(cells, needed, models, macros, unconnected, args.clock_to_output)
        kit_files = [os.path.join(args.kit, name) for name in KIT_FILES]
    print("gate_filelist: {} instances of {} cell types in {}".format(
        len(instances), len({cell for cell, _, _, _, _ in instances}), args.netlist))
    print("gate_filelist: models " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items())))
    print(f"gate_filelist: register clock-to-output delay {args.clock_to_output} ps"
          + (" where the SDF gives none" if args.sdf else ""))

    # DELAYS
    timing = None
    if args.sdf:
        sdf = os.path.abspath(args.sdf)
        if not os.path.isfile(sdf):
            fail(f"SDF {args.sdf} not found")
        arrival = read_arrival(args.arrival or os.path.splitext(sdf)[0] + ".arrival")
        converted = os.path.join(out, "lane_" + args.sdf_corner + ".sdf")
        sdf_counts, annotated, macro_delays = convert_sdf(sdf, converted, names, "lsa_lane_netlist", timed,
                                                          macros, CORNER_VALUES[args.sdf_corner])
        macro_wrappers = os.path.join(out, "macros_timed.sv")
        write_macro_wrappers(macro_wrappers, root, macro_delays)
        text = retype_macros(text, macro_delays)
        instances = parse_netlist(text, netlist)
        print(f"gate_filelist: SDF {args.sdf}, {CORNER_VALUES[args.sdf_corner]} values, into {converted}: "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(sdf_counts.items())))
        without = collections.Counter(cell for cell, name, _, _, _ in instances if name not in annotated)
        print(f"gate_filelist: {len(annotated)} instances with delays, {sum(without.values())} without: "
              + ", ".join(f"{count} {cell}" for cell, count in sorted(without.items())))
        print("gate_filelist: macro outputs delayed " + ", ".join(f"{macro} {delay:.1f} ps" for macro, delay
                                                                 in sorted(macro_delays.items())))
        sensor = max(arrival["clk_hs"], arrival["clk_hr"]) + INPUT_MARGIN
        core = arrival["clk_core"] + INPUT_MARGIN
        delays = {}
        for port in re.findall(r"^\s*input\s*(?:\[\d+:\d+\])?\s*(\w+)\s*;", text, re.MULTILINE):
            if port in SENSOR_INPUTS:
                delays[port] = sensor
            elif port in CORE_INPUTS:
                delays[port] = core
        missing = [port for port in SENSOR_INPUTS + CORE_INPUTS if port not in delays]
        if missing:
            fail(f"the netlist has no input {', '.join(missing)}")
        print(f"gate_filelist: sensor inputs delayed {sensor:.1f} ps, core inputs {core:.1f} ps "
              f"({INPUT_MARGIN:.0f} ps after the mean clock arrival)")
        timing = {"sdf": converted, "delays": delays}

    # PROBE
    root_net, leaf, leaf_net, depth, leaf_count = clock_leaf(instances, models, join)
    print(f"gate_filelist: lane clock probe {leaf}/CLK on net {leaf_net}, {depth} clock tree cells "
          f"after the join net {root_net}, {leaf_count} registers at even inversions")

    # LANES
    good_netlist, bad_netlist = write_netlists(out, text, instances, join)
    lane_select = os.path.join(out, "lane_select.sv")
    write_lane_select(lane_select, text, leaf, timing)
    lane_files = [lane_select]
    if timing:
        lane_files.append(macro_wrappers)
    if rtl_lanes:
        lane_files.append(write_rtl_lane(root, out))
        lane_files += [os.path.relpath(path, root) for path in sorted(glob.glob(os.path.join(root, LANE_RTL)))
                       if os.path.basename(path) != LANE_MODULE + ".sv"]
    probes = os.path.join(out, "probes.svh")
    with open(probes, "w") as handle:
        handle.write("// Generated by tests/clock_mux/gate_filelist.py\n")
        handle.write("`define LANE_CLOCK_NET lane_clock_probe\n")
        if rtl_lanes:
            parameters = " ".join(f"defparam dut.{instances_of_top[index]}.NETLIST = 1'b0;" for index in rtl_lanes)
            handle.write(f"`define LANE_PARAMETERS {parameters}\n")
    print("gate_filelist: netlist in lanes {}, RTL in lanes {}".format(
        " ".join(map(str, netlist_lanes)), " ".join(map(str, rtl_lanes)) or "none"))

    # FILELISTS
    write_filelist(os.path.join(out, "good.f"), probes, kit_files, cells, root, lane_files + [good_netlist])
    write_filelist(os.path.join(out, "bad.f"), probes, kit_files, cells, root, lane_files + [bad_netlist])


if __name__ == "__main__":
    main()
