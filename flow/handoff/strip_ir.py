#!/usr/bin/env python3
"""Static IR drop of the strip and of each level at a multiple of the power in the runs' window."""

import argparse
import csv
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

RAILS = ("VDD", "VSS")

# colour ramp from no drop to the full scale
RAMP = [
    (0.00, (40, 30, 110)),
    (0.25, (30, 110, 230)),
    (0.50, (40, 190, 110)),
    (0.75, (245, 200, 40)),
    (1.00, (200, 20, 20)),
]
EMPTY = (70, 70, 70)


def read_lef(path):
    """Size, class and supply pins of every macro in a LEF."""
    macros = {}
    macro = pin = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = macros.setdefault(words[1], {"size": None, "class": "", "supplies": []})
            elif macro is None:
                continue
            elif words[0] == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = " ".join(words[1:])
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                macro["supplies"].append(pin)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return macros


def read_def(path, masters):
    """Design name, die size in um and the placed instances of the given masters."""
    design = None
    dbu = 1000.0
    die = None
    placed = []
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    in_components = False
    with open(path) as text:
        for line in text:
            if line.startswith("DESIGN "):
                design = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                dbu = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                die = ((numbers[2] - numbers[0]) / dbu, (numbers[3] - numbers[1]) / dbu)
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.search(line)
                if match and match.group(2) in masters:
                    name, master, x, y, orientation = match.groups()
                    placed.append((name, master, float(x) / dbu, float(y) / dbu, orientation))
    if design is None or die is None:
        sys.exit(f"strip_ir: {path} has no design name or die area")
    return design, die, placed


def read_voltages(path, rail, supply):
    """Instance, x, y and drop in mV of every row of a voltage file."""
    rows = []
    with open(path) as text:
        for row in csv.DictReader(text):
            voltage = float(row["Voltage"])
            drop = (supply - voltage) if rail == "VDD" else voltage
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop * 1e3))
    if not rows:
        sys.exit(f"strip_ir: {path} holds no voltages")
    return rows


def place(x, y, origin_x, origin_y, orientation, size):
    """A point inside a macro, moved to where the macro is placed."""
    width, height = size
    if orientation == "N":
        return origin_x + x, origin_y + y
    if orientation == "FN":
        return origin_x + width - x, origin_y + y
    if orientation == "S":
        return origin_x + width - x, origin_y + height - y
    if orientation == "FS":
        return origin_x + x, origin_y + height - y
    sys.exit(f"strip_ir: orientation {orientation} is not handled")


def raster(points, size, pixels_per_um):
    """Worst drop in each pixel, with gaps between cells closed from their neighbours."""
    width = max(1, round(size[0] * pixels_per_um))
    height = max(1, round(size[1] * pixels_per_um))
    grid = np.full((height, width), -np.inf)
    if len(points):
        values = np.asarray(points, dtype=float)
        columns = np.clip((values[:, 0] * pixels_per_um).astype(int), 0, width - 1)
        rows = np.clip(((size[1] - values[:, 1]) * pixels_per_um).astype(int), 0, height - 1)
        np.maximum.at(grid, (rows, columns), values[:, 2])

    # Cells are narrower than a pixel column in places, so empty pixels take
    # the worst of their neighbours, three pixels out at most.
    for _ in range(3):
        padded = np.pad(grid, 1, constant_values=-np.inf)
        neighbours = np.max([padded[1 + dy:1 + dy + height, 1 + dx:1 + dx + width]
                             for dy in (-1, 0, 1) for dx in (-1, 0, 1)], axis=0)
        grid = np.where(np.isneginf(grid), neighbours, grid)
    return grid


def colours(values, full_scale):
    """RGB of each value on the ramp, grey where there is no cell."""
    ratio = np.clip(values / full_scale, 0.0, 1.0)
    rgb = np.zeros(values.shape + (3,), dtype=np.uint8)
    stops = [stop for stop, _ in RAMP]
    for channel in range(3):
        rgb[..., channel] = np.interp(ratio, stops, [colour[channel] for _, colour in RAMP])
    rgb[np.isneginf(values)] = EMPTY
    return rgb


