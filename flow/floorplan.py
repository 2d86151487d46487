#!/usr/bin/env python3
# ============================================================================
# floorplan.py : lane and die geometry from measured areas
# ============================================================================
"""Lane outline from its synthesized area, die outline from the lane."""

import argparse
import json
import math
import sys

# ----------------------------------------------------------------------------
# Grids (um)
# ----------------------------------------------------------------------------

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27
TRACK_M4 = 0.048           # horizontal, macro pins
TRACK_M5 = 0.048           # vertical
TRACK_TOP = 0.192          # common step of the M4, M5, M6 and M7 tracks
VERTICAL_TRACKS = {"M3": 0.036, "M5": 0.048, "M7": 0.064}

# ----------------------------------------------------------------------------
# Lane
# ----------------------------------------------------------------------------

LANE_UTILIZATION = 0.62
LANE_MARGIN = 2.16          # core inset, a multiple of the row and the M4 track
MACRO_HALO = 1.08           # rows kept clear around a macro
PIN_ESCAPE = 3.0            # strip kept free of cells beside a pin edge
MACROS_PER_ROW = 5
PIN_ESCAPE_SHARE = 0.5      # share of M3 and M5 tracks in a channel for macro pins
MIN_MIDDLE_BAND = 12.0      # logic band between the macro rows
TAP_DISTANCE = 25.0
LANE_DIE_AREA_MAX = 12100.0  # the specification's goal for the lane's die area

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

DIE_ASPECT = 1.4
ROW_CHANNEL = 10.0          # plain channel between lane rows, at most 12
END_TARGET = 20.0           # south and north ends of the spine
TSV_SIZE = 40.0
TSV_HALO = 5.0
THROUGH_ROUTE_SHARE = 0.25  # share of the spine's vertical tracks for long routes
DIE_MARGIN = 2.16
ROWS = 4
SPINE_ASSUMED = 60.0        # spine width taken when the lane is sized

# Where each lane port group starts or ends in the top
SOUTH_GROUPS = ("rec_", "cfg_", "stat_", "scan_", "rst_n")
NORTH_GROUPS = ("word_", "chunk_")


def snap_down(value, step):
    return math.floor(value / step + 1e-9) * step


def snap_up(value, step):
    return math.ceil(value / step - 1e-9) * step


def lcm_step(*steps):
    units = [round(step * 1000) for step in steps]
    result = units[0]
    for unit in units[1:]:
        result = result * unit // math.gcd(result, unit)
    return result / 1000.0


def channel_for_pins(pin_count):
    """Width of the channel that one macro's pin edge opens onto."""
    tracks_per_um = 1 / VERTICAL_TRACKS["M3"] + 1 / VERTICAL_TRACKS["M5"]
    return pin_count / (PIN_ESCAPE_SHARE * tracks_per_um) + 2 * MACRO_HALO


def tap_area_estimate(core_width, core_height, macro_height, tap):
    """Endcaps close both ends of every row piece; taps go only in pieces
    longer than twice the tap distance, which are the rows of the logic band."""
    rows = core_height / ROW_HEIGHT
    beside = min(1.0, 2 * (macro_height + MACRO_HALO) / core_height)
    pieces = rows * beside * MACROS_PER_ROW + rows * (1 - beside)
    taps = rows * (1 - beside) * math.floor(core_width / (2 * TAP_DISTANCE))
    return (2 * pieces + taps) * tap["width"] * tap["height"]


# ----------------------------------------------------------------------------
# Lane outline and macro slots
# ----------------------------------------------------------------------------

