Release 1.3: candidate lists of 32 entries, a new outline and spare cells
==========================================================================

Release 1.3 sets ``CANDIDATES`` to 32, derives the outline anew from the
32-entry synthesis, keeps every signal pin at its place of release 1.2, and
adds spare cells for metal-only changes. The record run was made in the
working checkout of commit 858685c (``make signoff SIGNOFF_FLAGS=--record``)
and gave SIGNOFF PASS with all 11 own checks passing; the release run on a
clean clone is described at the end. The machine had been replaced, so
every build for release 1.3 started from an empty build folder at 6
threads.

Outline
-------

``make synth`` at 6 threads gave 38,088 cells, 11,659 of them registers,
and 14,675.5 um2 with the macros at ``CANDIDATES`` 32 (33,501 cells, 10,045
registers and 13,871.0 um2 at 16, on the same RTL). At 52% starting
utilization the core takes 14,675.5 / 0.52 = 28,222 um2, 187.82 x 150.26
um at 1.25:1. Rounded to the site grid the width is 187.812 um (3,478
sites), and the height, the width over 1.25 on the row grid, 150.12 um (556
rows). With the 2.16 um margin the die is 192.132 x 154.44 um, 29,673 um2,
against the bound of 30,000 um2. The floorplan check reads 52.7% from the
cells' layout areas, 1.251:1.

Every signal pin keeps its edge, order and distance from the southwest
corner of release 1.2, from a pin table that ``flow/pin_table.py`` writes
from the 1.2 abstract (commit ad95c0b). The abstract's read-back gives:

::

   PASS lef/pin_moves: against release 1.2: 167 pins in place, 66 north pins up 2.160 um with the edge, 0 moved along or off their side
   PASS lef/straps/VDD: 12 M9 straps, 11 in release 1.2, none moved or lost: yes
     added: VDD M9 strap at x 187.61 um
   PASS lef/straps/VSS: 12 M9 straps, 12 in release 1.2, none moved or lost: yes

Targets
-------

The 1.2 figures come from its record run, the 1.3 figures from the record
run of this release, ``make cell_classes``, the own clock tree check and
``make views_readback`` on the same layout.

===================================================  ==============  ===============  ===============
figure                                               target          release 1.2      release 1.3
===================================================  ==============  ===============  ===============
candidate list entries                               32              16               32
starting utilization, 1.25:1                         52%             50.6% (frozen)   52.7%, die 29,673 um2
placed cells, spares apart                           measured        41,807           47,603
spare cells: farthest site from a group              <= 25 um        none             22.84 um
setup and hold at sign-off, both modes, derated      SIGNOFF PASS    +25.2 / +4.2 ps  +24.7 / +2.7 ps
hold at every port, FF, fast model, both modes       >= 10 ps        13.1 ps          10.4 ps
setup at every port, SS, slow model                  >= 20 ps        27.7 ps          24.9 ps
buffers added by layout, share of placed cells       <= 15%          6,219 (14.9%)    7,087 (14.9%)
  slew, load and fanout repair                                       5,031            5,709
  planned fanout trees                                               21               49
  timing repair                                                      0                0
  hold buffers and delay cells                                       1,167            1,329
standard-cell power at the workload, TT              <= 6.3 mW       5.83 mW          6.24 mW
slowest clk_core sink, SS, late derate               <= 340 ps       337.0 ps         331.9 ps
earliest macro to latest register                    <= 70 ps        57.1 ps          58.9 ps
register skew (sign-off)                             <= 80 ps        44.3 ps          45.5 ps
hand-off against working constraints, ports          within 1 ps     0.00 ps          0.00 ps
===================================================  ==============  ===============  ===============

The share is 7,087 of 47,603 placed cells, 14.89% (release 1.2: 6,219 of
41,807, 14.88%).

Cell classes
------------

``make cell_classes`` on the release layout:

