# Copies each pin shape onto the drawing layer of its metal in the top cell,
# because the layout writes pins on the pin purpose only and the router's
# wire can stop short of the edge. A wire of the next level that lands on
# the pin then meets real metal.
#   klayout -zz -r flow/common/pin_drawing.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

# sky130 metal layers: (layer, pin datatype, drawing datatype)
METALS = [(67, 16, 20), (68, 16, 20), (69, 16, 20), (70, 16, 20), (71, 16, 20), (72, 16, 20)]

layout = db.Layout()
layout.read(input)
top = layout.top_cell()

copied = 0
for number, pin, drawing in METALS:
    source = layout.find_layer(number, pin)
    if source is None:
        continue
    target = layout.layer(number, drawing)
    for shape in top.shapes(source).each():
        top.shapes(target).insert(shape)
        copied += 1

if copied == 0:
    raise RuntimeError("pin_drawing: no pin shape found in " + input)
layout.write(output)
print("pin_drawing: %d pin shapes copied to drawing" % copied)
