# make release_digests (THREADS=6) wrote this on 2026-12-24 from flow/final.def and flow/final.gds of the build folder
# the DEF, and the cells with the base layers of the GDS, each via included
def 88368b612780b3efcb7efdc7061e6cd74be73117afd52e264af588362494d8d5
gds_base 1884e2819bc5424165a2d687ad9edc09277fe329e31623d0f8d2143b41a95d2f
# the same without the via cells, which every change of the routing moves,
# and the merged masks of the base layers, vias included
gds_cells ccc57ed194846cdde9cda376c6f755805976c1c6ae15802b412fe39228802733
gds_masks 42ff82a0713ca28faece28a39e3af0e0afebb15b3a6a3e3d3f3bfc1eb9e3630a
