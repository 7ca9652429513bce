Placed cells by class
=====================

The layout of commit bec08e7 signed off with 67,385 placed cells against
about 50,000 planned, from 36,034 synthesized cells. ``make cell_classes``
(``scripts/cell_classes.tcl``) now counts the final database by class, finds
the net that each repair buffer splits, and follows every hold buffer to the
ends it feeds. On that layout it read:

::

   hold buffers                                4030     321.6 um2
   repair in global placement                 24875    1752.7 um2
   repair of slew, load and fanout              766      97.9 um2
   scan enable tree                            1511     150.7 um2
   synthesized logic                          24132    2820.3 um2
   placed cells                               67385

   repair in global placement: 12213 driver nets
     1-2      buffers a net:  10667 nets,  16678 buffers
     3-8      buffers a net:   1378 nets,   5604 buffers

   hold buffers by start and end group
       2707  logic -> macro input
        596  logic -> flop data
        251  flop -> scan input
        190  input port -> FIFO

Causes
------

Repair buffers. The timing-driven global placement buffers and sizes while
the cells are still clumped (at overflows of 0.3 and 0.18) and keeps what it
added. It did so twice, once more in the incremental placement after the
scan chains are stitched, and left one or two buffers on 10,667 nets, most
of them behind the weak outputs of x1 flops and gates, sized for wires that
the final placement did not have. Synthesis does not size for the 80 ps
limit: it reports 3,328 nets over it and leaves the nets to many register
pins to layout, so a repair after placement is needed in any case.

Hold buffers. Two thirds sat at the macro inputs. The macros have a hold
time of 50 ps in their typical view, and their clock pins hung on the
balanced tap trees behind a buffer each, so at the fast corner they were
clocked about 45 ps after the write-queue and address registers that feed
them, with the early and late derates on two separate branches from the
hub. Most macro inputs took four or five buffers. Every buffer traced fed
an end whose least hold slack is at the fast corner. A trial that left hold
repair to global routing inserted as many (2,386 there), so the estimate
at the tree stage does not over-repair.

Scan enable tree. Repair built it from small buffers while the case
analysis was lifted, 1,511 buffers for 10,127 enable pins.

Fixes
-----

- Both global placements keep no resizing (``-keep_resize_below_overflow
  0``), and the repair after placement buffers on the final wires.
- The density target falls from 0.60 to 0.50: the netlist without the
  placer's buffers is a fifth smaller, and at 0.60 it packed so tightly that
  the share of the die over routing capacity doubled (3.0% to 6.7%), and the
  leaf clock nets, routed through it, came out 20 to 35 ps later than their
  estimate.
- The scan enable tree is built by the placement stage from the pins'
  places: BUFx16f leaves over 30 enable pins each and BUFx16f branches over
  eight leaves, 389 buffers, 43 ps at most.
- The macros' clock pins leave the balanced trees. Each hangs on its tap net
  through its own buffer, halfway to the pin, with delay buffers until it is
  clocked 35 ps ahead of the registers' mean arrival.
- A tap's delay buffer that overshoots its target by more than the tap was
  short is taken out again, and the wires of the trees below the taps are
  kept to 52 um.
- An ECO stage after detailed routing repairs slew, load, setup and hold on
  the extracted routes, with 10% of the slew limit in hand. Without it one
  data net left routing at 110 ps.

Trials
------

Each trial ran the whole flow at 6 threads from the same netlist. Setup
slack is the flow's own at the slow corner, but for base, k2 and m1, where
it is the sign-off command's (the flow read +7.1 and +39.3 ps for k2 and
m1). Insertion and skew in ps are the own clock tree check's; n/a marks a
figure that was not taken.

====  =================================  ======  =====  =====  ======  =====  =========================
run   change                             cells   hold   setup  insert  skew   result
====  =================================  ======  =====  =====  ======  =====  =========================
base  layout of bec08e7                  67,385  4,030  +89.6  327     n/a    signed off
a     macros on tap nets, unbalanced     65,443  2,250  +44.0  n/a     n/a    placer buffers remain
b     a, first placement keeps none      65,943  2,504  +54.8  n/a     n/a    stitch placement re-adds
d     b, both keep none, own scan tree   50,849  2,217  +15.2  n/a     n/a    clock slew 57 ps, data
                                                                              net 110 ps
e     d, ECO stage, tree wires 45 um     50,612  2,321  +11.2  378.7   153.1  fails own clock checks
g     macro lead 40 ps, wires 60 um      n/a     n/a    +2.9   353.8   80.4   fails own clock checks
h1    macros back on the balanced trees  n/a     n/a    +31.6  346.4   62.3   clock slew 63 ps
i     macro lead 20 ps, wires 52 um      n/a     n/a    +35.7  362.6   65.2   insertion over 350 ps
j     i, no hold repair at the tree      n/a     n/a    n/a    n/a     n/a    as many hold buffers
k2    i, density 0.50                    54,132  4,066  +24.7  346.9   51.4   passes
m1    k2, macro lead 35 ps               50,441  3,165  +29.1  347.9   73.4   passes, released
====  =================================  ======  =====  =====  ======  =====  =========================

Trial e also ran the whole sign-off command. Its slack, clocks and crossing
checks passed, and its electrical check failed on one data pin at 83.1 ps,
which led to the slew margin of the ECO stage.

Before and after
----------------

The layout of release 1.0 is trial m1, rebuilt from its own commit, with the
same DEF:

===================================  ========  ========
class                                before    after
===================================  ========  ========
synthesized logic                    24,132    25,793
flops                                10,045    10,045
clock gates                          82        82
repair in global placement           24,875    0
repair of slew, load and fanout      766       9,668
timing repair                        695       98
hold buffers                         4,030     3,165
scan enable tree                     1,511     525
clock tree                           1,172     969
port buffers                         77        96
placed cells                         67,385    50,441
===================================  ========  ========

Hold buffers after, by start and end group (before in brackets): 1,248
at macro inputs (2,707), 727 at scan inputs (251), 461 at flop data inputs
(596), 260 from the record inputs to the FIFO (190), 129 to output ports
(77). The scan inputs took more: the chains are stitched by location as
before, but the neighbours on a chain now sit on trees that differ more at
the fast corner. The ports keep 12.4 ps of hold at the fast corner, above
the 10 ps that flat timing at the controller top may take.

The clock wire by layer on that layout (own clock layer check, um):

::

   clk_core leaves:   M2 2275.3, M3 6270.0, M4 5943.6, M5 2749.9, M6 796.0, M7 692.9
   clk_core trunk:    M2 15.6, M3 20.1, M4 24.4, M5 40.6, M6 3818.7, M7 5544.3
   clk_fabric leaves: M2 160.3, M3 545.5, M4 498.7, M5 151.8, M6 23.6
   clk_fabric trunk:  M2 1.4, M3 1.2, M4 2.5, M5 1.6, M6 197.2, M7 362.4
   PASS trunk: every trunk wire off M6-M7 stays within 1.0 um of a pin

The trunk wire below M6 (106 um in all over 321 nets) is the stubs at the
buffer pins, each within 1 um of a pin.

Not done
--------

The hold margin of 10 ps stays on every path, not only at the ports, since
the flow has no standard way to ask for a larger margin at the ports alone.
The repair of slew, load and fanout still takes 9,668 buffers, 240 of them
on the core reset's net to 1,645 registers; synthesis was not set to build
those trees itself.
