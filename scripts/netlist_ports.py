#!/usr/bin/env python3
"""Top-level ports of the synthesized netlist: no undriven or unknown bits, and inouts stay inouts."""
import argparse
import json
import re
import sys


def rtl_inouts(top_file):
    text = open(top_file).read()
    return set(re.findall(r"^\s*inout\s+wire\s+(?:\[[^\]]*\]\s*)?(\w+)", text, re.M))


def check(netlist, top_file, top):
    design = json.load(open(netlist))
    if top not in design["modules"]:
        return [f"{netlist}: no module {top}"]
    ports = design["modules"][top]["ports"]
    problems = []
    for name, port in sorted(ports.items()):
        unknown = [index for index, bit in enumerate(port["bits"]) if bit in ("x", "z")]
        if unknown:
            problems.append(f"{name}: {port['direction']} with {len(unknown)} bit(s) tied to x or z")
    for name in sorted(rtl_inouts(top_file)):
        if name not in ports:
            problems.append(f"{name}: inout in the RTL but missing from the netlist")
        elif ports[name]["direction"] != "inout":
            problems.append(f"{name}: inout in the RTL but {ports[name]['direction']} in the netlist")
    return problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--rtl", default="rtl/top/provins_top.sv")
    parser.add_argument("--top", default="provins_top")
    args = parser.parse_args()
    inouts = rtl_inouts(args.rtl)
    if not inouts:
        print(f"netlist ports: no inout found in {args.rtl}, so the source could not be read")
        return 1
    problems = check(args.netlist, args.rtl, args.top)
    for problem in problems:
        print(f"netlist ports: {problem}")
    print(f"netlist ports: {len(inouts)} inouts checked, {len(problems)} problems")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
