#!/usr/bin/env python3
# Idle to full-load power ratio

import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
TCL = os.path.join(ROOT, "flow", "report", "power_ratio.tcl")
BRANCHES = 8

STD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
YOSYS_SUFFIX = re.compile(r"\$_[A-Z0-9_]+_$")
# An instance starts with its cell and name; its first pin may follow on the same line
INSTANCE_LINE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)$")
PIN_IN_TEXT = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN")
NET_LINE = re.compile(r"^\((\S+) \(T0 \d+\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
WINDOW_LINE = re.compile(r"^POWER WINDOW (OPEN|CLOSE) cycle (\d+) time_ps (\d+)")


def log(message):
    print(message, flush=True)


def read_window(path):
    times = {}
    cycles = {}
    with open(path) as handle:
        for line in handle:
            match = WINDOW_LINE.match(line)
            if match:
                times[match.group(1)] = int(match.group(3))
                cycles[match.group(1)] = int(match.group(2))
    if "OPEN" not in times or "CLOSE" not in times:
        sys.exit("FAIL: no complete activity window in %s" % path)
    start_path = path.replace(".log", ".start.log")
    with open(start_path) as handle:
        starts = [WINDOW_LINE.match(line) for line in handle if WINDOW_LINE.match(line)]
    if not starts or int(starts[0].group(3)) != times["OPEN"]:
        sys.exit("FAIL: the start trace in %s does not stop where the window opens" % start_path)
    return times["OPEN"], times["CLOSE"], cycles["CLOSE"] - cycles["OPEN"]


# Take the window as the difference of the traces to its end and to its start
# Verilator gives T0 from time zero whatever the trace start, so only T1 and TC are used.
def read_window_saif(stem):
    before = read_rtl_saif(stem + ".start.saif")
    nets = {}
    for key, (high, toggles) in read_rtl_saif(stem + ".saif").items():
        start_high, start_toggles = before.get(key, (0, 0))
        nets[key] = (high - start_high, toggles - start_toggles)
    return nets


def read_rtl_saif(path):
    nets = {}
    scope = []
    in_net = False
    with open(path) as handle:
        for raw in handle:
            line = raw.strip()
            if line.startswith("(INSTANCE "):
                scope.append(line.split(None, 1)[1].replace("\\", ""))
            elif line == "(NET":
                in_net = True
            elif line == ")":
                if in_net:
                    in_net = False
                elif scope:
                    scope.pop()
            elif in_net:
                match = NET_LINE.match(line)
                if match:
                    name = match.group(1).replace("\\", "")
                    nets["/".join(scope + [name])] = (int(match.group(2)), int(match.group(3)))
    return nets


# List registers, named cell outputs, macros and ports of a flat netlist
def read_netlist(path):
    registers = {}
    drivers = []
    macros = []
    ports = []
    with open(path) as handle:
        lines = handle.read().split("\n")
    index = 0
    while index < len(lines):
        line = lines[index]
        stripped = line.strip()
        if stripped.startswith(("input ", "output ")):
            declaration = stripped.rstrip(";").split()
            name = declaration[-1]
            width = re.match(r"\[(\d+):(\d+)\]", declaration[1]) if len(declaration) > 2 else None
            if width:
                low, high = sorted((int(width.group(1)), int(width.group(2))))
                ports += ["%s[%d]" % (name, bit) for bit in range(low, high + 1)]
            else:
                ports.append(name)
        match = INSTANCE_LINE.match(line)
        if match and match.group(1) not in ("module", "input", "output", "wire"):
            cell = match.group(1)
            name = match.group(2).lstrip("\\")
            # Gather the connections up to the semicolon that ends the instance
            text = match.group(3)
            while ";" not in text and index + 1 < len(lines):
                index += 1
                text += " " + lines[index]
            pins = {pin: net.lstrip("\\") for pin, net in PIN_IN_TEXT.findall(text)}
            if not STD_CELL.search(cell):
                macros.append(name)
            elif cell.startswith(("DFF", "SDF")):
                registers[name] = "QN" if "QN" in pins else "Q"
            else:
                for pin, net in pins.items():
                    if pin in OUTPUT_PINS and not net.startswith("_"):
                        drivers.append((name, pin, net))
        index += 1
    if not registers or not ports:
        raise SystemExit("POWER RATIO FAIL: %s: %d registers and %d port bits read, the netlist was not understood"
                         % (path, len(registers), len(ports)))
    return registers, drivers, macros, ports


# Find the element width of each unpacked array of words under a scope
def array_widths(nets, prefix):
    widths = {}
    for key in nets:
        if key.startswith(prefix):
            match = re.match(r"^(.*)\[(\d+)\]\[(\d+)\]$", key)
            if match:
                widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(3)) + 1)
    return widths


