#!/usr/bin/env python3
"""Full-size release runs and their summary.

usage: release.py OUTDIR [--jobs N] [--variants A,B] [--seeds 1,2,3,4]
                  [--synth-json V=FILE] [--only STEP,...]

Every step runs even when an earlier one fails, and OUTDIR/summary.md lists
each. The exit code is non-zero when any step fails or could not run.
"""
import argparse
import concurrent.futures
import glob
import json
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
LPF = os.path.join(ROOT, "constraints", "mce.lpf")

# seed 1 is the committed seed
SEEDS = (1, 2, 3, 4)
VARIANTS = ("A", "B")
CLOCKS = ["clk_core", "clk_sram", "clk_reg", "clk_tx", "clk_ref"] + ["rgmii_rxc[%d]" % n for n in range(5)]
RESOURCES = ("TRELLIS_COMB", "TRELLIS_FF", "TRELLIS_RAMW", "DP16KD", "MULT18X18D", "EHXPLLL", "TRELLIS_IO",
             "IOLOGIC", "DCCA")

PNR_TIMEOUT = 3 * 3600
SYNTH_TIMEOUT = 3600
TB_TIMEOUT = 4 * 3600
FULLLOAD_TIMEOUT = 24 * 3600
COVERAGE_TARGET = 90.0
PNG_LIMIT = 300 * 1024

LOCK = threading.Lock()


class Step:
    def __init__(self, name):
        self.name = name
        self.result = "not run"
        self.detail = ""
        self.seconds = 0.0

    def set(self, passed, detail):
        self.result = "pass" if passed else "FAIL"
        self.detail = detail


def log(text):
    with LOCK:
        print("release: " + text, flush=True)


def run(command, log_path, timeout, cwd=ROOT):
    """Run a command into a log; returns (exit code, seconds). A time-out is code -1."""
    start = time.time()
    os.makedirs(os.path.dirname(log_path), exist_ok=True)
    with open(log_path, "w") as handle:
        handle.write("$ " + " ".join(command) + "\n")
        handle.flush()
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd,
                                   start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 15)
            process.wait()
            handle.write("\nrelease: killed after %d s\n" % timeout)
            code = -1
    return code, time.time() - start


def tail(path, lines=15):
    if not os.path.isfile(path):
        return ""
    with open(path, errors="replace") as handle:
        return "".join(handle.readlines()[-lines:])


def clean_clock(name):
    return name.replace("$glbnet$", "").replace("$TRELLIS_IO_IN", "")


def make_variable(name, variant):
    """Value of a make variable as the Makefile and tb/tb.mk define it."""
    result = subprocess.run(["make", "-s", "--no-print-directory", "VARIANT=" + variant,
                             "--eval", "release-print-%: ; @echo $($*)", "release-print-" + name],
                            cwd=ROOT, capture_output=True, text=True)
    if result.returncode != 0:
        return None
    return result.stdout.strip()


# synthesis

def synthesize(out, variant, given):
    step = Step("synthesis %s" % variant)
    json_path = os.path.join(out, "synth_%s" % variant, "mce_top.json")
    if given:
        if not os.path.isfile(given):
            step.set(False, "given netlist %s is missing" % given)
            return step, None
        step.set(False, "netlist taken from %s, not synthesized in this run" % given)
        return step, given
    code, step.seconds = run(["make", "BUILD=" + out, "synth-" + variant],
                             os.path.join(out, "logs", "synth_%s.log" % variant), SYNTH_TIMEOUT)
    if code != 0 or not os.path.isfile(json_path):
        step.set(False, "make synth-%s failed (exit %d), see logs/synth_%s.log" % (variant, code, variant))
        return step, None
    step.set(True, "%.0f s" % step.seconds)
    return step, json_path


# place and route

