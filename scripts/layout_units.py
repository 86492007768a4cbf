# ============================================================================
# layout_units.py : placement picture and spread coloured by unit
# ============================================================================
#
# Usage: layout_units.py BOXES PNG TITLE
#
# BOXES is written by layout_boxes.tcl.  Every prefix of the unit table
# must match at least one cell, and every cell below the top level must
# fall into a unit, so that a renamed or new module stops the script rather
# than vanishing from the picture.

import re
import sys

import numpy
import klayout.db as db
import klayout.lay as lay

boxes_file, png_file, title = sys.argv[1], sys.argv[2], sys.argv[3]

# ============================================================================
# Units
# ============================================================================

# label                      colour     instance-name prefixes
UNITS = [
    ("Register file",            0xd62728, ["u_proc/u_regfile/"]),
    ("Lane 0",                   0x1f5fd0, ["u_proc/g_lane\\[0\\].u_lane/"]),
    ("Lane 1",                   0x17becf, ["u_proc/g_lane\\[1\\].u_lane/"]),
    ("Sequencer",                0xff7f0e, ["u_proc/u_sequencer/"]),
    ("Load/store",               0x8c3fc0, ["u_proc/u_load_store/"]),
    ("Phasor table",             0xe377c2, ["u_proc/u_sincos_table/"]),
    ("Result stream",            0xffbb78, ["u_proc/u_result_stream/"]),
    ("Drift unit",               0x2ca02c, ["u_drift_unit/"]),
    ("Tone unit",                0xbcbd22, ["u_tone_unit/"]),
    ("Channel table",            0x8c564b, ["u_chan_table/"]),
    ("Correlator bank",          0x98df8a, ["u_corr_bank/"]),
    ("Attack detector",          0x5b8a3a, ["u_attack_detector/"]),
    ("AXI, CSRs, bridge",        0xaec7e8, ["u_axi_slave/", "u_csr_bank/", "u_bridge/"]),
    ("BIST access",              0xf7b6d2, ["u_bist/"]),
    ("Timestamp pipe",           0x000000, ["u_ts_pipe/"]),
    ("SRAM wrappers",            0xc49c94, ["u_tone_a/", "u_tone_b/", "u_ifft_ping/", "u_ifft_pong/",
                                            "u_cov/", "u_mag/"]),
    ("Other small units",        0xe8d44d, ["u_iq_input/", "u_rst_core/", "u_rst_fabric/",
                                            "u_rst_fabric_in_core/", "u_proc/", ""]),
]
FLOW_LABEL  = "Flow cells"
FLOW_COLOUR = 0xa8a8a8

# Repairs name their cells inside the hierarchy of the net they buffer, so
# a flow cell is known by its own name or master, wherever it stands.
FLOW_NAMES   = re.compile(r"^((fanout|wire|load_slew|max_cap|hold|rebuffer|split|"
                          r"input|output|place|clkload)\d+$"
                          r"|(clkbuf|delaybuf|eco|TAP|PHY|FILLER|ANTENNA)_)")
FLOW_MASTERS = re.compile(r"^sg13g2_(tiehi|tielo|fill|decap|antenna)")

# Cells at the top level, below no module, go to the unit with prefix "".
def top_level(name):
    return re.search(r"(?<!\\)/", name) is None

def leaf(name):
    return re.split(r"(?<!\\)/", name)[-1]

# ============================================================================
# Boxes
# ============================================================================

die = core = None
macros = []
cells = {label: [] for label, _, _ in UNITS}
cells[FLOW_LABEL] = []
matched = {prefix: 0 for _, _, prefixes in UNITS for prefix in prefixes}
prefixes = sorted(((prefix, label) for label, _, group in UNITS for prefix in group),
                  key=lambda item: -len(item[0]))
stray = []

with open(boxes_file) as handle:
    for line in handle:
        fields = line.split()
        kind = fields[0]
        box = [float(value) for value in fields[1:5]]
        if kind == "die":
            die = box
        elif kind == "core":
            core = box
        elif kind == "macro":
            macros.append((fields[5], box))
        elif kind == "cell":
            name, master = fields[5], fields[6]
            if FLOW_NAMES.match(leaf(name)) or FLOW_MASTERS.match(master):
                cells[FLOW_LABEL].append(box)
                continue
            for prefix, label in prefixes:
                if (prefix == "" and top_level(name)) or (prefix and name.startswith(prefix)):
                    cells[label].append(box)
                    matched[prefix] += 1
                    break
            else:
                stray.append(name)

if die is None or not macros:
    sys.exit(f"layout_units: {boxes_file} holds no die or no macro")
unmatched = [prefix or "(top level)" for prefix, count in matched.items() if count == 0]
if unmatched:
    sys.exit("layout_units: no cell matches the prefixes " + ", ".join(unmatched))
if stray:
    sys.exit(f"layout_units: {len(stray)} cells fall into no unit, the first {stray[0]}")

# ============================================================================
# Spread
# ============================================================================

