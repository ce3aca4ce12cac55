#!/usr/bin/env python3
"""Runs the testbench's latency run over many seeds and reports the largest first-word latency."""
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BOUND = 24

# The kit's clock gate model samples delayed nets of its timing checks, which Verilator does not drive, so the
# bench is built with this plain latch-and-AND model of the same cell.
CLOCK_GATE_MODEL = """\
module ICGx2_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch begin
    if (!CLK) enable_latched = ENA | SE;
  end
  assign GCLK = CLK & enable_latched;
endmodule
"""


def sources(design):
    files = list(design["files"])
    for macro in design.get("macros") or []:
        models = [f"macros/{macro}{suffix}" for suffix in (".sv", ".v") if os.path.isfile(f"macros/{macro}{suffix}")]
        if not models:
            raise SystemExit(f"LATENCY SEEDS FAIL: no model for macro {macro}")
        files.append(models[0])
    return files


def build(design, out):
    obj = os.path.join(out, "obj")
    binary = os.path.join(obj, "bench")
    bench = design["bench"]
    inputs = sources(design) + bench["files"]
    for folder in bench["inc"]:
        inputs += [os.path.join(folder, name) for name in os.listdir(folder)]
    inputs.append("design.json")
    if os.path.isfile(binary) and all(os.path.getmtime(name) < os.path.getmtime(binary) for name in inputs):
        print(f"bench {binary} is newer than its sources")
        return binary

    os.makedirs(out, exist_ok=True)
    cells = os.path.join(out, "clock_gate.sv")
    with open(cells, "w") as handle:
        handle.write(CLOCK_GATE_MODEL)
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", "4",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique", "--x-assign", "unique",
               "--output-groups", "4", "--output-split-cfuncs", "1000",
               "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
               "--Mdir", obj, "--top-module", bench["top"], "-o", "bench"]
    command += [f"-I{folder}" for folder in bench["inc"] + design["inc"]]
    command += [cells] + sources(design) + bench["files"]
    log = os.path.join(out, "build.log")
    print(f"building the bench, log in {log}")
    with open(log, "w") as handle:
        status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT)
    if status != 0 or not os.path.isfile(binary):
        raise SystemExit(f"LATENCY SEEDS FAIL: bench build failed with status {status} (log {log})")
    return binary


def run_seed(binary, seed, period, out, timeout):
    log = os.path.join(out, f"seed_{seed}.log")
    command = [binary, "+test=latency", f"+seed={seed}", f"+period_ns={period}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.call(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
    except subprocess.TimeoutExpired:
        status = "time-out"
    with open(log, errors="replace") as handle:
        text = handle.read()
    return seed, status, text


def judge(seed, status, text):
    """Returns (problem or None, largest overall, largest random, its case)."""
    # the simulator's own closing report follows the bench's verdict, on lines that start with a dash
    lines = [line for line in text.rstrip().splitlines() if not line.startswith("- ")]
    overall = re.search(r"^FIGURE first_word_latency_cycles (-?\d+)$", text, re.M)
    random = re.search(r"^FIGURE random_first_word_latency_cycles (-?\d+)$", text, re.M)
    case = re.search(r"^latency random: \d+ packets timed, largest -?\d+ cycles: (.*)$", text, re.M)
    problem = None
    if status != 0:
        problem = f"exit status {status}"
    elif not lines or lines[-1].strip() != "BENCH PASS" or "BENCH FAIL" in text:
        failures = [line for line in lines if "BENCH FAIL" in line][:3]
        problem = "; ".join(failures) if failures else "no BENCH PASS verdict"
    elif not overall or not random or not case:
        problem = "latency figures missing from the log"
    elif int(random.group(1)) < 0:
        problem = "no packet was timed in random traffic"
    return (problem,
            int(overall.group(1)) if overall else None,
            int(random.group(1)) if random else None,
            case.group(1) if case else "")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seeds", type=int, default=200, help="run seeds 1 to N")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", default="build/latency_seeds")
    parser.add_argument("--bench", help="a bench already built from these sources")
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds for one seed")
    args = parser.parse_args()

    os.chdir(ROOT)
    with open("design.json") as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    binary = os.path.abspath(args.bench) if args.bench else build(design, args.out)
    os.makedirs(args.out, exist_ok=True)

    results = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=min(args.jobs, 4)) as pool:
        jobs = [pool.submit(run_seed, binary, seed, period, args.out, args.timeout)
                for seed in range(1, args.seeds + 1)]
        for job in jobs:
            results.append(job.result())

    failed = []
    largest = None
    largest_random = None
    for seed, status, text in sorted(results):
        problem, overall, random, case = judge(seed, status, text)
        if problem:
            failed.append((seed, problem))
        if overall is not None and (largest is None or overall > largest[0]):
            largest = (overall, seed)
        if random is not None and (largest_random is None or random > largest_random[0]):
            largest_random = (random, seed, case)

    summary = [f"latency run over seeds 1 to {args.seeds}: {args.seeds - len(failed)} passed, {len(failed)} failed"]
    if largest_random:
        summary.append(f"largest first-word latency in random traffic: {largest_random[0]} cycles (bound {BOUND}), "
                       f"seed {largest_random[1]}: {largest_random[2]}")
    if largest:
        summary.append(f"largest first-word latency of the whole run: {largest[0]} cycles, seed {largest[1]}")
    for seed, problem in failed[:20]:
        summary.append(f"seed {seed} failed: {problem} (log {args.out}/seed_{seed}.log)")
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(summary) + "\n")
    print("\n".join(summary))
    over = largest_random is not None and largest_random[0] > BOUND or largest is not None and largest[0] > BOUND
    if failed or largest_random is None or over:
        print("LATENCY SEEDS FAIL")
        return 1
    print("LATENCY SEEDS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
