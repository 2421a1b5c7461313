# Region constraints for the whole design, run by nextpnr-ecp5 --pre-place
import os
import re

# Regions
# Inclusive tile bounds (x0, y0, x1, y1). Logic spans X 2..124 and Y 2..93, and
# block RAM sits in rows 22, 46, 70 and 82. Twelve lanes with their burst
# buffers fill an edge strip to about 70 %, and regions may overlap.
REGIONS = {
    "left_edge":  (2, 2, 38, 93),
    "right_edge": (88, 2, 124, 93),
    "left_merge": (24, 8, 50, 80),
    "right_merge": (76, 8, 102, 80),
    "sram_top":   (30, 2, 96, 23),
    "centre":     (22, 8, 104, 84),
    "network":    (78, 38, 124, 93),
    "prim_left":  (2, 60, 40, 93),
    "prim_right": (86, 60, 124, 93),
}

LEFT_LANES = list(range(0, 12)) + [24]
RIGHT_LANES = list(range(12, 24)) + [25]


def lanes(numbers):
    return "|".join(str(n) for n in numbers)


# Units, first match wins
# Side index 1 of g_side, g_stat and g_collect is the left edge.
UNITS = [
    (rf"g_lane\[({lanes(LEFT_LANES)})\]\.", "left_edge"),
    (rf"g_lane\[({lanes(RIGHT_LANES)})\]\.", "right_edge"),
    (r"(g_collect|g_stat|g_side)\[1\]\.", "left_edge"),
    (r"(g_collect|g_stat|g_side)\[0\]\.", "right_edge"),
    (r"u_request_(rx|fifo)\.", "right_edge"),
    (r"u_merge\.u_left\.", "left_merge"),
    (r"u_merge\.u_right\.", "right_merge"),
    (r"u_sram\.", "sram_top"),
    (r"(u_merge|u_writer|u_page_table|u_queue|g_extract\[\d+\])\.", "centre"),
    (r"u_net\.", "network"),
    (r"g_prim_tx\[[01]\]\.", "prim_left"),
    (r"g_prim_tx\[[23]\]\.", "prim_right"),
]

# A comma-separated FLOORPLAN_REGIONS keeps only those regions, for runs that
# constrain a few units and leave the rest to the placer
chosen = os.environ.get("FLOORPLAN_REGIONS", "")
if chosen:
    unknown = set(chosen.split(",")) - set(REGIONS)
    if unknown:
        raise RuntimeError("floorplan: unknown regions " + ", ".join(sorted(unknown)))
    REGIONS = {name: bounds for name, bounds in REGIONS.items() if name in chosen.split(",")}
    UNITS = [(pattern, region) for pattern, region in UNITS if region in REGIONS]

# Above this fill the strict legaliser can run out of sites near a region edge
FILL_LIMIT = float(os.environ.get("FLOORPLAN_FILL_LIMIT", "0.85"))

# Flops are left free to follow their LUTs. With flops constrained, the
# primitive regions at the die edges never legalised; without, they do. The
# lane regions still do not.
LOGIC_TYPES = ("TRELLIS_COMB", "TRELLIS_RAMW", "DP16KD")

patterns = [(re.compile(pattern), region) for pattern, region in UNITS]


def region_of(name):
    for pattern, region in patterns:
        if pattern.match(name):
            return region
    return None


# Sites per region and type
capacity = {region: {kind: 0 for kind in LOGIC_TYPES} for region in REGIONS}
for bel in ctx.getBels():
    kind = ctx.getBelType(bel)
    if kind not in LOGIC_TYPES:
        continue
    loc = ctx.getBelLocation(bel)
    for region, (x0, y0, x1, y1) in REGIONS.items():
        if x0 <= loc.x <= x1 and y0 <= loc.y <= y1:
            capacity[region][kind] += 1

# Carry chains stay whole
# Every member takes the region of the first cell of its chain, so that the
# members agree when the legaliser places the chain as one macro.
chain_root = {}
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB" or "FCI" not in cell.ports:
        continue
    net = cell.ports["FCI"].net
    if net is None or net.driver.cell is None or net.driver.cell.type != "TRELLIS_COMB":
        continue
    chain_root[name] = net.driver.cell.name


def root_of(name):
    seen = 0
    while name in chain_root and seen < 100000:
        name = chain_root[name]
        seen += 1
    return name


# Assignment
assignment = {}
for name, cell in ctx.cells:
    if cell.type not in LOGIC_TYPES:
        continue
    region = region_of(root_of(name))
    if region is not None:
        assignment[name] = (region, cell.type)

load = {region: {kind: 0 for kind in LOGIC_TYPES} for region in REGIONS}
for region, kind in assignment.values():
    load[region][kind] += 1

# Fill check
overfull = []
for region in REGIONS:
    for kind in LOGIC_TYPES:
        used, sites = load[region][kind], capacity[region][kind]
        if used == 0:
            continue
        fill = used / sites if sites else float("inf")
        print(f"floorplan: {region:12s} {kind:13s} {used:6d} of {sites:6d} ({100 * fill:5.1f} %)")
        if fill > FILL_LIMIT:
            overfull.append(f"{region} {kind} {100 * fill:.1f} %")
if not assignment:
    raise RuntimeError("floorplan: no cell matched any unit pattern, so the netlist names have changed")
if overfull:
    raise RuntimeError("floorplan: regions above the fill limit: " + ", ".join(overfull))

for region, bounds in REGIONS.items():
    ctx.createRectangularRegion(region, *bounds)
for name, (region, _) in assignment.items():
    ctx.constrainCellToRegion(name, region)
print(f"floorplan: {len(assignment)} cells constrained in {len(REGIONS)} regions")
