Metal-only changes
==================

A metal-only change keeps the base layers of a released layout (every cell,
its place, the taps and fill, M1 and V0) and draws a functional change by
reconnecting spare cells on M2 to M5. Release 1.4 is such a change on the
layout of release 1.3. This page gives the procedure that it followed, so
that the next change can follow it too.

What stays and what changes
---------------------------

The RTL, the flow scripts, the settings and the ``hmu`` sign-off
configuration of the released design stay as they are, so that ``make``
rebuilds the released layout (the base) in ``build/flow``. The base repeats
only at the thread count of its release, which ``eco/eco.mk`` fixes at 6
whatever ``THREADS`` make is given.

The change itself consists of:

===========================  ====================================================
file                         contents
===========================  ====================================================
``eco/status_drop.patch``    the change to the RTL, the reference model, the
                             testbench, the interface and the specification
``eco/connect.tcl``          the new connections, with every cell and net found
                             by query on the base
``eco/route.tcl``            the route of the touched nets in a scratch copy
``eco/splice.py``            the routed nets put into the base's DEF
``eco/finish.tcl``           checks and timing of every touched path
``eco/settings.tcl``         layers and margins of the change
``eco/base_digests.txt``     digests of the base that the start and the result
                             must match
``signoff/hmu_eco.toml``     the change's sign-off configuration, with its
                             ``[frozen]`` table, faults and goals
===========================  ====================================================

Procedure
---------

1. Write the change in a copy of the project and keep it as one patch in
   ``eco/``: the RTL, the reference model and the testbench, and the
   interface and specification. ``make eco_source`` applies it to a copy in
   ``build/eco/source``, and ``make eco_synth`` synthesizes the copy into
   ``build/eco/synth``. That netlist is the reference of the equivalence
   check. A planted fault of the change patches the copy after
   ``make eco_source``.
2. Map the new logic onto the spare gates of one or two groups. The
   connections are a list of spare pins and nets in ``eco/connect.tcl``.
   The nets are found from registers named in the RTL (for example the
   clock gate of a counter, or the flops of a response bit) by following
   buffers, inverters and the pin groups of and-or cells. Where a signal has
   several buffered copies, the nearest copy whose wire stays on M2 to M5 is
   taken. A spare flop is chosen by its clock arrival at the fast corner
   between the latest capturing and the earliest launching register of its
   paths, then by wire length.
3. Run ``make eco``. It checks the base against ``eco/base_digests.txt``
   first and stops on a mismatch. It then writes the connections and the
   change list (``build/eco/flow/changes.txt``), routes the touched nets in a
   scratch copy read from the DEF where every other net is a fixed special
   net, on M2 to M5 only, and splices those nets into the base's DEF, so
   that every other line of the DEF stays byte for byte. Every path through
   a touched net is timed at SS and FF in both modes, with the flow's
   derates, on extracted wires. The stage stops below 5 ps of hold (12 ps at
   a port), 20 ps of setup, or on a slew, load or fanout limit of a touched
   net.
4. Run ``make eco_digests``. The merged masks of the base layers and the
   cells without their vias must equal those of the base. Each via is a
   cell of the GDS, so the digest that counts every via changes with any
   route and is not compared.
5. Run ``make eco_views`` and compare the views with the released ones. The
   abstract must not change.
6. Run ``make signoff``. It runs both configurations and the project's
   checks on the changed layout, among them the spare check with the change
   list.

Hold on a new path is padded only with spare buffers, spare inverter pairs
and wire, each listed in the change list. The routed repair and threshold
recovery of the flow are never run on a changed layout, since they add or
resize cells.

Spare cells left after release 1.4
----------------------------------

Release 1.4 used 12 of the 554 spare cells, in groups ``spare_32`` and
``spare_33`` beside the register unit. The spare check of the changed
layout gives the farthest row site from an unused cell of each kind:

===========================  =====  ===============
kind                         left   farthest site
===========================  =====  ===============
inverter                     84     22.63 um
NAND2                        85     22.54 um
NOR2                         82     38.42 um
AOI21                        43     22.98 um
OAI21                        42     38.58 um
XOR2                         43     22.98 um
AO22                         42     38.56 um
buffer of drive 4            41     38.56 um
scan flop, ``clk_core``      35     85.97 um
scan flop, ``clk_fabric``    2      280.96 um
===========================  =====  ===============

The farthest sites for NOR2, OAI21, AO22 and the buffer lie around the two
used groups (x 20 to 64 um, y 130 to 133 um). The next change in the
register unit takes those cells from ``spare_28`` (44, 112 um) or
``spare_39`` (81, 152 um). Spare flops stand only among registers of their
own clock, so a new register far from such groups needs a longer wire.
