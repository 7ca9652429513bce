Metal-only changes
==================

A metal-only change keeps the base layers of the released layout (every
cell and its place, the taps and fill, M1 and V0) and draws a functional
change by reconnecting spare cells on M2 to M5. This page gives the tools
and the procedure for a change on the layout of release 2.0. Release 1.4
used the same stage for STATUS.DROP on the layout of release 1.3, and it
rebuilds from its own commit (945c71d).

Tools
-----

==============================  ==================================================
file                            use
==============================  ==================================================
``eco/change_template.tcl``     start of a change script: reads the release with
                                its timing, finds registers, nets and free
                                spares, makes the connections and writes what
                                the stage reads
``eco/route.tcl``               route of the touched nets in a scratch copy in
                                which every other net is a fixed special net
``eco/splice.py``               the routed nets put into the release's DEF, every
                                other line kept byte for byte
``eco/finish.tcl``              design rule, antenna and wiring checks, and the
                                timing of every path through a touched net
``eco/settings.tcl``            layers and timing margins of a change
``eco/base_digests.txt``        digests of the released layout
``scripts/base_digest.py``      digests of a DEF and of the base layers of a GDS
``scripts/check_spares.py``     spare check, with or without a change list
==============================  ==================================================

The make targets are these:

==============================  ==================================================
target                          result
==============================  ==================================================
``release_digests``             writes ``eco/base_digests.txt`` from
                                ``build/flow/final.def`` and ``final.gds``
``check_base_digests``          compares the layout in ``build/flow`` with
                                ``eco/base_digests.txt``
``test_eco_digests``            the digest cases, which must fail
``metal_change CHANGE=FILE``    the whole stage for the change script ``FILE``
``spare_reach``                 unused spares by kind and the farthest row site
                                from each kind, on the release or, with
                                ``CHANGE``, after the change
``check_spares``                spare check of the release, or of a change with
                                ``SPARES_DEF`` and ``SPARES_CHANGES``
==============================  ==================================================

Digests of the release
----------------------

``make release_digests`` runs once the release's layout is final. Its first
line says that make wrote it, when, from which files and at which
``THREADS``. The layout repeats byte for byte only at the thread count it
was built with, so the release is rebuilt at that count for a change.
``make check_base_digests`` then compares four digests:

=============  ================================================================
item           digest of
=============  ================================================================
``def``        the final DEF
``gds_base``   the cells, their places and the base layers of the GDS, each via
               cell included
``gds_cells``  the same without the via cells
``gds_masks``  the merged shapes of each base layer over the whole die
=============  ================================================================

Any route moves via cells, so a change keeps ``gds_cells`` and ``gds_masks``
only. A via on V1 adds to ``gds_masks`` only where its M1 enclosure reaches
beyond the M1 that is there already.

The digests in the file are those of a trial build of the 2.0 layout. They
are written again from the final 2.0 layout at the release.

Spare cells
-----------

The flow places 43 groups on a staggered grid, so that every row site lies
within 25 um of a group. Each group holds these cells:

=====================  =====  ================================================
cell                   count  use
=====================  =====  ================================================
``TIELOx1``            1      holds every spare input low, never used itself
``INVx1``              2
``NAND2x1``            2
``NOR2x1``             2
``AOI21x1``            1
``OAI21x1``            1
``XOR2x1``             1
``AO22x1``             1      also a multiplexer, with an inverter for the
                              select
``BUFx4``              1      the only spare that drives a long wire or a
                              large load
``SDFHx1``             0 or 2 in 23 groups, beside registers of one clock
=====================  =====  ================================================

A spare flop keeps its clock, scan enable and scan input. Its D pin is
free, and its QN pin keeps driving its scan chain while it drives new
loads as well. The flop is x1, so a load of more than a few pins should go
through the group's buffer. Of the 46 spare flops 44 stand on ``clk_core``
and 2 on ``clk_fabric``, both at the ingress, so a new fabric register far
from there needs a long wire.

The spares keep their masters. Hold on a new path can be padded only with
spare buffers, spare inverter pairs and wire. The flow's routed repair and
threshold recovery are never run on a changed layout, since they add or
resize cells.

The flow sets dont_touch on the spare cells from placement on and on the
tie net of each group, so that no repair resizes or buffers them. The
template's ``use`` lifts the flag from each spare that it wires and from
the tie net that the spare's pin leaves. It stops on any other net that
loses a pin and still carries the flag.

Procedure
---------

1. Rebuild the release with ``make gds`` at its thread count and run
   ``make check_base_digests``. Every item must pass.
2. Write the change to the RTL, the reference model and the testbench, and
   check its function there as for any change of the design.
