import argparse
import concurrent.futures
import os
import random
import re
import subprocess
import sys
import time
import traceback

import scan_models
import scan_netlist

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# LEVELS
# Chains 0 to 15 of the top are the lanes' own, two a lane, lane clock chain first.
LANE_CHAINS = 2
LANES = 8
# Timeouts in seconds. The flat top ran for about an hour in Icarus, the lane for under a minute.
LEVELS = {
    "lsa_lane": {"chains": 2, "netlists": ["build/lsa_lane/final.v"], "reports": ["lsa_lane"], "timeout": 1800},
    "lsa": {"chains": 18, "netlists": ["build/lsa/final.v", "build/lsa_lane/final.v"],
            "reports": ["lsa", "lsa_lane"], "timeout": 7200},
}

# Pseudo-random bits beyond the longest chain in each of the two patterns
MARGIN = 200
# Matching samples that fix a chain's length and polarity from the first pattern
MINIMUM_MATCH = 64


def chain_owner(level, chain):
    """Module whose chain report counts a chain of the level, its index there and its instance."""
    if level == "lsa" and chain < LANES * LANE_CHAINS:
        return "lsa_lane", chain % LANE_CHAINS, (f"u_lane{chain // LANE_CHAINS}",)
    return level, chain, ()


def read_report(path):
    """Flops of each chain, and its lockup latches where the report gives them."""
    counts = {}
    with open(path) as handle:
        for line in handle:
            if not line.strip():
                continue
            match = re.match(r"chain (\d+): (\d+) flops,(?: \d+ clock groups, (\d+) lockup latches,)?", line)
            if not match:
                raise scan_netlist.NetlistError(f"{path}: cannot read line '{line.strip()}'")
            latches = None if match.group(3) is None else int(match.group(3))
            counts[int(match.group(1))] = (int(match.group(2)), latches)
    if not counts:
        raise scan_netlist.NetlistError(f"{path} lists no chain")
    return counts


def polarity_name(polarity):
    return "inverting" if polarity else "non-inverting"