def parse_pnr(folder):
    """Figures of one nextpnr run; 'problems' lists whatever is missing or failed."""
    result = {"clocks": {}, "hold": None, "usage": {}, "problems": [], "paths": {}}
    log_path = os.path.join(folder, "nextpnr.log")
    if not os.path.isfile(log_path):
        result["problems"].append("no nextpnr log")
        return result
    with open(log_path, errors="replace") as handle:
        text = handle.read()
    for match in re.finditer(r"Max frequency for clock\s+'([^']+)':\s+([\d.]+) MHz \((PASS|FAIL) at ([\d.]+) MHz\)",
                             text):
        result["clocks"][clean_clock(match.group(1))] = (float(match.group(2)), float(match.group(4)),
                                                        match.group(3) == "PASS")
    hold_count = re.findall(r"(\d+) Hold/min time violations", text)
    hold_lines = re.findall(r"Hold/min time violation for", text)
    result["hold"] = max([int(h) for h in hold_count] + [len(hold_lines)])
    # the log has the utilisation even when placement fails
    for match in re.finditer(r"^Info:\s+(\w+):\s+(\d+)/\s*(\d+)\s+\d+%", text, re.M):
        result["usage"][match.group(1)] = (int(match.group(2)), int(match.group(3)))
    if "Program finished normally" not in text:
        result["problems"].append("nextpnr did not finish normally")
    for clock in CLOCKS:
        if clock not in result["clocks"]:
            result["problems"].append("no frequency figure for %s" % clock)
    report_path = os.path.join(folder, "report.json")
    if os.path.isfile(report_path):
        with open(report_path) as handle:
            report = json.load(handle)
        for name, entry in report.get("utilization", {}).items():
            result["usage"][name] = (entry["used"], entry["available"])
        for path in report.get("critical_paths", []):
            start, end = clean_clock(path["from"]), clean_clock(path["to"])
            total = sum(p["delay"] for p in path["path"])
            logic = sum(p["delay"] for p in path["path"] if p["type"] != "routing")
            first, last = path["path"][0]["from"]["cell"], path["path"][-1]["to"]["cell"]
            result["paths"][(start, end)] = (total, logic, first, last)
    else:
        result["problems"].append("no report.json")
    for required in ("routed.json", "routed.sdf", "mce_top.config"):
        if not os.path.isfile(os.path.join(folder, required)):
            result["problems"].append("no " + required)
    return result


def met(figures):
    return (not figures["problems"] and figures["hold"] == 0
            and all(figures["clocks"][c][2] for c in CLOCKS if c in figures["clocks"]))


def place_and_route(out, variant, seed, json_path):
    folder = os.path.join(out, "pnr_%s_s%d" % (variant, seed))
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)
    log("place and route %s seed %d started" % (variant, seed))
    command = ["sh", "flow/pnr.sh", json_path, LPF, folder, str(seed)]
    code, seconds = run(command, os.path.join(folder, "pnr.out"), PNR_TIMEOUT)
    figures = parse_pnr(folder)
    figures["seconds"] = seconds
    figures["exit"] = code
    if code == -1:
        figures["problems"].append("timed out after %d s" % PNR_TIMEOUT)
    elif code != 0:
        figures["problems"].append("nextpnr exit code %d" % code)
    log("place and route %s seed %d ended in %.0f s: %s" % (
        variant, seed, seconds, "met" if met(figures) else "; ".join(figures["problems"]) or "timing missed"))
    return figures


def judge_seeds(variant, runs, seeds):
    step = Step("place and route %s" % variant)
    first = runs.get(seeds[0])
    others = [s for s in seeds[1:] if s in runs and met(runs[s])]
    if first is None:
        step.set(False, "not run, no netlist")
        return step
    notes = []
    for seed in seeds:
        figures = runs.get(seed)
        if figures is None:
            notes.append("seed %d not run" % seed)
        elif met(figures):
            notes.append("seed %d met" % seed)
        else:
            missed = [c for c in CLOCKS if c in figures["clocks"] and not figures["clocks"][c][2]]
            reasons = figures["problems"] + (["missed " + ", ".join(missed)] if missed else [])
            if figures["hold"]:
                reasons.append("%d hold violations" % figures["hold"])
            notes.append("seed %d: %s" % (seed, "; ".join(reasons)))
    step.set(met(first) and bool(others), "; ".join(notes))
    step.seconds = max([figures.get("seconds", 0) for figures in runs.values()] or [0])
    return step


