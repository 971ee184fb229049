#!/usr/bin/env python3
"""Differential simulation of the patched chip against revision 1.1"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HARNESS = os.path.join(ROOT, "tests", "lp", "lp_diff.sv")
PREFIX = "ref_"
VERILATOR = os.environ.get("VERILATOR", "verilator")


class SimError(Exception):
    pass


def log(message):
    print(f"diff_sim: {message}", flush=True)


def modules_of(files):
    names = {}
    for path in files:
        for name in re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M):
            names[name] = path
    return names


def rename_copy(old_rtl, out_rtl):
    """Copy the revision 1.1 RTL with every module name prefixed, so that it
    links beside the patched RTL. Cells and macros keep their names."""
    files = sorted(os.path.join(old_rtl, name) for name in os.listdir(old_rtl) if name.endswith(".sv"))
    names = modules_of(files)
    alternatives = "|".join(sorted(names, key=len, reverse=True))
    pattern = re.compile(r"^(\s*)(" + alternatives + r")(\s+)(?=#\s*\(|[A-Za-z_]\w*\s*\()", re.M)
    declaration = re.compile(r"^(\s*)module(\s+)(\w+)", re.M)
    os.makedirs(out_rtl, exist_ok=True)
    copies = []
    for path in files:
        text = open(path).read()
        text = declaration.sub(lambda match: f"{match.group(1)}module{match.group(2)}{PREFIX}{match.group(3)}", text)
        text = pattern.sub(lambda match: f"{match.group(1)}{PREFIX}{match.group(2)}{match.group(3)}", text)
        target = os.path.join(out_rtl, os.path.basename(path))
        with open(target, "w") as handle:
            handle.write(text)
        copies.append(target)

    # every instance of an RTL module must now name the prefixed copy
    left = re.compile(r"^\s*(" + "|".join(names) + r")\s+(#\s*\(|[A-Za-z_]\w*\s*\()", re.M)
    for path in copies:
        found = left.findall(open(path).read())
        if found:
            raise SimError(f"{path} still instantiates {found[0][0]} without the prefix")
    return copies, sorted(names)


def bench_of(old_src):
    """Return the bench's source files, runs and core period from the 1.1
    copy's description and file list."""
    design = json.load(open(os.path.join(old_src, "design.json")))
    bench = design["bench"]
    runs = bench["plusargs"]
    period = design["clocks"][0]["period_ns"]
    listing = os.path.join(old_src, "tb", "bench.f")
    if not os.path.isfile(listing):
        raise SimError(f"no bench file list at {listing}")
    files = []
    for line in open(listing):
        line = line.strip()
        if line and not line.startswith("//"):
            files.append(os.path.join(old_src, line))
    for path in files:
        if not os.path.isfile(path):
            raise SimError(f"bench file {path} is missing")
    return files, runs, period, bench["top"]


def build(old_src, new_src, out, jobs):
    new_rtl = os.path.join(new_src, "rtl")
    new_files = sorted(os.path.join(new_rtl, name) for name in os.listdir(new_rtl) if name.endswith(".sv"))
    ref_files, ref_modules = rename_copy(os.path.join(old_src, "rtl"), os.path.join(out, "ref_rtl"))
    bench_files, runs, period, top = bench_of(old_src)
    binary = os.path.join(out, "obj", "lp_diff_tb")
    command = [VERILATOR, "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", top, "-Mdir", os.path.join(out, "obj"), "-o", "lp_diff_tb", "-j", str(jobs)]
    command += new_files + ref_files + bench_files + [HARNESS]
    log(f"building the patched chip and revision 1.1 ({len(ref_modules)} modules as {PREFIX}*) into {out}/obj")
    started = time.time()
    with open(os.path.join(out, "build.log"), "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    if result.returncode != 0 or not os.path.isfile(binary):
        tail = open(os.path.join(out, "build.log")).read().strip().splitlines()[-10:]
        raise SimError("build failed:\n  " + "\n  ".join(tail))
    log(f"built in {time.time() - started:.0f} s")
    return binary, runs, period


def run_one(binary, name, plusargs, out, timeout, with_resets):
    log_path = os.path.join(out, f"{name}.log")
    started = time.time()
    with open(log_path, "w") as handle:
        try:
            result = subprocess.run([binary] + plusargs, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                    timeout=timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = None
    seconds = time.time() - started
    text = open(log_path).read()
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    difference = re.search(r"^LP DIFF .*$", text, re.M)
    compared = re.search(r"lp_diff: (\d+) core_clk edges compared, (\d+) rst_n pulses", text)
    edges = int(compared.group(1)) if compared else 0
    pulses = int(compared.group(2)) if compared else 0
    bench_pass = any(line.strip() == "BENCH PASS" for line in lines) and "BENCH FAIL" not in text
    if code is None:
        return name, "FAIL", f"no end after {timeout} s", seconds, edges, pulses
    if difference:
        return name, "FAIL", difference.group(0), seconds, edges, pulses
    if not compared or edges == 0:
        return name, "FAIL", "the comparison did not run", seconds, edges, pulses
    if with_resets:
        if pulses == 0:
            return name, "FAIL", "no rst_n pulse was applied", seconds, edges, pulses
        return name, "PASS", f"{edges} edges equal across {pulses} rst_n pulses", seconds, edges, pulses
    if code != 0 or not bench_pass or "%Error" in text:
        return name, "FAIL", "the bench did not pass on the patched chip", seconds, edges, pulses
    return name, "PASS", f"{edges} edges equal, bench passed", seconds, edges, pulses


def run_all(binary, jobs, out, args):
    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, name, words, out, args.timeout, with_resets)
                   for name, words, with_resets in jobs]
        for future in concurrent.futures.as_completed(futures):
            result = future.result()
            name, verdict, reason, seconds = result[:4]
            log(f"{name:<32} {verdict} {seconds:6.1f} s  {reason}")
            results.append(result)
    return results


