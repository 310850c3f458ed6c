#!/usr/bin/env python3
# Throughput sweep over random mixes

import argparse
import concurrent.futures
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, os.path.join(ROOT, "model"))

from cabac_model import cases, files, mixes  # noqa: E402

GOAL = 4.5


def write_case(job):
    mix, seed, directory = job
    name = "%s_%d" % (mix, seed)
    expected = cases.expect(mixes.build(name, mix, seed))
    files.write_case(expected, os.path.join(directory, name))
    bins = sum(result.counts["bins"] for result in expected.results)
    return name, bins, mixes.ceiling(expected)


def build_bench(root, out, threads):
    # Build the array bench as the bench script does, from the tree at root
    models = [os.path.join("tb/cells", "ICGx1_ASAP7_75t_L.sv")]
    models += sorted(os.path.join("rtl/macros", f) for f in os.listdir(os.path.join(root, "rtl/macros")))
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "--x-initial", "unique", "--x-assign", "unique", "-j", str(threads),
               "--top-module", "cabac_array_tb", "-Mdir", os.path.join(out, "verilator"),
               "-f", "tb/rtl.f", "-f", "tb/bench.f"] + models
    log = os.path.join(out, "verilator_build.log")
    with open(log, "w") as handle:
        if subprocess.call(command, cwd=root, stdout=handle, stderr=subprocess.STDOUT) != 0:
            sys.exit("mix_sweep: FAIL the bench did not build, see %s" % log)
    return os.path.join(out, "verilator", "Vcabac_array_tb")


def run_case(job):
    # Run one region through the workload test and take its figure from the cycle count
    binary, root, case_dir, log, bins = job
    relative = os.path.relpath(case_dir, os.path.join(root, "tests/cases"))
    with open(log, "w") as handle:
        status = subprocess.call([binary, "+test=workload", "+case=" + relative, "+period_ns=1.25"],
                                 cwd=root, stdout=handle, stderr=subprocess.STDOUT)
    text = open(log).read()
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = status == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in text
    rate = None
    for line in lines:
        if line.startswith("FIGURE cycles ") and int(line.split()[2]) > 0:
            rate = bins / int(line.split()[2])
    return passed, rate


def main():
    parser = argparse.ArgumentParser(description="Run random regions of each mix through the array bench")
    parser.add_argument("--count", type=int, default=20, help="regions of each mix")
    parser.add_argument("--seed", type=int, default=101, help="seed of the first region")
    parser.add_argument("--jobs", type=int, default=4, help="regions run at once, and build threads")
    parser.add_argument("--root", default=ROOT, help="tree whose RTL and bench are run")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "mix_sweep"))
    args = parser.parse_args()
    root = os.path.abspath(args.root)
    out = os.path.abspath(args.out)
    case_root = os.path.join(out, "cases")
    os.makedirs(case_root, exist_ok=True)

    print("mix_sweep: building the bench from %s" % root, flush=True)
    binary = build_bench(root, out, args.jobs)

    # Write the regions
    jobs = [(mix, args.seed + k, case_root) for mix in sorted(mixes.MIXES) for k in range(args.count)]
    print("mix_sweep: writing %d regions, seeds %d to %d" % (len(jobs), args.seed, args.seed + args.count - 1),
          flush=True)
    with concurrent.futures.ProcessPoolExecutor(args.jobs) as pool:
        written = list(pool.map(write_case, jobs))
    ceilings = {name: ceiling for name, _, ceiling in written}

    # Run them, four at a time by default
    runs = [(binary, root, os.path.join(case_root, name), os.path.join(out, name + ".log"), bins)
            for name, bins, _ in written]
    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run_case, run): run for run in runs}
        for future in concurrent.futures.as_completed(futures):
            name = os.path.basename(futures[future][2])
            passed, rate = future.result()
            results[name] = (passed, rate)
            shown = "%.3f" % rate if rate is not None else "none"
            print("%-10s bins_per_cycle %s, ceiling %.3f, bench %s" % (
                name, shown, ceilings[name], "PASS" if passed else "FAIL (see %s)" % futures[future][3]), flush=True)

    # Report each mix
    status = 0
    for mix in sorted(mixes.MIXES):
        names = [name for name, _, _ in written if name.startswith(mix + "_")]
        rates = [results[name][1] for name in names if results[name][1] is not None]
        failed = [name for name in names if not results[name][0]]
        low = [name for name in names if results[name][1] is None or results[name][1] < GOAL]
        if rates:
            print("%s: %d regions, least %.3f, mean %.3f, %d below %.1f, %d bench failures" % (
                mix, len(names), min(rates), sum(rates) / len(rates), len(low), GOAL, len(failed)))
        if failed or low or len(rates) != len(names):
            status = 1
    print("mix_sweep: %s" % ("PASS" if status == 0 else "FAIL"))
    return status


if __name__ == "__main__":
    sys.exit(main())