# Cell centres, each cell counting once whatever its area
def centres(boxes):
    array = numpy.array(boxes)
    return numpy.column_stack(((array[:, 0] + array[:, 2]) / 2, (array[:, 1] + array[:, 3]) / 2))

groups = [(label, cells[label]) for label, _, _ in UNITS]
groups.append(("Register file and lanes",
               cells["Register file"] + cells["Lane 0"] + cells["Lane 1"]))
groups.append((FLOW_LABEL, cells[FLOW_LABEL]))

print(f"{'unit':<26} {'cells':>6} {'area':>8}  {'bounding box (um)':^27}  {'centroid (um)':^13}  {'std dev (um)':^11}")
print(f"{'':<26} {'':>6} {'(um2)':>8}  {'x0':>6} {'y0':>6} {'x1':>6} {'y1':>6}  {'x':>6} {'y':>6}  {'x':>5} {'y':>5}")
for label, boxes in groups:
    array  = numpy.array(boxes)
    points = centres(boxes)
    area   = ((array[:, 2] - array[:, 0]) * (array[:, 3] - array[:, 1])).sum()
    low, high = array[:, :2].min(axis=0), array[:, 2:].max(axis=0)
    mean, spread = points.mean(axis=0), points.std(axis=0)
    print(f"{label:<26} {len(boxes):>6} {area:>8.0f}  {low[0]:>6.0f} {low[1]:>6.0f} {high[0]:>6.0f} {high[1]:>6.0f}"
          f"  {mean[0]:>6.0f} {mean[1]:>6.0f}  {spread[0]:>5.0f} {spread[1]:>5.0f}")

print()
print(f"{'macro':<26} {'x0':>6} {'y0':>6} {'x1':>6} {'y1':>6}")
for name, box in sorted(macros):
    print(f"{name:<26} {box[0]:>6.0f} {box[1]:>6.0f} {box[2]:>6.0f} {box[3]:>6.0f}")

# ============================================================================
# Picture
# ============================================================================

WIDTH        = 1000
HEIGHT       = 520
SWATCH       = 40.0
LEGEND_WIDTH = 860.0

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("weevil_csre")
styles = []

def layer(fill, frame, dither):
    index = layout.layer(db.LayerInfo(len(styles) + 1, 0))
    styles.append((fill, frame, dither))
    return top.shapes(index)

def text(shapes, string, x, y, centred=False):
    label = db.DText(string, db.DTrans(db.DVector(x, y)))
    label.halign = db.HAlign.HAlignCenter if centred else db.HAlign.HAlignLeft
    label.valign = db.VAlign.VAlignCenter
    shapes.insert(label)

# ---- outline ----
layer(0xffffff, 0x404040, 1).insert(db.DBox(*die))
layer(0xf2f2f2, 0x909090, 0).insert(db.DBox(*core))

# ---- cells, flow cells first so that units draw over them ----
colours = {label: colour for label, colour, _ in UNITS}
colours[FLOW_LABEL] = FLOW_COLOUR
legend = [label for label, _, _ in UNITS] + [FLOW_LABEL]
for label in legend[-1:] + legend[:-1]:
    shapes = layer(colours[label], colours[label], 0)
    for box in cells[label]:
        shapes.insert(db.DBox(*box))

# ---- macros ----
# Texts take the view's text colour, not their layer's.
outline = layer(0xffffff, 0x202020, 1)
labels  = layer(0xffffff, 0xffffff, 1)
for name, box in macros:
    outline.insert(db.DBox(*box))
    text(labels, name.split("/")[0], (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, centred=True)

# ---- legend ----
legend_x = die[2] + 60.0
step     = (die[3] - die[1]) / (len(legend) + 1)
for row, label in enumerate(legend):
    y = die[3] - (row + 1) * step
    layer(colours[label], 0x202020, 0).insert(db.DBox(legend_x, y - SWATCH / 2, legend_x + SWATCH, y + SWATCH / 2))
    text(labels, f"{label} ({len(cells[label]):,})", legend_x + SWATCH + 20.0, y)

# ---- title ----
text(labels, title, die[0], die[3] + 50.0)

# ---- blank frame around legend and title, for the zoom ----
layer(0xffffff, 0xffffff, 1).insert(db.DBox(die[0], die[1], die[2] + LEGEND_WIDTH, die[3] + 90.0))

# ---- view ----
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-font", "0")
view.set_config("default-font-size", "1")
view.set_config("text-color", "#000000")
view.set_config("text-lazy-rendering", "false")
index = view.show_layout(layout, False)
view.active_cellview_index = index
view.select_cell(top.cell_index(), index)
view.clear_layers()
for number, (fill, frame, dither) in enumerate(styles):
    properties = lay.LayerPropertiesNode()
    properties.source = f"{number + 1}/0@{index + 1}"
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = dither
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, WIDTH, HEIGHT)
print(f"\nlayout_units: {png_file} from {boxes_file}")
