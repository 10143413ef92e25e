#!/usr/bin/env python3
"""Picture of a placed block: macros, and named cells coloured by group."""
import argparse
import csv

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

COLOURS = {
    "lane 0": "tab:blue", "lane 1": "tab:orange", "lane 2": "tab:green", "lane 3": "tab:red",
    "lane 4": "tab:brown", "rotator": "black", "tap registers": "tab:gray",
    "read capture": "tab:purple", "banks": "tab:pink", "sequencer and phase": "tab:olive",
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="CSV of scripts/placement_cells.tcl")
    parser.add_argument("png")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    with open(arguments.cells) as handle:
        rows = list(csv.DictReader(handle))
    die = next(row for row in rows if row["group"] == "die")
    width, height = float(die["width_um"]), float(die["height_um"])
    figure, axes = plt.subplots(figsize=(16, 16 * height / width + 1.2), dpi=100)
    axes.add_patch(Rectangle((0, 0), width, height, fill=False, linewidth=1))

    points = {}
    for row in rows:
        x, y = float(row["x_um"]), float(row["y_um"])
        if row["group"] == "macro":
            axes.add_patch(Rectangle((x, y), float(row["width_um"]), float(row["height_um"]), color="lightgray"))
        elif row["group"] != "die":
            points.setdefault(row["group"], []).append((x, y))

    # Unnamed logic first, so that the named groups stay visible on top
    for group in ["other"] + [name for name in COLOURS if name in points]:
        xs = [point[0] for point in points.get(group, [])]
        ys = [point[1] for point in points.get(group, [])]
        axes.scatter(xs, ys, s=0.3 if group == "other" else 1.0, color=COLOURS.get(group, "silver"),
                     label=f"{group} ({len(xs)})", rasterized=True)
    axes.set_xlim(0, width)
    axes.set_ylim(0, height)
    axes.set_aspect("equal")
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(arguments.title)
    axes.legend(loc="upper center", bbox_to_anchor=(0.5, -0.12), ncol=6, markerscale=8, fontsize=9)
    figure.tight_layout()
    figure.savefig(arguments.png)


if __name__ == "__main__":
    main()
