import os
import re
import sys

import klayout.db as db

gds_path, lef_path, top_name = sys.argv[1:4]
tech_path = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/KLayout/asap7.lyt")
failures = 0


def report(name, passed, detail):
    global failures
    print("%-4s %-16s %s" % ("PASS" if passed else "FAIL", name, detail))
    if not passed:
        failures += 1


# layer numbers from the kit's own layer map
with open(tech_path) as tech:
    mapping = re.findall(r"'([A-Z0-9.]+) : (\d+)/(\d+)'", tech.read())
if not mapping:
    sys.exit("no layer map in " + tech_path)
layer_numbers = {name: (int(layer), int(datatype)) for name, layer, datatype in mapping}

# outline of the abstract
with open(lef_path) as lef:
    size = re.search(r"MACRO %s\b.*?SIZE ([\d.]+) BY ([\d.]+) ;" % re.escape(top_name), lef.read(), re.S)
if not size:
    sys.exit("no SIZE for %s in %s" % (top_name, lef_path))
lef_width, lef_height = float(size.group(1)), float(size.group(2))

layout = db.Layout()
layout.read(gds_path)
tops = [cell.name for cell in layout.top_cells()]
report("top_cell", tops == [top_name], "top cells %s" % ", ".join(tops))
if top_name not in tops:
    sys.exit("FAIL %s has no top cell %s" % (os.path.basename(gds_path), top_name))
top = layout.cell(top_name)

box = top.dbbox()
report("outline", abs(box.left) < 0.001 and abs(box.bottom) < 0.001
       and abs(box.width() - lef_width) < 0.001 and abs(box.height() - lef_height) < 0.001,
       "%.3f x %.3f um from (%.3f, %.3f), abstract %.3f x %.3f um"
       % (box.width(), box.height(), box.left, box.bottom, lef_width, lef_height))

# metals and cuts of the routing stack, with shapes somewhere below the top cell
needed = ["M%d" % level for level in range(1, 10)] + ["V%d" % level for level in range(1, 9)]
empty = []
for name in needed:
    index = layout.find_layer(*layer_numbers[name])
    if index is None or top.begin_shapes_rec(index).at_end():
        empty.append(name)
report("layers", not empty, "%d layers with shapes, %d without%s"
       % (len(needed) - len(empty), len(empty), " (%s)" % ", ".join(empty) if empty else ""))

# only the srams, which have no layout in the kit, may be empty cells
hollow = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != top_name]
unexpected = [name for name in hollow if not name.startswith("fake")]
report("cells", not unexpected, "%d cells, %d empty (%s)%s"
       % (layout.cells(), len(hollow), ", ".join(sorted(hollow)),
          ", unexpected: " + ", ".join(unexpected[:5]) if unexpected else ""))

if failures:
    print("FAIL %s, %d checks failed" % (os.path.basename(gds_path), failures))
    sys.exit(1)
print("PASS %s" % os.path.basename(gds_path))