def lane_width_for_die(core_area, spine):
    """Outer lane width at which four rows of lanes fill a die of the aspect.

    The lane outline is the core plus its margin on each side. The die holds
    two lanes, the spine, the TSV column and its margins across, and four
    lanes, three channels, two ends and its margins up:
    4 h + 3 c + 2 e + 2 m = 1.4 (2 w + S + T + 2 m), solved for w by bisection.
    """
    tsv_column = TSV_SIZE + 2 * TSV_HALO

    def excess(width):
        height = core_area / (width - 2 * LANE_MARGIN) + 2 * LANE_MARGIN
        die_width = 2 * width + spine + tsv_column + 2 * DIE_MARGIN
        stack = ROWS * height + (ROWS - 1) * ROW_CHANNEL + 2 * END_TARGET + 2 * DIE_MARGIN
        return stack - DIE_ASPECT * die_width

    low, high = 2 * LANE_MARGIN + 1.0, 1000.0
    for _ in range(100):
        middle = (low + high) / 2
        if excess(middle) > 0:
            low = middle
        else:
            high = middle
    return high


def lane_geometry(measure, spine):
    macros = measure["macros"]
    macro_area = sum(m["width"] * m["height"] * m["count"] for m in macros)
    cell_area = measure["cell_area"] + measure["scan_area_delta"]
    tap = measure["tap"]

    # Fixed point: taps depend on the outline, which depends on the taps
    tall = max(macros, key=lambda m: m["height"])
    tap_area = 0.0
    for _ in range(4):
        core_area = (cell_area + macro_area + tap_area) / LANE_UTILIZATION
        width = lane_width_for_die(core_area, spine) - 2 * LANE_MARGIN
        width = snap_up(width, lcm_step(SITE_WIDTH, TRACK_TOP))
        height = snap_up(core_area / width, ROW_HEIGHT)
        tap_area = tap_area_estimate(width, height, tall["height"], tap)
    # Narrower by a placement step while the die exceeds the specification's
    # goal; the height stays, so the starting utilization rises a little
    while (width + 2 * LANE_MARGIN) * (height + 2 * LANE_MARGIN) > LANE_DIE_AREA_MAX:
        width = round(width - lcm_step(SITE_WIDTH, TRACK_TOP), 3)
    core_area = width * height
    die_width = width + 2 * LANE_MARGIN
    die_height = height + 2 * LANE_MARGIN
    die_area = die_width * die_height

    # Two rows of macros, word queue at the west end of each, pins to the west
    short = min(macros, key=lambda m: m["height"])
    pitch = width / MACROS_PER_ROW
    channel = pitch - tall["width"]
    needed = channel_for_pins(tall["pins"])
    middle_band = height - 2 * tall["height"] - 2 * MACRO_HALO

    core_x = LANE_MARGIN
    core_y = LANE_MARGIN
    slots = []
    for row, name in ((0, "south"), (1, "north")):
        for column in range(MACROS_PER_ROW):
            master = short if column == 0 else tall
            x = snap_down(core_x + channel + column * pitch, TRACK_M5)
            if row == 0:
                y = core_y
            else:
                y = snap_down(core_y + height - master["height"], TRACK_M4)
            slots.append({"row": name, "column": column, "master": master["master"],
                          "x": round(x, 3), "y": round(y, 3), "orientation": "R0"})

    return {
        "level": "plc_lane",
        "cell_area": round(measure["cell_area"], 1),
        "scan_area_delta": round(measure["scan_area_delta"], 1),
        "macro_area": round(macro_area, 1),
        "tap_area_estimate": round(tap_area, 1),
        "utilization": LANE_UTILIZATION,
        "start_utilization": round((cell_area + macro_area + tap_area) / (width * height), 4),
        "core": [core_x, core_y, round(core_x + width, 3), round(core_y + height, 3)],
        "die": [0.0, 0.0, round(die_width, 3), round(die_height, 3)],
        "core_area": round(core_area, 1),
        "die_area": round(die_area, 1),
        "macro_pitch": round(pitch, 3),
        "channel": round(channel, 3),
        "channel_needed": round(needed, 3),
        "middle_band": round(middle_band, 3),
        "macro_halo": MACRO_HALO,
        "tap_distance": TAP_DISTANCE,
        "slots": slots,
    }


