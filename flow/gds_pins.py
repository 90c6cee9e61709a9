import sys

import klayout.db as db

# PIN SHAPES ON THE DRAWING LAYERS
# The layout's pins are streamed on the pin datatype (16) alone. The chip top's wires and the sign-off decks
# see metal only on the drawing datatype (20), so every pin shape is copied there, in the top cell.
METALS = {"li1": 67, "met1": 68, "met2": 69, "met3": 70, "met4": 71, "met5": 72}
PIN_DATATYPE = 16
DRAWING_DATATYPE = 20

source, target, top_name = sys.argv[1:4]
layout = db.Layout()
layout.read(source)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"no top cell {top_name} in {source}")

copied = 0
for name, number in METALS.items():
    pin_layer = layout.find_layer(number, PIN_DATATYPE)
    if pin_layer is None:
        continue
    drawing_layer = layout.layer(number, DRAWING_DATATYPE)
    shapes = top.shapes(pin_layer)
    for shape in shapes.each():
        top.shapes(drawing_layer).insert(shape)
        copied += 1
    print(f"{name}: {shapes.size()} pin shapes copied to datatype {DRAWING_DATATYPE}")

if copied == 0:
    sys.exit("no pin shapes found in the top cell")
layout.write(target)
print(f"pin shapes copied: {copied}")
