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


def base_layers(layout):
    return sorted((index for index in layout.layer_indexes()
                   if layout.get_info(index).layer not in ROUTING_LAYERS),
                  key=lambda i: (layout.get_info(i).layer, layout.get_info(i).datatype))


def cell_tree_digest(layout, top, with_vias=True):
    """Cells, their places and their base-layer shapes.

    Every via is a cell instance of the GDS (named VIA_ by the DEF reader),
    so any change of the routing changes this digest too, unless the vias
    are left out.
    """
    base = base_layers(layout)
    done = {}

    def cell_digest(cell):
        if cell.cell_index() in done:
            return done[cell.cell_index()]
        digest = hashlib.sha256()
        for index in base:
            info = layout.get_info(index)
            shapes = sorted(str(shape) for shape in cell.shapes(index).each())
            digest.update(f"{info.layer}/{info.datatype}:{len(shapes)}\n".encode())
            for shape in shapes:
                digest.update(shape.encode())
        instances = []
        for instance in cell.each_inst():
            child = layout.cell(instance.cell_index)
            if not with_vias and child.name.startswith("VIA_"):
                continue
            instances.append(f"{cell_digest(child)} {instance.cplx_trans} {instance.size()}")
        for line in sorted(instances):
            digest.update(line.encode())
        done[cell.cell_index()] = digest.hexdigest()
        return done[cell.cell_index()]

    return cell_digest(top)


def mask_digest(layout, top):
    """The merged shapes of each base layer over the whole die, vias included.

    A via on V1 adds its M1 enclosure to this digest only where the
    enclosure reaches beyond the M1 that is there already.
    """
    total = hashlib.sha256()
    for index in base_layers(layout):
        info = layout.get_info(index)
        region = db.Region(top.begin_shapes_rec(index))
        region.merge()
        polygons = sorted(str(polygon) for polygon in region.each())
        layer = hashlib.sha256()
        for polygon in polygons:
            layer.update(polygon.encode() + b"\n")
        total.update(f"{info.layer}/{info.datatype} {len(polygons)} {layer.hexdigest()}\n".encode())
    return total.hexdigest()


def read_expected(path):
    expected = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] not in ("def", "gds_base", "gds_cells", "gds_masks"):
                sys.exit(f"FAIL digests: unread line {number} of {path}: {line.strip()!r}")
            expected[words[0]] = words[1]
    return expected


def write_digests(path, note, found):
    lines = [f"# {note}" if note else "# digests of the released layout",
             "# the DEF, and the cells with the base layers of the GDS, each via included",
             f"def {found['def']}",
             f"gds_base {found['gds_base']}",
             "# the same without the via cells, which every change of the routing moves,",
             "# and the merged masks of the base layers, vias included",
             f"gds_cells {found['gds_cells']}",
             f"gds_masks {found['gds_masks']}"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", default="hmu")
    parser.add_argument("--masks", action="store_true", help="also the merged-mask digest (about a minute)")
    parser.add_argument("--expect", help="file of digests that the layout must match")
    parser.add_argument("--items", default="def,gds_base,gds_cells,gds_masks",
                        help="which digests of the file to compare")
    parser.add_argument("--write", help="file of digests to write, with the DEF and the masks")
    parser.add_argument("--note", default="", help="first comment line of the written file")
    args = parser.parse_args()
    if args.write and (args.expect or not args.def_file):
        sys.exit("FAIL digests: --write takes --def and no --expect")

    items = args.items.split(",")
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"FAIL gds: no cell {args.top} in {args.gds}")

    found = {}
    if args.def_file:
        found["def"] = file_digest(args.def_file)
        print(f"def sha256 {found['def']} {args.def_file}")
    found["gds_base"] = cell_tree_digest(layout, top)
    print(f"gds base layers sha256 {found['gds_base']} {args.gds}")
    found["gds_cells"] = cell_tree_digest(layout, top, with_vias=False)
    print(f"gds cells without vias sha256 {found['gds_cells']} {args.gds}")
    if args.masks or args.write or (args.expect and "gds_masks" in items):
        found["gds_masks"] = mask_digest(layout, top)
        print(f"gds base masks sha256 {found['gds_masks']} {args.gds}")
    names = [f"{layout.get_info(i).layer}/{layout.get_info(i).datatype}" for i in base_layers(layout)]
    print(f"base layers {' '.join(names)}")

    if args.write:
        write_digests(args.write, args.note, found)
        print(f"wrote {args.write}")
    if not args.expect:
        return 0
    expected = read_expected(args.expect)
    failed = 0
    for item in items:
        if item not in expected or item not in found:
            print(f"FAIL {item}: nothing to compare ({'no digest in ' + args.expect if item not in expected else 'not computed'})")
            failed += 1
        elif expected[item] != found[item]:
            print(f"FAIL {item}: {found[item]} where {expected[item]} was expected")
            failed += 1
        else:
            print(f"PASS {item}: {found[item][:12]} as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
