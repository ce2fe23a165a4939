# Metal1 to Metal5 fill in tiles, in the top cell, inside the seal ring.
# Usage: klayout -zz -r fill_metal.py -rd input=IN.gds -rd output=OUT.gds
# The kit's metal fill places 1 um squares 1.5 to 2 um apart, which left the
# routed top below the least coverage of 25% in 800 um windows over the
# front ends and below the least global Metal2 density of 35%. Here each
# layer gets 2 um squares 0.8 um apart where there is room, then 1 um
# squares 0.6 um apart in what is left, all 0.5 um from drawn metal
# (MnFil.c 0.42 um) and 1.1 um from TRANS (MnFil.d 1 um).
import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def layer_region(number, datatype):
    return pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))


# inside the seal ring, 1 um clear of it
seal = layer_region(39, 0)
seal.merge()
inside = seal.holes()
inside.size(-um(1.0))

keep_clear = layer_region(26, 0)
keep_clear.size(um(1.1))
keep_clear += layer_region(160, 0)

# large squares, then small ones in what is left
patterns = [(2.0, 0.8), (1.0, 0.6)]

for number in (8, 10, 30, 50, 67):
    blocked = layer_region(number, 0) + layer_region(number, 2) + layer_region(number, 22)
    blocked.size(um(0.5))
    blocked += layer_region(number, 23) + layer_region(number, 24) + keep_clear
    free = inside - blocked
    filler = layout.layer(number, 22)
    for size, space in patterns:
        tile = layout.create_cell("metal%d_fill_%dnm" % (number, int(size * 1000)))
        tile.shapes(filler).insert(pya.Box(0, 0, um(size), um(size)))
        pitch = um(size + space)
        left = pya.Region()
        top.fill_region(free, tile.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Point(0, 0), left,
                        pya.Vector(um(space), um(space)))
        free = left
    print("fill_metal: layer %d filled" % number)

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
