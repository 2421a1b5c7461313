#!/usr/bin/env python3
"""Line coverage per source file from verilator_coverage --write-info output."""
import argparse
import pathlib
import sys
import tempfile

EXIT_BELOW = 1
EXIT_BAD_INPUT = 2


class BadInput(Exception):
    pass


def read_info(path):
    """Hit count of every line, by file, from an lcov trace file."""
    path = pathlib.Path(path)
    if not path.is_file():
        raise BadInput(f"{path}: no such file")
    files = {}
    current = None
    for number, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("TN:"):
            continue
        if line.startswith("SF:"):
            if current is not None:
                raise BadInput(f"{path}:{number}: SF inside an open record")
            current = files.setdefault(line[3:], {})
        elif line == "end_of_record":
            if current is None:
                raise BadInput(f"{path}:{number}: end_of_record without SF")
            current = None
        elif line.startswith("DA:"):
            if current is None:
                raise BadInput(f"{path}:{number}: DA outside a record")
            try:
                lineno, count = (int(field) for field in line[3:].split(",")[:2])
            except ValueError:
                raise BadInput(f"{path}:{number}: cannot read '{raw}'") from None
            current[lineno] = max(current.get(lineno, 0), count)
        elif line.split(":")[0] in ("BRDA", "BRF", "BRH", "LF", "LH", "FN", "FNDA", "FNF", "FNH"):
            continue
        else:
            raise BadInput(f"{path}:{number}: unknown line '{raw}'")
    if current is not None:
        raise BadInput(f"{path}: last record is not closed")
    if not files:
        raise BadInput(f"{path}: no source records")
    return files


def ranges(numbers):
    spans = []
    for value in sorted(numbers):
        if spans and value == spans[-1][1] + 1:
            spans[-1][1] = value
        else:
            spans.append([value, value])
    return ",".join(str(a) if a == b else f"{a}-{b}" for a, b in spans)


def report(info, source, minimum, show_missed=False, out=sys.stdout):
    files = read_info(info)
    prefix = source.rstrip("/") + "/"
    chosen = {name: lines for name, lines in files.items() if name.startswith(prefix)}
    if not chosen:
        raise BadInput(f"{info}: no records under {prefix}")

    width = max(len(name) for name in chosen)
    print(f"{'File':<{width}}  {'Lines':>6}  {'Hit':>6}  {'Cover':>7}", file=out)
    total_lines = total_hit = 0
    for name in sorted(chosen):
        lines = chosen[name]
        hit = sum(1 for count in lines.values() if count > 0)
        total_lines += len(lines)
        total_hit += hit
        share = 100.0 * hit / len(lines) if lines else 100.0
        print(f"{name:<{width}}  {len(lines):>6}  {hit:>6}  {share:>6.1f}%", file=out)
        if show_missed and hit < len(lines):
            print(f"    missed: {ranges(n for n, c in lines.items() if c == 0)}", file=out)
    if total_lines == 0:
        raise BadInput(f"{info}: no line points under {prefix}")
    share = 100.0 * total_hit / total_lines
    print(f"{'Total':<{width}}  {total_lines:>6}  {total_hit:>6}  {share:>6.1f}%", file=out)

    # Files without a line point hold only declarations, instances and continuous assignments
    source_root = pathlib.Path(source)
    if source_root.is_dir():
        empty = sorted(str(p) for p in source_root.glob("*/*.sv") if str(p) not in files)
        if empty:
            print(f"No line points: {', '.join(empty)}", file=out)
    skipped = len(files) - len(chosen)
    if skipped:
        print(f"Records outside {prefix} left out: {skipped}", file=out)

    verdict = "met" if share >= minimum else "NOT met"
    print(f"coverage: {share:.1f}% of {total_lines} lines under {prefix}, bar {minimum:g}% {verdict}", file=out)
    return 0 if share >= minimum else EXIT_BELOW


def self_test():
    good = "TN:verilator_coverage\nSF:rtl/a.sv\nDA:1,5\nDA:2,0\nBRDA:1,0,0,5\nend_of_record\n"
    cases = [
        ("missing file", None, EXIT_BAD_INPUT),
        ("empty file", "", EXIT_BAD_INPUT),
        ("unknown line", good + "XX:1\n", EXIT_BAD_INPUT),
        ("bad count", "SF:rtl/a.sv\nDA:1,many\nend_of_record\n", EXIT_BAD_INPUT),
        ("open record", "SF:rtl/a.sv\nDA:1,1\n", EXIT_BAD_INPUT),
        ("nothing under rtl", "SF:tb/a.sv\nDA:1,1\nend_of_record\n", EXIT_BAD_INPUT),
        ("below the bar", good, EXIT_BELOW),
        ("above the bar", good.replace("DA:2,0", "DA:2,3"), 0),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, text, expected in cases:
            path = pathlib.Path(work) / "case.info"
            if path.exists():
                path.unlink()
            if text is not None:
                path.write_text(text)
            with open(pathlib.Path(work) / "out.txt", "w") as sink:
                try:
                    result = report(path, "rtl", 90.0, out=sink)
                except BadInput:
                    result = EXIT_BAD_INPUT
            if result != expected:
                print(f"coverage_report self-test: {name} gave {result}, expected {expected}")
                failures += 1
    print(f"coverage_report self-test: {len(cases) - failures} of {len(cases)} cases as expected")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("info", nargs="?", help="lcov trace from verilator_coverage --write-info")
    parser.add_argument("--source", default="rtl", help="folder whose files are reported")
    parser.add_argument("--minimum", type=float, default=90.0, help="bar for the total, in percent")
    parser.add_argument("--show-missed", action="store_true", help="list the lines never hit")
    parser.add_argument("--self-test", action="store_true")
    args = parser.parse_args()
    if args.self_test:
        return self_test()
    if not args.info:
        parser.error("an info file is required")
    try:
        return report(args.info, args.source, args.minimum, args.show_missed)
    except BadInput as error:
        print(f"coverage: {error}")
        return EXIT_BAD_INPUT


if __name__ == "__main__":
    sys.exit(main())