class Run:
    """One simulation of a level: preparation, Icarus compile and run, and the chain verdicts."""

    def __init__(self, level, netlists, reports, folder, seed, timeout):
        self.level = level
        self.netlists = netlists
        self.reports = reports
        self.folder = folder
        self.seed = seed
        self.timeout = timeout
        self.lines = []
        self.failed = False
        self.chains = {}
        self.design = None
        self.simulated = False

    def fail(self, text):
        self.lines.append(text)
        self.failed = True

    # PREPARATION
    def prepare(self):
        os.makedirs(self.folder, exist_ok=True)
        modules = scan_netlist.read_netlists(self.netlists)
        self.design = scan_netlist.Design(modules, self.level)
        root = modules[self.level]
        width = len(root.bits_of_port("scan_in"))
        expected_width = LEVELS[self.level]["chains"]
        if width != expected_width:
            self.fail(f"{self.level} has {width} scan inputs, expected {expected_width}")

        counts = {module: read_report(path) for module, path in self.reports.items()}
        for chain in range(width):
            module, index, scope = chain_owner(self.level, chain)
            report, reported_latches = counts.get(module, {}).get(index, (None, None))
            entry = {"report": report, "scope": scope, "error": None, "flops": None, "polarity": None,
                     "latches": None}
            if entry["report"] is None:
                entry["error"] = f"no count for chain {index} in the {module} chain report"
            try:
                flops, polarity, latches = self.design.trace(chain)
                entry["flops"] = flops
                entry["polarity"] = polarity
                entry["latches"] = latches
                if reported_latches is not None and latches != reported_latches and entry["error"] is None:
                    entry["error"] = f"{latches} lockup latches traced, {reported_latches} in the chain report"
                strays = [flop for flop in flops if flop[0] != scope]
                if strays and entry["error"] is None:
                    where = "/".join(strays[0][0] + (strays[0][1],))
                    entry["error"] = f"{len(strays)} flops outside {'/'.join(scope) or self.level}, first {where}"
            except scan_netlist.NetlistError as error:
                entry["error"] = str(error)
            self.chains[chain] = entry

        # Every scan flop must sit on exactly one chain.
        all_flops = list(self.design.scan_flops())
        chained = [flop for entry in self.chains.values() for flop in (entry["flops"] or [])]
        self.flop_line = f"scan flops: {len(all_flops)} in the netlist, {len(chained)} on the chains"
        self.flops_complete = len(set(chained)) == len(chained) == len(all_flops)

        # Models, netlist copies and testbench
        self.kit_paths = scan_models.kit_files(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
        kit = scan_models.read_kit(self.kit_paths)
        self.macro_paths = sorted(os.path.join(ROOT, "tb", "macros", name)
                                  for name in os.listdir(os.path.join(ROOT, "tb", "macros"))
                                  if name.endswith(".sv"))
        used = {instance.cell for module in modules.values() for instance in module.instances.values()}
        defined = set(modules) | scan_models.macro_modules(self.macro_paths)
        self.cells_path = os.path.join(self.folder, "cells.v")
        renamed = scan_models.write_cells(used, defined, kit, self.cells_path)
        self.copies = []
        for number, path in enumerate(self.netlists):
            in_file = [module for module in modules.values() if module.path == path]
            if not in_file:
                raise scan_netlist.NetlistError(f"{path} defines no module")
            instances = [instance for module in in_file for instance in module.instances.values()]
            copy = os.path.join(self.folder, f"netlist{number}_{os.path.basename(path)}")
            scan_models.write_netlist_copy(in_file[0].text, instances, renamed, copy)
            self.copies.append(copy)

        longest = max([entry["report"] or 0 for entry in self.chains.values()] +
                      [len(entry["flops"] or []) for entry in self.chains.values()])
        self.window = longest + MARGIN
        self.cycles = 2 * self.window
        self.testbench = os.path.join(self.folder, "scan_shift_tb.sv")
        scan_models.write_testbench(root, width, self.cycles, self.testbench)

        generator = random.Random(self.seed)
        self.stimulus = [[generator.getrandbits(1) for _ in range(self.cycles)] for _ in range(width)]
        self.stimulus_path = os.path.join(self.folder, "stimulus.mem")
        with open(self.stimulus_path, "w") as handle:
            for cycle in range(self.cycles):
                handle.write("".join(str(self.stimulus[chain][cycle]) for chain in reversed(range(width))) + "\n")

    # SIMULATION
    def simulate(self):
        image = os.path.join(self.folder, "scan_shift.vvp")
        compile_log = os.path.join(self.folder, "compile.log")
        command = ["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", image, self.testbench, *self.copies,
                   self.cells_path, *self.macro_paths, *self.kit_paths]
        started = time.time()
        if not self.execute(command, compile_log, "compile"):
            return False
        self.compile_seconds = time.time() - started

        response_path = os.path.join(self.folder, "response.txt")
        if os.path.exists(response_path):
            os.remove(response_path)
        run_log = os.path.join(self.folder, "run.log")
        started = time.time()
        if not self.execute(["vvp", "-n", image, f"+stimulus={self.stimulus_path}", f"+response={response_path}"],
                            run_log, "simulation"):
            return False
        self.run_seconds = time.time() - started
        with open(run_log) as handle:
            if "cycles shifted" not in handle.read():
                self.fail(f"simulation did not finish, log {run_log}")
                return False
        with open(response_path) as handle:
            self.response = [line.strip() for line in handle]
        if len(self.response) != self.cycles:
            self.fail(f"response has {len(self.response)} of {self.cycles} cycles, log {run_log}")
            return False
        self.simulated = True
        return True

    def execute(self, command, log_path, step):
        remaining = self.timeout - (time.time() - self.started)
        try:
            with open(log_path, "w") as log:
                result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=max(remaining, 1))
        except subprocess.TimeoutExpired:
            self.fail(f"{step} timed out after {self.timeout} s, log {log_path}")
            return False
        except OSError as error:
            self.fail(f"{step} could not start: {error}")
            return False
        if result.returncode != 0:
            with open(log_path) as log:
                tail = [line.rstrip() for line in log if "sorry: ifnone" not in line][-15:]
            self.fail(f"{step} failed with exit status {result.returncode}, log {log_path}")
            self.lines.extend("  " + line for line in tail)
            return False
        return True

    # VERDICTS
    def measure(self, chain):
        """Length and polarity from the first pattern, then mismatches in the second."""
        width = len(self.response[0])
        output = "".join(line[width - 1 - chain] for line in self.response)
        given = "".join(str(bit) for bit in self.stimulus[chain])
        inverted = given.translate(str.maketrans("01", "10"))
        window = self.window
        for delay in range(window - MINIMUM_MATCH + 1):
            for polarity, source in ((0, given), (1, inverted)):
                if output[delay:window] == source[:window - delay]:
                    expected = source[window - delay:2 * window - delay]
                    actual = output[window:]
                    mismatches = sum(1 for a, b in zip(actual, expected) if a != b)
                    return delay, polarity, mismatches
        unknown = output[window:].count("x") + output[window:].count("z")
        return None, None, unknown

    def verdicts(self):
        for chain, entry in sorted(self.chains.items()):
            delay, polarity, mismatches = self.measure(chain)
            reasons = []
            if delay is None:
                seen = f"no shifted pattern at scan_out ({mismatches} unknown samples)"
                reasons.append("scan_out does not follow scan_in")
            else:
                seen = f"length {delay}, {polarity_name(polarity)}"
            if entry["error"]:
                reasons.append(entry["error"])
            report = entry["report"]
            traced = len(entry["flops"]) if entry["flops"] is not None else None
            expected_polarity = entry["polarity"]
            if expected_polarity is None and report is not None:
                expected_polarity = report % 2
            if delay is not None:
                if report is not None and delay != report:
                    reasons.append(f"length differs from the chain report ({report})")
                if traced is not None and delay != traced:
                    reasons.append(f"length differs from the netlist ({traced} flops traced)")
                if expected_polarity is not None and polarity != expected_polarity:
                    reasons.append("polarity differs from the netlist")
                if mismatches:
                    reasons.append(f"second pattern: {mismatches} of {self.window} bits wrong")
            expectation = f"expected {report if report is not None else '?'}"
            if expected_polarity is not None:
                expectation += f" {polarity_name(expected_polarity)}"
            if entry["latches"]:
                expectation += f", {entry['latches']} lockup latches"
            verdict = "FAIL (" + "; ".join(reasons) + ")" if reasons else "PASS"
            line = f"chain {chain:2d}: {seen}, {expectation}, {verdict}"
            if reasons:
                self.fail(line)
            else:
                self.lines.append(line)
        if self.flops_complete:
            self.lines.append(self.flop_line + ", PASS")
        else:
            self.fail(self.flop_line + ", FAIL")

    def prepare_safely(self):
        self.started = time.time()
        try:
            self.prepare()
        except (scan_netlist.NetlistError, scan_models.ModelError, OSError) as error:
            self.fail(f"preparation failed: {error}")
            return False
        return True

    def finish(self):
        if self.simulate():
            self.verdicts()
            self.lines.append(f"simulation: {self.cycles} cycles, compile {self.compile_seconds:.0f} s, "
                              f"run {self.run_seconds:.0f} s")

    def execute_all(self):
        if self.prepare_safely():
            self.finish()