# clock crossings

def crossings(out, variant, seed, routed):
    step = Step("clock crossings %s" % variant)
    folder = os.path.join(out, "pnr_%s_s%d" % (variant, seed))
    if not routed or not all(os.path.isfile(os.path.join(folder, f)) for f in ("routed.json", "routed.sdf",
                                                                               "report.json")):
        step.set(False, "no routed design for seed %d" % seed)
        return step, ""
    markdown = os.path.join(out, "crossings_%s.md" % variant)
    code, step.seconds = run([sys.executable, "flow/crossings.py", os.path.join(folder, "routed.json"),
                              os.path.join(folder, "routed.sdf"), os.path.join(folder, "report.json"),
                              "--list", "flow/crossings.csv", "--spec", "doc/spec/resets.rst",
                              "--markdown", markdown, "--json", os.path.join(out, "crossings_%s.json" % variant)],
                             os.path.join(out, "logs", "crossings_%s.log" % variant), 3600)
    text = open(markdown).read() if os.path.isfile(markdown) else ""
    match = re.search(r"(\d+) crossings, (\d+) failed", text)
    if not match:
        step.set(False, "crossing report not written (exit %d), see logs/crossings_%s.log" % (code, variant))
        return step, text
    step.set(code == 0 and match.group(2) == "0",
             "seed %d: %s crossings listed, %s failed" % (seed, match.group(1), match.group(2)))
    return step, text


def crossings_selftest(out):
    """The planted design must fail exactly on its planted crossing and the clean one must pass."""
    step = Step("clock crossing check on a planted fault")
    folder = os.path.join(out, "crossings_selftest")
    os.makedirs(folder, exist_ok=True)
    common = [os.path.join(ROOT, "rtl", "common", f) for f in ("mce_sync.sv", "mce_reset_sync.sv",
                                                                "mce_async_fifo.sv")]
    sdc = os.path.join(folder, "clocks.sdc")
    with open(sdc, "w") as handle:
        handle.write("create_clock -period 10 -name clk_a [get_ports clk_a]\n")
        handle.write("create_clock -period 8 -name clk_b [get_ports clk_b]\n")
    outcome = {}
    start = time.time()
    for label, define in (("clean", ""), ("planted", "-D PLANT ")):
        netlist = os.path.join(folder, label + ".json")
        script = "read_slang %s--top crossings_plant %s %s; synth_ecp5 -top crossings_plant -nowidelut -json %s" % (
            define, " ".join(common), os.path.join(ROOT, "flow", "crossings_plant.sv"), netlist)
        code, _ = run(["yosys", "-q", "-p", script], os.path.join(folder, label + "_yosys.log"), 600)
        if code != 0:
            outcome[label] = "synthesis failed"
            continue
        code, _ = run(["nextpnr-ecp5", "--85k", "--package", "CABGA756", "--speed", "8", "--json", netlist,
                       "--sdc", sdc, "--out-of-context", "--seed", "1",
                       "--write", os.path.join(folder, label + "_routed.json"),
                       "--sdf", os.path.join(folder, label + ".sdf"),
                       "--report", os.path.join(folder, label + "_report.json")],
                      os.path.join(folder, label + "_nextpnr.log"), 1200)
        if code != 0:
            outcome[label] = "place and route failed"
            continue
        markdown = os.path.join(folder, label + ".md")
        code, _ = run([sys.executable, "flow/crossings.py", os.path.join(folder, label + "_routed.json"),
                       os.path.join(folder, label + ".sdf"), os.path.join(folder, label + "_report.json"),
                       "--markdown", markdown], os.path.join(folder, label + "_crossings.log"), 600)
        text = open(markdown).read() if os.path.isfile(markdown) else ""
        failing = [line for line in text.splitlines() if line.endswith("| FAIL |")]
        outcome[label] = (code, failing)
    step.seconds = time.time() - start
    clean, planted = outcome.get("clean"), outcome.get("planted")
    if not isinstance(clean, tuple) or not isinstance(planted, tuple):
        step.set(False, "clean: %s, planted: %s" % (clean, planted))
    else:
        caught = (planted[0] != 0 and len(planted[1]) == 1
                  and planted[1][0].startswith("| clk_a | clk_b | unsynchronized |"))
        step.set(clean[0] == 0 and not clean[1] and caught,
                 "clean design exit %d with %d failing rows, planted design exit %d with %d failing rows%s" % (
                     clean[0], len(clean[1]), planted[0], len(planted[1]),
                     ", the planted clk_a to clk_b crossing" if caught else ""))
    return step


