#!/usr/bin/env python3
"""Regression of the bench over a fixed list of seeds.

Builds the bench of one source tree (a checkout, or the patched copy that
make writes for an ECO) with Verilator, runs every test of design.json that
draws random values at every seed of the list, and writes one table: test,
seeds run, passed, and each failing seed with its first failure message.

A run passes when its last line is BENCH PASS and no line reports BENCH FAIL,
an error or a failed assertion, the same rule as the sign-off bench. A run that
crashes, exits non-zero or passes its time-out fails. The script exits 1 when
any run fails or does not finish, and 2 when the bench cannot be built.

Every test of the bench draws random values: each run seeds $urandom with
+seed and draws the three clock phases from it, and most tests draw traffic
gaps as well. The tests are those of design.json and of the extra bench runs
in signoff/tpf.toml. A directed run that names a seed adds its test to the
sweep, which runs it at every seed of the list.
"""
import argparse
import concurrent.futures
import tomllib
import json
import os
import re
import subprocess
import sys
import time

VERILATOR_FLAGS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique", "-O1",
]
FAIL_PATTERNS = [re.compile(p) for p in (r"BENCH FAIL", r"%Error", r"Assertion failed", r"\$error")]


def parse_seeds(text):
    seeds = []
    for part in text.split(","):
        if "-" in part:
            low, high = part.split("-")
            seeds.extend(range(int(low), int(high) + 1))
        else:
            seeds.append(int(part))
    return seeds


def tests_of(design, extra):
    tests = []
    for entry in design["bench"]["plusargs"] + extra:
        args = entry.split()
        names = [a[len("+test="):] for a in args if a.startswith("+test=")]
        others = [a for a in args if not a.startswith(("+test=", "+seed="))]
        if len(names) != 1 or others:
            raise SystemExit(f"regress: cannot read bench run '{entry}'")
        if names[0] not in tests:
            tests.append(names[0])
    if not tests:
        raise SystemExit("regress: design.json names no test")
    return tests


def build(src, design, out, jobs):
    obj = os.path.join(out, "obj")
    os.makedirs(obj, exist_ok=True)
    files = [os.path.join(src, "model", "macros", m + ".sv") for m in design["macros"]]
    files += [os.path.join(src, f) for f in design["files"] + design["bench"]["files"]]
    for f in files:
        if not os.path.isfile(f):
            raise SystemExit(f"regress: missing source {f}")
    incs = [f"-I{os.path.join(src, d)}" for d in ("rtl", "tb", "model")]
    cmd = ["verilator", *VERILATOR_FLAGS, "-j", str(jobs), "--Mdir", obj,
           "--top-module", design["bench"]["top"], "-o", "bench", *incs, *files]
    log = os.path.join(out, "build.log")
    with open(log, "w") as handle:
        handle.write(" ".join(cmd) + "\n")
        handle.flush()
        rc = subprocess.call(cmd, stdout=handle, stderr=subprocess.STDOUT, cwd=src)
    binary = os.path.join(obj, "bench")
    if rc != 0 or not os.path.isfile(binary):
        sys.stderr.write(f"regress: bench build failed, see {log}\n")
        sys.exit(2)
    return binary


