# Fills the small holes that the router leaves in a metal layer, in the
# top cell of a GDS.
#
# Where one net's wires and via pads close a ring, the space inside is a
# hole, and the kit's rule m4.7 wants a met4 hole of at least 0.2 um2. The
# router's own checker does not judge hole area, and runs t38 and t40 each
# left one such met4 hole (sign-off s08 and s09). Metal laid over the hole
# joins only the ring that encloses it, which is one net, so the fill
# changes no connection and no spacing.
#   klayout -zz -r flow/common/hole_fill.py -rd input=IN.gds -rd output=OUT.gds

import klayout.db as db

# (layer, drawing datatype, least hole area in um2, rule)
LAYERS = [(71, 20, 0.2, "m4.7")]

layout = db.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu

filled = 0
for number, datatype, least, rule in LAYERS:
    index = layout.find_layer(number, datatype)
    if index is None:
        raise RuntimeError("hole_fill: no layer %d/%d in %s" % (number, datatype, input))
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    for hole in metal.holes().each():
        area = hole.area() * dbu * dbu
        if area < least:
            top.shapes(index).insert(hole)
            box = hole.bbox()
            print("hole_fill: %s hole of %.4f um2 at (%.2f, %.2f) um filled"
                  % (rule, area, box.center().x * dbu, box.center().y * dbu))
            filled += 1

layout.write(output)
print("hole_fill: %d holes filled" % filled)