# placement picture and bitstream

def placement_png(out, variant, seed):
    step = Step("placement picture %s" % variant)
    placement = os.path.join(out, "pnr_%s_s%d" % (variant, seed), "placement.csv")
    png = os.path.join(out, "placement_%s.png" % variant)
    if not os.path.isfile(placement):
        step.set(False, "no placement.csv for seed %d" % seed)
        return step
    code, step.seconds = run([sys.executable, "flow/unit_map.py", placement, png],
                             os.path.join(out, "logs", "placement_%s.log" % variant), 1800)
    if code != 0 or not os.path.isfile(png):
        step.set(False, "unit_map.py failed (exit %d), see logs/placement_%s.log" % (code, variant))
        return step
    size = os.path.getsize(png)
    step.set(size <= PNG_LIMIT, "placement_%s.png, %d KB" % (variant, size // 1024))
    return step


def pack(out, variant, seed, figures):
    step = Step("bitstream %s" % variant)
    folder = os.path.join(out, "pnr_%s_s%d" % (variant, seed))
    config = os.path.join(folder, "mce_top.config")
    if not os.path.isfile(config):
        step.set(False, "no routed configuration for seed %d" % seed)
        return step
    bit = os.path.join(out, "mce_top_%s.bit" % variant)
    code, step.seconds = run(["ecppack", "--compress", config, bit],
                             os.path.join(out, "logs", "pack_%s.log" % variant), 1800)
    step.set(code == 0 and os.path.isfile(bit), "mce_top_%s.bit from seed %d%s" % (
        variant, seed, "" if figures and met(figures) else ", whose timing is not met"))
    return step


# simulation steps

def gate_smoke(out, variant, json_path):
    step = Step("gate-level smoke %s" % variant)
    if not json_path:
        step.set(False, "no synthesized netlist")
        return step
    folder = os.path.join(out, "gate_%s" % variant)
    code, step.seconds = run([sys.executable, "flow/gate_smoke/gate_smoke.py", json_path, variant, folder],
                             os.path.join(out, "logs", "gate_%s.log" % variant), TB_TIMEOUT)
    lines = tail(os.path.join(out, "logs", "gate_%s.log" % variant), 3).strip().splitlines()
    step.set(code == 0, lines[-1] if lines else "no output (exit %d)" % code)
    return step


def four_state(out, variant):
    step = Step("four-state run %s" % variant)
    log_path = os.path.join(out, "logs", "fourstate_%s.log" % variant)
    code, step.seconds = run([sys.executable, "flow/fourstate/fourstate.py", os.path.join(out, "fourstate_" + variant),
                              "--variant", variant], log_path, TB_TIMEOUT)
    lines = tail(log_path, 3).strip().splitlines()
    step.set(code == 0, lines[-1] if lines else "no output (exit %d)" % code)
    return step


def line_coverage(info_path, roots):
    """Lines hit and lines instrumented per RTL file, from an lcov file."""
    files = {}
    current = None
    with open(info_path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("SF:"):
                path = os.path.realpath(line[3:])
                current = path if any(path.startswith(r) for r in roots) else None
                if current:
                    files.setdefault(current, {})
            elif line.startswith("DA:") and current:
                number, count = line[3:].split(",")[:2]
                hits = files[current]
                hits[int(number)] = max(hits.get(int(number), 0), int(count))
    return {path: (sum(1 for c in hits.values() if c > 0), len(hits)) for path, hits in files.items()}


def coverage(out, variant):
    step = Step("line coverage %s" % variant)
    start = time.time()
    folder = os.path.join(out, "coverage_%s" % variant)
    os.makedirs(folder, exist_ok=True)
    defines = make_variable("TB_DEFINES", variant)
    if defines is None:
        step.set(False, "could not read TB_DEFINES from tb/tb.mk")
        return step, None
    code, _ = run(["make", "tb-build", "VARIANT=" + variant, "TB_DIR=" + folder,
                   "TB_DEFINES=" + defines + " --coverage-line"],
                  os.path.join(out, "logs", "coverage_build_%s.log" % variant), TB_TIMEOUT)
    binary = os.path.join(folder, "obj", "Vtb_top")
    if code != 0 or not os.path.isfile(binary):
        step.set(False, "coverage build failed (exit %d), see logs/coverage_build_%s.log" % (code, variant))
        step.seconds = time.time() - start
        return step, None
    cases = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "*.case")))
    cases = [c for c in cases if case_for(c, variant) and not os.path.basename(c).startswith("full_")]
    failed = []

    def one(case):
        name = os.path.splitext(os.path.basename(case))[0]
        data = os.path.join(folder, name + ".dat")
        code, _ = run([sys.executable, "tb/run_cases.py", "--binary", binary, "--variant", variant,
                       "--out", folder, "--jobs", "1", "--timeout", "3600",
                       "--plusarg", "+verilator+coverage+file+" + data, case],
                      os.path.join(folder, name + ".run"), 4000)
        return name, code, os.path.isfile(data)

    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        results = list(pool.map(one, cases))
    data_files = [os.path.join(folder, name + ".dat") for name, _, present in results if present]
    failed = [name for name, code, _ in results if code != 0]
    missing = [name for name, _, present in results if not present]
    if not data_files:
        step.set(False, "no coverage data written by %d cases" % len(cases))
        step.seconds = time.time() - start
        return step, None
    info = os.path.join(folder, "coverage.info")
    code, _ = run(["verilator_coverage", "--write-info", info] + data_files,
                  os.path.join(folder, "merge.log"), 1800)
    if code != 0 or not os.path.isfile(info):
        step.set(False, "verilator_coverage failed (exit %d)" % code)
        step.seconds = time.time() - start
        return step, None
    files = line_coverage(info, [os.path.join(ROOT, "rtl") + os.sep])
    hit = sum(h for h, _ in files.values())
    total = sum(t for _, t in files.values())
    step.seconds = time.time() - start
    if total == 0:
        step.set(False, "no RTL line in the coverage data")
        return step, None
    figure = 100.0 * hit / total
    notes = ["%.1f%% of %d RTL lines over %d cases" % (figure, total, len(data_files))]
    if failed:
        notes.append("cases failing under coverage: " + ", ".join(failed))
    if missing:
        notes.append("no data from: " + ", ".join(missing))
    step.set(figure >= COVERAGE_TARGET and not missing, "; ".join(notes))
    return step, (figure, files)


