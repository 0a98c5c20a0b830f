import os

import klayout.db as db

kit = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
views_dir = os.environ["FLOW_VIEWS"]
listing_path = os.environ["FLOW_LISTING"]

# TEXT LAYERS
# The stream map names each metal's pin text layer with a NAME line
text_layers = {}
with open(os.path.join(kit, "sg13g2.map")) as stream_map:
    for line in stream_map:
        fields = line.split()
        if len(fields) == 4 and fields[0] == "NAME" and fields[1].endswith("/PIN"):
            text_layers[(int(fields[2]), int(fields[3]))] = fields[1].split("/")[0]

layout = db.Layout()
layout.read(os.path.join(views_dir, "scar.gds"))
nanometres = round(layout.dbu * 1000, 6)

# TOP CELL AND LABELS
# A text on any other layer of the top cell is listed under its layer number, so that the comparison
# sees it.
with open(listing_path, "w") as listing:
    for top in layout.top_cells():
        box = top.bbox()
        print(f"top {top.name} {box.left} {box.bottom} {box.right} {box.top} {nanometres}", file=listing)
        for layer_index in layout.layer_indexes():
            info = layout.get_info(layer_index)
            layer = text_layers.get((info.layer, info.datatype), f"{info.layer}/{info.datatype}")
            for shape in top.shapes(layer_index).each(db.Shapes.STexts):
                position = shape.text.trans.disp
                print(f"label {shape.text_string} {layer} {position.x} {position.y}", file=listing)
    print("end", file=listing)
