"""Writes the layouts that scripts/antenna_strict.sh must judge (make selftest), into the folder given.

Each is one transistor gate of 0.5 um2 whose poly is joined by Cont, Metal1 and Via1 to a Metal2 wire of 0.2 by
600 um (120 um2, a ratio of 240 against the kit's 200):
  bare.gds       nothing else on the net: must fail at Metal2;
  protected.gds  a 1 um2 diffusion joined on Metal1 beside the gate: must pass;
  late.gds       the same diffusion joined to the wire only through Metal3: must fail at Metal2, since the
                 diffusion does not protect the gate while Metal2 is made. The kit's own deck passes it.
Run with the Python that has the klayout module: $PYTHON_EXE tests/cases/antenna_cases.py FOLDER
"""
import os
import sys

import klayout.db as db

LAYERS = {"Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0),
          "Via1": (19, 0), "Via2": (29, 0), "Metal3": (30, 0)}


def write(path, shapes):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("antenna_case")
    for layer, (x1, y1, x2, y2) in shapes:
        index = layout.layer(*LAYERS[layer])
        top.shapes(index).insert(db.DBox(x1, y1, x2, y2))
    layout.write(path)


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    gate = [
        ("Activ", (0, 0, 2, 1)),
        ("GatPoly", (0.8, -0.3, 1.3, 1.3)),
        ("GatPoly", (0.5, 1.3, 1.6, 2.0)),
        ("Cont", (0.9, 1.5, 1.06, 1.66)),
        ("Metal1", (0.7, 1.3, 1.3, 1.9)),
        ("Via1", (0.9, 1.5, 1.09, 1.69)),
        ("Metal2", (0.8, 1.4, 600.8, 1.6)),
    ]
    diode = [("Activ", (-3, 1.3, -2, 2.3)), ("Cont", (-2.6, 1.5, -2.44, 1.66))]
    write(os.path.join(folder, "bare.gds"), gate)
    write(os.path.join(folder, "protected.gds"), gate + diode + [("Metal1", (-3, 1.3, 1.3, 1.9))])
    # the diffusion's Metal1 and a Metal2 island rise to a Metal3 bridge that lands on the wire's far end
    late = [("Metal1", (-3, 1.3, -2, 2.3)), ("Via1", (-2.6, 1.9, -2.41, 2.09)), ("Metal2", (-2.8, 1.8, -2.2, 3.2)),
            ("Via2", (-2.6, 2.9, -2.41, 3.09)), ("Metal3", (-2.8, 2.8, 600.8, 3.2)),
            ("Metal2", (600.4, 1.4, 600.8, 3.2)), ("Via2", (600.5, 2.9, 600.69, 3.09))]
    write(os.path.join(folder, "late.gds"), gate + diode + late)


if __name__ == "__main__":
    main()
