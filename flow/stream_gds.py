# Streams a routed DEF to GDS and merges the cells' layouts, in KLayout:
#   klayout -zz -rd def=D -rd lyt=T -rd lefs="L ..." -rd cells="G ..."
#           -rd allow_empty=REGEX -rd out=O -r flow/stream_gds.py
import re
import pya

names = globals()
def_file = names["def"]
lef_files = names["lefs"].split()
cell_files = names["cells"].split()
allow_empty = re.compile(names.get("allow_empty") or "$^")
out_file = names["out"]

# The technology's layer map and DEF options, with every LEF named here
technology = pya.Technology()
technology.load(names["lyt"])
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# The DEF reader draws each cell as its LEF abstract. Those are emptied and
# filled from the kit's GDS, while the router's vias stay.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for cell_file in cell_files:
    layout.read(cell_file)

# Port shapes come out on the pin datatype alone. They are copied onto the
# drawn metal so that a wire of the level above meets drawn metal there.
for index in layout.layer_indexes():
    info = layout.get_info(index)
    if info.datatype == 251 and info.name.endswith(".PIN"):
        drawn = layout.layer(info.layer, 0)
        top.shapes(drawn).insert(pya.Region(top.shapes(index)))

# Only cells under the top go out, and none of them may be empty but the
# macros that the kit ships without a layout.
result = pya.Layout()
result.dbu = layout.dbu
result_top = result.create_cell(top.name)
result_top.copy_tree(top)
missing = []
for cell in result.each_cell():
    if cell.is_empty() and cell.cell_index() != result_top.cell_index():
        if allow_empty.match(cell.name):
            print(f"stream: {cell.name} has no layout and stays empty")
        else:
            missing.append(cell.name)
if missing:
    raise RuntimeError(f"stream: no layout for {', '.join(sorted(missing))}")

result.write(out_file)
print(f"stream: wrote {out_file}, {result.cells()} cells")
