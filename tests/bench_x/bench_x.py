#!/usr/bin/env python3
# ------------------------------------------------------------------
# bench_x.py  every run of a level's testbench in the simulator's four
#             states, from unknown register and memory contents
# ------------------------------------------------------------------
#
# The runs, the bench's files, top and defines and the period are read
# from the level's design description, as the sign-off reads them. The
# simulator's command line is a template given by --sim, with the fields
# {top}, {defines}, {files} (a file list) and {plusargs}.
#
# A run passes when the simulator exits with 0, its last printed line is
# "BENCH PASS" and no line starts with "BENCH FAIL". A run that prints
# nothing, crashes or times out fails. The script prints one PASS or FAIL
# line a run and a verdict, and exits with 1 if any run failed.

import argparse
import concurrent.futures
import json
import os
import shlex
import signal
import subprocess
import sys
import time


def parse_args():
    parser = argparse.ArgumentParser(description="Runs of a testbench in four states")
    parser.add_argument("--design", required=True, help="level's design description (JSON)")
    parser.add_argument("--sim", required=True, help="simulator command template")
    parser.add_argument("--models", default="", help="model files of the kit's cells and macros")
    parser.add_argument("--out", required=True, help="folder for the file list and the logs")
    parser.add_argument("--jobs", type=int, default=3, help="runs side by side")
    parser.add_argument("--timeout", type=int, default=600, help="seconds a run may take")
    parser.add_argument("--replace", action="append", default=[],
                        help="FILE=COPY: simulate COPY in place of the design's FILE")
    parser.add_argument("--states", default="four states",
                        help="how the template simulates, for the verdict line")
    parser.add_argument("--run", action="append", default=[],
                        help="only the runs with these plusargs (all when not given)")
    return parser.parse_args()


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path, status):
    try:
        with open(log_path, errors="replace") as handle:
            lines = [line.rstrip("\n") for line in handle if line.strip()]
    except OSError as error:
        return False, f"no log ({error})"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return False, next(line for line in lines if line.startswith("BENCH FAIL"))
    if status != 0:
        return False, f"exit status {status}: {lines[-1] if lines else 'nothing printed'}"
    if not lines or lines[-1] != "BENCH PASS":
        return False, f"last line is not BENCH PASS: {lines[-1] if lines else 'nothing printed'}"
    return True, "BENCH PASS"


def main():
    args = parse_args()
    with open(args.design) as handle:
        design = json.load(handle)
    bench = design["bench"]

    replaced = {}
    for item in args.replace:
        original, _, copy = item.partition("=")
        if original not in design["files"] or not copy:
            print(f"FAIL: --replace {item} names no file of the design")
            return 1
        if not os.path.isfile(copy):
            print(f"FAIL: --replace {item}: {copy} does not exist")
            return 1
        replaced[original] = copy

    files = [replaced.get(name, name) for name in design["files"]]
    files += args.models.split()
    files += bench["files"]
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        print("FAIL: missing files: " + " ".join(missing))
        return 1

    os.makedirs(args.out, exist_ok=True)
    file_list = os.path.join(args.out, "files.f")
    with open(file_list, "w") as handle:
        handle.write("\n".join(files) + "\n")

    defines = " ".join(f"-D{name}={value}" for name, value in (bench.get("defines") or {}).items())
    period = design["clocks"][0]["period_ns"]
    runs = bench["plusargs"]
    if args.run:
        unknown = [name for name in args.run if name not in runs]
        if unknown:
            print("FAIL: no such runs: " + "; ".join(unknown))
            return 1
        runs = [name for name in runs if name in args.run]

    def one_run(index, plusargs):
        command = args.sim.format(top=bench["top"], defines=defines, files=shlex.quote(file_list),
                                  plusargs=f"{plusargs} +period_ns={period}")
        log_path = os.path.join(args.out, f"run{index:02d}.log")
        start = time.monotonic()
        with open(log_path, "w") as log:
            log.write(f"# {command}\n")
            log.flush()
            process = subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT,
                                       start_new_session=True)
            try:
                status = process.wait(timeout=args.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
                status = None
        seconds = time.monotonic() - start
        if status is None:
            return False, f"timed out after {args.timeout} s", seconds, log_path
        passed, reason = judge(log_path, status)
        return passed, reason, seconds, log_path

    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        futures = [pool.submit(one_run, index + 1, plusargs) for index, plusargs in enumerate(runs)]
        for plusargs, future in zip(runs, futures):
            passed, reason, seconds, log_path = future.result()
            verdict = "PASS" if passed else "FAIL"
            failed += 0 if passed else 1
            print(f"{verdict}: run {run_name(plusargs)} ({seconds:.0f} s, {log_path}): {reason}")

    if not runs:
        print("FAIL: the design description lists no bench runs")
        return 1
    if failed:
        print(f"FAIL: {failed} of {len(runs)} runs of {bench['top']} failed in {args.states}")
        return 1
    print(f"PASS: {len(runs)} of {len(runs)} runs of {bench['top']} passed in {args.states}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
