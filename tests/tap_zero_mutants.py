"""Mutants of release 1.1's tap port gate against release 1.1's bench.

Sign-off's mutant draw on release 1.1 (30 mutants) puts none on the new statement
    assign tap_data = tap_data_held & {160{tap_valid}};
so this check writes its own: each line of the mutant list replaces that statement in a copy of
the patched top level. Each mutant is built as sign-off builds the bench (Verilator, the same
options, TAP_ZERO defined) and runs the twelve bench runs of the design file in their order
until one ends in BENCH FAIL. The unmutated top level is built and run first as the control,
and must pass all twelve. The check passes only if the control passes and every mutant is
killed. A run that ends without the bench's verdict (a crash, a time-out) fails the check: it
is neither a kill nor a survival.

    python3 tests/tap_zero_mutants.py --design build/eco_tap_zero/design.json \
        --mutants tests/tap_zero_mutants.txt --out build/tap_zero_mutants \
        --models M1 M2 ... --verilator-flags "..." [--jobs 3] [--threads 4]

Builds are kept by the hash of the mutated source, so a rerun with an unchanged list only
reruns the bench.
"""
import argparse
import concurrent.futures
import hashlib
import json
import os
import shlex
import subprocess
import sys

STATEMENT = "assign tap_data = tap_data_held & {160{tap_valid}};"
TOP_FILE = "merseburg_eqt.sv"
RUN_SECONDS = 300          # one bench run takes a few seconds; a run past this is a time-out


def read_mutants(path):
    mutants = []
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        if " | " not in text:
            sys.exit(f"{path}:{number}: no ' | ' between name and statement: {text}")
        name, statement = (part.strip() for part in text.split(" | ", 1))
        if not name.replace("_", "").isalnum():
            sys.exit(f"{path}:{number}: mutant name {name!r} is not a plain identifier")
        if any(name == other for other, _ in mutants):
            sys.exit(f"{path}:{number}: mutant {name} is listed twice")
        mutants.append((name, statement))
    if not mutants:
        sys.exit(f"{path}: no mutants")
    return mutants


def mutate(top_text, statement):
    lines = top_text.split("\n")
    hits = [i for i, line in enumerate(lines) if line.strip() == STATEMENT]
    if len(hits) != 1:
        sys.exit(f"the patched {TOP_FILE} holds the gate statement {len(hits)} times, expected once")
    indent = lines[hits[0]][: len(lines[hits[0]]) - len(lines[hits[0]].lstrip())]
    lines[hits[0]] = indent + statement
    return "\n".join(lines)


def build(source_text, files, args):
    digest = hashlib.sha256((source_text + args.verilator_flags).encode()).hexdigest()[:16]
    folder = os.path.join(args.out, "builds", digest)
    binary = os.path.join(folder, "bench")
    if os.path.exists(binary):
        return binary
    os.makedirs(folder, exist_ok=True)
    top = os.path.join(folder, TOP_FILE)
    with open(top, "w") as handle:
        handle.write(source_text)
    sources = [top if os.path.basename(f) == TOP_FILE else f for f in files]
    command = (["verilator", "--binary", "-j", str(args.threads)] + shlex.split(args.verilator_flags)
               + ["--top-module", args.bench_top, "-Mdir", os.path.join(folder, "obj"), "-o", "../bench"]
               + args.models + sources + args.bench_files)
    with open(os.path.join(folder, "build.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not os.path.exists(binary):
        return None
    return binary


def run_bench(binary, plusarg, log_path):
    """Returns 'pass', 'fail' or 'undecided', and the verdict line."""
    command = [binary, "+verilator+seed+1", plusarg, "+period_ns=1.0"]
    try:
        with open(log_path, "w") as log:
            subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        return "undecided", f"time-out after {RUN_SECONDS} s"
    verdicts = [line.rstrip("\n") for line in open(log_path, errors="replace") if line.startswith("BENCH ")]
    verdict = verdicts[-1] if verdicts else ""
    if verdict.startswith("BENCH PASS"):
        return "pass", verdict
    if verdict.startswith("BENCH FAIL"):
        return "fail", verdict
    return "undecided", verdict or "no BENCH verdict in the log"


def judge(name, source_text, files, plusargs, args, stop_at_failure):
    binary = build(source_text, files, args)
    if binary is None:
        return name, "undecided", "Verilator build failed", []
    folder = os.path.join(args.out, "runs", name)
    os.makedirs(folder, exist_ok=True)
    results = []
    for plusarg in plusargs:
        outcome, verdict = run_bench(binary, plusarg, os.path.join(folder, plusarg.split("=")[-1] + ".log"))
        results.append((plusarg, outcome, verdict))
        if outcome == "undecided":
            return name, "undecided", f"{plusarg}: {verdict}", results
        if outcome == "fail" and stop_at_failure:
            return name, "killed", f"{plusarg}: {verdict}", results
    failed = [r for r in results if r[1] == "fail"]
    if failed:
        return name, "killed", f"{failed[0][0]}: {failed[0][2]}", results
    return name, "survived", f"all {len(results)} runs passed", results


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--design", required=True)
    parser.add_argument("--mutants", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--verilator-flags", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    design = json.load(open(args.design))
    files = design["files"]
    tops = [f for f in files if os.path.basename(f) == TOP_FILE]
    if len(tops) != 1:
        sys.exit(f"{args.design} names {TOP_FILE} {len(tops)} times")
    if design["bench"].get("defines") != ["TAP_ZERO"]:
        sys.exit(f"{args.design} does not build the bench with TAP_ZERO alone")
    args.bench_top = design["bench"]["top"]
    args.bench_files = design["bench"]["files"]
    plusargs = design["bench"]["plusargs"]
    if len(plusargs) != 12:
        sys.exit(f"{args.design} lists {len(plusargs)} bench runs, expected twelve")
    if "-DTAP_ZERO" not in shlex.split(args.verilator_flags):
        sys.exit("the Verilator flags do not define TAP_ZERO")

    top_text = open(tops[0]).read()
    mutate(top_text, STATEMENT)              # the statement is there exactly once
    mutants = read_mutants(args.mutants)
    os.makedirs(args.out, exist_ok=True)

    # The control: the unmutated top level must pass every run.
    name, outcome, detail, results = judge("control", top_text, files, plusargs, args, False)
    for plusarg, run_outcome, verdict in results:
        print(f"control {plusarg}: {verdict}")
    if outcome != "survived":
        print(f"FAIL control: {outcome}, {detail}")
        return 1

    jobs = []
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, statement in mutants:
            jobs.append(pool.submit(judge, name, mutate(top_text, statement), files, plusargs, args, True))
        outcomes = [job.result() for job in jobs]

    bad = 0
    for (name, statement), (_, outcome, detail, results) in zip(mutants, outcomes):
        print(f"{outcome:9s} {name:18s} after {len(results):2d} runs  {detail}")
        if outcome != "killed":
            bad += 1
    killed = len(mutants) - bad
    print(f"{killed} of {len(mutants)} mutants of the tap port gate killed")
    if bad:
        print(f"FAIL {bad} mutants not killed")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
