# Activ and GatPoly fill in tiles, in the top cell, inside the seal ring.
# Usage: klayout -zz -r fill_activ.py -rd input=IN.gds -rd output=OUT.gds
# The kit's own Activ and poly fill works on the flat layout and does not
# finish on a die of this size. Here every placed cell's outline, filler
# cells included, grown by
# the fill rules' largest spacing, keeps the fill out, so only the pad ring's
# gaps, the margin around the core, the macros' halos and the channels are
# filled.
import re

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


activ_fill = layout.layer(1, 22)
poly_fill = layout.layer(5, 22)
edge_seal = layout.layer(39, 0)

# inside the seal ring
seal = pya.Region(top.begin_shapes_rec(edge_seal))
seal.merge()
inside = seal.holes()

# cell outlines and the seal ring's device shapes, grown by AFil.i (1.5 um
# from PWell:block), GFil.d (1.1 um) and a margin; vias and the fill are
# instances too, but hold no device layer
keepout = pya.Region()
device_layers = [layout.layer(number, 0) for number in (1, 5, 6, 7, 14)]
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sealring"):
        for layer in device_layers:
            keepout += pya.Region(instance.cell.begin_shapes_rec(layer)).transformed(instance.cplx_trans)
        continue
    # the metal fill's own tiles; the filler cells of the rows (sg13g2_fill_N)
    # hold diffusion and stay in the keep-out
    if name.lower().startswith("via") or name.endswith("_FILL_CELL") or re.match(r"metal\d+_fill_\d+nm$", name):
        continue
    keepout.insert(instance.bbox())
keepout.merge()
keepout.size(um(1.6))
free = inside - keepout

# one tile: the kit's Activ square, and a GatPoly square over it
# The fill layers are held apart only from drawn shapes, so the two may
# overlap, as in the kit's own pattern. The GatPoly square is large because
# the cells alone give 11% of the die against a least global density of 15%.
tile = layout.create_cell("activ_poly_fill")
tile.shapes(activ_fill).insert(pya.Box(um(0.8), um(0.8), um(4.2), um(4.2)))
tile.shapes(poly_fill).insert(pya.Box(um(0.5), um(0.5), um(4.5), um(4.5)))
tile_box = pya.Box(0, 0, um(5.0), um(5.0))
top.fill_region(free, tile.cell_index(), tile_box, pya.Point(0, 0))

options = pya.SaveLayoutOptions()
options.write_context_info = False
layout.write(output, options)
