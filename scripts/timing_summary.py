#!/usr/bin/env python3
"""Clock and crossing figures of routed seeds from nextpnr JSON reports, and the release verdict."""
import argparse
import io
import json
import pathlib
import re
import sys
import tempfile

# Clocks that must appear in every report, by nextpnr net name
EXPECTED_CLOCKS = {
    "sys40": r"^sys40$",
    "word80_left": r"word80_left$",
    "word80_right": r"word80_right$",
    "core80": r"^core80$",
    "sram100": r"^sram100$",
    "tx125": r"^tx125$",
    "rx125": r"rgmii_rxc",
}

# The SRAM data paths between the two PLL_XTAL phases. sram100_rd captures write data
# and the bus enable 6.875 ns after the sram100 edge that launched them, and sram100
# takes read data 3.125 ns after the sram100_rd edge. sram100_rd has no path of its
# own, so nextpnr gives it no fmax entry, and a missing path fails the seed.
RELATED_WINDOWS = {
    ("sram100", "sram100_rd"): 6.875,
    ("sram100_rd", "sram100"): 3.125,
}
RELATED_CLOCKS = {"sram100_rd": r"^sram100_rd$"}

def clock_name(event):
    return re.sub(r"^(posedge|negedge) ", "", event)


def display_name(nextpnr_name):
    for name, pattern in {**EXPECTED_CLOCKS, **RELATED_CLOCKS}.items():
        if re.search(pattern, nextpnr_name):
            return name
    return nextpnr_name


def summarize(report_path):
    try:
        report = json.loads(pathlib.Path(report_path).read_text())
    except (OSError, ValueError) as error:
        raise SystemExit(f"{report_path}: unreadable report ({error})")
    for section in ("fmax", "critical_paths"):
        if section not in report:
            raise SystemExit(f"{report_path}: report has no {section} section")

    clocks = {}
    for name, figures in report["fmax"].items():
        clocks[display_name(name)] = (figures["achieved"], figures["constraint"])
    missing = [name for name in EXPECTED_CLOCKS if name not in clocks]

    # A related pair is held to its window less the capture setup that ends the path.
    # Every other pair is held to the shorter period.
    crossings = []
    for path in report["critical_paths"]:
        source = display_name(clock_name(path["from"]))
        target = display_name(clock_name(path["to"]))
        if source == target or "<async>" in (source, target):
            continue
        steps = path["path"]
        if (source, target) in RELATED_WINDOWS:
            setup = sum(step["delay"] for step in steps if step.get("type") == "setup")
            delay = sum(step["delay"] for step in steps if step.get("type") != "setup")
            crossings.append((source, target, delay, RELATED_WINDOWS[source, target] - setup))
            continue
        delay = sum(step["delay"] for step in steps)
        periods = [1000.0 / clocks[c][1] for c in (source, target) if c in clocks]
        if not periods:
            raise SystemExit(f"{report_path}: crossing {source} -> {target} between unconstrained clocks")
        crossings.append((source, target, delay, min(periods)))
    found = {(source, target) for source, target, _, _ in crossings}
    missing += [f"{source} -> {target}" for source, target in RELATED_WINDOWS if (source, target) not in found]
    return clocks, missing, crossings


def describe_paths(report_path, out):
    """Worst path of each clock: logic levels, routing share and where each step sits."""
    report = json.loads(pathlib.Path(report_path).read_text())
    for path in report["critical_paths"]:
        steps = path["path"]
        total = sum(step["delay"] for step in steps)
        routing = sum(step["delay"] for step in steps if step["type"] == "routing")
        levels = sum(1 for step in steps if step["type"] == "logic")
        print(f"### {path['from']} -> {path['to']}: {total:.2f} ns, {levels} logic levels, "
              f"{routing:.2f} ns routing", file=out)
        for step in steps:
            target = step["to"]
            print(f"    {step['type']:9s} {step['delay']:5.2f}  ({target['loc'][0]:3d},{target['loc'][1]:3d})  "
                  f"{target['cell']}.{target['port']}", file=out)


def hold_of(report_path):
    """Verdict of scripts/hold_check.py, kept beside the report as hold.txt."""
    path = pathlib.Path(report_path).parent / "hold.txt"
    try:
        lines = path.read_text().splitlines()
    except OSError:
        return False, "no hold.txt"
    last = lines[-1] if lines else ""
    return last == "hold: PASS", last or "empty hold.txt"


def seed_of(path):
    match = re.search(r"seed_(\d+)", str(path))
    return match.group(1) if match else str(path)


def report_seeds(paths, out):
    results = []
    for path in paths:
        clocks, missing, crossings = summarize(path)
        clocks_met = not missing and all(achieved >= target for achieved, target in clocks.values())
        crossings_met = all(delay <= bound for _, _, delay, bound in crossings)
        hold_met, hold_line = hold_of(path)
        results.append((clocks_met and crossings_met, hold_met))

        print(f"## Seed {seed_of(path)} ({path})", file=out)
        print("| Clock | Target MHz | Achieved MHz | Met |", file=out)
        print("|---|---|---|---|", file=out)
        for name in list(EXPECTED_CLOCKS) + sorted(set(clocks) - set(EXPECTED_CLOCKS)):
            if name in clocks:
                achieved, target = clocks[name]
                print(f"| {name} | {target:.1f} | {achieved:.1f} | {'yes' if achieved >= target else 'NO'} |", file=out)
            elif name in missing:
                print(f"| {name} | | missing | NO |", file=out)
        print("", file=out)
        print("| Crossing | Routed delay ns | Bound ns | Met |", file=out)
        print("|---|---|---|---|", file=out)
        for source, target, delay, bound in crossings:
            print(f"| {source} -> {target} | {delay:.3f} | {bound:.3f} | {'yes' if delay <= bound else 'NO'} |", file=out)
        for name in missing:
            if " -> " in name:
                print(f"| {name} | missing | | NO |", file=out)
        print("", file=out)
        print(hold_line, file=out)
        print("", file=out)
    return results


