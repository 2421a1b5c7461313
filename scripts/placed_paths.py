#!/usr/bin/env python3
"""Longest register-to-register paths of a placed but unrouted nextpnr-ecp5 design."""
# nextpnr reports no paths until routing finishes, so we walk the placed netlist
# ourselves. Wire delay follows the distance formula nextpnr-ecp5 uses before
# routing, at speed grade 8. The cell delays are rounded assumptions, so the
# figures rank paths and are no substitute for a routed report.
import argparse
import collections
import json
import re
import sys

TILE_PS = 76
CELL_NS = {"lut": 0.25, "carry_in": 0.04, "carry_sum": 0.2, "lut_ram": 0.6, "mux": 0.4, "ff_out": 0.35,
           "ram_out": 3.9, "setup": 0.1}


def wire_ns(a, b):
    dx, dy = abs(a[0] - b[0]), abs(a[1] - b[1])
    return TILE_PS * (3 + max(dx - 5, 0) + max(dy - 5, 0) + 2 * (min(dx, 5) + min(dy, 5))) / 1000


def comb_arcs(cell, output):
    mode = cell["parameters"].get("MODE", "LOGIC")
    lut = [(pin, CELL_NS["lut"]) for pin in "ABCD"]
    if mode == "CCU2":
        if output == "F":
            return lut + [("FCI", CELL_NS["carry_sum"])]
        if output == "FCO":
            return lut + [("FCI", CELL_NS["carry_in"])]
    elif mode == "DPRAM":
        return [(pin, CELL_NS["lut_ram"]) for pin in "ABCD"] if output == "F" else []
    elif output == "F":
        return lut
    elif output == "OFX":
        return [(pin, CELL_NS["mux"]) for pin in ("A", "B", "C", "D", "M", "FXA", "FXB")]
    return []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("placed", help="JSON written by nextpnr-ecp5 --write after placement")
    parser.add_argument("--paths", type=int, default=5, help="paths listed per clock")
    args = parser.parse_args()

    design = json.load(open(args.placed))
    module = next(iter(design["modules"].values()))
    cells = module["cells"]
    names = {}
    for name, net in module["netnames"].items():
        for bit in net["bits"]:
            if isinstance(bit, int) and (bit not in names or names[bit].startswith("$")):
                names[bit] = name

    # Placement
    location = {}
    for name, cell in cells.items():
        found = re.match(r"X(\d+)/Y(\d+)", cell["attributes"].get("NEXTPNR_BEL", ""))
        if found:
            location[name] = (int(found.group(1)), int(found.group(2)))
        elif cell["type"] in ("TRELLIS_COMB", "TRELLIS_FF", "DP16KD"):
            sys.exit(f"placed_paths: {name} has no placement, so {args.placed} is not a placed design")

    driver = {}
    for name, cell in cells.items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                for bit in bits:
                    if isinstance(bit, int):
                        driver[bit] = (name, port)

    clock = {}
    for name, cell in cells.items():
        if cell["type"] == "TRELLIS_FF":
            clock[name] = names[cell["connections"]["CLK"][0]]
        elif cell["type"] == "DP16KD":
            port = cell["connections"].get("CLKA") or cell["connections"].get("CLKB")
            clock[name] = names.get(port[0], "?") if port else "?"

    # Arrival per launching clock, with the predecessor for the trace
    arrival = {}

    def arrive(name, output):
        key = (name, output)
        if key in arrival:
            return arrival[key]
        arrival[key] = {}
        cell = cells[name]
        result = {}
        if cell["type"] == "TRELLIS_FF":
            result = {clock[name]: (CELL_NS["ff_out"], None)}
        elif cell["type"] == "DP16KD":
            result = {clock[name]: (CELL_NS["ram_out"], None)}
        elif cell["type"] == "TRELLIS_COMB":
            for pin, delay in comb_arcs(cell, output):
                bits = cell["connections"].get(pin, [])
                if not bits or not isinstance(bits[0], int) or bits[0] not in driver:
                    continue
                source, source_port = driver[bits[0]]
                wire = 0.0 if pin == "FCI" else wire_ns(location[source], location[name])
                for domain, (time, _) in arrive(source, source_port).items():
                    total = time + wire + delay
                    if domain not in result or total > result[domain][0]:
                        result[domain] = (total, (source, source_port))
        arrival[key] = result
        return result

    sys.setrecursionlimit(200000)
    endpoints = collections.defaultdict(list)
    for name, cell in cells.items():
        if cell["type"] not in ("TRELLIS_FF", "DP16KD"):
            continue
        domain = clock[name]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input" or port.startswith("CLK"):
                continue
            for bit in bits:
                if not isinstance(bit, int) or bit not in driver:
                    continue
                source, source_port = driver[bit]
                reached = arrive(source, source_port)
                if domain in reached:
                    total = reached[domain][0] + wire_ns(location[source], location[name]) + CELL_NS["setup"]
                    endpoints[domain].append((total, name, port, source, source_port))

    # Report
    for domain in sorted(endpoints, key=lambda d: -max(e[0] for e in endpoints[d])):
        ranked = sorted(endpoints[domain], reverse=True)
        print(f"{domain}: {len(ranked)} endpoints, longest {ranked[0][0]:.2f} ns ({1000 / ranked[0][0]:.1f} MHz)")
        shown = set()
        for total, name, port, source, source_port in ranked:
            group = re.sub(r"_TRELLIS_FF_Q(_\d+)?$", "", name)
            if group in shown:
                continue
            shown.add(group)
            print(f"  {total:6.2f} ns to {name}.{port}")
            step = (source, source_port)
            trace = []
            while step:
                time, before = arrival[step][domain]
                src = cells[step[0]]["attributes"].get("src", "").split("|")[0]
                trace.append(f"    {time:6.2f} {str(location[step[0]]):10s} {step[0][:64]:64s} {src}")
                step = before
            print("\n".join(reversed(trace)))
            if len(shown) >= args.paths:
                break


if __name__ == "__main__":
    main()