::

   clock gates                                  411     115.1 um2
   clock tree                                  1540     362.0 um2
   fanout trees                                  49      13.7 um2
   flops                                      11659    4531.1 um2
   hold buffers                                1329     101.1 um2
   port buffers                                  99      10.1 um2
   repair of slew, load and fanout             5709     891.3 um2
   scan enable tree                             581     151.7 um2
   spares                                       554      62.1 um2
   synthesized logic                          26226    3140.0 um2
   placed cells                               48157

   hold buffers by start and end group (release 1.2 in brackets)
        639  logic -> macro input      (709)
        350  flop -> scan input        (193)

At 16 and 32 entries, synthesized (``make synth``, 6 threads, same RTL)
and placed (release layouts 1.2 and 1.3, spare cells apart), by class:

================================  ==========  ==========
class                             16 (1.2)    32 (1.3)
================================  ==========  ==========
synthesized cells                 33,501      38,088
synthesized registers             10,045      11,659
area with macros, um2             13,871.0    14,675.5
synthesized logic, placed         23,285      26,226
flops                             10,045      11,659
clock gates                       305         411
repair of slew, load and fanout   5,031       5,709
fanout trees                      21          49
timing repair                     0           0
hold buffers                      1,167       1,329
scan enable tree                  518         581
clock tree                        1,334       1,540
port buffers                      101         99
placed cells                      41,807      47,603
================================  ==========  ==========

Spare cells
-----------

The spares stage lays 43 groups of 554 cells on a staggered grid (rows 20
um apart, groups 40 um apart in a row, every other row shifted by half).
Each group holds a TIELOx1, two INVx1, two NAND2x1, two NOR2x1, AOI21x1,
OAI21x1, XOR2x1, AO22x1 and BUFx4, all RVT. 19 groups stand beside free
registers and take two SDFHx1 each: 36 flops on ``clk_core`` and 2 on
``clk_fabric`` (group ``spare_12``, beside the ingress). The chains hold
913 to 914 flops in the core domain and 182 to 183 in the fabric domain.

::

   PASS reach: 1236468 sites, farthest 22.84 um from a group (site at 2.187 2.295 um, nearest spare_03), at most 25.0
   PASS spares/clk_core: 36 spare flops, latest 317.6 ps against 331.9 ps of the latest register, 44.7 ps after the earliest macro or sink
   PASS spares/clk_fabric: 2 spare flops, latest 130.9 ps against 145.6 ps of the latest register, 0.6 ps after the earliest macro or sink
   PASS spares/leaves: every spare flop shares its leaf net with registers

A case that removes groups 20 to 29 from a copy of the DEF fails the spare
check at 41.36 um, and one that gives an inverter output a load fails it
on the outputs; a case that asks the spare flops to stay 1,000 ps ahead of
the latest register fails the clock check.

Port table
----------

Worst slack of each port group in ps (``make views_readback``), in the
block with the working constraints and through each timing model. Setup
at SS with the slow model, hold at FF with the fast model; the scan rows
are shift mode.

=====================  ======  ======  ======  ======  ======  ======  ======  ======
ports                  setup block     setup model     hold block      hold model
---------------------  --------------  --------------  --------------  --------------
\                      1.2     1.3     1.2     1.3     1.2     1.3     1.2     1.3
=====================  ======  ======  ======  ======  ======  ======  ======  ======
``rec_data``           311.7   278.0   311.9   278.2   14.5    11.6    14.2    11.4
``rec_valid``          27.5    24.7    27.7    24.9    19.5    37.5    19.2    37.2
``rec_ready``          401.2   410.9   385.0   393.9   27.4    29.4    19.1    20.6
``desc_ready``         147.1   180.0   147.2   180.2   25.3    23.5    25.4    23.4
``desc_valid``         441.7   410.2   381.7   388.1   42.2    26.4    13.3    12.5
``desc_data``          345.9   329.1   301.2   307.4   50.9    30.5    22.1    16.9
``scan_in[11:0]``      6582.9  6643.2  6580.6  6639.8  23.2    10.5    23.0    10.4
``scan_out[11:0]``     6551.5  6467.5  6531.1  6443.7  30.4    29.7    18.7    16.0
``scan_in[15:12]``     6757.8  6760.9  6757.4  6760.0  12.9    12.9    13.1    13.5
``scan_out[15:12]``    6635.2  6631.1  6617.9  6621.3  56.4    46.2    47.4    36.6
=====================  ======  ======  ======  ======  ======  ======  ======  ======

