"""Copy a GDS with one instance of a cell moved, for the failing demonstration of the mask comparison."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("gds")
    parser.add_argument("--cell", required=True, help="master of the instance to move")
    parser.add_argument("--dx-um", type=float, required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    layout = db.Layout()
    layout.read(options.gds)
    top = layout.top_cell()
    master = layout.cell(options.cell)
    if master is None:
        print(f"no cell {options.cell} in {options.gds}")
        return 1

    # The first single placement of the master in the top cell
    for instance in top.each_inst():
        if instance.cell_index == master.cell_index() and instance.size() == 1:
            before = instance.dcplx_trans
            instance.dcplx_trans = db.DCplxTrans(db.DVector(options.dx_um, 0)) * before
            print(f"moved {options.cell} at {before.disp} by {options.dx_um} um")
            break
    else:
        print(f"no single placement of {options.cell} in the top cell")
        return 1

    settings = db.SaveLayoutOptions()
    settings.gds2_write_timestamps = False
    layout.write(options.out, settings)
    return 0


if __name__ == "__main__":
    sys.exit(main())