def run_one(binary, src, out, period, test, seed, timeout):
    log = os.path.join(out, "runs", f"{test}.{seed}.log")
    cmd = [binary, "+verilator+seed+1", f"+test={test}", f"+seed={seed}", f"+period_ns={period}"]
    start = time.time()
    try:
        proc = subprocess.run(cmd, cwd=src, capture_output=True, text=True, timeout=timeout)
        text = proc.stdout + proc.stderr
        rc = proc.returncode
    except subprocess.TimeoutExpired as exc:
        text = (exc.stdout or b"").decode(errors="replace") if isinstance(exc.stdout, bytes) else (exc.stdout or "")
        text += f"\nregress: time-out after {timeout} s\n"
        rc = None
    with open(log, "w") as handle:
        handle.write(" ".join(cmd) + "\n" + text)
    lines = [l for l in text.splitlines() if l.strip()]
    message = None
    for line in lines:
        if any(p.search(line) for p in FAIL_PATTERNS):
            message = line.strip()
            break
    if rc is None:
        message = message or f"did not finish within {timeout} s"
    elif rc != 0:
        message = message or f"exit code {rc}"
    elif not any(l.strip() == "BENCH PASS" for l in lines[-8:]):
        message = message or "no BENCH PASS at the end"
    elif message is None and not lines[-1].startswith("- ") and lines[-1].strip() != "BENCH PASS":
        message = f"unread last line: {lines[-1].strip()}"
    return test, seed, message, time.time() - start


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--src", required=True, help="source tree with design.json, rtl, tb and model")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--seeds", default="1-72")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=120)
    parser.add_argument("--table", required=True, help="table to write (reStructuredText)")
    parser.add_argument("--title", default="Regression")
    parser.add_argument("--label", default=None, help="what the sources are, for the table")
    parser.add_argument("--tests", default=None, help="comma-separated subset, for a directed look")
    parser.add_argument("--directed", action="store_true",
                        help="run each extra bench run of signoff/tpf.toml once, at its own seed (1 where it names none)")
    args = parser.parse_args()

    src = os.path.abspath(args.src)
    out = os.path.abspath(args.out)
    with open(os.path.join(src, "design.json")) as handle:
        design = json.load(handle)
    extra = []
    config = os.path.join(src, "signoff", "tpf.toml")
    if os.path.isfile(config):
        with open(config, "rb") as handle:
            for bench in tomllib.load(handle).get("extra_bench", []):
                if bench.get("top") != design["bench"]["top"]:
                    raise SystemExit(f"regress: extra bench {bench.get('top')} is not the bench of design.json")
                extra += bench.get("plusargs", [])
    tests = tests_of(design, extra)
    if args.tests:
        tests = [t for t in args.tests.split(",") if t]
    seeds = parse_seeds(args.seeds)
    if len(seeds) < 64 and not args.tests and not args.directed:
        raise SystemExit("regress: the list needs at least 64 seeds")
    pairs = [(t, s) for t in tests for s in seeds]
    if args.directed:
        pairs = []
        for entry in extra:
            words = entry.split()
            test = [w[len("+test="):] for w in words if w.startswith("+test=")][0]
            seed = ([int(w[len("+seed="):]) for w in words if w.startswith("+seed=")] or [1])[0]
            pairs.append((test, seed))
        if not pairs:
            raise SystemExit("regress: signoff/tpf.toml has no extra bench run")
        tests = list(dict.fromkeys(t for t, _ in pairs))
    period = design["clocks"][0]["period_ns"]
    os.makedirs(os.path.join(out, "runs"), exist_ok=True)
    started = time.time()
    binary = build(src, design, out, args.jobs)
    built = time.time()

    results = {t: {} for t in tests}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = [pool.submit(run_one, binary, src, out, period, t, s, args.timeout)
                   for t, s in pairs]
        for future in concurrent.futures.as_completed(futures):
            test, seed, message, _ = future.result()
            results[test][seed] = message
    ended = time.time()

    total = len(pairs)
    failed_runs = sum(1 for t, s in pairs if results[t][s] is not None)
    rows = []
    for t in tests:
        ran = sorted(results[t])
        fails = [(s, results[t][s]) for s in ran if results[t][s] is not None]
        rows.append((t, len(ran), len(ran) - len(fails), fails))
    seed_text = "of the extra bench runs" if args.directed else f"{args.seeds} ({len(seeds)} seeds) for each of {len(tests)} tests"
    out_lines = [
        ".. Generated by scripts/regress.py; do not edit.",
        "",
        args.title,
        "=" * len(args.title),
        "",
        f"Sources: {args.label or args.src}. Seeds {seed_text}, "
        f"{args.jobs} jobs, build {built - started:.0f} s, runs {ended - built:.0f} s. "
        f"{total - failed_runs} of {total} runs passed.",
        "",
        ".. list-table:: Runs by test",
        "   :header-rows: 1",
        "   :widths: 14 8 8 70",
        "",
        "   * - Test",
        "     - Seeds run",
        "     - Passed",
        "     - Failing seeds, first failure message",
    ]
    for t, n, passed, fails in rows:
        out_lines += [f"   * - ``{t}``", f"     - {n}", f"     - {passed}"]
        if not fails:
            out_lines.append("     - none")
        else:
            first = True
            for s, m in fails:
                m = m.replace("*", r"\*").replace("`", "'")
                prefix = "     - " if first else "       "
                out_lines.append(f"{prefix}{s}: {m}")
                out_lines.append("")
                first = False
            while out_lines[-1] == "":
                out_lines.pop()
    os.makedirs(os.path.dirname(os.path.abspath(args.table)), exist_ok=True)
    with open(args.table, "w") as handle:
        handle.write("\n".join(out_lines) + "\n")
    print(f"regress: {total - failed_runs} of {total} runs passed; table {args.table}")
    for t, n, passed, fails in rows:
        print(f"regress: {t}: {passed} of {n}" + (f", failing seeds {' '.join(str(s) for s, _ in fails)}" if fails else ""))
    sys.exit(1 if failed_runs else 0)


if __name__ == "__main__":
    main()