The hand-off constraints gave the same slack as the working ones at all
346 functional and 222 shift port checks, at SS and at FF, to 0.00 ps.

Power by group
--------------

From the sign-off power run (TT, the bench's workload, activity without
cell delays), in mW:

==========================  ===========  ===========
group                       release 1.2  release 1.3
==========================  ===========  ===========
clock network               2.55         2.89
sequential                  2.12         2.18
combinational               1.17         1.17
standard cells in all       5.83         6.24
leakage, all                1.13         1.15
macros                      42.36        42.36
total                       48.19        48.60
==========================  ===========  ===========

``make power_groups`` splits the instance table of the same run. The
registers and clock gates of entries 16 to 31 of both lists take 21.5 uW
(19.6 uW of it clocking), and the spare cells 37.6 uW, all of it the clock
pins of the 38 spare flops; the spare gates, tied, take leakage alone. The
rest of the 0.41 mW rise lies in logic and clock buffers that the lists'
wider selects and compares and the larger tree brought, which the
instance names do not tie to an entry.

Causes and changes
------------------

- Clock tree. The first layout on the new outline (commit 888591f) had its
  slowest ``clk_core`` sink at 402.0 ps, 79.1 ps of skew and 62.6 ps of
  slew at a branch input. The paths showed four causes, each fixed in
  ``flow/cts.tcl`` (commit 7fe2390): bank 2's write queues lay on both
  sides of the column pair, and each gate copy drove a tree across it (104
  to 132 ps from gate to register), so registers are now split by side of
  each macro column before the copies by place; the band above the columns
  held some 300 gates and registers under one tap, 186 ps below it, and
  now has a tap on each side of the pair; the hub net ran 80 um past seven
  branch inputs, and the root repeater now stands where the path to the
  hub meets the taps' mean height, within the trunk's 110 um cap; and the
  tree builder's own root buffer stood in series with each tap, and is now
  merged into it.
- Port buffers. The router appends a number to the name that
  ``insert_buffer`` is given, so ``set_dont_touch`` found none of the
  input port buffers, and on a trial with spares global routing took
  two of them out, which failed sign-off's port rule. They are now
  found as their port net's one load (commit 050ff7a).
- Buffers. Release 1.2's classes scaled to 32 entries came to about 15.5%
  of the placed cells. The slew repair on global routes now works to 88 ps
  (142 fewer repair buffers and 76 fewer hold buffers than at 84 on the
  same placement, with sign-off's slew check passing), and the macros are
  clocked 38 ps ahead of the registers' mean instead of 34 (hold cells at
  macro inputs 689 to 639).
