# ----------------------------------------------------------------------
# floorplan.py  Edge regions for the lane logic of tsf_top
# ----------------------------------------------------------------------
# Run by nextpnr-ecp5 through --pre-place. The flip-flops and logic LUTs
# of the lane receivers and transmitters of each side, of the command
# receiver and of the count distribution of each side are kept within 30
# columns of their own device edge, next to their I/O. Carry and RAM cells
# stay free, and so does the core-side read logic of the elastic buffers,
# because a carry chain there joins lane logic with core logic, and a chain
# split between regions cannot be placed. The crossing count logic, the
# core and the local domain are placed freely.
import re

LEFT_LANES = set(range(0, 12))
LEFT_OUTPUTS = {0, 1, 2, 3, 8, 9}

ctx.createRectangularRegion("left_edge", 1, 1, 30, 94)
ctx.createRectangularRegion("right_edge", 96, 1, 125, 94)


def side_of(name):
    match = re.match(r"lane_receiver\[(\d+)\]\.", name)
    if match:
        return "left_edge" if int(match.group(1)) in LEFT_LANES else "right_edge"
    match = re.match(r"lane_transmitter\[(\d+)\]\.", name)
    if match:
        return "left_edge" if int(match.group(1)) in LEFT_OUTPUTS else "right_edge"
    if name.startswith("fcmd_receiver.") or name.startswith("retrain_command") \
            or name.startswith("retrain_right"):
        return "right_edge"
    match = re.match(r"clocks\.(pair_phase|crossing|count_valid|count_step|window_mark)_(left|right)", name)
    if match:
        return match.group(2) + "_edge"
    return None


placed = {"left_edge": 0, "right_edge": 0}
for name, cell in ctx.cells:
    if cell.type == "TRELLIS_COMB":
        mode = cell.params["MODE"] if "MODE" in cell.params else "LOGIC"
        if str(mode) != "LOGIC":
            continue
    elif cell.type != "TRELLIS_FF":
        continue
    region = side_of(name)
    if ".buffer." in name:
        region = None
    if region is not None:
        ctx.constrainCellToRegion(name, region)
        placed[region] += 1

print("floorplan: %d cells on the left edge, %d on the right edge"
      % (placed["left_edge"], placed["right_edge"]))
if placed["left_edge"] == 0 or placed["right_edge"] == 0:
    raise RuntimeError("floorplan: a side region matched no cell")
