#!/usr/bin/env python3
# Test case writer

import argparse
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))

from cabac_model import cases, files, mixes  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write tests/cases/NAME for every case")
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join(HERE, "cases"))
    args = parser.parse_args()
    for name in args.names or cases.NAMES + mixes.NAMES:
        expected = cases.expect(build(name))
        files.write_case(expected, os.path.join(args.out, name))
        print("%-15s %s" % (name, files.count_lines(expected)[-1]))
        if name == "workload":
            results = expected.results
            bins = sum(r.counts["bins"] for r in results)
            ctus = sum(len(row.ctus) for row in expected.case.rows)
            print("workload total bins %d, bins per CTU %.1f" % (bins, bins / ctus))
        if name in mixes.CASES:
            print("%-15s %s" % (name, mixes.summary(expected)))
    return 0


def build(name):
    # Take the throughput mixes from their own generator
    if name in mixes.CASES:
        return mixes.build_case(name)
    return cases.build(name)


if __name__ == "__main__":
    sys.exit(main())
