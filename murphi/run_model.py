#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_model.py      Build, run and judge one Murphi configuration
# ------------------------------------------------------------------

import argparse
import re
import subprocess
import sys
import time
from pathlib import Path


def fail(name, text):
    print(f"{name:28s} FAILED  {text}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("name")
parser.add_argument("model")
parser.add_argument("--build", required=True)
parser.add_argument("--set", action="append", default=[], metavar="CONST=VALUE")
parser.add_argument("--expect-error", metavar="MESSAGE")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--limit", type=int, default=300)
args = parser.parse_args()
name = args.name

# ------------------------------------------------------------------
# Configuration
# ------------------------------------------------------------------

build = Path(args.build)
build.mkdir(parents=True, exist_ok=True)
text = Path(args.model).read_text()

for setting in args.set:
    constant, value = setting.split("=", 1)
    pattern = re.compile(rf"^(\s+{constant}\s*:\s*)[^;]+;", re.MULTILINE)
    text, count = pattern.subn(rf"\g<1>{value};", text)
    if count != 1:
        fail(name, f"constant {constant} found {count} times in {args.model}")

source = build / f"{name}.m"
verifier = build / name
log = build / f"{name}.log"
source.write_text(text)

# ------------------------------------------------------------------
# Build
# ------------------------------------------------------------------

commands = [
    ["rumur", "--threads", str(args.threads), "--output", f"{verifier}.c", str(source)],
    ["cc", "-O2", "-mcx16", "-pthread", "-o", str(verifier), f"{verifier}.c"],
]
for command in commands:
    try:
        result = subprocess.run(command, capture_output=True, text=True)
    except FileNotFoundError:
        fail(name, f"{command[0]} is not installed")
    if result.returncode != 0:
        fail(name, f"{command[0]} exited with {result.returncode}\n{result.stderr}")

# ------------------------------------------------------------------
# Run
# ------------------------------------------------------------------

start = time.monotonic()
with open(log, "w") as output:
    try:
        run = subprocess.run([str(verifier)], stdout=output, stderr=subprocess.STDOUT,
                             timeout=args.limit)
    except subprocess.TimeoutExpired:
        fail(name, f"no result within {args.limit} s, see {log}")
seconds = time.monotonic() - start
report = log.read_text()

explored = re.search(r"(\d+) states, (\d+) rules fired in (\d+)s\.", report)
if explored is None:
    fail(name, f"no state count in {log}")
states = int(explored.group(1))

errors = re.findall(r"^\t(Assertion failed: .*|Invariant .*|deadlock|liveness property .*)$",
                    report, re.MULTILINE)
passed = "No error found." in report and run.returncode == 0 and not errors
figures = f"{states:>10,d} states  {seconds:6.1f} s"

# ------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------

if args.expect_error is None:
    if not passed:
        fail(name, f"{errors[0] if errors else 'exit ' + str(run.returncode)}, see {log}")
    print(f"{name:28s} pass    {figures}")
else:
    if passed or run.returncode == 0:
        fail(name, f"expected \"{args.expect_error}\" but no error was found")
    if not errors or not errors[0].endswith(args.expect_error):
        found = errors[0] if errors else f"exit {run.returncode}"
        fail(name, f"expected \"{args.expect_error}\" but got: {found}")
    print(f"{name:28s} fails   {figures}  as expected: {args.expect_error}")
