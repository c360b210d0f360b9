# ----------------------------------------------------------------------
# unit_picture.py
# PNG of a placed DEF with its units in colours
# ----------------------------------------------------------------------
# Usage: $PYTHON_EXE scripts/unit_picture.py DEF PNG WIDTH HEIGHT LEVEL [LEF...]

import glob
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, png_file = sys.argv[1], sys.argv[2]
width, height, level = int(sys.argv[3]), int(sys.argv[4]), sys.argv[5]

# Units by instance name, first match wins; flattened gates keep no name
UNITS = {
    "hci_pchan": [
        ("capture FIFOs", r"^u_capture_fifo", 0x1f77b4),
        ("read launch group", r"^(rd_lane|rd_valid|rdqs_delay|read_launch|launch_|u_read_path\.(g_lane\[\d\]\.u_launch_gate|u_rdqs_gate))", 0xd62728),
        ("read path and CRC", r"^u_read_path|crc", 0xff7f0e),
        ("replay", r"^u_replay_ctrl", 0x2ca02c),
        ("log ports", r"^log_", 0x9467bd),
        ("register bus", r"^u_pchan_regs|^reg_", 0x8c564b),
        ("write sender and TSV", r"^u_write_sender|^tsv_", 0x17becf),
        ("clock tree", r"^(clkbuf|clkload|delaybuf|test_clock)", 0xe377c2),
    ],
    "hci_tile": [
        ("partitions", r"^u_pchan\d+$", 0x1f77b4),
        ("log macros", r"^u_log\d\.u_lane\d\.u_macro$", 0x9467bd),
        ("log registers", r"^(u_log|log_rd_data)", 0xc5b0d5),
        ("TSV ports", r"^pc\d_tsv_", 0x17becf),
        ("register bus and APB", r"^(u_reg_bus|u_apb|reg_|apb_|cmd_)", 0x8c564b),
        ("scan", r"^scan_", 0x2ca02c),
        ("clock trunk and trees", r"^(trunk|clkbuf|clkload|delaybuf|test_clock)", 0xe377c2),
    ],
}[level]

lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lefs = [os.path.join(lef_dir, "asap7_tech_1x_201209.lef")]
lefs += sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_220121a.lef")))
lefs += sys.argv[6:]

options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_routing = False
options.lefdef_config.produce_special_routing = False
options.lefdef_config.instance_property_name = "name"
source = db.Layout()
source.read(def_file, options)
top = source.top_cell()

# Instance outlines, one layer a unit, and one for the rest
picture = db.Layout()
picture.dbu = source.dbu
canvas = picture.create_cell("units")
rest = picture.layer(db.LayerInfo(100, 0, "other cells"))
layers = [picture.layer(db.LayerInfo(101 + index, 0, name)) for index, (name, _, _) in enumerate(UNITS)]
patterns = [re.compile(pattern) for _, pattern, _ in UNITS]
counts = [0] * len(UNITS)

for instance in top.each_inst():
    name = instance.property("name") or source.cell(instance.cell_index).name
    name = str(name).replace("\\", "")
    box = instance.bbox()
    target = rest
    for index, pattern in enumerate(patterns):
        if pattern.search(name):
            target = layers[index]
            counts[index] += 1
            break
    canvas.shapes(target).insert(box)

outline = picture.layer(db.LayerInfo(99, 0, "outline"))
canvas.shapes(outline).insert(top.bbox())

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(picture)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for layer_index, colour in [(outline, 0x000000), (rest, 0xbbbbbb)] + \
        [(layers[i], UNITS[i][2]) for i in range(len(UNITS))]:
    info = picture.get_info(layer_index)
    properties = lay.LayerPropertiesNode()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0 if layer_index != outline else 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(png_file, width, height)

for (name, _, _), count in zip(UNITS, counts):
    print(f"{name:24s} {count:7d} cells")
