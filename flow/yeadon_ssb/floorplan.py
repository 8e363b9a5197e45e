#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# GRIDS (um)
SITE = 0.054
ROW = 0.270
M5_PITCH = 0.048
LANE_STEP = 0.144               # M3 (0.036) and M5 (0.048) tracks, so every lane pin lies on a top track
DIE_STEP = 1.080                # keeps the 2:1 height on whole rows
MACRO_Y_STEP = 2.160            # whole rows, and the SRAM pins on M4 tracks

# MARGINS AND BANDS (um)
CHANNEL = 8.0                   # plain channel between lanes, the specification allows 10
CORE_MARGIN = 1.08
SOUTH_STRIP = 5.4               # fabric port buffers below the lane row
CONTROL_BAND = 36.0             # lane interface registers, scheduler, clock unit, clk_core trunk
HALO_CHANNEL = 10.0             # window slice between the two halo macros of a column
PIN_DEPTH = 0.2

LANES = 8
STAGING_COLUMNS = range(4, 8)


def snap(value, step, mode=round):
    return round(mode(value / step - 1e-9 if mode is math.ceil else value / step) * step, 4)


def lef_size(path, macro):
    text = Path(path).read_text()
    match = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not match:
        sys.exit(f"floorplan.py: no SIZE for {macro} in {path}")
    return float(match.group(1)), float(match.group(2))


def plan(lane_lef, ram_lef):
    lane_w, lane_h = lef_size(lane_lef, "ssb_lane")
    ram_w, ram_h = lef_size(ram_lef, "fakeram_256x128")

    # LANE ROW
    pitch = snap(lane_w + CHANNEL, LANE_STEP)
    row_w = (LANES - 1) * pitch + lane_w
    die_w = snap(row_w + 2 * CORE_MARGIN + 8.0, DIE_STEP, math.ceil)
    die_h = round(die_w / 2, 4)
    row_x = snap((die_w - row_w) / 2, LANE_STEP)
    lane_y = snap(SOUTH_STRIP, ROW)
    lanes = [(round(row_x + k * pitch, 4), lane_y, "R0") for k in range(LANES)]

    # MACRO COLUMNS
    # Halo macro 2k faces east (MY) and 2k+1 faces west (R0), so both pin edges
    # face the window slice between them. The staging macro sits back to back
    # with 2k+1 and faces east, toward the drain logic.
    macro_y = snap(lane_y + lane_h + CONTROL_BAND, MACRO_Y_STEP)
    last_edge = lanes[-1][0] + lane_w
    centers = [x + lane_w / 2 for x, _, _ in lanes]
    staging_reach = HALO_CHANNEL / 2 + 2 * ram_w
    shift = max(0.0, centers[-1] + staging_reach - last_edge)
    halo, staging = [], []
    for k, center in enumerate(centers):
        if k in STAGING_COLUMNS:
            center -= shift
        west = snap(center - HALO_CHANNEL / 2 - ram_w, M5_PITCH)
        east = snap(center + HALO_CHANNEL / 2, M5_PITCH)
        halo += [(west, macro_y, "MY"), (east, macro_y, "R0")]
        if k in STAGING_COLUMNS:
            staging.append((round(east + ram_w, 4), macro_y, "MY"))

    # PIN BANDS
    band_low = lane_y + lane_h + 2.0
    band_high = die_h - 4.0
    columns = [(x - (pitch - lane_w) / 2, x + lane_w + (pitch - lane_w) / 2) for x, _, _ in lanes]
    return {
        "die": (0.0, 0.0, die_w, die_h),
        "core": (CORE_MARGIN, CORE_MARGIN, round(die_w - CORE_MARGIN, 4), round(die_h - CORE_MARGIN, 4)),
        "lane_size": (lane_w, lane_h),
        "ram_size": (ram_w, ram_h),
        "channel": round(pitch - lane_w, 4),
        "lanes": lanes,
        "halo": halo,
        "staging": staging,
        "columns": [(round(a, 3), round(b, 3)) for a, b in columns],
        "channels": [(round(lanes[k][0] + lane_w, 4), round(lanes[k + 1][0], 4)) for k in range(LANES - 1)],
        "lane_band": (lane_y, round(lane_y + lane_h, 4)),
        "macro_band": (macro_y, round(macro_y + ram_h, 4)),
        "west_pins": (round(band_low, 3), round(band_low + 60.0, 3)),
        "east_pins": (round(band_low, 3), round(band_high, 3)),
        "pin_depth": PIN_DEPTH,
    }


def tcl_value(value):
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if isinstance(value, float):
        return f"{value:.4f}".rstrip("0").rstrip(".")
    return str(value)


def write_tcl(floorplan, path):
    lines = [f"set ::floorplan({key}) {tcl_value(value)}" for key, value in floorplan.items()]
    text = "\n".join(lines) + "\n"
    if path == "-":
        sys.stdout.write(text)
    else:
        Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--ram-lef", required=True)
    parser.add_argument("--tcl", help="file for the Tcl hooks' floorplan data, - for standard output")
    parser.add_argument("--area", choices=["die", "core"], help="print DIE_AREA or CORE_AREA")
    args = parser.parse_args()

    floorplan = plan(args.lane_lef, args.ram_lef)
    if args.tcl:
        write_tcl(floorplan, args.tcl)
    if args.area:
        print(" ".join(tcl_value(v) for v in floorplan[args.area]))


if __name__ == "__main__":
    main()
