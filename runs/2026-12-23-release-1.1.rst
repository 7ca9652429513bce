Release 1.1: power and area recovery
====================================

Release 1.1 keeps the RTL, the outline, the pins, the supply pins, the
testbench and its runs of release 1.0 (commit 1dc8661), and changes the
synthesis and the layout flow so that fewer cells are added by layout and
the standard cells take less power. ``CANDIDATES`` stays 16. The RTL is
unchanged, so no equivalence of a new RTL was needed; the equivalence of the
placed netlist with the RTL passed (``make ci_equiv_placed``, EQUIVALENT,
exit 0).

The layout is that of commit 756358a's flow; commit 16e55b6 adds its
re-released timing models, and the record run below ran on it.

Targets
-------

Measured on the same workload, corner and outline as release 1.0. The 1.0
figures come from its release run on a clean clone of 1dc8661; the 1.1
figures from the record run (``make signoff SIGNOFF_FLAGS=--record``) in
the working checkout of 16e55b6, ``make cell_classes``, the own clock tree
check and ``make views_readback`` on the same layout.

========================================  ============  ===========  =================
figure                                    target        release 1.0  release 1.1
========================================  ============  ===========  =================
buffers added by layout                   <= 6,500      12,931       6,833 (missed)
  slew, load and fanout repair                          9,668        5,044
  planned fanout trees                                  none         21
  timing repair                                         98           577
  hold buffers and delay cells                          3,165        1,191
standard-cell power at the workload, TT   <= 5.9 mW     7.36 mW      5.89 mW
slowest clk_core sink, SS, late derate    <= 340 ps     347.9 ps     338.7 ps
earliest macro to latest register         <= 70 ps      73.4 ps      61.3 ps
hold slack at every port, FF, model       >= 10 ps      12.7 ps      5.9 ps (missed)
========================================  ============  ===========  =================

The planned fanout trees (``flow/fanout_trees.tcl``) are counted with the
repair, since they do its work on the nets of 128 loads or more.

Two targets are missed on the release layout and stand in the pending list
(``signoff/pending``). The hold slack through the fast timing model is
5.9 ps at ``desc_data`` and 9.9 ps at ``rec_data`` against 10 ps, while the
block itself keeps 34.6 and 10.2 ps there (``make views_readback``): the
flow keeps 11 ps at the ports in the block's own timing, and the model,
which lacks the common-path credit and derates the clock-to-output arc as
a cell, reads the outputs up to 29 ps lower; a port margin set from the
model's figure, not tried here, would close it. The second is 6,833 buffers added by layout against 6,500. Three
trials of the committed flow met it (x3: 6,337; m3: 6,278; m4: 6,289), and
each failed on another count (the scan enables, the clock slew, the port
rule), whose fix moved the placement. Between those layouts timing repair
alone ranged from 0 to 577 buffers, hold from 1,084 to 1,191 and the
slowest sink from 328.9 to 349.1 ps with no change to the repairs'
settings, so the spread from one placement to the next, not a setting, is
what limits the figure here; a margin against it is left for a later
release.

Power by group
--------------

From the sign-off power run (TT, the bench's workload, activity of a run
without cell delays, so without glitches). Leakage lies within the other
groups; the split of leakage between macros and standard cells comes from
the sign-off run's per-instance table.

==========================  ===========  ===========
group, mW                   release 1.0  release 1.1
==========================  ===========  ===========
clock network               2.49         2.61
sequential                  3.33         2.11
combinational               1.54         1.18
standard cells in all       7.36         5.89
leakage, all                1.15         1.12
macros                      42.35        42.36
total                       49.71        48.25
==========================  ===========  ===========

In release 1.1 the macros leak 1.03 mW of the 1.12 mW and the standard
cells 0.09 mW. By the per-instance table of a trial of this same layout
(x3 below): the clock tree's buffers take 2.27 mW, the 305 clock gates 0.16,
the flops 2.12, the synthesized logic about 0.64, the repair buffers 0.50,
the hold cells 0.02 and the port buffers 0.02. 9,081 of the 10,045
registers (90%) are clocked through one of the 305 gates; the flops'
power fell from 3.33 to 2.12 mW because the gated ones see no clock edge
while their enable is low. The share behind gates was not counted on the
1.0 layout.

Causes and changes
------------------

