# release 1.3 as its run record gives it: the DEF, and the cells with the
# base layers of the GDS, each via included
def 9f2cdd9336f3a28632b981a606e6956f2d310ee15761a824a3be086d08f79028
gds_base d7fa96d46fe5a5af1a90163976112ffe205dfa0b0c7317893d3603a8f166c5de
# the same without the via cells, which every change of the routing moves,
# and the merged masks of the base layers, vias included
gds_cells bfc0488b2df91d5712262117fbf19bbe91739aa6343ec0aa6124e5553e61c645
gds_masks 9c12d7e3b1d6566ed03997539226e692692c9d8fb179c4ea6879ac438463a33f
