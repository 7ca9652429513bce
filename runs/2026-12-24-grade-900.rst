Release 2.0 work: the 900 MHz grade
===================================

The RTL of release 1.4, with STATUS.DROP folded in (commit 314d192), was
synthesized and placed once against the 900 MHz constraints (``clk_core`` at
1.111 ns) before any RTL change was chosen. Placed timing is read by the
flow's placement report and by a listing of every missing endpoint with its
startpoint, at SS with the derates, OCV, uncertainty, scan flops and clock
gates, under ideal clocks. Trials P0 to P7 and F1 to F3 ran in a scratch copy
of the checkout at 8 threads; the release layout is built at the flow's
pinned 6 threads.

First placement at 1.111 ns
---------------------------

Synthesis gave 14,667.8 um2 of cells and macros, against the budget of
14,943 um2 (release 1.3: 14,675.5). The first legalization failed: the
timing-driven placement after stitching had resized two spare flops, and
the larger overlapped its neighbour in the fixed group (``DPL-0033``). The
spares now keep their masters from there on (commit 1321af4).

::

   setup slack clk_core: -307.4
   tns max -33989.80
   u_table.g_bank[0].u_bank.queue_used[7]$_DFFE_PP_/D (SDFHx4_ASAP7_75t_R) 1030.62 1338.04 -307.42 (VIOLATED)

=======================================================================  ===========  =========
family (start -> end)                                                    worst (ps)   endpoints
=======================================================================  ===========  =========
demote list mark pointer -> 32-way select -> bank arbitration ->         -307.4       119
write queue state, table macro address, queue clock-gate enables
table bank C4 tag -> relink offer packing -> relink FIFO staging         -234.3       40
register, DROPPED statistic
write queue entry set -> 128-bit copy select -> c4_word                  -143.2       45
walk index -> 32-way duplicate check -> list counts                      -113.8       7
walk phase -> table request -> bank arbitration -> c3_tag                -51.4        16
``rec_valid`` -> ``rec_ready`` (fabric clock, unchanged by the grade)    -50.9        1
table init -> record FIFO pop -> beat register                           -37.3        33
=======================================================================  ===========  =========

RTL changes and their placements
--------------------------------

Each change keeps every latency in cycles that the ports and registers show.
The bench passed at both periods after each (12 of 12 runs, 999.6 or 999.3
and 998.8 or 998.9 updates per 1,000 cycles), and the RTL's assertions
compare each precomputed signal with its direct form.

=====  =======================================================  ========  ==========  ==========
trial  change (cumulative)                                      WNS (ps)  TNS (ps)    area um2
=====  =======================================================  ========  ==========  ==========
P0     release 1.4 RTL                                          -307.4    -33,989.8   14,667.8
P1     C3 copy selects from compares made at C2, macro word     -142.6    -14,164.3   14,743.6
       halved before the select, relink offers registered per
       bank and packed in the next cycle
P2     epoch strobe from the epoch unit's register, raw drop    -190.2    -24,332.3   14,764.1
       bits, FIFO full flag formed ahead of the write enable
P3     registered push count for the FIFO's room                -149.4    -14,199.2   14,764.1
P4     selector request register, duplicate check a cycle       -172.0    -6,438.0    14,784.0
       ahead, list counts with take as the last select
P5     room formed beside the banks, registered C3 selects,     -100.2    -2,433.4    14,829.2
       core reset in eight copies by unit
P6     C3 selects free of the grant                             -169.8    -5,089.5    14,837.1
P7     sequencer no-op decided as a request is taken            -335.3    -15,513.6   14,795.7
       (commit c99f2b5)
P8     one halver, smaller relink payload registers (commit     -262.4    -3,872.5    14,756.7
       9f7188a, the area change below), at 6 threads
=====  =======================================================  ========  ==========  ==========

Each change removed the family that it was aimed at: after P1 no path ends
in the relink FIFO's staging (its successors ``c5_*`` read -10 to -111 ps),
after P4 none starts at a list's mark pointer or reaches the banks from the
selector's list logic, and after P5 none ends in a queue clock-gate enable
below -10 ps. The worst figure moves by up to 170 ps from one placement to
the next with small changes of the netlist, because the placer puts
registers of one family at different ends of the die: in P6 the relink
sequencer's queue numbers sat 100 um from the link macros (-169.8 ps), in
P7 the selector's request register sat far from the candidate lists, whose
32-way mark select now feeds it (-335.3 ps), and in P8 the same register
sat at the east edge, 150 um from table macro 0 at the west, whose address
it reaches through bank 0's arbitration (-262.4 ps, 9 of the 63 missing
endpoints). The target of placed timing
within 5% of the period (-55.6 ps) was not reached. The best placement, P5,
read -100.2 ps (9.0% of the period).

