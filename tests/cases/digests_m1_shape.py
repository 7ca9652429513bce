# expect: gds_masks
import argparse

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--in", dest="source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

# one M1 bar, 18 nm by 90 nm, beside the southwest corner of the core
layout = db.Layout()
layout.read(args.source)
top = layout.top_cell()
metal1 = layout.layer(19, 0)
top.shapes(metal1).insert(db.DBox(2.5, 2.5, 2.518, 2.59))
layout.write(args.out)