def font_file():
    try:
        path = subprocess.run(["fc-match", "-f", "%{file}", "DejaVu Sans"], capture_output=True,
                              text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"strip_ir: no font for the labels ({error})")
    if not os.path.isfile(path):
        sys.exit("strip_ir: no font for the labels")
    return path


def quoted(text):
    """A label for the drawing primitives, which read % as a property."""
    return '"' + text.replace('"', "'").replace("%", "%%") + '"'


def full_scale_for(worst_mv):
    """The colour scale's top, a round value just above the worst drop."""
    for value in (1, 1.5, 2, 2.5, 3, 4, 5, 6, 8, 10, 12, 15, 20, 25, 30, 40, 50):
        if worst_mv <= 0.95 * value:
            return value
    return 1.1 * worst_mv


def tick_step(full_scale):
    for step in (0.5, 1, 2, 2.5, 5, 10):
        if full_scale / step <= 8:
            return step
    return full_scale / 8


def draw(path, grid, size, pixels_per_um, title, full_scale, supply, outlines, bumps, worst):
    """The map with its outlines, bump pads, worst point, title and colour scale."""
    height, width = grid.shape
    margin = 24
    title_height = 64
    scale_height = 96
    canvas_width = max(width + 2 * margin, 960)
    canvas_height = title_height + height + scale_height
    left = margin
    top = title_height

    canvas = np.full((canvas_height, canvas_width, 3), 255, dtype=np.uint8)
    canvas[top:top + height, left:left + width] = colours(grid, full_scale)
    bar_width = min(600, canvas_width - 2 * margin - 160)
    bar_top = top + height + 30
    bar = np.linspace(0.0, full_scale, bar_width)[None, :].repeat(14, axis=0)
    canvas[bar_top:bar_top + 14, left:left + bar_width] = colours(bar, full_scale)

    def at(x, y):
        return left + x * pixels_per_um, top + (size[1] - y) * pixels_per_um

    font = font_file()
    commands = [f"font '{font}'", "font-size 14", "fill black", "stroke none"]
    for line, text in enumerate(title):
        commands.append(f"text {margin},{20 + 19 * line} {quoted(text)}")

    # lanes and the top region
    commands += ["fill none", "stroke white", "stroke-width 1"]
    for label, x0, y0, x1, y1, dashed in outlines:
        (px0, py1), (px1, py0) = at(x0, y0), at(x1, y1)
        if dashed:
            commands.append("stroke-dasharray 6 4")
        commands.append(f"rectangle {px0:.1f},{py0:.1f} {px1 - 1:.1f},{py1 - 1:.1f}")
        if dashed:
            commands.append("stroke-dasharray none")
    commands += ["stroke none", "fill white", "font-size 12"]
    for label, x0, y0, x1, y1, dashed in outlines:
        px, py = at(x0, y1)
        commands.append(f"text {px + 4:.1f},{py + 14:.1f} {quoted(label)}")

    # bump pads of this rail
    commands += ["fill none", "stroke black", "stroke-width 2"]
    for x0, y0, x1, y1 in bumps:
        (px0, py1), (px1, py0) = at(x0, y0), at(x1, y1)
        middle_x, middle_y = (px0 + px1) / 2, (py0 + py1) / 2
        commands.append(f"rectangle {px0:.1f},{py0:.1f} {px1:.1f},{py1:.1f}")
        commands.append(f"line {px0:.1f},{middle_y:.1f} {px1:.1f},{middle_y:.1f}")
        commands.append(f"line {middle_x:.1f},{py0:.1f} {middle_x:.1f},{py1:.1f}")

    # worst point
    value, name, x, y = worst
    px, py = at(x, y)
    label = f"worst {value:.2f} mV ({100 * value / 1e3 / supply:.3f} %) at {name} ({x:.1f}, {y:.1f})"
    label_width = 7.2 * len(label)
    label_x = px + 10 if px + 10 + label_width < canvas_width - 4 else px - 10 - label_width
    label_y = min(max(py + 5, top + 16), top + height - 6)
    commands += ["stroke magenta", "stroke-width 2", "fill none",
                 f"circle {px:.1f},{py:.1f} {px + 6:.1f},{py:.1f}",
                 "stroke none", "fill white", "text-undercolor '#000000'", "font-size 13",
                 f"text {max(label_x, 2):.1f},{label_y:.1f} {quoted(label)}",
                 "text-undercolor none"]

    # colour scale in mV and in % of the supply
    commands += ["fill black", "stroke none", "font-size 12"]
    step = tick_step(full_scale)
    tick = 0.0
    while tick <= full_scale + 1e-9:
        tick_x = left + tick / full_scale * (bar_width - 1)
        commands.append("stroke black")
        commands.append(f"line {tick_x:.1f},{bar_top + 14} {tick_x:.1f},{bar_top + 19}")
        commands.append("stroke none")
        commands.append(f"text {tick_x - 10:.1f},{bar_top - 4} {quoted(f'{tick:g} mV')}")
        commands.append(f"text {tick_x - 10:.1f},{bar_top + 32} {quoted(f'{100 * tick / 1e3 / supply:.2f} %')}")
        tick += step
    commands.append(f"text {left + bar_width + 20},{bar_top + 12} "
                    f"{quoted(f'static drop, mV and % of {supply:g} V; grey: no cell')}")

    with tempfile.TemporaryDirectory() as scratch:
        raw = os.path.join(scratch, "map.ppm")
        with open(raw, "wb") as image:
            image.write(f"P6 {canvas_width} {canvas_height} 255\n".encode())
            image.write(canvas.tobytes())
        result = subprocess.run(["magick", raw, "-draw", "\n".join(commands), path],
                                capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(path):
        sys.exit(f"strip_ir: the picture {path} was not written: {result.stderr.strip()}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-run", required=True, help="the top's sign-off run folder")
    parser.add_argument("--lane-run", required=True, help="the lane's sign-off run folder")
    parser.add_argument("--def", dest="def_file", required=True, help="the top's final DEF")
    parser.add_argument("--lane-lef", required=True)
    parser.add_argument("--bump-lef", required=True)
    parser.add_argument("--supply", type=float, required=True, help="supply of the runs' grid analysis in V")
    parser.add_argument("--power-scale", type=float, default=1.25,
                        help="multiple of the power in the runs' window; the drop is scaled by it")
    parser.add_argument("--limit-pct", type=float, required=True, help="the strip's limit, % of the supply")
    parser.add_argument("--top-share-pct", type=float, required=True)
    parser.add_argument("--lane-share-pct", type=float, required=True)
    parser.add_argument("--commit", required=True, help="commit of the runs' layouts, for the titles")
    parser.add_argument("--out", required=True, help="folder for the pictures, data and summary")
    parser.add_argument("--pixels-per-um", type=float, default=3.9)
    args = parser.parse_args()

    lane_macros = read_lef(args.lane_lef)
    if len(lane_macros) != 1:
        sys.exit(f"strip_ir: {args.lane_lef} should hold one macro")
    lane_master, lane = next(iter(lane_macros.items()))
    bump_macros = {name: macro for name, macro in read_lef(args.bump_lef).items()
                   if macro["class"].startswith("COVER") and macro["supplies"]}
    design, die, placed = read_def(args.def_file, set(bump_macros) | {lane_master})
    lanes = sorted((item for item in placed if item[1] == lane_master), key=lambda item: item[2])
    bumps = [item for item in placed if item[1] in bump_macros]
    if not lanes or not bumps:
        sys.exit(f"strip_ir: {args.def_file} places no {lane_master} or no bump pads")

    # The top logic sits in the widest gap between neighbouring lanes.
    gaps = [(lanes[index + 1][2] - (lanes[index][2] + lane["size"][0]), index) for index in range(len(lanes) - 1)]
    _, index = max(gaps)
    top_region = (lanes[index][2] + lane["size"][0], lanes[index + 1][2])

    # Static drop is linear in the current, so the runs' drop at the
    # workload's power is multiplied by the power scale.
    os.makedirs(args.out, exist_ok=True)
    scale = args.power_scale
    runs = f"{args.top_run} and {args.lane_run}"
    lines = [f"Static IR drop at {scale:g} times the power in the runs' window, scaled from the sign-off runs "
             f"{runs} at {args.commit}, against {args.supply:g} V",
             f"{'rail':5} {'level':8} {'worst mV':>9} {'%':>7} {'limit %':>8}  at"]
    for rail in RAILS:
        top_rows = read_voltages(os.path.join(args.top_run, "ir", f"{rail}.voltage.csv"), rail, args.supply)
        lane_rows = read_voltages(os.path.join(args.lane_run, "ir", f"{rail}.voltage.csv"), rail, args.supply)

        # The top's analysis sees each lane as one instance at one node.
        lane_names = {item[0] for item in lanes}
        at_lane = {name: drop for name, _, _, drop in top_rows if name in lane_names}
        missing = lane_names - set(at_lane)
        if missing:
            sys.exit(f"strip_ir: the top's {rail} file has no drop for {sorted(missing)}")
        top_cells = [row for row in top_rows if row[0] not in lane_names]

        data_path = os.path.join(args.out, f"strip_ir_{rail.lower()}.csv")
        strip_points = []
        top_points = []
        worst = {"strip": (-1.0, "", 0.0, 0.0), "top": (-1.0, "", 0.0, 0.0), "lane": (-1.0, "", 0.0, 0.0)}
        with open(data_path, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["instance", "level", "x_um", "y_um", "top_drop_mv", "lane_drop_mv", "drop_mv", "voltage_v"])

            def emit(name, level, x, y, top_drop, lane_drop):
                drop = scale * (top_drop + lane_drop)
                voltage = args.supply - drop / 1e3 if rail == "VDD" else drop / 1e3
                writer.writerow([name, level, f"{x:.4f}", f"{y:.4f}", f"{scale * top_drop:.4f}",
                                 f"{scale * lane_drop:.4f}", f"{drop:.4f}", f"{voltage:.6f}"])
                strip_points.append((x, y, drop))
                if drop > worst["strip"][0]:
                    worst["strip"] = (drop, name, x, y)

            for name, x, y, drop in top_cells:
                emit(name, design, x, y, drop, 0.0)
                top_points.append((x, y, scale * drop))
                if scale * drop > worst["top"][0]:
                    worst["top"] = (scale * drop, name, x, y)
            for lane_name, _, origin_x, origin_y, orientation in lanes:
                if scale * at_lane[lane_name] > worst["top"][0]:
                    worst["top"] = (scale * at_lane[lane_name], lane_name, origin_x + lane["size"][0] / 2, origin_y + lane["size"][1] / 2)
                for name, x, y, drop in lane_rows:
                    strip_x, strip_y = place(x, y, origin_x, origin_y, orientation, lane["size"])
                    emit(f"{lane_name}/{name}", lane_master, strip_x, strip_y, at_lane[lane_name], drop)
        for name, x, y, drop in lane_rows:
            if scale * drop > worst["lane"][0]:
                worst["lane"] = (scale * drop, name, x, y)

        # outlines of the lanes and the top region
        outlines = [(name, x, y, x + lane["size"][0], y + lane["size"][1], False) for name, _, x, y, _ in lanes]
        outlines.append(("top", top_region[0], 0.0, top_region[1], die[1], True))
        rail_bumps = []
        for _, master, x, y, _ in bumps:
            if rail in bump_macros[master]["supplies"]:
                width, height = bump_macros[master]["size"]
                rail_bumps.append((x, y, x + width, y + height))

        # strip with both levels added
        limit_mv = args.limit_pct / 100 * args.supply * 1e3
        grid = raster(strip_points, die, args.pixels_per_um)
        draw(os.path.join(args.out, f"strip_ir_{rail.lower()}.png"), grid, die, args.pixels_per_um,
             [f"{design} strip, {rail}: static drop at {scale:g} x the power in the runs' window, both levels added, "
              f"against the specification's {args.limit_pct:g} % ({limit_mv:.1f} mV)",
              f"Voltage-drop data of the sign-off runs {runs} at {args.commit}, scaled by {scale:g}. "
              f"Each lane's own drop is added to the top's drop at that lane's instance."],
             full_scale_for(worst["strip"][0]), args.supply, outlines, rail_bumps, worst["strip"])

        # the top alone, each lane drawn at the drop on its supply pins
        top_limit_mv = args.top_share_pct / 100 * args.supply * 1e3
        lane_fill = []
        for name, _, x, y, _ in lanes:
            for step_x in np.arange(x, x + lane["size"][0], 0.25):
                for step_y in np.arange(y, y + lane["size"][1], 0.25):
                    lane_fill.append((step_x, step_y, scale * at_lane[name]))
        grid = raster(top_points + lane_fill, die, args.pixels_per_um)
        draw(os.path.join(args.out, f"{design}_ir_{rail.lower()}.png"), grid, die, args.pixels_per_um,
             [f"{design} level, {rail}: static drop at {scale:g} x the power in the runs' window, "
              f"against its share of {args.top_share_pct:g} % ({top_limit_mv:.1f} mV)",
              f"Voltage-drop data of the sign-off run {args.top_run} at {args.commit}, scaled by {scale:g}. "
              f"Each lane is drawn at the drop that the run gives its instance."],
             full_scale_for(worst["top"][0]), args.supply, outlines, rail_bumps, worst["top"])

        # the lane alone, fed at its pins
        lane_limit_mv = args.lane_share_pct / 100 * args.supply * 1e3
        lane_points = [(x, y, scale * drop) for _, x, y, drop in lane_rows]
        lane_pixels = 1.5 * args.pixels_per_um
        grid = raster(lane_points, lane["size"], lane_pixels)
        draw(os.path.join(args.out, f"{lane_master}_ir_{rail.lower()}.png"), grid, lane["size"], lane_pixels,
             [f"{lane_master}, {rail}: static drop at {scale:g} x the power in the runs' window, "
              f"against its share of {args.lane_share_pct:g} % ({lane_limit_mv:.2f} mV)",
              f"Sign-off run {args.lane_run} at {args.commit}, scaled by {scale:g}, with its supply pins ideal"],
             full_scale_for(worst["lane"][0]), args.supply, [], [], worst["lane"])

        for level, limit in (("strip", args.limit_pct), ("top", args.top_share_pct), ("lane", args.lane_share_pct)):
            value, name, x, y = worst[level]
            percent = 100 * value / 1e3 / args.supply
            lines.append(f"{rail:5} {level:8} {value:9.3f} {percent:7.3f} {limit:8.3f}  {name} ({x:.3f}, {y:.3f})")

        # The top's analysis gives each lane one node, so the strip's figure
        # is bounded by the two levels' worst drops added wherever they lie.
        bound = worst["top"][0] + worst["lane"][0]
        lines.append(f"{rail:5} {'bound':8} {bound:9.3f} {100 * bound / 1e3 / args.supply:7.3f} "
                     f"{args.limit_pct:8.3f}  top worst plus lane worst")

    with open(os.path.join(args.out, "ir_summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