def case_for(path, variant):
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if words and words[0] == "variant":
                return variant in words[1:]
    return True


def full_load(out, variant):
    step = Step("full-load rates %s" % variant)
    cases = sorted(glob.glob(os.path.join(ROOT, "tests", "cases", "full_*.case")))
    cases = [os.path.splitext(os.path.basename(c))[0] for c in cases if case_for(c, variant)]
    if not cases:
        step.set(False, "no full-load case (tests/cases/full_*.case) exists for variant %s" % variant)
        return step
    log_path = os.path.join(out, "logs", "full_load_%s.log" % variant)
    code, step.seconds = run(["make", "tb-run", "VARIANT=" + variant, "CASES=" + " ".join(cases),
                              "TB_TIMEOUT=%d" % TB_TIMEOUT], log_path, TB_TIMEOUT + 600)
    lines = tail(log_path, 2).strip().splitlines()
    detail = "%s: %s" % (", ".join(cases), lines[-1] if lines else "no output")
    passed = code == 0
    # the walker runs are written for variant A
    if variant == "A":
        walk_log = os.path.join(out, "logs", "fullload_%s.log" % variant)
        walk_code, seconds = run(["make", "BUILD=" + out, "fullload", "VARIANT=" + variant], walk_log,
                                 FULLLOAD_TIMEOUT)
        step.seconds += seconds
        walk_lines = tail(walk_log, 2).strip().splitlines()
        detail += "; walker runs: %s" % (walk_lines[-1] if walk_lines else "no output")
        passed = passed and walk_code == 0
    step.set(passed, detail)
    return step


