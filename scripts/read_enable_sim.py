#!/usr/bin/env python3
# ------------------------------------------------------------------
# read_enable_sim.py      Connection memory read enables over the bench runs
# ------------------------------------------------------------------

import argparse
import glob
import json
import os
import re

from checklib import KIT, ROOT, FRAME_STORE, CONN_MEMORY, THREADS, CheckError, main, require, run

GROUPS = 6
BENCH = ["tb/phenakite_tb_pkg.sv", "tb/phenakite_tb.sv", "tb/read_enable_check.sv"]
TOP = "read_enable_check"


def models():
    cells = [f"{KIT}/sg13g2_stdcell/verilog/sg13g2_udp.v", f"{KIT}/sg13g2_stdcell/verilog/sg13g2_stdcell.v",
             f"{KIT}/sg13g2_io/verilog/sg13g2_io.v"]
    memories = [f"{KIT}/sg13g2_sram/verilog/{name}.v" for name in
                (FRAME_STORE, CONN_MEMORY, "RM_IHPSG13_1P_core_behavioral_bm_bist",
                 "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal")]
    require(*cells, *memories)
    return cells + memories


def bench_runs():
    # The runs and clock period of the sign-off bench
    path = os.path.join(ROOT, "design.json")
    require(path)
    with open(path) as handle:
        design = json.load(handle)
    period = design["clocks"][0]["period_ns"]
    return design["bench"]["plusargs"], period


def check(args):
    sources = sorted(glob.glob(os.path.join(args.rtl, "*.sv")))
    if not sources:
        raise CheckError(f"no RTL in {args.rtl}")
    bench = [os.path.join(ROOT, path) for path in BENCH]
    require(*bench)
    runs, period = bench_runs()
    if args.runs:
        runs = [f"+{name}" for name in args.runs.split(",")]
    os.makedirs(args.work, exist_ok=True)
    work = os.path.abspath(args.work)

    # The pad models drive their inout pad pins, which Verilator would
    # otherwise refuse on the chip's input ports.
    image = os.path.join(work, "obj", TOP)
    run(["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-ASSIGNIN",
         "--timescale", "1ns/1ps", "-j", str(THREADS), "-DFUNCTIONAL", f"-I{os.path.join(ROOT, 'tb')}",
         "--top-module", TOP, "--Mdir", os.path.join(work, "obj"), "-o", TOP,
         *bench, *[os.path.abspath(source) for source in sources], *models()],
        os.path.join(work, "compile.log"), args.timeout)

    # Totals over the runs
    cycles = frames = 0
    reads = [0] * GROUPS
    outside = [0] * GROUPS
    missed = [0] * GROUPS
    first = [None] * GROUPS
    bench_failures = []
    for plusargs in runs:
        name = plusargs.lstrip("+").replace(" +", ",")
        log = os.path.join(work, re.sub(r"[^A-Za-z0-9_.=-]", "_", name) + ".log")
        text = run([image, *plusargs.split(), f"+period_ns={period}"], log, args.timeout, cwd=ROOT)

        total = re.search(r"^READ_ENABLE cycles (\d+) frames (\d+)$", text, re.M)
        groups = re.findall(r"^READ_ENABLE group (\d) reads (\d+) outside (\d+) missed (\d+) first (-?\d+)$", text, re.M)
        if not total or len(groups) != GROUPS:
            raise CheckError(f"no read enable totals in run {name}, see {log}")
        if "BENCH PASS" not in text or "BENCH FAIL" in text:
            bench_failures.append(name)

        run_cycles, run_frames = int(total.group(1)), int(total.group(2))
        cycles += run_cycles
        frames += run_frames
        run_mismatches = 0
        for group, group_reads, group_outside, group_missed, group_first in groups:
            g = int(group)
            reads[g] += int(group_reads)
            outside[g] += int(group_outside)
            missed[g] += int(group_missed)
            run_mismatches += int(group_outside) + int(group_missed)
            if first[g] is None and int(group_first) >= 0:
                first[g] = (int(group_first), name)
        print(f"{name}: {run_cycles} func cycles, {run_frames} output frames, {groups[0][1]} reads in group 0, "
              f"{run_mismatches} read enable mismatches, bench {'fail' if name in bench_failures else 'pass'}")
        for line in re.findall(r"^READ_ENABLE mismatch: .*$", text, re.M):
            print(f"  {line[len('READ_ENABLE mismatch: '):]}")

    # Verdict
    scope = f"{cycles} func cycles of {len(runs)} run{'s' if len(runs) != 1 else ''}, {frames} output frames"
    wrong = [g for g in range(GROUPS) if outside[g] or missed[g]]
    if wrong:
        findings = [f"group {g} high in {outside[g]} cycles outside its reads and low in {missed[g]} of its reads, "
                    f"first in cycle {first[g][0]} of {first[g][1]}" for g in wrong]
        return False, f"connection memory A_REN off its read cycles: {'; '.join(findings)}, over {scope}"
    if bench_failures:
        return False, f"the bench failed in {', '.join(bench_failures)}, so its traffic is not trusted"
    if not cycles or min(reads) == 0:
        return False, f"no slot read seen in some group ({', '.join(map(str, reads))} reads), over {scope}"
    return True, f"A_REN of {GROUPS} connection memories high exactly in their slot read cycles, " \
                 f"{reads[0]} reads each, over {scope}"


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Bench runs with each connection memory's A_REN held to its "
                                                 "slot read cycles, RTL in Verilator.")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--work", default="build/checks/read_enable")
    parser.add_argument("--runs", help="plusargs without '+', comma-separated (default: every run of design.json)")
    parser.add_argument("--timeout", type=int, default=900)
    main("read_enable", lambda: check(parser.parse_args()))
