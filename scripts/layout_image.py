#!/usr/bin/env python3
# Layout picture

import argparse
import fnmatch
import os
import re
import subprocess
import sys
import tempfile
import time

import klayout.db as db
import klayout.lay as lay

# Cell types that hold no logic, so they count for no density.
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "ENDCAP", "ENDCAP_PRE", "ENDCAP_POST", "CORE_ANTENNACELL"}
DENSITY_COLORS = ["#23222a", "#302c30", "#403834", "#554636", "#6d5637", "#886637", "#a67636", "#c78533",
                  "#ea942e"]
DEF_ORIENTS = {"N": db.Trans.R0, "S": db.Trans.R180, "E": db.Trans.R270, "W": db.Trans.R90,
               "FN": db.Trans.M90, "FS": db.Trans.M0, "FE": db.Trans.M45, "FW": db.Trans.M135}
ROUTE_KEYWORDS = {"ROUTED", "NEW", "FIXED", "COVER", "NOSHIELD"}

EXPORT_TCL = """
read_db $::env(LAYOUT_ODB)
write_def $::env(LAYOUT_WORK)/layout.def
set file [open $::env(LAYOUT_WORK)/masters.txt w]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    puts $file "[$master getName] [$master getWidth] [$master getHeight] [$master getType]"
  }
}
close $file
"""


def say(text):
    print(f"layout_image: {text}", flush=True)


def export(odb, work):
    # write the DEF and the master sizes of a database
    say(f"exporting {odb}")
    script = os.path.join(work, "export.tcl")
    with open(script, "w") as handle:
        handle.write(EXPORT_TCL)
    env = dict(os.environ, LAYOUT_ODB=odb, LAYOUT_WORK=work)
    result = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", "4", "-exit", script],
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, env=env)
    if result.returncode != 0:
        sys.exit(f"layout_image: openroad failed on {odb}:\n{result.stdout[-2000:]}")
    masters = {}
    with open(os.path.join(work, "masters.txt")) as handle:
        for line in handle:
            name, width, height, kind = line.split()
            masters[name] = (int(width), int(height), kind)
    return os.path.join(work, "layout.def"), masters


def statements(handle):
    # yield each statement of a DEF section up to its END line
    parts = []
    for line in handle:
        stripped = line.strip()
        if not parts and stripped.startswith("END "):
            return
        parts.append(stripped)
        if stripped.endswith(";"):
            yield " ".join(parts)
            parts = []


def route_segments(text):
    # the wire segments of a routed DEF net as (layer, width, points)
    tokens = text.replace("(", " ( ").replace(")", " ) ").split()
    segments = []
    layer = None
    width = 0
    points = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ROUTE_KEYWORDS and index + 1 < len(tokens):
            if len(points) > 1:
                segments.append((layer, width, points))
            layer = tokens[index + 1]
            width = 0
            points = []
            index += 2
            if index < len(tokens) and tokens[index].isdigit():
                width = int(tokens[index])
                index += 1
            continue
        if token in ("RECT", "VIRTUAL") and index + 1 < len(tokens) and tokens[index + 1] == "(":
            end = tokens.index(")", index + 1)
            index = end + 1
            continue
        if token == "(" and layer is not None:
            end = tokens.index(")", index)
            values = tokens[index + 1:end]
            if len(values) >= 2:
                previous = points[-1] if points else (0, 0)
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                points.append((x, y))
            index = end + 1
            continue
        if token in (";", "+"):
            if len(points) > 1:
                segments.append((layer, width, points))
            points = []
            layer = None if token == ";" else layer
        index += 1
    if len(points) > 1:
        segments.append((layer, width, points))
    return segments


