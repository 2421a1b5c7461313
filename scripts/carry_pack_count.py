# Feed-in and feed-out cells that nextpnr-ecp5 adds to carry chains, counted after packing
# Run as: nextpnr-ecp5 ... --json design.json --run scripts/carry_pack_count.py

ctx.pack()

comb = 0
feed_in = 0
feed_out = 0
for name, cell in ctx.cells:
    if cell.type != "TRELLIS_COMB":
        continue
    comb += 1
    if not name.startswith("$nextpnr_CCU2C") or not name.endswith("$CCU2_COMB1"):
        continue
    # The upper half of a feed-in is a constant 1 with injection; a feed-out's is not
    if str(cell.params["CCU2_INJECT1"]) == "YES":
        feed_in += 1
    else:
        feed_out += 1

print(f"carry count: TRELLIS_COMB {comb}, feed-in CCU2C {feed_in}, feed-out CCU2C {feed_out}")
if comb == 0 or feed_in or feed_out:
    raise RuntimeError("carry chains need feed cells, so the carry map or the chain-end fix-up did not take effect")