# ----------------------------------------------------------------------------
# Spine cross-section
# ----------------------------------------------------------------------------

def group_of(port):
    for prefix in NORTH_GROUPS:
        if port.startswith(prefix):
            return "north"
    for prefix in SOUTH_GROUPS:
        if port.startswith(prefix):
            return "south"
    return "clock"


def spine_cross_section(lane_ports, shared):
    """Signals crossing each cut of the spine, south end to north end.

    A port bit that every lane of a row shares with the lanes of other rows
    (one broadcast net carried up the stations) crosses each cut once.
    """
    per_lane = {"south": 0, "north": 0}
    broadcast = {"south": 0, "north": 0}
    for port in lane_ports:
        group = group_of(port["name"])
        if group == "clock":
            continue
        if port["name"] in shared:
            broadcast[group] += 1
        else:
            per_lane[group] += 1

    lanes_per_row = 2
    cuts = []
    for cut in range(ROWS + 1):
        above = (ROWS - cut) * lanes_per_row
        below = cut * lanes_per_row
        south_signals = above * per_lane["south"] + (broadcast["south"] if above else 0)
        north_signals = below * per_lane["north"] + (broadcast["north"] if below else 0)
        cuts.append({"cut": cut, "south_logic": south_signals,
                     "north_logic": north_signals,
                     "total": south_signals + north_signals})
    return per_lane, broadcast, cuts


def spine_width(worst):
    tracks_per_um = sum(1 / pitch for pitch in VERTICAL_TRACKS.values())
    return snap_up(worst / (THROUGH_ROUTE_SHARE * tracks_per_um), TRACK_TOP)


# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

def top_geometry(measure):
    lane = measure["lane"]
    per_lane, broadcast, cuts = spine_cross_section(measure["lane_ports"],
                                                    set(measure["shared_ports"]))
    worst = max(cut["total"] for cut in cuts)
    spine = snap_up(max(spine_width(worst), SPINE_ASSUMED), TRACK_TOP)
    tsv_column = TSV_SIZE + 2 * TSV_HALO

    # West to east: margin, u_lane_4, TSV column, spine, east lanes, margin
    lane_4_x = snap_up(DIE_MARGIN, TRACK_TOP)
    spine_west = snap_up(lane_4_x + lane["width"] + tsv_column, TRACK_TOP)
    spine_east = spine_west + spine
    width = snap_up(spine_east + lane["width"] + DIE_MARGIN, TRACK_TOP)
    height = snap_up(DIE_ASPECT * width, ROW_HEIGHT)
    lanes_height = ROWS * lane["height"] + (ROWS - 1) * ROW_CHANNEL
    end = (height - 2 * DIE_MARGIN - lanes_height) / 2

    placements = []
    for index in range(2 * ROWS):
        row = index // 2
        west = index % 2 == 0
        y = snap_down(DIE_MARGIN + end + row * (lane["height"] + ROW_CHANNEL), TRACK_TOP)
        if west:
            x = lane_4_x if row == 2 else spine_west - lane["width"]
            orientation = "MY"
        else:
            x = spine_east
            orientation = "R0"
        placements.append({"instance": f"u_lane_{index}", "row": row,
                           "side": "west" if west else "east",
                           "x": round(x, 3), "y": round(y, 3),
                           "orientation": orientation})

    # The field reaches into the channel above row 2, one halo below
    # u_lane_6, so that it stays clear of most of u_lane_4's pin band
    tsv_x = lane_4_x + lane["width"] + TSV_HALO
    tsv_y = snap_down(placements[6]["y"] - TSV_HALO - TSV_SIZE, TRACK_TOP)
    tsv = [round(tsv_x, 3), round(tsv_y, 3), round(tsv_x + TSV_SIZE, 3), round(tsv_y + TSV_SIZE, 3)]
    keepout = [round(tsv[0] - TSV_HALO, 3), round(tsv[1] - TSV_HALO, 3),
               round(tsv[2] + TSV_HALO, 3), round(tsv[3] + TSV_HALO, 3)]

    channels = []
    for row in range(ROWS - 1):
        lower = placements[2 * row + 1]
        upper = placements[2 * row + 3]
        channels.append(round(upper["y"] - lower["y"] - lane["height"], 3))

    return {
        "level": "plc_top",
        "die": [0.0, 0.0, round(width, 3), round(height, 3)],
        "core": [DIE_MARGIN, DIE_MARGIN, round(width - DIE_MARGIN, 3), round(height - DIE_MARGIN, 3)],
        "aspect": round(height / width, 4),
        "lane": lane,
        "spine": [round(spine_west, 3), round(spine_east, 3)],
        "spine_width": round(spine, 3),
        "spine_needed": round(spine_width(worst), 3),
        "cross_section": {"per_lane": per_lane, "broadcast": broadcast, "cuts": cuts,
                          "worst": worst, "share": THROUGH_ROUTE_SHARE},
        "row_channel": ROW_CHANNEL,
        "channels": channels,
        "end": round(end, 3),
        "tsv": tsv,
        "tsv_keepout": keepout,
        "tsv_halo": TSV_HALO,
        "lane_halo": MACRO_HALO,
        "lanes": placements,
    }


# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

def tcl_list(values):
    return "{" + " ".join(str(value) for value in values) + "}"


def write_tcl(geometry, path):
    lines = ["# Written by flow/floorplan.py; do not edit", ""]
    lines.append(f"set die_area  {tcl_list(geometry['die'])}")
    lines.append(f"set core_area {tcl_list(geometry['core'])}")
    if geometry["level"] == "plc_lane":
        lines.append(f"set macro_halo {geometry['macro_halo']}")
        lines.append(f"set macro_channel {geometry['channel']}")
        lines.append(f"set pin_escape {PIN_ESCAPE}")
        lines.append(f"set tap_distance {geometry['tap_distance']}")
        lines.append("set macro_slots {")
        for slot in geometry["slots"]:
            lines.append(f"  {{{slot['master']} {slot['row']} {slot['column']} "
                         f"{slot['x']} {slot['y']} {slot['orientation']}}}")
        lines.append("}")
    else:
        lines.append(f"set macro_halo {geometry['lane_halo']}")
        lines.append(f"set tap_distance {TAP_DISTANCE}")
        lines.append(f"set spine {tcl_list(geometry['spine'])}")
        lines.append(f"set tsv_field {tcl_list(geometry['tsv'])}")
        lines.append(f"set tsv_keepout {tcl_list(geometry['tsv_keepout'])}")
        lines.append("set lane_places {")
        for lane in geometry["lanes"]:
            lines.append(f"  {{{lane['instance']} {lane['x']} {lane['y']} {lane['orientation']}}}")
        lines.append("}")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("measure")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    with open(args.measure) as handle:
        measure = json.load(handle)
    if measure["level"] == "plc_lane":
        geometry = lane_geometry(measure, SPINE_ASSUMED)
        if geometry["channel"] < geometry["channel_needed"]:
            print(f"floorplan.py: macro channel {geometry['channel']} um is under the "
                  f"{geometry['channel_needed']} um that the pins need", file=sys.stderr)
            return 1
        if geometry["middle_band"] < MIN_MIDDLE_BAND:
            print(f"floorplan.py: logic band {geometry['middle_band']} um is too low",
                  file=sys.stderr)
            return 1
    else:
        geometry = top_geometry(measure)
        if geometry["end"] < 0 or max(geometry["channels"]) > 12.0:
            print("floorplan.py: lanes do not fit the die", file=sys.stderr)
            return 1

    with open(args.json, "w") as handle:
        json.dump(geometry, handle, indent=2)
    write_tcl(geometry, args.tcl)
    return 0


if __name__ == "__main__":
    sys.exit(main())
