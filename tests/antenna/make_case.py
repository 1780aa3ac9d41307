# ============================================================================
# make_case.py : a layout that breaks the cumulative antenna ratio
# ============================================================================
# Writes a one-cell GDS: an NMOS gate of 0.13 x 0.50 um whose poly joins,
# through one contact, a Metal1 wire of 0.20 x 100 um and nothing else.
# Its Metal1 ratio is about 20 um2 / 0.065 um2 = 308 against the limit of
# 200, so the strict antenna check must fail on it. A second gate of the
# same size, joined the same way to a wire of 0.20 x 10 um (ratio 31),
# must not be reported.
# Run: klayout -b -r tests/antenna/make_case.py -rd output=FILE.gds
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("antenna_case")
layers = {name: layout.layer(number, 0) for name, number in
          (("activ", 1), ("gatpoly", 5), ("cont", 6), ("metal1", 8))}


def box(layer, x0, y0, x1, y1):
    top.shapes(layers[layer]).insert(pya.DBox(x0, y0, x1, y1))


def gate_with_wire(x, length):
    # Activ strip crossed by poly: the gate is 0.13 wide and 0.50 high
    box("activ", x - 0.5, 0.0, x + 0.63, 0.5)
    box("gatpoly", x, -0.3, x + 0.13, 1.5)
    # Poly pad on field oxide, its contact and the Metal1 wire
    box("gatpoly", x - 0.1, 1.0, x + 0.26, 1.5)
    box("cont", x - 0.015, 1.07, x + 0.145, 1.23)
    box("metal1", x - 0.1, 1.0, x + 0.23, 1.3)
    box("metal1", x - 0.1, 1.0, x + 0.10, 1.0 + length)


gate_with_wire(0.0, 100.0)
gate_with_wire(20.0, 10.0)
layout.write(output)
