#!/usr/bin/env python3
"""Prove the CCU2C carry map equal to $alu and clean for the nextpnr-ecp5 packer."""

import argparse
import concurrent.futures
import itertools
import json
import os
import re
import subprocess
import sys

WIDTHS = list(range(1, 13)) + [16, 24, 33]
SMALLEST_CHAIN = 5
CCU2C_OUTPUTS = ("S0", "S1", "COUT")
TIMEOUT_S = 120
CHUNKS = 12

# Planted faults: each must make the check named beside it fail
FAULTS = [
    ("data INIT bit 10", "proof",
     "localparam [15:0] DATA_INIT = ", "localparam [15:0] DATA_INIT = 16'h0400 ^ "),
    ("head propagates", "proof",
     "localparam [15:0] HEAD_INIT = ", "localparam [15:0] HEAD_INIT = 16'h8000 | "),
    ("lower carry", "proof",
     "Y[Y_WIDTH-1:1] ^ X[Y_WIDTH-1:1]", "Y[Y_WIDTH-1:1]"),
    ("head CIN tied", "structure",
     "            ) carry (\n                .A0(half_a[0])", "            ) carry (\n                .CIN(1'b0), .A0(half_a[0])"),
]


def cases():
    for width in WIDTHS:
        for a_width, b_width in ((width, max(1, width // 2)), (max(1, width - 1), width + 2)):
            for sign, bi, ci in itertools.product("us", ("0", "1", "signal"), ("0", "1", "signal")):
                yield dict(y=width, a=a_width, b=b_width, sign=sign, bi=bi, ci=ci)


def rtlil(index, case):
    signed = int(case["sign"] == "s")
    lines = [f"module \\gold_{index}",
             f"  wire width {case['a']} input 1 \\A",
             f"  wire width {case['b']} input 2 \\B"]
    port = 3
    for name in ("BI", "CI"):
        if case[name.lower()] == "signal":
            lines.append(f"  wire input {port} \\{name}")
            port += 1
    for name in ("X", "Y", "CO"):
        lines.append(f"  wire width {case['y']} output {port} \\{name}")
        port += 1
    lines += ["  cell $alu \\sum",
              f"    parameter \\A_SIGNED {signed}",
              f"    parameter \\B_SIGNED {signed}",
              f"    parameter \\A_WIDTH {case['a']}",
              f"    parameter \\B_WIDTH {case['b']}",
              f"    parameter \\Y_WIDTH {case['y']}"]
    for name in ("A", "B", "X", "Y", "CO"):
        lines.append(f"    connect \\{name} \\{name}")
    for name in ("BI", "CI"):
        value = case[name.lower()]
        lines.append(f"    connect \\{name} " + (f"\\{name}" if value == "signal" else f"1'{value}"))
    lines += ["  end", "end", ""]
    return "\n".join(lines)


def yosys_script(work, carry_map, count):
    lines = [f"read_rtlil {work}/cases.il", "read_verilog -lib +/lattice/cells_bb_ecp5.v"]
    lines += [f"copy gold_{i} gate_{i}" for i in range(count)]
    lines += ["techmap -map +/techmap.v -map " + carry_map + " gate_*",
              f"write_json -selected {work}/mapped.json",
              "read_verilog -overwrite +/lattice/cells_sim_ecp5.v",
              "hierarchy -check",
              "flatten gate_*",
              # The carry arriving at a chain head from the neighbouring slice is arbitrary
              "setundef -undriven -anyseq gate_*"]
    for i in range(count):
        lines.append(f"miter -equiv -flatten -make_outputs gold_{i} gate_{i} miter_{i}")
        lines.append(f"sat -verify -prove trigger 0 miter_{i}")
    return "\n".join(lines) + "\n"


def check_structure(path, expected):
    """Every CCU2C chain starts on an unconnected CIN and no COUT reaches the fabric."""
    modules = json.load(open(path))["modules"]
    faults = []
    for name, width in expected.items():
        cells = [c for c in modules[name]["cells"].values() if c["type"] == "CCU2C"]
        want = (width + 3) // 2 if width >= SMALLEST_CHAIN else 0
        if len(cells) != want:
            faults.append(f"{name}: {len(cells)} CCU2C, expected {want}")
        couts = {}
        for cell in cells:
            for bit in cell["connections"].get("COUT", []):
                couts[bit] = 0
        for cell in modules[name]["cells"].values():
            for port, bits in cell["connections"].items():
                if cell["type"] == "CCU2C" and port in CCU2C_OUTPUTS:
                    continue
                if cell.get("port_directions", {}).get(port, "input") != "input":
                    continue
                for bit in bits:
                    if bit in couts:
                        if cell["type"] != "CCU2C" or port != "CIN":
                            faults.append(f"{name}: COUT read by {cell['type']}.{port}")
                        couts[bit] += 1
        for net in modules[name]["netnames"].values():
            if net.get("port_direction") == "output":
                for bit in net["bits"]:
                    if bit in couts:
                        faults.append(f"{name}: COUT on an output port")
        heads = 0
        for cell in cells:
            if "carry_chain" not in cell["attributes"]:
                faults.append(f"{name}: CCU2C without the chain attribute")
            cin = cell["connections"].get("CIN", [])
            if not cin:
                heads += 1
                if "carry_head" not in cell["attributes"]:
                    faults.append(f"{name}: head without the head attribute")
            elif cin[0] not in couts:
                faults.append(f"{name}: CIN driven from the fabric")
        if cells and heads != 1:
            faults.append(f"{name}: {heads} chain heads")
    return faults


def run_chunk(work, carry_map, chunk):
    os.makedirs(work, exist_ok=True)
    with open(f"{work}/cases.il", "w") as handle:
        handle.write("".join(rtlil(i, c) for i, c in enumerate(chunk)))
    with open(f"{work}/proof.ys", "w") as handle:
        handle.write(yosys_script(work, carry_map, len(chunk)))
    log = f"{work}/proof.log"
    for stale in (log, f"{work}/mapped.json"):
        if os.path.exists(stale):
            os.remove(stale)
    try:
        result = subprocess.run(["yosys", "-q", "-l", log, "-s", f"{work}/proof.ys"],
                                stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, timeout=TIMEOUT_S)
        status = result.returncode
    except subprocess.TimeoutExpired:
        return "timeout", 0, ["timed out"]
    text = open(log).read() if os.path.exists(log) else ""
    proved = len(re.findall(r"SAT proof finished - no model found: SUCCESS!", text))
    if os.path.exists(f"{work}/mapped.json"):
        faults = check_structure(f"{work}/mapped.json", {f"gate_{i}": c["y"] for i, c in enumerate(chunk)})
    else:
        faults = ["no mapped netlist"]
    if status == 0 and proved == len(chunk):
        return "pass", proved, faults
    if "SAT proof finished - model found: FAIL!" in text:
        return "counterexample", proved, faults
    return f"error (exit {status})", proved, faults


def run(work, carry_map, pool):
    """Split the cases over parallel Yosys runs, because miter and sat slow down with every module held."""
    all_cases = list(cases())
    chunks = [all_cases[k::CHUNKS] for k in range(CHUNKS)]
    results = list(pool.map(lambda k: run_chunk(os.path.join(work, f"chunk_{k}"), carry_map, chunks[k]),
                            range(CHUNKS)))
    outcomes = {r[0] for r in results}
    proved = sum(r[1] for r in results)
    faults = [f for r in results for f in r[2]]
    if outcomes == {"pass"}:
        outcome = "pass"
    elif outcomes <= {"pass", "counterexample"}:
        outcome = "counterexample"
    else:
        outcome = ", ".join(sorted(outcomes - {"pass"}))
    return outcome, proved, len(all_cases), faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--map", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    carry_map = os.path.abspath(args.map)
    source = open(carry_map).read()
    ok = True
    pool = concurrent.futures.ThreadPoolExecutor(max_workers=CHUNKS)

    # Planted faults first, each on its own copy of the map
    for index, (label, check, old, new) in enumerate(FAULTS):
        if source.count(old) != 1:
            print(f"self-test '{label}': pattern not found once in {args.map}")
            ok = False
            continue
        work = os.path.join(args.work, f"fault_{index}")
        os.makedirs(work, exist_ok=True)
        faulty = os.path.join(work, "carry_map.v")
        with open(faulty, "w") as handle:
            handle.write(source.replace(old, new))
        outcome, _, _, faults = run(work, faulty, pool)
        if check == "proof":
            caught = outcome == "counterexample"
            detail = outcome
        else:
            caught = outcome == "pass" and bool(faults)
            detail = f"proof {outcome}, {len(faults)} structure faults"
        print(f"self-test '{label}': {'caught' if caught else 'MISSED'} ({detail})")
        ok = ok and caught

    # The map itself
    outcome, proved, total, faults = run(os.path.join(args.work, "map"), carry_map, pool)
    print(f"proof: {proved} of {total} cases equal to $alu ({outcome})")
    for fault in faults[:20]:
        print(f"structure: {fault}")
    print(f"structure: {len(faults)} faults")
    ok = ok and outcome == "pass" and proved == total and not faults
    print("carry map: " + ("PASS" if ok else "FAIL"))
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