Each change below names the report that showed its cause.

- Clock and register power. The 82 gates of the RTL covered the write
  queue entries and the FIFO words only. Synthesis now infers a gate
  (ICGx2_L, test enable on ``scan_en``) in front of every group of 8 to 24
  registers that load under one enable: 118 more gates on the frozen RTL.
  The tree stage copies a gate of more than 48 registers (105 copies), moves
  each gate to its registers, and lets 56 gates drive their registers
  directly and 99 through one buffer where the estimate keeps the slew
  under 40 ps; 150 gated nets get a tree. Synthesis ties the test enable
  of the gates that it infers low; the scan stage joins it to ``scan_en``
  (below, the own scan shift check).
- Slew, load and fanout repair (1.0: 9,668). ``make cell_classes`` showed
  one or two buffers on most repaired nets, behind x1 drivers. A larger twin
  of the driver alone brought 4,378 of 6,635 nets under 72 ps, so placement
  now sizes drivers before the repair (``flow/size_drivers.tcl``). Of the
  nets left over, 1,034 had one load, 607 of them a macro's write data pin
  35 to 65 um from its driver. The placement repair also buffered 945 nets
  that met the limit narrowly for what routing may add; it now works to
  88 ps and leaves the last 8 ps to the repairs on global and extracted
  routes, which keep 80 ps (279 such nets remained at placement).
- The core reset (240 repair buffers in 1.0) gets a planned tree from its
  pins' places (``flow/fanout_trees.tcl``), as do two other nets of more
  than 128 loads: 21 tree buffers.
- Hold buffers (1.0: 3,165). Hold repair padded every end that met hold
  narrowly; it now pads only the ends that miss (``-hold_missed_only``, in
  the tool hooks). The hold margin is 5 ps at every end but the ports,
  from the measured difference between the flow's hold and sign-off's
  (below), and 11 ps at the ports. The macros are clocked 34 ps ahead of
  the registers' mean (35 in 1.0, 28 in the trials before), and hold repair
  may use the HB delay cells, which the platform bars as fractional sizes:
  the hold cells at macro inputs fell from 1,130 to 511 and in all from
  1,797 to 970 between trials m0 and x1 (1,152 on the release layout).
- Clock figures (1.0: 347.9 and 73.4 ps). Regions a and b of the tree,
  whose taps came 10 to 14 ps late once routed, are each split at the
  middle of their height, which took the slowest sink from about 350 to
  about 330 ps; the delay buffers ahead of early taps and macros are
  BUFx6f_L instead of the trunk's BUFx16f_L. A gate whose own tree takes
  over 90 ps gets an early tap; its branch now hangs behind its region's
  branch (trials m1 to m3 below).
- Leakage. The ECO stage moves LVT and SLVT cells with 20 ps of setup slack
  to a higher threshold where slack and output slew stay within bounds
  (6,026 of 6,945 moved). Standard-cell leakage at TT is under 0.1 mW, so
  this gains little power at the workload's corner.
- Macro power: the count of table and link macro accesses per record and
  per sweep word was not made in this release, so no access was found to
  be needless and the macros' 42.36 mW is as in 1.0.

Trials
------

Every trial started from the same synthesis with inferred gates (200 gates,
33,493 cells) and ran the whole flow to GDS on a working-tree variant of the
flow that was not committed; what held is in commits ed535ac, 7d726c1,
a021bbf, 3a14b5b and 4cce03d. Buffers are repair + timing repair + hold,
and from m1 on repair + fanout trees + timing repair + hold. Power is the sign-off
power run's standard-cell figure; "clock" is the own clock tree check's
slowest sink and the earliest macro to the latest register, in ps. Trials
cg2 to cgF ran on an earlier machine, whose build folders were lost with
it; their figures are those noted at the time.

=======  =============================================  =====================  =======  ============  =======================================
trial    change against the trial before                buffers                std mW   clock         result
=======  =============================================  =====================  =======  ============  =======================================
cg2      gates inferred (no upper bound), driver        5,102+3,542+2,707      5.875    346.1 / 79.3  power met; spread over 70, hold and
         sizing with a 2% margin                                                                      timing repair high
cg3      at most 24 registers a gate, gate copies       6,117+775+828          6.319    362.3 / 85.5  buffers down, the copies' trees made
         above 24, hold of missed ends only, port                                                     the clock late and costly
         margin by overlay
