import argparse
import csv
import pathlib
import re
import sys
import tomllib

import numpy

try:
    import matplotlib
except ImportError:
    sys.exit("ir_map.py needs matplotlib (pip install matplotlib), which the flow and CI do not install")
matplotlib.use("Agg")
from matplotlib import pyplot
from matplotlib.collections import LineCollection

RAILS = ("VDD", "VSS")

parser = argparse.ArgumentParser()
parser.add_argument("run", type=pathlib.Path, help="folder of a sign-off run, holding ir/VDD.voltage.csv and ir/VSS.voltage.csv")
parser.add_argument("--label", required=True, help="run named in the title, for example 'run 18, release 1.0'")
parser.add_argument("--sources", type=pathlib.Path, default="signoff/hsb_power.toml", help="feed points (power.sources)")
parser.add_argument("--outline", type=pathlib.Path, default="views/hsb.lef", help="LEF abstract with the outline as OVERLAP shapes")
parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
parser.add_argument("--full-scale", type=float, default=3.0, help="drop in percent of the supply at the top of the colour scale")
parser.add_argument("--out", type=pathlib.Path, required=True, help="output PNG")
args = parser.parse_args()


def fail(message):
    sys.exit(f"ir_map.py: {message}")


def read_text(path):
    try:
        return path.read_text()
    except (OSError, UnicodeDecodeError) as error:
        fail(f"cannot read {path}: {error}")


# SUPPLY
# The power rail's solver log states the nominal supply, and the ground
# rail's drop is its own voltage, so both are given in percent of that one.
log = args.run / "ir" / "VDD.log"
match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", read_text(log), re.MULTILINE)
if not match:
    fail(f"no supply voltage line in {log}")
supply = float(match.group(1))
if supply <= 0:
    fail(f"supply of {supply} V in {log}")

# PIN VOLTAGES
pins = {}
for rail in RAILS:
    path = args.run / "ir" / f"{rail}.voltage.csv"
    records = list(csv.DictReader(read_text(path).splitlines()))
    if not records:
        fail(f"no pin voltages in {path}")
    try:
        x = numpy.array([float(row["X location"]) for row in records])
        y = numpy.array([float(row["Y location"]) for row in records])
        voltage = numpy.array([float(row["Voltage"]) for row in records])
    except (KeyError, TypeError, ValueError) as error:
        fail(f"unparsed line in {path}: {error!r}")
    if not numpy.all(numpy.isfinite(voltage)):
        fail(f"voltage that is not a number in {path}")
    drop = 1000.0 * (supply - voltage if rail == "VDD" else voltage)
    pins[rail] = {"x": x, "y": y, "drop": drop, "instance": [row["Instance"] for row in records]}

# FEED POINTS
try:
    sources = tomllib.loads(read_text(args.sources))["power"]["sources"]
    feeds = {rail: numpy.array([point[1:3] for point in sources[rail]], dtype=float) for rail in RAILS}
except (tomllib.TOMLDecodeError, KeyError, IndexError, ValueError) as error:
    fail(f"no feed points for {' and '.join(RAILS)} in {args.sources}: {error!r}")

# OUTLINE
lef = read_text(args.outline)
design = re.search(r"^MACRO (\S+)", lef, re.MULTILINE)
size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", lef, re.MULTILINE)
overlap = re.search(r"LAYER OVERLAP ;(.*?)END", lef, re.DOTALL)
if not (design and size and overlap):
    fail(f"no macro, size or OVERLAP outline in {args.outline}")
