# usage: klayout -zz -r scripts/eco_picture.py -rd gds=ECO_GDS -rd base_def=BASE_DEF -rd eco_def=ECO_DEF
#            -rd png=FILE -rd lyp=FILE
import re

import pya

component = re.compile(r"^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")


def read_components(path):
    cells = {}
    inside = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            cells["units"] = int(line.split()[3])
        elif line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside:
            match = component.match(line)
            # filler is placed afresh around every change
            if match and not match.group(2).startswith("sg13g2_fill_"):
                name, master, x, y = match.groups()
                cells[name] = (master, int(x), int(y))
    if len(cells) < 2 or "units" not in cells:
        raise RuntimeError("eco_picture: no placed components in " + path)
    return cells


base = read_components(base_def)
eco = read_components(eco_def)
dbu_per_micron = eco.pop("units")
base.pop("units")
added = [name for name in eco if name not in base]
moved = [name for name in eco if name in base and eco[name][1:] != base[name][1:]]
resized = [name for name in eco if name in base and eco[name][0] != base[name][0]]
removed = [name for name in base if name not in eco]
diodes = [name for name in added if eco[name][0] == "sg13g2_antennanp"]
print(f"eco_picture: {len(added) - len(diodes)} cells and {len(diodes)} antenna diodes added, {len(moved)} moved, "
      f"{len(resized)} resized, {len(removed)} removed (filler left out)")

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.max_hier()

for layer in view.each_layer():
    layer.visible = False

# markers 12 um wide, so that single cells show at the picture's scale
layout = view.cellview(0).layout()
top = view.cellview(0).cell
half = int(6 / layout.dbu)
macros = layout.layer(1002, 0)
for instance in top.each_inst():
    if instance.cell.name.startswith("RM_IHPSG13"):
        top.shapes(macros).insert(instance.bbox())
top.shapes(macros).insert(top.bbox())

marks = [(macros, "#c0c0c0", "macros and outline"), (layout.layer(1000, 0), "#e0001a", "added"),
         (layout.layer(1001, 0), "#0050e0", "moved or resized")]
for names, index in ((added, marks[1][0]), (sorted(set(moved) | set(resized)), marks[2][0])):
    for name in names:
        x = round(eco[name][1] / dbu_per_micron / layout.dbu)
        y = round(eco[name][2] / dbu_per_micron / layout.dbu)
        top.shapes(index).insert(pya.Box(x - half, y - half, x + half, y + half))

for index, colour, label in marks:
    info = layout.get_info(index)
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}"
    props.name = label
    props.fill_color = int(colour[1:], 16)
    props.frame_color = int(colour[1:], 16)
    props.dither_pattern = 1 if index == macros else 0
    view.insert_layer(view.end_layers(), props)

view.zoom_fit()
view.save_image(png, 1200, 640)
