#!/usr/bin/env python3
# ============================================================================
# gen_grid_current.py
# Synthetic grid current files for grid_current.py
# ============================================================================

import os

HEADER = ("Node0 Layer,Node0 X location,Node0 Y location,"
          "Node1 Layer,Node1 X location,Node1 Y location,Current")

# Currents in amperes. Limits at the narrowest widths: Metal1 0.44 mA,
# Metal5 1.24 mA, TopMetal1 22.5 mA, Via1 0.4 mA, TopVia1 1.4 mA.
WITHIN = [
    ("Metal1", 10.0, 3.78, "Metal1", 20.0, 3.78, 0.30e-3),
    ("Metal1", 10.0, 3.78, "Metal2", 10.0, 3.78, 0.12e-3),
    ("Metal5", 10.0, 1.26, "Metal5", 50.0, 1.26, 1.00e-3),
    ("Metal5", 10.0, 1.26, "TopMetal1", 10.0, 1.26, 1.10e-3),
    ("TopMetal1", 10.0, 1.26, "TopMetal1", 10.0, 80.0, 12.0e-3),
]
OVER = WITHIN + [("Metal1", 30.0, 7.56, "Metal1", 40.0, 7.56, 0.50e-3)]


def write(path, rows):
    with open(path, "w") as handle:
        handle.write(HEADER + "\n")
        for row in rows:
            handle.write(",".join(f"{v:.4f}" if isinstance(v, float) and i < 6 else
                                  (f"{v:.3e}" if isinstance(v, float) else v)
                                  for i, v in enumerate(row)) + "\n")


def main():
    here = os.path.dirname(os.path.abspath(__file__))
    write(os.path.join(here, "grid_current_within.csv"), WITHIN)
    write(os.path.join(here, "grid_current_over.csv"), OVER)
    with open(os.path.join(here, "grid_current_garbled.csv"), "w") as handle:
        handle.write(HEADER + "\n" + "Metal1,10.0,3.78,Metal1,20.0,three,0.1e-3\n")


if __name__ == "__main__":
    main()