design = design.group(1)
die_width, die_height = float(size.group(1)), float(size.group(2))
rectangles = [tuple(map(float, values)) for values in re.findall(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;", overlap.group(1))]
if not rectangles:
    fail(f"empty OVERLAP outline in {args.outline}")

# The outline is the union of the OVERLAP rectangles. Their edges are cut at
# every corner coordinate, and a piece that two rectangles share is inside.
xs = sorted({value for rectangle in rectangles for value in (rectangle[0], rectangle[2])})
ys = sorted({value for rectangle in rectangles for value in (rectangle[1], rectangle[3])})
pieces = {}
for x0, y0, x1, y1 in rectangles:
    for left, right in zip(xs, xs[1:]):
        if x0 <= left and right <= x1:
            for y in (y0, y1):
                pieces[((left, y), (right, y))] = pieces.get(((left, y), (right, y)), 0) + 1
    for bottom, top in zip(ys, ys[1:]):
        if y0 <= bottom and top <= y1:
            for x in (x0, x1):
                pieces[((x, bottom), (x, top))] = pieces.get(((x, bottom), (x, top)), 0) + 1
boundary = [piece for piece, count in pieces.items() if count == 1]
notch_x = (max(xs) + min(rectangle[2] for rectangle in rectangles)) / 2
notch_y = (max(ys) + min(rectangle[3] for rectangle in rectangles)) / 2

# WORST DROP PER BIN
columns = int(numpy.ceil(die_width / args.bin))
rows = int(numpy.ceil(die_height / args.bin))
maps = {}
for rail in RAILS:
    grid = numpy.full((rows, columns), numpy.nan)
    column = numpy.clip((pins[rail]["x"] / args.bin).astype(int), 0, columns - 1)
    row = numpy.clip((pins[rail]["y"] / args.bin).astype(int), 0, rows - 1)
    numpy.fmax.at(grid, (row, column), pins[rail]["drop"])
    maps[rail] = grid

# FIGURE
full_scale = args.full_scale * supply * 10.0
colours = matplotlib.colormaps["turbo"].copy()
colours.set_bad(alpha=0.0)
colours.set_over("magenta")
figure, axes = pyplot.subplots(1, 2, figsize=(13.0, 5.6), layout="constrained")
figure.suptitle(f"Issoudun-HSB ({design}): static IR drop, {args.label}", fontsize=14)

for axis, rail in zip(axes, RAILS):
    for x0, y0, x1, y1 in rectangles:
        axis.add_patch(pyplot.Rectangle((x0, y0), x1 - x0, y1 - y0, facecolor="0.85", edgecolor="none", zorder=0))
    axis.add_patch(pyplot.Rectangle((0, 0), 0, 0, facecolor="0.85", edgecolor="none", label="no cell pins (macros, channels)"))
    image = axis.imshow(maps[rail], origin="lower", extent=(0, columns * args.bin, 0, rows * args.bin),
                        cmap=colours, vmin=0.0, vmax=full_scale, interpolation="nearest", zorder=1)
    axis.add_collection(LineCollection(boundary, colors="black", linewidths=1.5, zorder=3))

    axis.plot(feeds[rail][:, 0], feeds[rail][:, 1], linestyle="none", marker="s", markersize=6,
              markerfacecolor="white", markeredgecolor="black", zorder=4, label="feed point on M9")

    worst = int(numpy.argmax(pins[rail]["drop"]))
    worst_x, worst_y = pins[rail]["x"][worst], pins[rail]["y"][worst]
    worst_mv = pins[rail]["drop"][worst]
    worst_percent = worst_mv / (10.0 * supply)
    axis.plot(worst_x, worst_y, linestyle="none", marker="o", markersize=13, markerfacecolor="none",
              markeredgecolor="black", markeredgewidth=2.0, zorder=5, label="worst pin")
    axis.annotate(f"worst {worst_mv:.1f} mV ({worst_percent:.2f}%)\n{pins[rail]['instance'][worst]}",
                  (worst_x, worst_y), xytext=(worst_x + 25.0, worst_y + 62.0), fontsize=10, zorder=6,
                  bbox={"boxstyle": "round", "facecolor": "white", "edgecolor": "black"},
                  arrowprops={"arrowstyle": "->", "color": "black", "linewidth": 1.5})
    print(f"{rail}: worst {worst_mv:.1f} mV ({worst_percent:.2f}% of {supply} V) at {pins[rail]['instance'][worst]}"
          f" ({worst_x:.3f}, {worst_y:.3f}), {len(pins[rail]['drop'])} pins, {len(feeds[rail])} feed points")

    axis.text(notch_x, notch_y, "notch\n(decoder input buffer)", ha="center", va="center", fontsize=10, color="0.35")

    axis.set_title(f"{rail}: {len(pins[rail]['drop']):,} pins, {len(feeds[rail])} feed points", fontsize=12)
    axis.set_xlim(-2.0, die_width + 2.0)
    axis.set_ylim(-2.0, die_height + 2.0)
    axis.set_aspect("equal")
    axis.set_xlabel("x (um)")
    axis.set_ylabel("y (um)")

# LEGEND AND COLOUR SCALE
figure.legend(*axes[0].get_legend_handles_labels(), loc="outside lower center", ncol=3, fontsize=10, frameon=False)
scale = figure.colorbar(image, ax=axes, extend="max", shrink=0.9, pad=0.02)
scale.ax.yaxis.set_ticks_position("left")
scale.ax.yaxis.set_label_position("left")
scale.set_label(f"worst drop in a {args.bin:g} um bin (mV)", fontsize=11)
percent = scale.ax.secondary_yaxis("right", functions=(lambda mv: mv / (10.0 * supply), lambda pct: pct * 10.0 * supply))
percent.set_ylabel(f"percent of the {supply:g} V supply", fontsize=11)

figure.savefig(args.out, dpi=120, metadata={"Description": f"Drawn by scripts/ir_map.py from the pin voltages of {args.label}"})
print(f"{args.out}: colour scale 0 to {full_scale:.1f} mV ({args.full_scale:g}%), grey is a bin without pins")
