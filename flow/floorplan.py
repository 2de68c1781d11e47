# ----------------------------------------------------------------------
# floorplan.py  Placement regions for lanes, command receiver and control
# ----------------------------------------------------------------------
# Run by nextpnr-ecp5 through --pre-place. Only flip-flops and logic LUTs
# are constrained. Carry and RAM cells stay free, and so does the core-side
# read logic of the elastic buffers, because a carry chain there joins lane
# logic with core logic, and a chain split between regions cannot be
# placed.
import re

LEFT_LANES = set(range(0, 12))
LEFT_OUTPUTS = {0, 1, 2, 3, 8, 9}

# Lane logic of each side, with the side's gear registers, latency meter
# and register port end, within 30 columns of its device edge
ctx.createRectangularRegion("left_edge", 1, 1, 30, 94)
ctx.createRectangularRegion("right_edge", 96, 1, 125, 94)

# The command receiver sits in the corner by its pin (X126/Y89), and the
# control unit with the reset controller under the RGMII pins (X71 to X85
# of row 0), to shorten the register bank's read paths.
ctx.createRectangularRegion("command", 100, 66, 125, 94)
ctx.createRectangularRegion("control", 45, 1, 95, 24)


def side_of(name):
    match = re.match(r"lane_receiver\[(\d+)\]\.", name)
    if match:
        return "left_edge" if int(match.group(1)) in LEFT_LANES else "right_edge"
    match = re.match(r"lane_transmitter\[(\d+)\]\.", name)
    if match:
        return "left_edge" if int(match.group(1)) in LEFT_OUTPUTS else "right_edge"
    if name.startswith("fcmd_receiver."):
        return "command"
    if name.startswith("retrain_command") or name.startswith("retrain_right"):
        return "right_edge"
    match = re.match(r"fcmd_(bc0_mismatch|resync_count|train_count|align)", name)
    if match:
        return "right_edge"
    match = re.match(r"(latency_meter|error_stretch|gear_registers)\[(\d)\]\.", name)
    if match:
        return "right_edge" if match.group(2) == "1" else "left_edge"
    match = re.match(r"control\.target\[(\d)\]\.", name)
    if match:
        return {"0": None, "1": "left_edge", "2": "right_edge"}[match.group(1)]
    match = re.match(r"clocks\.(pair_phase|crossing|count_valid|count_step|window_mark)_(left|right)", name)
    if match:
        return match.group(2) + "_edge"
    if name.startswith("control.") or name.startswith("clocks.controller."):
        return "control"
    return None


placed = {"left_edge": 0, "right_edge": 0, "command": 0, "control": 0}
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

print("floorplan: %d cells on the left edge, %d on the right edge, %d by the command pin, %d in the control region"
      % (placed["left_edge"], placed["right_edge"], placed["command"], placed["control"]))
if 0 in placed.values():
    raise RuntimeError("floorplan: a region matched no cell")
