#!/usr/bin/env python3
import argparse
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument("--top", required=True)
parser.add_argument("--files", required=True)
parser.add_argument("--tests", required=True)
parser.add_argument("--leave-out", default="")
parser.add_argument("configs", nargs="+")
args = parser.parse_args()

files = args.files.split()
left_out = set(args.leave_out.split())
tests = [test for test in args.tests.split() if test not in left_out]
failed = False
for config in args.configs:
    with open(config, "rb") as handle:
        benches = [b for b in tomllib.load(handle).get("extra_bench", []) if b.get("top") == args.top]
    if len(benches) != 1:
        print(f"FAIL {config}: {len(benches)} extra benches with top {args.top}, not 1")
        failed = True
        continue
    bench = benches[0]
    listed = [arg.removeprefix("+test=") for arg in bench.get("plusargs", []) if arg.startswith("+test=")]
    if bench.get("files") != files:
        print(f"FAIL {config}: files {bench.get('files')} differ from the Makefile's {files}")
        failed = True
    else:
        print(f"PASS {config}: {len(files)} files as in the Makefile")
    if listed != tests:
        print(f"FAIL {config}: tests {listed} differ from the Makefile's {tests}")
        failed = True
    else:
        print(f"PASS {config}: {len(tests)} tests as in the Makefile, without {' '.join(sorted(left_out)) or 'none'}")
sys.exit(1 if failed else 0)