Repair after the clock tree
---------------------------

With the tool's default repair sequence the tree stage of the P2 RTL went
from -259.9 ps to +15.7 ps by inserting 13,030 buffers and resizing 42,066
cells; the routed layout had 57,961 placed cells, some 30% of them added by
layout (F1). Sizing, pin swaps and threshold swaps alone took the same tree
to +35.9 ps with no buffer (F2), so the tree stage now sizes first and
buffers only if an end is still short (commit 242a8d0), as the routed
repair already did.

=====  ==========  =========  =====================  =================  ======  ======  ======
trial  RTL         placed     slew and load buffers  hold buffers       timing  SLVT    flow's
                   cells                                                repair          final
                                                                                        setup /
                                                                                        hold ps
=====  ==========  =========  =====================  =================  ======  ======  ======
F1     62431b4     57,961     4,145                  767                12,417  n/a     +19.7 /
                                                                                        +5.3
F2     62431b4     47,805     5,188                  1,206              0       4.3%    +18.9 /
                                                                                        +5.2
F3     c99f2b5     48,521     5,792                  1,372              2       3.3%    +19.4 /
                                                                                        +5.1
F4     9f7188a,    47,887     5,651                  1,250              0       3.1%    +19.7 /
       6 threads                                                                        +5.1
=====  ==========  =========  =====================  =================  ======  ======  ======

In F3 the buffers added by layout are 7,166 of 48,521 placed cells, 14.8%,
against the ceiling of 15% (release 1.3: 14.9%), and in F4, the layout of
the RTL as it stands, 6,901 of 47,887, 14.4%. The flow's layout repeats at
a fixed thread count, and F3 at 8 threads and the main build of c99f2b5 at
6 threads gave the same placement and the same final slacks. The tree stage of F3 read
-360.5 ps before repair, with 615 missing endpoints, and sizing resized
20,992 cells (3,622 threshold swaps) and inserted no buffer.

Area
----

The floorplan check of CI reads the starting utilization from the
synthesized netlist with the cells' LEF sizes. At c99f2b5 it read 53.1%
(14,966.9 um2 of cells and macros against 14,943), over the 52 +/- 1%
band. A synthesis that aims at the sign-off derate instead of 5% beyond it
(1.11 for 1.16) gave 14,972.1 um2, no smaller. The halving of the C3 copy
was taken back to one halver after the select, and the relink payload
registers leave out the bank bits and hold one epoch parity for all
offers: 14,927.9 um2 (53.0%) at commit 9f7188a, with 14,756.7 um2 by the
synthesis report.

Function after the changes
--------------------------

``signoff run signoff/hmu.toml --only lock,design,bench,coverage,mutants,faults``
at c99f2b5: all pass, faults 6 of 6. The draw left three survivors: the
relink FIFO's empty flag without its staged pushes (as in release 1.4), and
two in the second halver of c99f2b5, on the write queue's word (an inverted
queue-zero test and the expiry enable stuck at 1). A queue word needs
halving only when it waited in a write queue across an epoch boundary and
is hit again in the first cycles of the new epoch, which the locked bench
does not reach. That halver left with the area change of 9f7188a; the
mutant draw was not run again on 9f7188a here, and CI runs it.

Sign-off command on a trial layout
----------------------------------

``signoff run signoff/hmu_900.toml -j 6`` ran on the layout of commit
e31b507 (the netlist of c99f2b5, built at 6 threads in the main build
folder, before the area change of 9f7188a). By the end of the session
these checks had passed, with none failed: lock, rebuilt (against views
left in the build folder from release 1.4, so it shows nothing), placement,
grid, size, structure, design, lvs, equiv, crossings, routing, rtl, bench,
parasitics, electrical, slack (36 of 36), corners, macros, power, ir,
coverage, clocks, sdc, exceptions, constrained, drc and gatesim (24 of 24);
antenna and frozen were N/A. The mutant and fault checks and the verdict
had not come, and the run is not a release run. Its layout is not that of
9f7188a.

Not run here
------------

The sign-off command on the layout of 9f7188a and on ``hmu`` at 800 MHz,
the views and the port table of a 2.0 layout, ``make signoff`` and the
release run.