cg4      gates drive their registers directly,          5,975+346+922          6.27     340.6 / 76.7  sign-off slack passed; electrical
         power recovery at the tree stage, threshold                                                  failed on 205 pins at 89.9 ps: the
         recovery without a slew check                                                                threshold moves had no slew check
cgA      copies above 48, one buffer behind a gate      5,257+2,598+1,205      5.843    346.3 / 69.8  power met, timing repair rose
         where it serves, tap tolerance 20 ps, macro
         lead 28 ps
cgB      as cgA without gate copies                     5,261+2,494+1,401      5.769    350.8 / 64.0  lowest power, slowest sink 350.8
cgC      cgA without power recovery, tap clustering     5,955+1,224+1,343      5.99     352.2 / 66.1  power recovery had added ~2,200
                                                                                                      buffers; removed
cgD      cgB the same way                               5,906+942+1,383        5.767    353.5 / 64.3  as cgC
cgE      cgC with regions a and b split                 5,960+n/a+2,119        n/a      332.5 / 61.5  clock met; hold rose with a port
                                                                                                      margin of 16 ps (since 11)
cgF      cgD with regions a and b split                 5,970+2,217+2,202      n/a      344.0 / 60.9  copies kept: slowest sink
m0       cgE, delay cell BUFx2_R, port margin 11 ps     6,060+1,051+1,797      5.704    327.6 / 53.6  own clock check failed: 102 ps at the
                                                                                                      west tap buffer's input behind the
                                                                                                      BUFx2_R delay cell
hb       m0 with HB delay cells in hold repair          5,949+998+1,058        n/a      327.0 / 54.2  hold 1,797 to 1,058; clock check as m0
lead34   m0 with a macro lead of 34 ps                  6,048+641+1,639        n/a      326.6 / 61.5  macro input hold 1,130 to 966; as m0
fan32    m0 with planned trees from 32 loads, leaves    3,823+1,700 trees      n/a      n/a           9,552 in all: the trees cost more
         of 16                                          +2,356+1,673                                  than the repair they spared
x1       m0 with hb, lead34, delay cell BUFx6f_L        5,998+117+970          5.693    329.3 / 61.2  sign-off slack, electrical, clocks
                                                                                                      passed; 7,085 buffers
x2       x1, placement repair to 88 ps                  5,171+50+1,084         5.726    328.9 / 61.2  6,305 buffers; electrical failed on
                                                                                                      2 pins at 91 ps on the scan enable
                                                                                                      tree
x3       x2, routed repair with scan_en's case          5,182+50+1,084         5.726    328.9 / 61.2  sign-off slack and electrical passed;
         lifted                                                                                       broke the scan chains (below)
m1       x3 with every gate's SE on scan_en             5,019+21+465+1,129     n/a      348.5 / 67.6  own clock check failed: 52.7 ps at the
                                                                                                      early tap's branch on the root net
v1       m1, delay cell BUFx12f_L                       5,065+20+659+1,119     n/a      349.5 / 64.1  same miss, 54.1 ps: not the delay cell
v2       v1, gate copies above 32                       4,329+21+4,516+1,088   n/a      356.4 / 63.7  insertion over 350; 9,954 buffers
v3       v1, macro lead 31 ps                           5,003+21+447+1,225     n/a      347.8 / 63.5  same miss, 52.8 ps
m2       m1, early branch in the trunk cell             5,065+21+278+1,071     n/a      349.1 / 67.0  same miss, 53.5 ps: the root net's load
m3       m1, early branch on the hub net                5,126+21+0+1,131       n/a      338.7 / 67.1  five hub net loads at 51 to 52 ps
m4       m1, early branch behind its region's branch    5,116+21+0+1,152       5.72     334.1 / 65.4  own checks passed; sign-off electrical
                                                                                                      failed: scan_out[2] met logic unbuffered
m5       m4, a buffer of its own at such an output      5,051+21+554+1,169     n/a      340.1 / 61.9  sign-off structure and equivalence
                                                                                                      failed: the port's net written twice
final    m5, the port keeps its net                     5,044+21+577+1,191     5.89     338.7 / 61.3  the release layout
=======  =============================================  =====================  =======  ============  =======================================

