Release 1.4: STATUS.DROP as a metal-only change on release 1.3
================================================================

Release 1.4 adds STATUS bit 3, DROP, a sticky flag of dropped relink
requests, without a change to the base layers of release 1.3. The frozen
flow rebuilds the 1.3 layout, a stage on that database reconnects spare
cells and routes the touched nets on M2 to M5, and the change is signed off
in its own configuration (``hmu_eco``) beside the frozen one (``hmu``).
The record run was made in the working checkout of commit 76a70d9
(``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8``, 73 minutes) and
gave SIGNOFF PASS on both configurations with all 12 own checks passing;
the release run on a clean clone is described at the end. The base was
rebuilt from an empty build folder at 6 threads before the stage's first
run.

Start
-----

``make eco_start`` rebuilt the base at 6 threads and compared it with the
digests of the run record of release 1.3 (``eco/base_digests.txt``)::

   def sha256 9f2cdd9336f3a28632b981a606e6956f2d310ee15761a824a3be086d08f79028 build/flow/final.def
   gds base layers sha256 d7fa96d46fe5a5af1a90163976112ffe205dfa0b0c7317893d3603a8f166c5de build/flow/final.gds
   gds cells without vias sha256 bfc0488b2df91d5712262117fbf19bbe91739aa6343ec0aa6124e5553e61c645 build/flow/final.gds
   gds base masks sha256 9c12d7e3b1d6566ed03997539226e692692c9d8fb179c4ea6879ac438463a33f build/flow/final.gds
   PASS def: 9f2cdd9336f3 as expected
   PASS gds_base: d7fa96d46fe5 as expected
   PASS gds_cells: bfc0488b2df9 as expected
   PASS gds_masks: 9c12d7e3b1d6 as expected