- Latest path of the 32-entry synthesis. The demote list's mark pointer
  reaches, through the 32-way entry select, the table request's bank
  choice and the bank arbitration, the table macros' address pins and the
  write queues' gate enables. In placed timing at SS with scan, gates, OCV,
  derates and uncertainty it read -136 ps at the macro address, while the
  worst path of the block, from a bank's C4 word to the relink FIFO's
  staging register, read -144 ps (release 1.2's placement: -153.5 ps). The
  repairs closed it: on the final layout of trial x1 the mark pointer's
  paths have +19.7 ps, within 0.1 ps of the flow's worst path. It is not
  short, so the RTL was not changed.

Trials
------

Each trial ran the flow from the tree stage (from placement for y4 to y6)
to GDS in a build folder of its own, at 6 threads. Buffers are repair +
fanout trees + timing repair + hold over the placed cells; clock is the own
clock tree check's slowest sink, in ps.

======  =============================================  ==============  ======  ===========================
trial   change                                         buffers         clock   result
======  =============================================  ==============  ======  ===========================
t0      first layout on the new outline                not counted     402.0   skew 79.1 ps, slew miss
x1      gates split by side, band on two taps          not counted     353.3   62.6 ps slew at a branch
x2      gate copies above 48 registers only            not counted     n/a     one copy fewer; dropped
x3-x5   tap tree clustering settings                   not counted     n/a     tree unchanged; dropped
x6      root repeater at the taps' height              17.2%           348.9   slew met
x8      x6 with BUFx16f and BUFx24 behind gates        not counted     352.8   later; dropped
x9      x6 with the tree builder's root buffer merged  15.5%           330.6   kept (7fe2390)
y2      x9 with slew repair to 88 ps on global routes  15.1%           330.6   kept; sign-off timing met
y3      y2 with macro buffers at 3/4 of their way      not counted     331.5   no better; dropped
m1      y2 with spares and the port buffer fix         15.2%           331.4   base of y4 to y8
y4      early slew limit 92 ps                         15.7%           n/a     811 timing repair; dropped
y5      planned trees from 64 loads                    15.2%           n/a     more hold cells; dropped
y6      planned trees from 96 loads                    17.6%           n/a     1,671 timing repair; dropped
y7      macro lead 40 ps                               17.8%           332.0   full setup repair; dropped
y8      macro lead 38 ps                               14.9%           331.9   release layout
======  =============================================  ==============  ======  ===========================

On y7 the setup repair on global routes was taken back for its cost in
hold (RSZ-9930), and the full repair that follows then inserted 1,832
buffers on paths that met; the macro input hold cells were 587 there. A
floor on that fallback was tried and gave the same layout, since the
worst end read -53 ps after the taken-back repair, and was not kept.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout of commit
858685c (the uncommitted changes were documents and the power group
report only) rebuilt nothing,
since the layout and views were current, and ended:

::

   PASS  mutants      2 of 2 items passed, 1357 s
   PASS  gatesim      24 of 24 items passed, 1435 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 51 s
   SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record
   11 passed, 0 failed

Sign-off read setup +24.7 ps at SS and hold +2.7 ps at FF, 45.5 ps of
register skew, 29.6 ps of clock slew and 73.1 ps of data slew, a static
drop of 0.76% on VDD and 0.84% on VSS, 0 router markers and no DRC error
beyond the stock classes, LVS passing, 93.3% / 100% of mutants caught,
99.8% / 99.3% line and branch coverage and 998.8 updates per 1,000 cycles.
The SLVT share is 3.9% of 48,157 cells.

Base layers
-----------

``make base_digests`` on the record run's layout:

::

   def sha256 9f2cdd9336f3a28632b981a606e6956f2d310ee15761a824a3be086d08f79028 build/flow/final.def
   gds base layers sha256 d7fa96d46fe5a5af1a90163976112ffe205dfa0b0c7317893d3603a8f166c5de build/flow/final.gds
   base layers 1/0 1/251 10/0 100/0 11/0 12/0 13/0 16/0 17/0 18/0 19/0 19/251 2/0 235/0 3/251 7/0 88/0 97/0 98/0

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
73b56e2, with the locked limits beside the clone and an empty home folder,
rebuilt the block from synthesis through the ECO stage to the GDS, wrote
the views (the released models and abstract equal to the rebuilt ones),
ran the sign-off command with its release bar and then the own checks,
and ended with exit 0. Its DEF is equal byte for byte to the record run's
(sha256 9f2cdd9336f3...), and ``scripts/base_digest.py`` on its GDS gave
the same base-layer digest (d7fa96d46fe5...). The two GDS files are not
equal byte for byte (they first differ at byte 18, in the header's date),
and were compared by that digest alone. Each own check passed and
each rejected case failed as it must. Its last lines:

::

   PASS  mutants      2 of 2 items passed, 1106 s
   PASS  gatesim      24 of 24 items passed, 1247 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 46 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels
   11 passed, 0 failed
   sign-off command: SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels (exit 0)


Not run
-------

The write-data drivers of the macros were not placed by their pins: their
last gates are NAND2x1 and AO221x1 cells of the write-data multiplexers,
30 to 120 um from the pins before repair, whose several inputs would
lengthen in turn, and the buffer share was met by the changes above. The
count of macro accesses per record and per sweep word was not made, so
the macros' power is that of release 1.2. No metal-only change was tried
on this database. The walk of 64 steps fits the 512-cycle window in the
bench (386 to 418 cycles) but was not measured under heavy bank traffic.
A draw of mutants other than the sign-off command's own (seed 3) caught
83.3% of all, under the 85% bar, with no survivor in the list files. Nothing
was run on silicon.
