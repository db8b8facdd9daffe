#!/usr/bin/env python3
"""Write a GDS again without the creation and modification times of its library and cells."""
import hashlib
import sys

import klayout.db as db


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: gds_without_stamps.py INPUT.gds OUTPUT.gds")
    source, target = sys.argv[1:]

    layout = db.Layout()
    layout.read(source)
    if layout.cells() == 0:
        sys.exit(f"{source}: no cells")

    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(target, options)

    with open(target, "rb") as stream:
        digest = hashlib.sha256(stream.read()).hexdigest()
    print(f"{target}: {layout.cells()} cells, sha256 {digest}")


if __name__ == "__main__":
    main()