def verdict(results, out):
    """The committed seed (first report) and one of at least three others must meet setup and hold."""
    met = [setup and hold for setup, hold in results]
    if len(results) < 4:
        print(f"release: only {len(results)} of the 4 seeds reported", file=out)
        return False
    for name, index in (("setup", 0), ("hold", 1)):
        others = sum(result[index] for result in results[1:])
        print(f"{name}: committed seed {'met' if results[0][index] else 'FAILED'}, "
              f"{others} of {len(results) - 1} others met", file=out)
    return met[0] and any(met[1:])


def synthetic_report(directory, seed, core80_mhz, drop=None, hold="hold: PASS", capture_ns=1.8):
    fmax = {"sys40": 40, "$glbnet$word80_left": 80, "$glbnet$word80_right": 80, "core80": 80,
            "sram100": 100, "tx125": 125, "$glbnet$rgmii_rxc$TRELLIS_IO_IN": 125}
    paths = [("core80", "sram100", [("clk-to-q", 0.4), ("routing", 3.1)]),
             ("sram100", "sram100_rd", [("clk-to-q", 0.4), ("routing", 1.4), ("setup", 0.1)]),
             ("sram100_rd", "sram100", [("clk-to-q", 0.5), ("routing", capture_ns - 0.5), ("setup", 0.0)])]
    report = {"fmax": {name: {"achieved": (core80_mhz if name == "core80" else target * 1.2), "constraint": target}
                       for name, target in fmax.items() if name != drop},
              "critical_paths": [{"from": f"posedge {source}", "to": f"posedge {target}",
                                  "path": [{"type": kind, "delay": delay} for kind, delay in steps]}
                                 for source, target, steps in paths if f"{source} -> {target}" != drop]}
    path = pathlib.Path(directory) / f"seed_{seed}" / "report.json"
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text(json.dumps(report))
    if hold is not None:
        (path.parent / "hold.txt").write_text(f"endpoints analysed: 100\n{hold}\n")
    return path


def self_test():
    """Good and bad report sets, each of which must give the expected setup verdict."""
    cases = [
        ("four seeds, all met", [90, 90, 90, 90], None, {}, True),
        ("committed seed fails core80", [70, 90, 90, 90], None, {}, False),
        ("only the committed seed meets", [90, 70, 70, 70], None, {}, False),
        ("rx125 missing from one report", [90, 90, 90, 90], ("1", "$glbnet$rgmii_rxc$TRELLIS_IO_IN"), {}, False),
        ("committed seed fails hold", [90, 90, 90, 90], None, {1: "hold: FAIL"}, False),
        ("committed seed has no hold.txt", [90, 90, 90, 90], None, {1: None}, False),
        ("hold fails on every other seed", [90, 90, 90, 90], None, {2: None, 3: "hold: FAIL", 4: ""}, False),
        ("committed seed captures SRAM reads in 5 ns", [90, 90, 90, 90], None, {}, False, {1: 5.0}),
        ("committed seed has no read capture path", [90, 90, 90, 90], ("1", "sram100_rd -> sram100"), {}, False),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as directory:
        for label, speeds, drop, holds, expected, *captures in cases:
            captures = captures[0] if captures else {}
            case_dir = pathlib.Path(directory) / label.replace(" ", "_")
            paths = [synthetic_report(case_dir, seed, speed, drop[1] if drop and drop[0] == str(seed) else None,
                                      holds.get(seed, "hold: PASS"), captures.get(seed, 1.8))
                     for seed, speed in enumerate(speeds, start=1)]
            sink = io.StringIO()
            got = verdict(report_seeds(paths, sink), sink)
            print(f"self-test {'ok' if got == expected else 'FAILED'}: {label} gives {'pass' if got else 'fail'}")
            failures += got != expected
        broken = pathlib.Path(directory) / "broken.json"
        broken.write_text('{"fmax": {}}')
        try:
            summarize(broken)
            print("self-test FAILED: a report without critical_paths was accepted")
            failures += 1
        except SystemExit as error:
            print(f"self-test ok: {error}")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="*", help="report.json of the committed seed first, then the others")
    parser.add_argument("--self-test", action="store_true", help="check the verdict on synthetic reports")
    parser.add_argument("--paths", action="store_true", help="also list the worst path of each clock")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.reports:
        print("no reports given")
        return 1
    met = verdict(report_seeds(args.reports, sys.stdout), sys.stdout)
    if args.paths:
        for path in args.reports:
            print(f"\n## Worst paths, seed {seed_of(path)}")
            describe_paths(path, sys.stdout)
    return 0 if met else 1


if __name__ == "__main__":
    sys.exit(main())
