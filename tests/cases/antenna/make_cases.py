"""Writes the strict antenna check's test layouts (generated, not drawn).

Run with the klayout module's Python: python make_cases.py OUTDIR

Each layout holds single gates on the kit's drawing layers, each joined to
a Metal2 plate through poly, contact, Metal1 and Via1:

  bad.gds    gate A: a 7 x 7 um plate, no diffusion on the net; the
             cumulative ratio is far above 220 from Metal2 upwards.
             gate B: a 1.2 x 1.2 um plate, ratio about 25.
  late.gds   gate C: the 7 x 7 um plate, with a diode that only Metal3
             joins to the net, so the strict deck counts it from Metal3.
  good.gds   gate B, and gate D: the 7 x 7 um plate with a diode that
             Metal1 joins beside the gate.

The check must fail on bad.gds and late.gds and pass on good.gds.
"""
import sys

import klayout.db as db

ACTIV, GATPOLY, CONT, METAL1, VIA1, METAL2, VIA2, METAL3 = (
    (1, 0), (5, 0), (6, 0), (8, 0), (19, 0), (10, 0), (29, 0), (30, 0))


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def gate(cell, layout, x, plate, diode=None):
    """A gate at x with a square Metal2 plate of side `plate`. diode is
    None, 'metal1' (joined beside the gate) or 'metal3' (joined only by
    Metal3)."""
    # transistor: Activ 1.0 x 0.5, GatPoly 0.13 wide across it
    box(cell, layout, ACTIV, x, 0.0, x + 1.0, 0.5)
    box(cell, layout, GATPOLY, x + 0.43, -0.2, x + 0.56, 1.2)
    # poly pad, contact, Metal1, Via1
    box(cell, layout, GATPOLY, x + 0.33, 0.9, x + 0.66, 1.2)
    box(cell, layout, CONT, x + 0.415, 0.97, x + 0.575, 1.13)
    box(cell, layout, METAL1, x + 0.33, 0.9, x + 0.66, 1.2)
    box(cell, layout, VIA1, x + 0.40, 0.955, x + 0.59, 1.145)
    # Metal2 plate above the pad
    box(cell, layout, METAL2, x + 0.33, 0.9, x + 0.33 + plate, 0.9 + plate)
    if diode is None:
        return
    # n diffusion 1 x 1 um with a contact and Metal1 beside the gate
    dx, dy = x - 2.0, 0.0
    box(cell, layout, ACTIV, dx, dy, dx + 1.0, dy + 1.0)
    box(cell, layout, CONT, dx + 0.42, dy + 0.42, dx + 0.58, dy + 0.58)
    if diode == 'metal1':
        box(cell, layout, METAL1, dx + 0.3, dy + 0.3, x + 0.66, dy + 1.2)
        return
    # joined only through Metal3: Metal1, Via1, a Metal2 stub, Via2 on
    # each side, and a Metal3 bridge
    box(cell, layout, METAL1, dx + 0.3, dy + 0.3, dx + 0.7, dy + 0.7)
    box(cell, layout, VIA1, dx + 0.405, dy + 0.405, dx + 0.595, dy + 0.595)
    box(cell, layout, METAL2, dx + 0.3, dy + 0.3, dx + 0.7, dy + 1.5)
    box(cell, layout, VIA2, dx + 0.405, dy + 1.2, dx + 0.595, dy + 1.39)
    box(cell, layout, VIA2, x + 0.405, 1.2, x + 0.595, 1.39)
    box(cell, layout, METAL3, dx + 0.3, dy + 1.1, x + 0.7, 1.5)


def write(path, gates):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell('antenna_case')
    for index, (plate, diode) in enumerate(gates):
        gate(top, layout, 20.0 * index, plate, diode)
    layout.write(path)


def main():
    out = sys.argv[1]
    write(f'{out}/bad.gds', [(7.0, None), (1.2, None)])
    write(f'{out}/late.gds', [(7.0, 'metal3')])
    write(f'{out}/good.gds', [(1.2, None), (7.0, 'metal1')])


if __name__ == '__main__':
    main()