def read_def(path, masters, grid):
    # read cells, clock wires and, if asked, the grid of a DEF
    say(f"reading {path}")
    design = {"name": None, "cells": [], "clock": [], "grid": [], "units": 1000, "die": None}
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                design["name"] = line.split()[1]
            elif line.startswith("UNITS DISTANCE MICRONS"):
                design["units"] = int(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = db.Box(numbers[0], numbers[1], numbers[2], numbers[3])
            elif line.startswith("COMPONENTS "):
                for text in statements(handle):
                    match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
                    if not match or match.group(2) not in masters:
                        continue
                    name, master, x, y, orient = match.groups()
                    width, height, kind = masters[master]
                    trans = db.Trans(DEF_ORIENTS[orient], 0, 0)
                    shape = trans * db.Box(0, 0, width, height)
                    box = shape.moved(int(x) - shape.left, int(y) - shape.bottom)
                    design["cells"].append((name, master, kind, box, trans))
            elif line.startswith("SPECIALNETS "):
                for text in statements(handle):
                    if grid:
                        design["grid"] += route_segments(text)
            elif line.startswith("NETS "):
                for text in statements(handle):
                    if "+ USE CLOCK" in text:
                        name = text.split()[1].replace("\\", "")
                        design["clock"].append((name, route_segments(text)))
    if design["die"] is None:
        sys.exit(f"layout_image: no DIEAREA in {path}")
    return design


class Picture:
    def __init__(self, die, width_px, bin_um, units):
        self.layout = db.Layout()
        self.layout.dbu = 1.0 / units
        self.top = self.layout.create_cell("picture")
        self.die = die
        self.dbu_per_px = die.width() / width_px
        self.bin = max(1, int(bin_um * units))
        self.columns = die.width() // self.bin + 1
        self.rows = die.height() // self.bin + 1
        self.area = [[0.0] * self.columns for _ in range(self.rows)]
        self.layers = {}

    def layer(self, name):
        if name not in self.layers:
            self.layers[name] = self.layout.layer(len(self.layers) + 1, 0, name)
        return self.layers[name]

    def add_cells(self, cells, trans):
        # count the logic area into bins and keep the macros
        macros = []
        for name, master, kind, box, own in cells:
            box = trans * box
            if kind == "BLOCK":
                macros.append((name, master, box, own))
                continue
            if kind in PHYSICAL_TYPES or master.startswith("FILLER") or master.startswith("TAPCELL"):
                continue
            # share the cell's area among the bins that it overlaps
            first_column = max(0, (box.left - self.die.left) // self.bin)
            last_column = min(self.columns - 1, (box.right - 1 - self.die.left) // self.bin)
            first_row = max(0, (box.bottom - self.die.bottom) // self.bin)
            last_row = min(self.rows - 1, (box.top - 1 - self.die.bottom) // self.bin)
            for row in range(first_row, last_row + 1):
                bottom = self.die.bottom + row * self.bin
                height = min(box.top, bottom + self.bin) - max(box.bottom, bottom)
                for column in range(first_column, last_column + 1):
                    left = self.die.left + column * self.bin
                    self.area[row][column] += height * (min(box.right, left + self.bin) - max(box.left, left))
        return macros

    def add_wires(self, segments, trans, layer_name, width_px):
        shapes = self.top.shapes(self.layer(layer_name))
        for layer, drawn, points in segments:
            # The grid keeps its drawn width, and clock wires are widened to a few pixels.
            width = drawn if width_px is None else max(1, int(width_px * self.dbu_per_px))
            shapes.insert(db.Path([trans * db.Point(x, y) for x, y in points], width))

    def add_box(self, box, layer_name):
        self.top.shapes(self.layer(layer_name)).insert(box)

    def finish_density(self):
        # draw each bin in the shade of its logic density
        whole = float(self.bin) * self.bin
        steps = len(DENSITY_COLORS)
        for row in range(self.rows):
            for column in range(self.columns):
                share = self.area[row][column] / whole
                if share < 0.02:
                    continue
                shade = min(steps - 1, int(share * steps))
                left = self.die.left + column * self.bin
                bottom = self.die.bottom + row * self.bin
                self.add_box(db.Box(left, bottom, left + self.bin, bottom + self.bin), f"density_{shade}")


def draw_clock(picture, nets, trans, trunk_patterns, inside=False):
    # The trunk is drawn widest and the tree's leaf nets thinnest. Nets that
    # the tree builder did not name, such as gated clocks, count as leaves,
    # and so does every clock net inside a partition drawn at the top.
    widths = {"trunk": 3.5, "clock": 2.0, "leaf": 1.0}
    groups = {kind: [] for kind in widths}
    trunk_nets = 0
    for name, segments in nets:
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in trunk_patterns):
            kind = "trunk"
            trunk_nets += 1
        elif name.startswith("clknet_") and "leaf" not in name and not inside:
            kind = "clock"
        else:
            kind = "leaf"
        groups[kind] += segments
    for kind, segments in groups.items():
        picture.add_wires(segments, trans, kind, widths[kind])
    return trunk_nets


def style(view, index, layers):
    # colors and fills of each drawn layer, the last listed drawn on top
    looks = {"trunk": ("#ffffff", "#ffffff", 1, 0), "clock": ("#00e5ff", "#00e5ff", 1, 0),
             "leaf": ("#2a8c99", "#2a8c99", 1, 0),
             "partition": ("#b0b0b0", "#000000", 2, 1), "macro": ("#7cff7c", "#2e6b2e", 2, 0),
             "grid": ("#3a3a3a", "#3a3a3a", 1, 1), "die": ("#909090", "#000000", 1, 1)}
    for shade, color in enumerate(DENSITY_COLORS):
        looks[f"density_{shade}"] = (color, color, 0, 0)
    order = [f"density_{shade}" for shade in range(len(DENSITY_COLORS))]
    order += ["die", "grid", "macro", "partition", "leaf", "clock", "trunk"]
    for name in order:
        if name not in layers:
            continue
        frame, fill, width, dither = looks[name]
        node = lay.LayerProperties()
        node.source = f"{name}@{index + 1}"
        node.source_layer_index = layers[name]
        node.source_cellview = index
        node.frame_color = int(frame[1:], 16)
        node.fill_color = int(fill[1:], 16)
        node.width = width
        node.dither_pattern = dither
        node.name = name
        view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="write a PNG of a level's layout with its macros, logic density and "
                                                 "clock nets, and the power grid hidden or faint")
    parser.add_argument("odb")
    parser.add_argument("png")
    parser.add_argument("--partition", help="the partition's database, to draw the partitions' insides at the top")
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("--bin", type=float, default=2.0, help="density bin in um")
    parser.add_argument("--grid", choices=["hidden", "faint"], default="hidden")
    parser.add_argument("--grid-layers", default="",
                        help="grid layers drawn when the grid is faint, comma-separated, the two highest if empty")
    parser.add_argument("--trunk", default="core_clk,clknet_trunk_*,clknet_tap_*",
                        help="clock nets drawn as the trunk, comma-separated patterns")
    args = parser.parse_args()

    for path in [args.odb] + ([args.partition] if args.partition else []):
        if not os.path.isfile(path):
            sys.exit(f"layout_image: {path} not found")
    start = time.time()
    trunk_patterns = [pattern for pattern in args.trunk.split(",") if pattern]

    # read the level, and the partition when its insides are drawn
    with tempfile.TemporaryDirectory() as work:
        os.makedirs(os.path.join(work, "level"))
        def_path, masters = export(args.odb, os.path.join(work, "level"))
        design = read_def(def_path, masters, args.grid == "faint")
        inner = None
        if args.partition:
            os.makedirs(os.path.join(work, "partition"))
            def_path, masters = export(args.partition, os.path.join(work, "partition"))
            inner = read_def(def_path, masters, False)
    if inner and inner["units"] != design["units"]:
        sys.exit("layout_image: the partition's DEF units differ from the level's")

    # place the cells, macros and partitions
    die = design["die"]
    picture = Picture(die, args.width, args.bin, design["units"])
    identity = db.Trans()
    macros = picture.add_cells(design["cells"], identity)
    blocks = 0
    for name, master, box, own in macros:
        if inner and master == inner["name"]:
            # place the partition's die where DEF puts the instance's outline
            moved = own * inner["die"]
            trans = db.Trans(box.left - moved.left, box.bottom - moved.bottom) * own
            inner_macros = picture.add_cells(inner["cells"], trans)
            for _, _, inner_box, _ in inner_macros:
                picture.add_box(inner_box, "macro")
            draw_clock(picture, inner["clock"], trans, [], inside=True)
            picture.add_box(box, "partition")
            blocks += 1
        else:
            picture.add_box(box, "macro")
    if inner and not blocks:
        sys.exit("layout_image: no instance of the partition found in the level")
    picture.finish_density()

    # draw the clock nets and the grid if asked
    trunk = draw_clock(picture, design["clock"], identity, trunk_patterns)
    if design["grid"]:
        layers = sorted({layer for layer, _, _ in design["grid"]}, key=lambda name: int(re.sub(r"\D", "", name) or 0))
        shown = set(args.grid_layers.split(",")) if args.grid_layers else set(layers[-2:])
        picture.add_wires([segment for segment in design["grid"] if segment[0] in shown], identity, "grid", None)
        say(f"grid drawn faint on {', '.join(sorted(shown))}")
    picture.add_box(die, "die")
    say(f"{len(design['cells'])} instances, {len(macros)} macros, {len(design['clock'])} clock nets,"
        f" {trunk} of them in the trunk" + (f", {blocks} partitions drawn inside" if inner else ""))

    # draw the picture
    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(picture.layout, False)
    view.clear_layers()
    style(view, index, picture.layers)
    view.active_cellview_index = index
    view.select_cell(picture.top.cell_index(), index)
    view.max_hier()
    view.zoom_box(db.DBox(die.left / design["units"], die.bottom / design["units"], die.right / design["units"],
                          die.top / design["units"]))
    height = max(1, int(args.width * die.height() / die.width()))
    os.makedirs(os.path.dirname(os.path.abspath(args.png)), exist_ok=True)
    view.save_image(args.png, args.width, height)
    say(f"{args.png} written, {args.width} x {height}, in {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