3. Map the new logic onto spare gates of one or two groups near the logic
   that it joins. Copy ``eco/change_template.tcl`` to ``eco/NAME.tcl`` and
   set ``net_prefix`` to a prefix of the change. Find the nets from
   registers named in the RTL (``register``) by following buffers and
   inverters. Take a copy whose wire stays on M2 to M5 (``top_layer_of``)
   and whose paths have slack in hand (``net_slack``). Free spares are
   found by kind and place (``nearest_spare``).
4. Write the connections with ``use`` (a spare pin onto a net) and ``cut``
   (a pin of the design moved onto a net of the change), and new nets with
   ``new_net``. The script ends with ``write_change``. A net that loses a
   pin must have no wire above M5.
5. Run ``make metal_change CHANGE=eco/NAME.tcl``. It stops at the first
   step that fails.
6. Run ``make spare_reach CHANGE=eco/NAME.tcl`` and keep its table with
   the change.
7. Prove the changed netlist against the changed RTL with the equivalence
   check (``make equiv NETLIST=build/metal_change/NAME/final.v``), and sign
   off the changed layout in a configuration of its own whose ``[frozen]``
   table starts from the release's ``build/flow/final.def``.

Steps of the stage
------------------

``make metal_change`` writes into ``build/metal_change/NAME``:

=================  ==============================  ============================
step               result                          stops when
=================  ==============================  ============================
start              ``reports/start_digests.txt``   the release differs from
                                                   ``eco/base_digests.txt``
connect            ``1_connect.def``,              the script fails or leaves
                   ``1_connect.odb``,              out a file
                   ``touched_nets.txt``,
                   ``changes.txt``
route              ``2_scratch.def``               the scratch route leaves a
                                                   design rule violation
splice             ``3_splice.def``,               a wire or via is drawn or
                   ``reports/nets.txt``            removed outside M2 to M5
                                                   and V1 to V4
finish             ``final.def``,                  a touched path keeps under
                   ``10_final.odb``, ``final.v``,  20 ps of setup, 5 ps of hold
                   ``final.spef``,                 (12 ps at a port), a limit
                   ``reports/new_paths.txt``       is missed on a touched net,
                                                   or a design rule, antenna
                                                   or wiring fault is found
GDS                ``final.gds``                   the release's own GDS rule
                                                   fails
digests            ``reports/digests.txt``         ``gds_cells`` or
                                                   ``gds_masks`` differs from
                                                   the release
spares             ``reports/spares.txt``          the spare check fails with
                                                   the change list
=================  ==============================  ============================

In the scratch copy every other net is a fixed special net. The global
router therefore routes only the touched nets without wire, and the
detailed router joins the new pins of the others to their kept wire. The
finish step encodes the touched nets' wires from the spliced DEF into the
connected database, which must give that DEF back byte for byte, so that
the views written from it keep the release's order of pins.

Every path through a touched net is timed at the slow and fast corners in
both modes, with the flow's derates, on extracted wires. A net that gains a
pin adds load to the paths that it already had, and these are timed too.

Change list
-----------

The connect step writes one line for each pin that the change moves. The
spare check reads the ``use`` lines and counts the ``cut`` lines.

==========  ===================================================================
column      contents
==========  ===================================================================
action      ``use`` for a spare pin, ``cut`` for a pin of the design
group       spare group, ``-`` for a cut
cell        instance
master      its master
pin         pin
net         the net that the pin joins, or for a cut the net that it leaves
x_um y_um   centre of the cell
==========  ===================================================================

Reach of the unused spares
--------------------------

``make spare_reach`` writes ``build/flow/reports/spare_reach.txt`` from the
release, and with ``CHANGE`` writes the table of the change's layout after
its change list into the change's folder. The figures below come from a
trial build of the 2.0 layout at 900 MHz (``THREADS=3``) and are to be
filled again from the final 2.0 layout.

=============================  =====  =============  ====================
kind                           left   farthest site  nearest to that site
=============================  =====  =============  ====================
inverter                       86     22.63 um       ``spare_05``
NAND2                          86     22.54 um       ``spare_05``
NOR2                           86     22.81 um       ``spare_03``
AOI21                          43     22.98 um       ``spare_05``
OAI21                          43     22.98 um       ``spare_05``
XOR2 or XNOR2                  43     22.98 um       ``spare_03``
AO22 or multiplexer            43     23.54 um       ``spare_03``
buffer of drive 4 or more      43     23.98 um       ``spare_03``
scan flop on ``clk_core``      44     77.60 um       ``spare_04``
scan flop on ``clk_fabric``    2      285.66 um      ``spare_12``
=============================  =====  =============  ====================

Every gate kind lies within 25 um of any row site. The farthest sites
stand at the south edge of the core, at its west corner and around
x 154 um. The core flops lie farther apart, since a group takes flops only
among free registers of their own clock.