The last two digests are new in this release. The first GDS digest, as
release 1.3 recorded it, hashes every cell instance of the GDS, and each
via of the routing is a cell instance there (``VIA_VIA12`` and the like,
207,720 of them for V1 alone), so any route changes it, however it lies.
The digest of the cells without the via cells, and the digest of the merged
shapes of every base layer over the whole die (vias included, so that a V1
via counts only where its M1 enclosure reaches past the M1 already there),
were taken on the rebuilt base after its first two digests had matched, and
are the ones that the result is held to. The case
``digests_start_moved_cell`` (one spare tie cell moved by 54 nm in a copy
of the DEF) fails the start check on ``def``, and ``digests_m1_shape`` (one
18 x 90 nm M1 bar added to a copy of the result's GDS) fails the result's
check on ``gds_cells`` and ``gds_masks``.

The change
----------

The function is a patch (``eco/status_drop.patch``) to the register unit,
the reference model, the testbench, the interface and the specification,
which ``make eco_source`` applies to a copy and ``make eco_synth``
synthesizes at 6 threads. Its flag's next state is
``!rst & (drop0 | drop1 | drop2 | flag & !clear)``, and STATUS's read data
adds ``flag & select & direct`` to bit 3, where ``select`` decodes the
STATUS address and ``direct`` is the response register's select of read
data that is not a debug read. On the base these are:

=======  ==============  ==============================================
signal   net             found from
=======  ==============  ==============================================
drop0-2  ``_21989_``,    true copies of the three ``u_table.stat_dropped``
         ``_21990_``,    flops (each an inverter after QN), the terms of
         ``_21991_``     the DROPPED counter's clock gate enable
clear    ``_21984_``     the other term of that enable beside the reset
reset    ``net176730``   a true copy of ``u_ingress.core_rst``
select   ``_24671_``     the complement of the term that STATUS.READY's
                         read data ORs with both ``init_done`` flops
direct   ``_24616_``     the select shared by the eight address bits of
                         the response register, beside the debug address
bit 3    ``_24717_``     the old D net of ``u_regs.rsp_desc[3]``
=======  ==============  ==============================================

The spare flop was chosen by its clock arrival at the fast corner between
the capture of response bit 3 (144.6 ps) and the earliest launch of its
paths (151.4 ps), with 2 ps either side, then by wire length. Of the 36
``clk_core`` spare flops, 17 lay inside the window; ``spare_33_flop_1`` (152.0 ps) had the shortest wiring, 113.6 um
over its signals, against 136.4 um for ``spare_28``. The three drop events
merge in ``spare_32``, the group nearest their copies beside the counter.

The change list (``build/eco/flow/changes.txt``), with the distance from
each spare output to the pins that it drives:

================  =======  ========================  =============================  ========
cell              pin      net                       drives                         distance
================  =======  ========================  =============================  ========
spare_32_nor2_0   Y        ``drop_pair_idle``        ``spare_32_inv_0/A``           1.05 um
spare_32_inv_0    Y        ``drop_pair``             ``spare_32_nor2_1/A``          1.38 um
spare_32_nor2_1   Y        ``drop_none``             ``spare_32_buf_0/A``           0.84 um
spare_32_buf_0    Y        ``drop_none_far``         ``spare_33_oai21_0/B``         38.48 um
spare_33_flop_1   QN       ``spare_33_flop_1_QN``    chain ``SI``, ``buf_0/A``      3.73, 11.02 um
spare_33_buf_0    Y        ``drop_flag_n``           ``oai21_0/A1``, ``nor2_1/A``   1.54, 0.84 um
spare_33_oai21_0  Y        ``drop_keep``             ``spare_33_inv_0/A``           0.68 um
spare_33_inv_0    Y        ``drop_keep_n``           ``spare_33_nor2_0/B``          1.05 um
spare_33_nor2_0   Y        ``drop_next``             ``spare_33_flop_1/D``          9.86 um
spare_33_nand2_0  Y        ``drop_read_n``           ``spare_33_nor2_1/B``          0.97 um
spare_33_nor2_1   Y        ``drop_read``             ``ao22_0/A1``, ``A2``          0.41 um
spare_33_ao22_0   Y        ``drop_status_bit3``      ``u_regs.rsp_desc[3]/D``       13.66 um
================  =======  ========================  =============================  ========

Inputs of the same cells join ``_21989_``, ``_21990_`` and ``_21991_``
(``spare_32``), and ``_21984_``, ``net176730``, ``_24671_``, ``_24616_``
and ``_24717_`` (``spare_33``). The one cut is ``u_regs.rsp_desc[3]/D``,
which leaves ``_24717_`` for ``drop_status_bit3``. No cut net had wire
above M5, so none had to be opened there. In the first connection the
flop's QN drove the two gates directly, and the stage's limit check read
94 ps of slew on that branch against 80; the group's BUFx4 now drives them.
A first choice of flop by wiring alone took ``spare_28``, 38 um from
response bit 3, and put that bit's path 50.4 ps short of setup; counting
the response bit's wire twice, since its path goes to the group and back,
chose ``spare_33``.

Route
-----

The scratch copy held 48,583 nets as special wire (1,271,580 shapes), and
the router drew 22 nets on M2 to M5 with no violation. The splice left
every other line of the base's DEF as it was:

======================  ========  ======  ======  ==============================
net                     state       wire     new  layers drawn
                                      um      um
======================  ========  ======  ======  ==============================
``_21984_``             extended   42.70   25.97  M2 M3 M4 M5 V1 V2 V3 V4
``_21989_``             extended    6.62    4.89  M2 M3 M4 M5 V1 V2 V3 V4
``_21990_``             extended    4.68    3.46  M2 M3 M4 M5 V1 V2 V3 V4
``_21991_``             extended    4.68    1.78  M2 M3 M4 M5 V1 V2 V3 V4
``_24616_``             extended   44.10   38.92  M2 M3 M4 M5 V1 V2 V3 V4
``_24671_``             extended   15.67    8.95  M2 M3 M4 M5 V1 V2 V3 V4
``_24717_``             extended   14.42   14.40  M2 M3 M4 M5 V1 V2 V3 V4
``drop_flag_n``         new         1.90    1.90  M2 M3 M4 V1 V2 V3
``drop_keep``           new         0.50    0.50  M2 M3 V1 V2
``drop_keep_n``         new         1.11    1.11  M2 M3 M4 V1 V2 V3
``drop_next``           new        10.17   10.17  M2 M3 M4 M5 V1 V2 V3 V4
``drop_none``           new         0.43    0.43  M2 M3 M4 V1 V2 V3
``drop_none_far``       new        41.14   41.14  M2 M3 M4 M5 V1 V2 V3 V4
``drop_pair``           new         1.19    1.19  M2 M3 M4 V1 V2 V3
``drop_pair_idle``      new         1.26    1.26  M2 M3 M4 V1 V2 V3
``drop_read``           new         0.38    0.38  M2 M3 V1 V2
``drop_read_n``         new         0.83    0.83  M2 M3 M4 V1 V2 V3
``drop_status_bit3``    new        14.60   14.60  M2 M3 M4 M5 V1 V2 V3 V4
``net176730``           extended   30.40    4.70  M2 M3 M4 M5 V1 V2 V3 V4
``spare_32_low``        extended    3.02    1.84  M2 M3 M4 V1 V2 V3
``spare_33_flop_1_QN``  extended   14.38   13.06  M2 M3 M4 M5 V1 V2 V3 V4
``spare_33_low``        extended   12.68   12.68  M2 M3 M4 M5 V1 V2 V3 V4
======================  ========  ======  ======  ==============================

The wire column gives each net's whole wire, the new column what the
change drew. Nets that gained a pin keep their wire and gain a branch, with
one or two segments redrawn where it joins. The two tie nets and
``_24717_``, which lost pins, were routed anew; a few of their new segments
fall where old ones lay, so the splice reports them as extended too. Every drawn shape lies on M2 to M5
and V1 to V4. The frozen check gave::

   PASS  frozen       14 of 14 items passed
           pass base_layers: 0 changes
           pass pins: 0 changes
           pass pin_order: 0 changes
           pass outline: 0 changes
           pass clock_tree: 0 changes
           pass ports: 0 changes
           pass layer/M6: 0 changes   (and M7, M8, M9, V5 to V8 alike)
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=22

Timing of the touched paths
---------------------------

Every path through a touched net, setup at SS and hold at FF in both
modes, on extracted wires with the flow's derates and uncertainty. The
worst of each net (shift mode adds nothing closer):

======================  ==========  ==========  ========================================
net                      setup, SS    hold, FF  hold path
======================  ==========  ==========  ========================================
``_21984_``               295.6 ps    102.7 ps  u_ingress.beat_slot/QN to u_regs.g_counter[5].count[1]/D
``_21989_``               725.5 ps    101.7 ps  u_table.stat_dropped[0]/QN to u_regs.g_counter[5].u_gate.u_icg/ENA
``_21990_``               686.3 ps     66.2 ps  u_table.stat_dropped[1]/QN to u_regs.g_counter[5].count[1]/D
``_21991_``               733.8 ps     69.0 ps  u_table.stat_dropped[2]/QN to u_regs.g_counter[5].count[2]/D
``_24616_``               313.7 ps     89.3 ps  u_link.debug_rsp_valid/QN to u_regs.rsp_desc[33]/D
``_24671_``               220.1 ps    147.7 ps  u_ingress.beat_slot/QN to u_regs.rsp_desc[3]/D
``_24717_``                60.1 ps     67.8 ps  u_link.head[3]/QN to u_regs.rsp_desc[3]/D
``spare_32_low``               tie         tie
``spare_33_low``               tie         tie
``spare_33_flop_1_QN``    823.5 ps     20.4 ps  spare_33_flop_1/QN to u_link.slot_alloc[3]/SI
``net176730``             262.4 ps    172.4 ps  u_ingress.core_rst/QN to u_link.walk_rsp_valid/D
``drop_pair_idle``        686.3 ps    121.1 ps  u_table.stat_dropped[0]/QN to spare_33_flop_1/D
``drop_pair``             686.3 ps    121.1 ps  u_table.stat_dropped[0]/QN to spare_33_flop_1/D
``drop_none``             686.3 ps    117.8 ps  u_table.stat_dropped[2]/QN to spare_33_flop_1/D
``drop_none_far``         686.3 ps    117.8 ps  u_table.stat_dropped[2]/QN to spare_33_flop_1/D
``drop_flag_n``           823.5 ps     56.0 ps  spare_33_flop_1/QN to u_regs.rsp_desc[3]/D
``drop_keep``             416.9 ps     77.1 ps  spare_33_flop_1/QN to spare_33_flop_1/D
``drop_keep_n``           416.9 ps     77.1 ps  spare_33_flop_1/QN to spare_33_flop_1/D
``drop_next``             416.9 ps     77.1 ps  spare_33_flop_1/QN to spare_33_flop_1/D
``drop_read_n``           311.9 ps    104.6 ps  u_link.debug_rsp_valid/QN to u_regs.rsp_desc[3]/D
``drop_read``             311.9 ps     56.0 ps  spare_33_flop_1/QN to u_regs.rsp_desc[3]/D
``drop_status_bit3``       60.1 ps     56.0 ps  spare_33_flop_1/QN to u_regs.rsp_desc[3]/D
======================  ==========  ==========  ========================================

The least hold is 20.4 ps, from the spare flop's QN to the next register
of its chain, and the least setup 60.1 ps, on response bit 3's old path,
which the AO22 lengthens (169.8 ps on release 1.3). No touched net breaks a
slew, load or fanout limit. Nothing was padded.

Ports, power and sign-off
-------------------------

The views of the changed layout (``make eco_views``) give the same port
slacks as release 1.3 to 0.1 ps, in the block, under the hand-off
constraints (0.00 ps from the working ones at all 568 port checks of each
corner) and through both models:

==========================  ===========================  ===========  ===========
port group                  check                        release 1.3  release 1.4
==========================  ===========================  ===========  ===========
``scan_in[11:0]``           hold, FF, shift, fast model  10.4 ps      10.4 ps
``rec_data``                hold, FF, func, fast model   11.4 ps      11.4 ps
``desc_valid``              hold, FF, func, fast model   12.5 ps      12.5 ps
``desc_data``               hold, FF, func, fast model   16.9 ps      16.9 ps
``rec_valid``               setup, SS, func, slow model  24.9 ps      24.9 ps
``desc_ready``              setup, SS, func, slow model  180.2 ps     180.2 ps
==========================  ===========================  ===========  ===========

The abstract equals the released one line for line. The two models are
re-released: the output arcs of ``desc_valid`` and ``desc_data[39]`` and
the hold check of ``desc_ready`` move by at most 0.03 ps at either corner,
from the coupling of the new wires beside the descriptor registers; every
other arc and the clock tree paths are unchanged. A first build of the
changed database read it from the DEF alone, which put the abstract's
``VDD`` and ``VSS`` pins at the top of the file, and the sign-off
command's rebuilt check failed on it; the stage now encodes the touched
wires into the connected base (``tools/README.rst``).

Standard-cell power at the workload (TT) is 6.2436 mW (release 1.3:
6.2429 mW), 0.7 uW more: the flag's flop was clocked before as a spare,
and the new gates load nets that move with register slots and drops.

The sign-off command's last lines in the record run::

   SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record
   SIGNOFF PASS hmu_eco: 31 passed; not applicable: antenna, levels, record

In ``hmu_eco`` every check passed: lock, design, bench (16 of 16),
coverage (99.8% of lines, 99.3% of branches), mutants (96.7% of all, 100%
of control; the survivor is the relink FIFO's empty flag, argued in the
specification), gatesim, size, equivalence of the changed layout with the
patched synthesis and with the patched RTL (11,697 registers each),
structure, crossings, frozen (above), placement, macros, grid, routing,
power, IR drop (0.76% VDD, 0.84% VSS), DRC, LVS, corners, parasitics,
slack (+24.7 ps setup, +2.7 ps hold, as in release 1.3), clocks,
electrical (worst data slew 73.4 ps at ``spare_33_nand2_0/A``, the STATUS
select's branch, against 80), SDC, constrained, exceptions, rebuilt (the
abstract and both models), goals (cells added, removed, resized and moved
0, standard-cell power 6.24 mW against 6.3) and faults (6 of 6: the three
of the frozen design, rebuilt into the patched copy, and three on the
flag, each caught by ``registers`` seed 5). The record run wrote the 16
figures of each configuration to ``runs/signoff.csv``; the ``hmu`` rows are
those of release 1.3.

The own checks ran on the changed layout through the patched copy's make:
the clock tree (slowest ``clk_core`` sink 331.9 ps, macro-to-register
spread 58.9 ps, the spare flops as a group 317.6 ps), clock layers, the
scan shift through every chain, the four-state reset check on the patched
RTL, the SLVT share, the derates, the bench with the RTL's assertions on,
the spare check with the change list (12 cells used in two groups, 542
left), the views' read-back, each with its cases; and on the base the
floorplan check with its cases and the digest cases.

Not run
-------

No silicon exists. The change was not simulated at gate level with
delays; the sign-off command's gate simulation runs the bench on the
changed netlist without them. Neither mutant draw (the default and seed 3)
put a mutant on the flag's own lines, so DROP's logic rests on the bench
and on the three planted faults of the change's configuration. The own
checks of the frozen design were not run again on the rebuilt base, which
equals release 1.3 by its digests. The macro access count and the other
items left open in release 1.3 were not taken up.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12`` on a clean clone
of commit 945c71d, with an empty home folder, took 58 minutes. The base's
start check passed on all four digests, the change's DEF was the record
run's byte for byte (sha256 d9e7b8219b74...), its change list and abstract
equal too, and the result's check passed on the cells and the masks::

   SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS hmu_eco: 32 passed; not applicable: antenna, levels
   12 passed, 0 failed

The record check passed 17 of 17 figures for ``hmu`` and 18 of 18 for
``hmu_eco``. A first release run, on a clean clone of commit 4aafadb,
stopped after 14 minutes in ``make eco_views``: the patched copy was made
after the change's layout, so the copy's make found its own flow scripts
newer than that layout and tried to rebuild it from the routed stage,
which the copy does not have (ORD-0007). Commit 945c71d makes the copy
first; nothing else changed.
