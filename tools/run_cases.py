#!/usr/bin/env python3
"""Run top-level testbench cases and compare each with the reference model."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def find_stimulus(name, folders):
    for folder in folders:
        path = folder / f"{name}.stim"
        if path.exists():
            return path
    return folders[0] / f"{name}.stim"


def revision():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "HEAD"], capture_output=True, text=True)
        changed = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "rtl", "tb", "sim"],
                                 capture_output=True, text=True)
    except OSError:
        return "unknown"
    if head.returncode != 0:
        return "unknown"
    return head.stdout.strip() + (" with uncommitted changes" if changed.stdout.strip() else "")


def parse_list(path):
    """Cases of a list file: {name: (stimulus, checker options, expected failures or None, reason)}."""
    cases = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), start=1):
        line, _, options = line.split("#")[0].partition(" -- ")
        fields = line.split(None, 2)
        if not fields:
            continue
        name, _, stim_name = fields[0].partition("=")
        expected = reason = None
        if len(fields) > 1:
            if fields[1] != "known-miss":
                raise SystemExit(f"{path}:{number}: unknown field '{fields[1]}'")
            quoted, rest = re.match(r'((?:\s*"[^"]+")*)(.*)', fields[2] if len(fields) > 2 else "").groups()
            expected = re.findall(r'"([^"]+)"', quoted)
            reason = rest.strip()
            if not expected or not reason:
                raise SystemExit(f"{path}:{number}: a known miss needs its expected failures in quotes and a reason")
        cases[name] = (stim_name or name, options.split(), expected, reason)
    return cases


def failure_lines(check_output):
    """The checker's failure lines, found by the kinds that its last line counts."""
    lines = check_output.strip().splitlines()
    if not lines or not lines[-1].startswith("FAIL: "):
        return None
    kinds = [re.sub(r"^\d+ ", "", item) for item in lines[-1][len("FAIL: "):].split(", ")]
    return [line.strip() for line in lines[:-1] if any(line.startswith(f"  {kind}: ") for kind in kinds)]


def expected_miss(check_output, expected):
    """A known miss holds when the checker failed, every failure line contains one of the
    expected texts, and every expected text is in some failure line."""
    found = failure_lines(check_output)
    if not found:
        return False, "the checker did not report a failure"
    other = [line for line in found if not any(text in line for text in expected)]
    if other:
        return False, f"other failure: {other[0]}"
    absent = [text for text in expected if not any(text in line for line in found)]
    if absent:
        return False, f"expected failure not seen: {absent[0]}"
    return True, ""


def run_case(sim, name, out_root, timeout, stim_folders, stim_name=None, checker_args=()):
    stim = find_stimulus(stim_name or name, stim_folders)
    out = out_root / name
    out.mkdir(parents=True, exist_ok=True)
    for old in out.glob("*.txt"):
        old.unlink()
    (out / "check.log").unlink(missing_ok=True)
    if not stim.exists():
        return False, f"missing stimulus {stim}"
    start = time.time()

    # The log is written while the run goes, so that a long run shows how far it has got
    command = [str(sim), f"+stim={stim}", f"+out={out}"]
    (out / "run.txt").write_text(f"command {' '.join(command)}\nrevision {revision()}\n"
                                 f"started {time.strftime('%Y-%m-%d %H:%M:%S')}\n")
    with open(out / "sim.log", "w") as log:
        try:
            sim_run = subprocess.run(command, cwd=out, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            return False, f"simulation timed out after {timeout} s"
    sim_text = (out / "sim.log").read_text()
    if sim_run.returncode != 0 or "end of stimulus" not in sim_text:
        return False, f"simulation failed (exit {sim_run.returncode}), see {out / 'sim.log'}"
    check = subprocess.run([sys.executable, str(ROOT / "tools" / "check_results.py"), *checker_args, str(stim), str(out)],
                           capture_output=True, text=True)
    (out / "check.log").write_text(check.stdout + check.stderr)
    lines = check.stdout.strip().splitlines()
    summary = lines[-1] if lines else "no checker output"
    figures = [line for line in lines if line.startswith("figures:")]
    if figures:
        summary = f"{summary}; {figures[-1]}"
    return check.returncode == 0, f"{time.time() - start:.0f} s, {summary}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sim", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--jobs", type=int, default=os.cpu_count())
    parser.add_argument("--list", help="case list: 'name[=stimulus] [known-miss \"<expected failure>\"... <reason>] "
                                           "[-- <checker options>]' per line")
    parser.add_argument("--stimuli", action="append", default=[],
                        help="another folder to look for stimuli in, after tests/cases")
    parser.add_argument("cases", nargs="*")
    args = parser.parse_args()
    known_miss = {}
    stimulus = {}
    checker_args = {}
    if args.list:
        for name, (stim_name, options, expected, reason) in parse_list(args.list).items():
            args.cases.append(name)
            stimulus[name] = stim_name
            checker_args[name] = options
            if expected:
                known_miss[name] = (expected, reason)
    if not args.cases:
        print("no cases given")
        print("0 passed, 1 failed")
        return 1
    out_root = pathlib.Path(args.out).resolve()
    passed = failed = misses = 0
    sim = pathlib.Path(args.sim).resolve()
    folders = [ROOT / "tests" / "cases"] + [pathlib.Path(folder).resolve() for folder in args.stimuli]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda name: run_case(sim, name, out_root, args.timeout, folders, stimulus.get(name),
                                                      checker_args.get(name, ())), args.cases))
    for name, (ok, message) in zip(args.cases, results):
        if name in known_miss:
            expected, reason = known_miss[name]
            check_log = out_root / name / "check.log"
            as_listed, other = expected_miss(check_log.read_text(), expected) if check_log.exists() \
                else (False, "the checker did not run")
            if ok:
                print(f"FAIL {name}: passes but is listed as a known miss; update the list", flush=True)
                failed += 1
            elif not as_listed:
                print(f"FAIL {name}: listed as a known miss ({reason}), but fails otherwise, {other}; {message}", flush=True)
                failed += 1
            else:
                print(f"MISS {name}: known miss ({reason}); {message}", flush=True)
                misses += 1
            continue
        print(f"{'PASS' if ok else 'FAIL'} {name}: {message}", flush=True)
        passed += ok
        failed += not ok
    print(f"top: {misses} known misses listed in the README")
    print(f"top: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