# summary

def summary(out, steps, runs, seeds, variants, crossing_text, coverage_figures, started, partial):
    lines = ["# Release run", ""]
    failed = [s for s in steps if s.result != "pass"]
    lines.append("Started %s, %.0f minutes. %d steps, %d not passed." % (
        time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(started)), (time.time() - started) / 60,
        len(steps), len(failed)))
    if partial:
        lines += ["", "This is a partial run (%s), not a release." % partial]
    lines += ["", "## Steps", "", "| Step | Result | Detail | Time s |", "|---|---|---|---|"]
    for step in steps:
        lines.append("| %s | %s | %s | %.0f |" % (step.name, step.result, step.detail.replace("|", "/"),
                                                  step.seconds))

    for variant in variants:
        variant_runs = runs.get(variant, {})
        lines += ["", "## Variant %s" % variant, "", "### Clocks", ""]
        header = "| Clock | Target MHz | " + " | ".join("Seed %d" % s for s in seeds) + " |"
        lines += [header, "|---|---|" + "---|" * len(seeds)]
        for clock in CLOCKS:
            target = None
            cells = []
            for seed in seeds:
                figures = variant_runs.get(seed)
                if figures is None or clock not in figures["clocks"]:
                    cells.append("none")
                    continue
                achieved, target, passed = figures["clocks"][clock]
                cells.append("%.1f%s" % (achieved, "" if passed else " FAIL"))
            lines.append("| %s | %s | %s |" % (clock, "%.1f" % target if target else "?", " | ".join(cells)))
        hold = []
        for seed in seeds:
            figures = variant_runs.get(seed)
            hold.append("none" if figures is None or figures["hold"] is None else
                        ("0" if figures["hold"] == 0 else "%d FAIL" % figures["hold"]))
        lines.append("| hold violations | 0 | %s |" % " | ".join(hold))
        times = ["%.0f min" % (variant_runs[s]["seconds"] / 60) if s in variant_runs else "none" for s in seeds]
        lines.append("| run time | | %s |" % " | ".join(times))

        first = variant_runs.get(seeds[0])
        if first and first["usage"]:
            lines += ["", "### Utilisation (seed %d)" % seeds[0], "", "| Resource | Used | Device | Share |",
                      "|---|---|---|---|"]
            for name in RESOURCES:
                if name in first["usage"]:
                    used, available = first["usage"][name]
                    lines.append("| %s | %d | %d | %.0f%% |" % (name, used, available, 100.0 * used / available))
        if first and first["paths"]:
            lines += ["", "### Worst path per clock (seed %d)" % seeds[0], "",
                      "| From clock | To clock | Delay ns | Logic ns | Start | End |", "|---|---|---|---|---|---|"]
            for (start, end), (total, logic, begin, finish) in sorted(first["paths"].items()):
                if start != end or "<async>" in start:
                    continue
                lines.append("| %s | %s | %.2f | %.2f | %s | %s |" % (start, end, total, logic, begin, finish))
        lines += ["", "### Clock crossings (seed %d)" % seeds[0], ""]
        lines.append(crossing_text.get(variant) or "No crossing report.")
        figure = coverage_figures.get(variant)
        if figure:
            total, files = figure
            lines += ["", "### Line coverage", "", "%.1f%% of RTL lines (target %.0f%%)." % (total, COVERAGE_TARGET),
                      "", "| File | Lines hit | Lines | Share |", "|---|---|---|---|"]
            for path, (hit, count) in sorted(files.items(), key=lambda item: item[1][0] / max(item[1][1], 1)):
                lines.append("| %s | %d | %d | %.0f%% |" % (os.path.relpath(path, ROOT), hit, count,
                                                         100.0 * hit / max(count, 1)))
    with open(os.path.join(out, "summary.md"), "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--variants", default=",".join(VARIANTS))
    parser.add_argument("--seeds", default=",".join(str(s) for s in SEEDS))
    parser.add_argument("--synth-json", action="append", default=[], metavar="V=FILE")
    parser.add_argument("--only", default="")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    os.makedirs(os.path.join(out, "logs"), exist_ok=True)
    variants = args.variants.split(",")
    seeds = [int(s) for s in args.seeds.split(",")]
    given = dict(entry.split("=", 1) for entry in args.synth_json)
    only = set(filter(None, args.only.split(",")))
    started = time.time()

    def wanted(name):
        return not only or name in only

    steps = []
    netlists = {}
    for variant in variants:
        if wanted("synth") or variant in given:
            step, netlists[variant] = synthesize(out, variant, given.get(variant))
            steps.append(step)
            log("%s: %s %s" % (step.name, step.result, step.detail))

    # place and route runs beside the simulation steps
    runs = {v: {} for v in variants}
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs))
    futures = {}
    if wanted("pnr"):
        for seed in seeds:
            for variant in variants:
                if netlists.get(variant):
                    futures[pool.submit(place_and_route, out, variant, seed, netlists[variant])] = (variant, seed)

    for variant in variants:
        if wanted("fourstate"):
            steps.append(four_state(out, variant))
    for variant in variants:
        if wanted("gate"):
            steps.append(gate_smoke(out, variant, netlists.get(variant)))
    coverage_figures = {}
    for variant in variants:
        if wanted("coverage"):
            step, figure = coverage(out, variant)
            steps.append(step)
            if figure:
                coverage_figures[variant] = figure
    for variant in variants:
        if wanted("fullload"):
            steps.append(full_load(out, variant))

    for future in concurrent.futures.as_completed(futures):
        variant, seed = futures[future]
        try:
            runs[variant][seed] = future.result()
        except Exception as error:
            runs[variant][seed] = {"clocks": {}, "hold": None, "usage": {}, "paths": {}, "seconds": 0,
                                   "problems": ["release script error: %s" % error]}
    pool.shutdown()

    crossing_text = {}
    if wanted("pnr"):
        for variant in variants:
            steps.append(judge_seeds(variant, runs[variant], seeds))
            first = runs[variant].get(seeds[0])
            step, crossing_text[variant] = crossings(out, variant, seeds[0], first is not None)
            steps.append(step)
            steps.append(placement_png(out, variant, seeds[0]))
            steps.append(pack(out, variant, seeds[0], first))
    if wanted("crossings"):
        steps.append(crossings_selftest(out))

    partial = " ".join(option for option, used in (
        ("--only", bool(only)), ("--synth-json", bool(given)), ("--variants", args.variants != ",".join(VARIANTS)),
        ("--seeds", seeds != list(SEEDS))) if used)
    summary(out, steps, runs, seeds, variants, crossing_text, coverage_figures, started, partial)
    for step in steps:
        log("%-40s %-8s %s" % (step.name, step.result, step.detail))
    failed = [s for s in steps if s.result != "pass"]
    log("%d steps, %d not passed; summary in %s" % (len(steps), len(failed), os.path.join(out, "summary.md")))
    return 1 if failed or not steps else 0


if __name__ == "__main__":
    sys.exit(main())