def write_swapped_copy(run, folder):
    """A copy of the level's own netlist with the SI connections of two flops of one chain exchanged."""
    root = run.design.modules[run.level]
    for chain, entry in sorted(run.chains.items()):
        flops = entry["flops"]
        if entry["scope"] != () or entry["error"] or not flops or len(flops) < 8:
            continue
        middle = len(flops) // 2
        first = root.instances[flops[middle][1]]
        second = root.instances[flops[middle + 2][1]]
        if first.scan_input_span is None or second.scan_input_span is None:
            continue
        (first_start, first_end), (second_start, second_end) = first.scan_input_span, second.scan_input_span
        text = root.text
        edits = [(first_start, first_end, text[second_start:second_end]),
                 (second_start, second_end, text[first_start:first_end])]
        os.makedirs(folder, exist_ok=True)
        copy = os.path.join(folder, "swapped_" + os.path.basename(root.path))
        with open(copy, "w") as handle:
            handle.write(scan_models.splice(text, edits))
        description = f"SI of {flops[middle][1]} and {flops[middle + 2][1]} swapped in chain {chain}"
        return copy, description
    return None, "no traced chain in the level's own netlist"


def main():
    parser = argparse.ArgumentParser(prog="tests/scan/run.sh")
    parser.add_argument("level", choices=sorted(LEVELS))
    parser.add_argument("netlists", nargs="*", help="gate netlists of the level and of its blocks")
    parser.add_argument("--chains", action="append", default=[], metavar="MODULE=FILE",
                        help="chain report of a level (default reports/scan_chains.txt beside its netlist, "
                             "else build/MODULE/reports/scan_chains.txt)")
    parser.add_argument("--out", help="build folder (default build/scan_sim/LEVEL)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, help="seconds for each netlist run (lane 1800, top 7200)")
    parser.add_argument("--no-negative", action="store_true", help="skip the self-check on a broken chain")
    arguments = parser.parse_args()

    level = arguments.level
    settings = LEVELS[level]
    timeout = arguments.timeout or settings["timeout"]
    netlists = [os.path.abspath(path) for path in (arguments.netlists or
                                                    [os.path.join(ROOT, path) for path in settings["netlists"]])]
    # A netlist's own chain report, in the reports folder beside it, comes before the level's.
    reports = {module: os.path.join(ROOT, "build", module, "reports", "scan_chains.txt")
               for module in settings["reports"]}
    for module, path in zip(settings["reports"], netlists):
        beside = os.path.join(os.path.dirname(path), "reports", "scan_chains.txt")
        if os.path.isfile(beside):
            reports[module] = beside
    for item in arguments.chains:
        module, _, path = item.partition("=")
        if module not in settings["reports"] or not path:
            parser.error(f"--chains takes MODULE=FILE with MODULE one of {settings['reports']}")
        reports[module] = os.path.abspath(path)
    folder = os.path.abspath(arguments.out or os.path.join(ROOT, "build", "scan_sim", level))

    missing = [path for path in netlists + list(reports.values()) if not os.path.isfile(path)]
    if missing:
        for path in missing:
            print(f"missing file: {path}")
        print("scan_shift: FAIL")
        return 1
    print(f"scan_shift: {level}, netlists {' '.join(netlists)}")
    print(f"chain reports: {' '.join(reports.values())}")

    # GOOD NETLIST AND SELF-CHECK
    # The broken copy is made from the traced good netlist, and both then simulate side by side.
    good = Run(level, netlists, reports, os.path.join(folder, "good"), arguments.seed, timeout)
    jobs = [good.finish] if good.prepare_safely() else []
    bad = None
    description = "not run (--no-negative)" if arguments.no_negative else "good netlist not prepared"
    if jobs and not arguments.no_negative:
        negative_folder = os.path.join(folder, "negative")
        copy, description = write_swapped_copy(good, negative_folder)
        if copy is not None:
            bad_netlists = [copy if path == good.design.modules[level].path else path for path in netlists]
            bad = Run(level, bad_netlists, reports, negative_folder, arguments.seed, timeout)
            jobs.append(bad.execute_all)
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for job in [pool.submit(job) for job in jobs]:
            job.result()

    for line in good.lines:
        print(line)
    status = 1 if good.failed else 0

    if arguments.no_negative:
        print(f"negative check: {description}")
    elif bad is None:
        print(f"negative check: could not be set up ({description}), FAIL")
        status = 1
    else:
        caught = [line for line in bad.lines if "FAIL" in line]
        if bad.simulated and any(line.startswith("chain") for line in caught):
            print(f"negative check: {description}, caught:")
            for line in caught:
                print(f"  {line}")
        else:
            print(f"negative check: {description}, not caught, FAIL")
            for line in bad.lines:
                print(f"  {line}")
            status = 1

    print(f"scan_shift: {'PASS' if status == 0 else 'FAIL'}")
    return status


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("scan_shift: FAIL")
        sys.exit(1)