The record run of trial x3's layout (commit 3e1eb00) gave SIGNOFF PASS
from the sign-off command (30 passed, the record not applicable), but two
own checks failed: the scan shift check found 11 of the 12 core chains
shifting x, and the clock layer check's bad case did not run. A probe of
the netlist in shift read SE at 0 on 118 gates, the ones that synthesis
infers, so their registers held during shift; the sign-off command does not
trace chains. Commit 3a14b5b joins every gate's SE to ``scan_en`` and finds
the bad case's branch by the root net's loads. That change moved the
placement, and one gate took an early tap, whose branch broke the clock
slew limit until commit 4cce03d (trials m1 to m3). The record run of
trial m4's layout (commit 4b4f982) then failed sign-off's port rule on one
port: the last flop of chain 2 drives ``scan_out[2]`` and two gates of its
own logic, with no buffer between. Commit 9188e68 gives such an output a
buffer of its own at placement, which moved the layout once more. Its
first version (trial m5) gave the port a new net and left the old one,
named as the port, to the logic, so the netlist wrote the port twice; the
record run of that layout failed sign-off's structure and equivalence checks
on four outputs. Commit 756358a keeps the port on its net.

Four trials hold the cause of a miss that the flow did not see: cg4's
threshold moves, m0's delay cell, x3's tied test enables and x2's scan
enable tree, whose slew the
flow read without its driver's while ``scan_en`` was held by case analysis
(59.7 ps where sign-off read 91.1 ps). The flow in commit a021bbf gives the
same cell classes at 6 threads as x3 gave at 8.

Hold of the flow against sign-off
---------------------------------

``scripts/hold_endpoints.tcl`` and ``scripts/hold_compare.py`` on trial
x3's layout and its sign-off timing, over the ends with under 50 ps of
hold at sign-off (flow minus sign-off, ps; above 0 the flow is
optimistic):

===========  ===========  ======  ======  ======  ======  ======
mode         class        ends    median  p95     p99     max
===========  ===========  ======  ======  ======  ======  ======
func         flop data    6,625   0.52    1.85    3.79    11.91
func         macro input  737     -2.08   2.17    2.75    3.12
func         scan input   10,010  0.30    0.76    1.10    4.47
func         other        11      3.49    4.82    4.82    4.82
func         port         1       -14.09  -14.09  -14.09  -14.09
shift        flop data    5,918   0.58    1.90    3.80    5.18
shift        macro input  732     -2.08   2.17    2.75    3.12
shift        scan input   10,026  0.30    0.76    1.16    10.53
shift        other        8       3.70    4.82    4.82    4.82
===========  ===========  ======  ======  ======  ======  ======

The 5 ps margin covers 99% of the ends in each class but not the worst:
one flop data end in func mode reads 11.9 ps, and one scan input in shift
mode 10.5 ps, better in the flow than at sign-off. Sign-off's worst hold
slack is still positive (+4.2 ps), so no end misses, but a margin set per
class would have to cover those ends too; this is left open. In shift mode
8 macro enables are timed by the flow and not by sign-off.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout of commit
16e55b6 wrote ``runs/signoff.csv``; its last lines:

::

   PASS  gatesim      24 of 24 items passed, 1444 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 47 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record
   8 passed, 0 failed
   sign-off command: SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record (exit 0)

Standard-cell power is 5.89 mW against the target of 5.9 mW, so it meets
it by 0.01 mW; the clock network takes 2.61 mW, more than on trial x3
(2.43 mW), with 1,345 clock tree cells against 1,258.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
d0b4a25, with the locked limits beside the clone and an empty home folder,
rebuilt the block from synthesis through the ECO stage to the GDS (its DEF
equal byte for byte to the record run's), wrote the views, ran the sign-off
command with its release bar and then the own checks, and ended with exit
0. Each own check passed and each rejected case failed as it must. The
commit is tagged ``v1.1``. Its last lines:

::

   PASS  mutants      2 of 2 items passed, 1340 s
   PASS  gatesim      24 of 24 items passed, 1419 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 53 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels
   8 passed, 0 failed
   sign-off command: SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels (exit 0)

Not run
-------

The count of macro accesses per record and per sweep word was not made. The
hold comparison was run on trial x3, whose layout has the same cell classes
as the record run's, not on the record run's own sign-off timing. The
share of registers behind gates was not counted on the 1.0 layout. Nothing
was run on silicon.
