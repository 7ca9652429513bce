# make release_digests (THREADS=3) wrote this on 2026-12-24 from flow/final.def and flow/final.gds of the build folder
# the DEF, and the cells with the base layers of the GDS, each via included
def f31bab9eb54d0f6052f4452c7e9c5cf3b84a7b3cb68ed9f5ec1a3bdca128e392
gds_base 77846269ed7d5647696377a22fc3b89f2801e268f7bf705e40c2e04fc91b0106
# the same without the via cells, which every change of the routing moves,
# and the merged masks of the base layers, vias included
gds_cells 15185f395b498ca503560bac62cbc430bbd94f26ddab7cfa049ef92a4a93d5c3
gds_masks 6b93acf9573afa88e30b04df32c76021696603f731d85097441062b245e6bac8