# Match a register bit to its RTL net
# Yosys names the bits of an unpacked array of words by one flat index (control_words[1728]),
# where the simulator has the word and the bit (control_words[54][0]).
def rtl_key(key, nets, widths):
    if key in nets:
        return key
    match = re.match(r"^(.*)\[(\d+)\]$", key)
    if match and match.group(1) in widths:
        width = widths[match.group(1)]
        index = int(match.group(2))
        flat = "%s[%d][%d]" % (match.group(1), index // width, index % width)
        if flat in nets:
            return flat
    return None


def saif_name(name):
    return re.sub(r"([\[\]\\])", r"\\\1", name)


def saif_net(name, high, toggles, window):
    high = min(high, window)
    return "(%s (T0 %d) (T1 %d) (TC %d))" % (saif_name(name), window - high, high, toggles)


# Write one netlist's activity as SAIF in its own names
# Registers are matched by the RTL name that Yosys keeps in the instance name. Inputs, register
# outputs and macro pins are annotated, and OpenSTA propagates the rest through the logic.
def write_netlist_saif(path, design, rtl_scope, nets, window, registers, drivers, macros, ports):
    prefix = rtl_scope + "/"
    matched = 0
    port_count = 0
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", "(DURATION %d)" % window, " (INSTANCE %s" % design, "  (NET"]
    for port in ports:
        if prefix + port in nets:
            high, toggles = nets[prefix + port]
            lines.append("   " + saif_net(port, high, toggles, window))
            port_count += 1
    lines.append("  )")
    widths = array_widths(nets, prefix)
    for name, output in sorted(registers.items()):
        key = rtl_key(prefix + YOSYS_SUFFIX.sub("", name).replace(".", "/"), nets, widths)
        if key is None:
            continue
        high, toggles = nets[key]
        if output == "QN":
            high = window - min(high, window)
        lines.append("  (INSTANCE %s (NET %s))" % (saif_name(name), saif_net(output, high, toggles, window)))
        matched += 1
    # Annotate cell outputs on nets that keep an RTL name
    named = 0
    for name, pin, net in drivers:
        key = rtl_key(prefix + net.replace(".", "/"), nets, widths)
        if key is not None:
            high, toggles = nets[key]
            lines.append("  (INSTANCE %s (NET %s))" % (saif_name(name), saif_net(pin, high, toggles, window)))
            named += 1
    macro_pins = 0
    for name in macros:
        scope = prefix + name.replace(".", "/") + "/"
        entries = [saif_net(key[len(scope):], *nets[key], window) for key in nets
                   if key.startswith(scope) and "/" not in key[len(scope):]]
        if entries:
            lines.append("  (INSTANCE %s (NET %s))" % (saif_name(name), " ".join(entries)))
            macro_pins += len(entries)
    lines += [" )", ")"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return {"registers": len(registers), "registers_matched": matched, "ports": len(ports),
            "ports_matched": port_count, "named_outputs": len(drivers), "named_outputs_matched": named,
            "macros": len(macros), "macro_nets": macro_pins}


def run_level(level, session, args, runs, work):
    settings = os.path.join(work, "%s_runs.txt" % session)
    with open(settings, "w") as handle:
        for run in runs:
            handle.write("%s %s %s %.6g\n" % (run["name"], run["saif"], run["scope"], run["period"]))
    environment = dict(os.environ)
    environment.update({
        "POWER_LEVEL": level,
        "POWER_ODB": getattr(args, level + "_odb"),
        "POWER_SDC": getattr(args, level + "_sdc"),
        "POWER_SPEF": getattr(args, level + "_spef") or "",
        "POWER_BRANCH_LIB": args.branch_lib,
        "POWER_RUNS": settings,
        "POWER_WORK": work,
    })
    log_path = os.path.join(work, "%s_openroad.log" % session)
    start = time.time()
    with open(log_path, "w") as output:
        result = subprocess.run(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", TCL],
                                env=environment, stdout=output, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit("FAIL: openroad for %s ended with %d, see %s" % (level, result.returncode, log_path))

    # Take standard cells as everything but macros and pads
    powers = {}
    for run in runs:
        with open(os.path.join(work, run["name"] + ".power.json")) as handle:
            groups = json.load(handle)
        cells = {kind: groups["Total"][kind] - groups["Macro"][kind] - groups["Pad"][kind]
                 for kind in ("internal", "switching", "leakage", "total")}
        counts = {}
        with open(os.path.join(work, run["name"] + ".annotation.txt")) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 2 and fields[1].isdigit():
                    counts[fields[0]] = int(fields[1])
        annotated = counts.get("saif", 0)
        with open(os.path.join(work, run["name"] + ".origins.txt")) as handle:
            origins = {fields[0]: int(fields[1]) for fields in (line.split() for line in handle)}
        powers[run["name"]] = {"cells": cells, "macros": groups["Macro"]["total"], "origins": origins,
                               "annotated": annotated, "pins": annotated + counts.get("unannotated", 0)}
    return powers, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--branch-odb", required=True)
    parser.add_argument("--branch-netlist", required=True)
    parser.add_argument("--branch-sdc", required=True)
    parser.add_argument("--branch-spef")
    parser.add_argument("--branch-lib", required=True, help="partition Liberty view at the slow corner")
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-sdc", required=True)
    parser.add_argument("--top-spef")
    parser.add_argument("--full", required=True, help="full-load activity, NAME.saif with NAME.log beside it")
    parser.add_argument("--idle", required=True, help="idle activity, NAME.saif with NAME.log beside it")
    parser.add_argument("--limit", type=float, default=0.18)
    parser.add_argument("--result", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    start = time.time()
    os.makedirs(args.work, exist_ok=True)
    os.makedirs(os.path.dirname(os.path.abspath(args.result)), exist_ok=True)
    parasitics = "SPEF" if args.branch_spef and args.top_spef else "placement estimate"
    if bool(args.branch_spef) != bool(args.top_spef):
        sys.exit("FAIL: give a SPEF for both levels or for neither")

    log("reading netlists")
    branch_registers, branch_drivers, branch_macros, branch_ports = read_netlist(args.branch_netlist)
    top_registers, top_drivers, top_macros, top_ports = read_netlist(args.top_netlist)
    log("  %s: %d registers, %d macros, %d port bits" % (args.branch_netlist, len(branch_registers),
                                                        len(branch_macros), len(branch_ports)))
    log("  %s: %d registers, %d macros, %d port bits" % (args.top_netlist, len(top_registers),
                                                        len(top_macros), len(top_ports)))

    branch_runs = []
    top_runs = []
    annotation = {}
    windows = {}
    for workload, stem in (("full", args.full), ("idle", args.idle)):
        begin, end, cycles = read_window(stem + ".log")
        window = end - begin
        windows[workload] = {"activity": stem + ".saif", "cycles": cycles, "ns": window / 1000.0}
        log("reading %s.saif: %s window of %d cycles" % (stem, workload, cycles))
        nets = read_window_saif(stem)
        clock = nets.get("pimc_tb/dut/clk")
        if clock is None or abs(clock[1] - 2 * cycles) > 2:
            sys.exit("FAIL: clk toggled %s times in a window of %d cycles" % (clock and clock[1], cycles))

        top_saif = os.path.join(args.work, "top_%s.saif" % workload)
        counts = write_netlist_saif(top_saif, "pimc_top", "pimc_tb/dut", nets, window, top_registers,
                                    top_drivers, top_macros, top_ports)
        annotation["top_" + workload] = counts
        log("  top: %d of %d registers, %d of %d port bits, %d macro pins matched"
            % (counts["registers_matched"], counts["registers"], counts["ports_matched"], counts["ports"],
               counts["macro_nets"]))
        top_runs.append({"name": "top_" + workload, "saif": top_saif, "scope": "pimc_top", "period": 0})

        # Clock each partition at the mean rate of its root gate output in the window
        for branch in range(BRANCHES):
            scope = "pimc_tb/dut/u_branch%d" % branch
            branch_saif = os.path.join(args.work, "branch%d_%s.saif" % (branch, workload))
            counts = write_netlist_saif(branch_saif, "pimc_branch", scope, nets, window, branch_registers,
                                        branch_drivers, branch_macros, branch_ports)
            annotation["branch%d_%s" % (branch, workload)] = counts
            edges = nets[scope + "/clk"][1]
            period = 2.0 * window / edges if edges else 1.0e12
            log("  branch %d: %d of %d registers, %d of %d port bits, clock %.1f%% of cycles"
                % (branch, counts["registers_matched"], counts["registers"], counts["ports_matched"],
                   counts["ports"], 100.0 * edges / (2 * cycles)))
            branch_runs.append({"name": "branch%d_%s" % (branch, workload), "saif": branch_saif,
                                "scope": "pimc_branch", "period": period})
        del nets

    # Run the partition's workloads in two sessions and the top after the first to end
    log("running report_power on both levels (%s parasitics)" % parasitics)
    sessions = [("branch", "branch_full", [run for run in branch_runs if run["name"].endswith("_full")]),
                ("branch", "branch_idle", [run for run in branch_runs if run["name"].endswith("_idle")]),
                ("top", "top", top_runs)]
    branch_powers = {}
    top_powers = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        jobs = {pool.submit(run_level, level, session, args, runs, args.work): (level, session)
                for level, session, runs in sessions}
        for job in concurrent.futures.as_completed(jobs):
            level, session = jobs[job]
            powers, seconds = job.result()
            (branch_powers if level == "branch" else top_powers).update(powers)
            log("  %s session done in %.0f s" % (session, seconds))

    # Sum standard cells over the top and the eight partitions
    totals = {}
    for workload in ("full", "idle"):
        parts = [top_powers["top_" + workload]] + [branch_powers["branch%d_%s" % (branch, workload)]
                                                   for branch in range(BRANCHES)]
        total = {kind: sum(part["cells"][kind] for part in parts)
                 for kind in ("internal", "switching", "leakage")}
        total["total"] = sum(total.values())
        total["top"] = top_powers["top_" + workload]["cells"]["total"]
        total["partitions"] = [branch_powers["branch%d_%s" % (branch, workload)]["cells"]["total"]
                               for branch in range(BRANCHES)]
        totals[workload] = total

    log("")
    log("standard-cell power at SS, 0.63 V, 100 C (estimate, SRAM macros excluded)")
    log("%-10s %12s %12s %12s %12s" % ("workload", "internal mW", "switching mW", "leakage mW", "total mW"))
    for workload in ("full", "idle"):
        total = totals[workload]
        log("%-10s %12.3f %12.3f %12.3f %12.3f" % (workload, 1e3 * total["internal"],
                                                   1e3 * total["switching"], 1e3 * total["leakage"],
                                                   1e3 * total["total"]))
    for workload in ("full", "idle"):
        log("%s by level (mW): top %.3f, partitions %s" % (
            workload, 1e3 * totals[workload]["top"],
            " ".join("%.3f" % (1e3 * value) for value in totals[workload]["partitions"])))
    ratio = totals["idle"]["total"] / totals["full"]["total"]
    share = annotation_share(branch_powers, top_powers)
    log("annotated register outputs: branch %.1f%%, top %.1f%%" % (
        100.0 * annotation["branch0_full"]["registers_matched"] / annotation["branch0_full"]["registers"],
        100.0 * annotation["top_full"]["registers_matched"] / annotation["top_full"]["registers"]))
    log("pins annotated directly from simulation: %.1f%% of %d (the rest propagated)"
        % (100.0 * share["annotated"] / share["pins"], share["pins"]))
    for name in ("branch0_full", "top_full"):
        origins = (branch_powers if name.startswith("branch") else top_powers)[name]["origins"]
        log("%s cell outputs by activity source: %s" % (name, ", ".join(
            "%s %.1f%%" % (origin, 100.0 * count / sum(origins.values()))
            for origin, count in sorted(origins.items(), key=lambda item: -item[1]))))
    defaults = sum(run["origins"].get("input", 0) + run["origins"].get("unknown", 0)
                   for powers in (branch_powers, top_powers) for run in powers.values())
    log("cell outputs left at the default or unknown activity, summed over all runs: %d" % defaults)

    verdict = "PASS" if ratio <= args.limit else "FAIL"
    result = {
        "estimate": True,
        "note": "SRAM macros excluded; the SRAM view is an abstract typical-only model",
        "corner": "SS 0.63 V 100 C",
        "parasitics": parasitics,
        "databases": {"branch": args.branch_odb, "top": args.top_odb},
        "windows": windows,
        "power_w": totals,
        "ratio": ratio,
        "limit": args.limit,
        "verdict": verdict,
        "annotation": annotation,
        "pins": share,
        "default_outputs": defaults,
        "seconds": round(time.time() - start),
    }
    with open(args.result, "w") as handle:
        json.dump(result, handle, indent=1)
    log("wrote %s" % args.result)
    log("POWER RATIO %s: idle %.3f mW / full load %.3f mW = %.1f%% (limit %.0f%%), run time %.0f s"
        % (verdict, 1e3 * totals["idle"]["total"], 1e3 * totals["full"]["total"], 100.0 * ratio,
           100.0 * args.limit, time.time() - start))
    return 0 if verdict == "PASS" else 1


def annotation_share(branch_powers, top_powers):
    pins = 0
    annotated = 0
    for powers in (branch_powers, top_powers):
        for run in powers.values():
            pins += run["pins"]
            annotated += run["annotated"]
    return {"pins": pins, "annotated": annotated}


if __name__ == "__main__":
    sys.exit(main())
