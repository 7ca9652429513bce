#!/usr/bin/env python3
"""Digests of a DEF and of the base layers of a GDS, which a metal-only change keeps."""

import argparse
import hashlib
import sys

import klayout.db as db

# the layers a change in the routing metals leaves alone: wells, fins,
# gates, active, implants, local interconnect, V0 and M1, which the cells
# draw and the router does not use (its signals run on M2 to M7)
ROUTING_LAYERS = {20, 21, 25, 30, 35, 40, 45, 50, 55, 60, 65, 70, 75, 80, 85, 90}


def file_digest(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def base_digest(path, top_name):
    layout = db.Layout()
    layout.read(path)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        sys.exit(f"{path}: no cell {top_name}")
    base = [index for index in layout.layer_indexes()
            if layout.get_info(index).layer not in ROUTING_LAYERS]
    names = sorted(f"{layout.get_info(index).layer}/{layout.get_info(index).datatype}" for index in base)

    done = {}

    def cell_digest(cell):
        if cell.cell_index() in done:
            return done[cell.cell_index()]
        digest = hashlib.sha256()
        for index in sorted(base, key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype)):
            info = layout.get_info(index)
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}\n".encode())
            for shape in shapes:
                digest.update(shape.encode())
        instances = []
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            instances.append(f"{cell_digest(child)} {instance.cplx_trans} {instance.size()}")
        for line in sorted(instances):
            digest.update(line.encode())
        done[cell.cell_index()] = digest.hexdigest()
        return done[cell.cell_index()]

    return cell_digest(top), names


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="hmu")
    args = parser.parse_args()
    gds, layers = base_digest(args.gds, args.top)
    print(f"def sha256 {file_digest(args.def_file)} {args.def_file}")
    print(f"gds base layers sha256 {gds} {args.gds}")
    print(f"base layers {' '.join(layers)}")


if __name__ == "__main__":
    main()