def run_name(plusargs):
    words = [word.lstrip("+") for word in plusargs.split() if not word.startswith("+cases=")]
    return ",".join(words).replace("=", "-")


def main():
    parser = argparse.ArgumentParser(description="Run the bench on the patched chip and revision 1.1 side by side")
    parser.add_argument("old_src", help="source tree of revision 1.1, with rtl/, tb/ and design.json")
    parser.add_argument("new_src", help="patched source tree, with rtl/")
    parser.add_argument("--out", default="build/lp_diff", help="work folder")
    parser.add_argument("--resets", type=int, default=4, help="rst_n pulses in each run with resets")
    parser.add_argument("--reset-window-ns", type=float, default=150000.0, help="latest time of a pulse")
    parser.add_argument("--seed", type=int, default=1, help="seed of the pulse times")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side")
    args = parser.parse_args()

    out = os.path.abspath(args.out)
    shutil.rmtree(out, ignore_errors=True)
    os.makedirs(out)
    if shutil.which(VERILATOR) is None:
        print(f"diff_sim: {VERILATOR} is not on the path")
        print("0 passed, 1 failed")
        return 1
    try:
        binary, runs, period = build(args.old_src, args.new_src, out, args.jobs)
    except SimError as error:
        print(f"diff_sim: {error}")
        print("0 passed, 1 failed")
        return 1

    # the bench's own runs first, whose lengths place the resets
    results = []
    lengths = {}
    plain = [(run_name(plusargs), plusargs.split() + [f"+period_ns={period}"], False) for plusargs in runs]
    log(f"{len(runs)} runs of the bench, then each again with {args.resets} rst_n pulses")
    for name, verdict, reason, seconds, edges, pulses in run_all(binary, plain, out, args):
        results.append((name, verdict, reason, seconds))
        lengths[name] = edges * period / 2.0

    # Pulses fall in the first two thirds of each run. After a reset in
    # mid-run the chip may read SRAM words that the run has not written, so
    # both copies' macros start from the same fill.
    with_resets = []
    for index, plusargs in enumerate(runs):
        name = run_name(plusargs)
        last_ns = max(10000.0, min(args.reset_window_ns, 0.66 * lengths.get(name, 0.0)))
        seed = args.seed * 1000 + index
        words = plusargs.split() + [f"+period_ns={period}", "+sram_init=x", f"+lp_resets={args.resets}",
                                    f"+lp_seed={seed}", "+lp_first_ns=3000", f"+lp_last_ns={last_ns:.0f}",
                                    f"+lp_stop_ns={last_ns + 50000.0:.0f}"]
        with_resets.append((f"{name},resets-{seed}", words, True))
    for name, verdict, reason, seconds, edges, pulses in run_all(binary, with_resets, out, args):
        results.append((name, verdict, reason, seconds))
    passed = sum(verdict == "PASS" for _, verdict, _, _ in results)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
