Release 1.2: port hold through the timing model, layout buffers and hand-off constraints
========================================================================================

Release 1.2 keeps the RTL, the outline, the pins, the supply pins and the
testbench of release 1.1 (commit d0b4a25), with ``CANDIDATES`` at 16, and
changes the layout flow and the hand-off views. Release 1.1 missed two of
its targets: the hold slack through the fast timing model at the ports
(5.9 ps at ``desc_data`` against 10 ps) and the buffers added by layout
(6,833 against 6,500). Both are met on the 1.2 layout, and the hand-off
constraints now give the working constraints' slack at every port and
corner.

The machine of release 1.1 was replaced, so the work on release 1.2 began
by rebuilding release 1.1's flow from a clean build folder at 6 threads. It
gave the 1.1 layout again, with the same cell classes (5,044 + 21 + 577 +
1,191), and that build was the base of every trial below.

Targets
-------

The 1.1 figures come from its record run; the 1.2 figures from the record
run below, ``make cell_classes``, the own clock tree check and ``make
views_readback`` on the same layout.

===============================================  ============  ===============  ===============
figure                                           target        release 1.1      release 1.2
===============================================  ============  ===============  ===============
hold at every port, FF, fast model, both modes   >= 10 ps      5.9 ps           13.1 ps
setup at every port, SS, slow model              >= 20 ps      30.4 ps          27.7 ps
buffers added by layout                          <= 6,500      6,833            6,219
  slew, load and fanout repair                                 5,044            5,031
  planned fanout trees                                         21               21
  timing repair                                                577              0
  hold buffers and delay cells                                 1,191            1,167
standard-cell power at the workload, TT          <= 5.9 mW     5.89 mW          5.83 mW
slowest clk_core sink, SS, late derate           <= 340 ps     338.7 ps         337.0 ps
earliest macro to latest register                <= 70 ps      61.3 ps          57.1 ps
hand-off against working constraints, ports      within 1 ps   not measured     0.00 ps
===============================================  ============  ===============  ===============

Port table
----------

Worst slack of each port group in ps, timed by the router on the routed
database with the sign-off extraction (``make views_readback``), in the
block with the working constraints and through each timing model in place
of the block. Setup is at SS with the slow model, hold at FF with the fast
model. Release 1.1 read back the functional mode only.

=====================  ======  ======  ======  ======  ======  ======  ======  ======
ports                  setup block     setup model     hold block      hold model
---------------------  --------------  --------------  --------------  --------------
\                      1.1     1.2     1.1     1.2     1.1     1.2     1.1     1.2
=====================  ======  ======  ======  ======  ======  ======  ======  ======
``rec_data``           313.7   311.7   313.9   311.9   10.2    14.5    9.9     14.2
``rec_valid``          30.3    27.5    30.4    27.7    19.9    19.5    19.6    19.2
``rec_ready``          401.3   401.2   385.1   385.0   27.4    27.4    19.1    19.1
``desc_ready``         163.7   147.1   163.8   147.2   20.3    25.3    20.4    25.4
``desc_valid``         435.1   441.7   383.7   381.7   40.7    42.2    11.8    13.3
``desc_data``          391.2   345.9   340.3   301.2   34.6    50.9    5.9     22.1
``scan_in[11:0]``      n/a     6582.9  n/a     6580.6  n/a     23.2    n/a     23.0
``scan_out[11:0]``     n/a     6551.5  n/a     6531.1  n/a     30.4    n/a     18.7
``scan_in[15:12]``     n/a     6757.8  n/a     6757.4  n/a     12.9    n/a     13.1
``scan_out[15:12]``    n/a     6635.2  n/a     6617.9  n/a     56.4    n/a     47.4
=====================  ======  ======  ======  ======  ======  ======  ======  ======

The scan rows are shift mode (10 ns shift clock). The hand-off constraints
gave the same slack as the working ones at all 346 functional and 222 shift
port checks, at SS and at FF, to 0.00 ps.

Causes and changes
------------------

- Port hold. The block's port budgets count from one register's clock
  arrival, and an output path shares part of its clock path with that
  register, so the block's own hold check takes common-path credit that
  the timing model, whose clock-to-output arcs start at the clock port,
  cannot give: ``desc_data`` read 34.6 ps in the block and 5.9 ps through
  the model. Around each hold repair the flow now times the outputs as the
  model does, against the clock edge with the reference register's late
  arrival at FF as a number (``flow/port_hold.tcl``), and the port margin
  rose from 11 to 12 ps because ``rec_data`` kept 10.2 ps at sign-off with
  11. Cost: the hold cells between flops and output ports stayed at 71,
  those from input ports fell from 138 to 117, and the outputs' setup
  through the model fell where hold rose (``desc_data`` 340.3 to 301.2 ps).
  The hold cells take 0.02 mW in all.
- Timing repair (577 buffers in 1.1). After the slew repair on global
  routes the worst end read -209 ps (a clock gate enable of bank 2, 100 um
  from the selector logic that drives it, through a chain of seven repair
  buffers), and the setup repair's sizing step alone brought every end to
  +11 ps, yet its buffering steps went on to add 453 buffers on paths that
  met. Setup repair there now runs with sizing, pin swaps and threshold
  swaps only (``-sequence size,swap,vt_swap``) and falls back to the full
  repair only if an end still misses. The router's ``-skip_buffering`` did
  not stop the buffering (``tools/README.rst``).
- Slew repair on global routes. At 80 ps it buffered 513 nets, 33 over the
  limit and the rest within the margin that it keeps for what routing may
  add. It now works to 84 ps (``global_route_slew_limit``) and buffered
  259 nets, and the routed repair, which keeps 10% under 80 ps on the
  extracted wires, added 17 buffers after it. Sign-off's worst data slew
  rose from 72.3 to 76.1 ps, within the 80 ps limit.
- Power. With the repairs above, standard-cell power was 5.903 mW (trial
  c), over the kept 5.9 mW, mostly from the leakage of the SLVT cells that
  sizing chose in place of buffers. The sign-off power table showed the
  eight BUFx12f at the macro clock pins at 15.8 uW each and the 34 BUFx6f
  of the macros' delay chains at 0.10 mW. The macro buffer is now a BUFx8
  and the delay chains take BUFx4, 19 of them: 5.83 mW.
- A second placement. The flow at a placement density of 0.52 in place of
  0.50 (trial p3) gave 7,418 buffers: where setup met before the slew
  repair on global routes and its buffers made it miss, the repair also
  repaired setup on its own, with 767 buffers and 399 inverters in pairs
  (RSZ-9950 in its log). The flow now takes those cells out again and
  leaves setup to the sizing-first repair (trial p5: 6,297, setup +73.7 ps
  at global routing). On the release placement the slew repair adds none of
  them, and the layout is the same byte for byte.
- Scan enable tree. On trial p2 the routed repair, which runs while the
  hold delay cells are free, buffered one branch of the scan enable tree
  with two HB1xp67 cells; the tree's walk stopped at them, and 191 of its
  buffers were counted as timing repair. The walk now passes delay cells.
- Hand-off constraints. The port budgets of ``hmu_func.sdc`` and
  ``hmu_shift.sdc`` were numbers, the minimum ones at the FF arrival, so a
  hold check at SS read false misses. Each mode now has a file per corner
  whose budgets name the reference register with ``-reference_pin``; the
  working constraints pick the register at each corner anew
  (``u_regs.g_counter[0].count[2]`` at SS and ``u_link.head[57]`` at FF
  for ``clk_core``), hence the two files. ``make views_readback`` times
  the block under each file and fails beyond 1 ps, and a spoiled copy of
  the FF file (record inputs' minimum budget at 5 ps) made it fail:
  ``FAIL func/fast/hand-off: 89 of 346 port checks more than 1 ps apart``.

The 607 single-load nets to macro write-data pins, the largest repair class
that release 1.1 named, were not placed by their pins in this release: the
drivers of those pins are the last gates of the write-data multiplexers,
whose several inputs would lengthen instead, and this was not tried.

Cell classes
------------

``make cell_classes`` on the release layout:

::

   clock gates                                  305      85.2 um2
   clock tree                                  1334     315.5 um2
   fanout trees                                  21       5.0 um2
   flops                                      10045    3948.7 um2
   hold buffers                                1167      96.9 um2
   port buffers                                 101      10.8 um2
   repair of slew, load and fanout             5031     750.0 um2
   scan enable tree                             518     130.0 um2
   synthesized logic                          23285    2814.2 um2
   placed cells                               41807

   hold buffers by start and end group (release 1.1 in brackets)
        709  logic -> macro input      (674)
        193  flop -> scan input        (180)
         88  input port -> FIFO        (90)
         71  flop -> output port       (71)
         33  logic -> flop data        (34)
         29  input port -> scan input  (48)
         28  logic -> logic            (57)
         14  flop -> logic             (34)
          2  input port -> logic       (2)

There is no timing repair class on the release layout.

Power by group
--------------

From the sign-off power run (TT, the bench's workload, activity without
cell delays), in mW:

==========================  ===========  ===========
group                       release 1.1  release 1.2
==========================  ===========  ===========
clock network               2.61         2.55
sequential                  2.11         2.12
combinational               1.18         1.17
standard cells in all       5.89         5.83
leakage, all                1.12         1.13
macros                      42.36        42.36
total                       48.25        48.19
==========================  ===========  ===========

Trials
------

Each trial ran the flow from the placement (from global placement for the
p trials) to GDS in a build folder of its own, at 6 threads, on a working
copy of the flow; what held is in the commits named in the README. Buffers
are repair + fanout trees + timing repair + hold; power is the sign-off
power run's standard-cell figure; clock is the own clock tree check's
slowest sink and earliest macro to latest register, in ps; hold is the
least hold slack through the fast model at FF.

=====  ============================================  ========================  ======  ============  =====  ===========================================
trial  change against the trial before               buffers                   std mW  clock         hold   result
=====  ============================================  ========================  ======  ============  =====  ===========================================
base   release 1.1's flow, rebuilt                   5,044+21+577+1,191        5.89    338.7 / 61.3  5.9    the 1.1 layout again
a      outputs timed as the model in hold repair;    5,038+21+527+1,198        n/a     n/a           9.9    desc_data 19.1 through the model;
       setup repair -skip_buffering                                                                          rec_data 9.9; buffering went on
b      a, port margin 12, setup repair sizing first  5,257+21+0+1,234          n/a     n/a           12.7   timing repair 0; 6,512 in all
p      b at placement density 0.52                   5,169+21+36+1,200         n/a     n/a           14.0   6,426
c      b, slew repair on global routes to 84 ps      4,926+21+0+1,219          5.903   339.6 / 62.2  12.7   6,166; power 0.003 mW over
d      c, macro lead 37 ps                           4,953+21+36+1,137         n/a     340.8 / 71.5  n/a    slowest sink and spread over: dropped
f      c, threshold recovery to 16 ps of slack       as c                      5.902   as c          n/a    33 more cells moved: dropped
p2     c at placement density 0.52                   5,130+21+37+1,198         n/a     336.2 / 64.2  14.2   6,386 (191 tree buffers counted
                                                                                                            as timing repair until the walk fix)
h1     c, macro delay chains of BUFx4                5,001+21+0+1,243          5.872   337.6 / 67.0  n/a    power met
h2     h1, macro clock buffer BUFx8                  5,031+21+0+1,167          5.832   337.0 / 57.1  13.1   the release layout
p3     h2 at placement density 0.52                  4,986+21+1,208+1,203      n/a     334.6 / 56.8  13.8   7,418: the slew repair's own setup
                                                                                                            repair (1,166 cells)
p4     p3, those buffers taken out                   4,994+21+441+1,202        n/a     334.9 / 56.8  n/a    399 inverters could not be removed
                                                                                                            as buffers
p5     p4, inverter pairs taken out too              4,997+21+42+1,237         n/a     336.2 / 54.7  13.6   6,297
=====  ============================================  ========================  ======  ============  =====  ===========================================

Four short runs on the base layout's tree database compared the setup
repair's settings on global routes: sizing and pin swaps alone reached
-97.0 ps, the same with threshold swaps +16.8 ps with no buffer, adding
``unbuffer`` brought the buffering step back (436 buffers), and a setup
margin of -1 still buffered 419. The slew repair's limit was compared at
84 and 88 ps on trial b's tree database: 437 and 427 buffers against 797
at 80 ps.

On trial p5, whose inverter pairs the flow took out, the sign-off
command's equivalence check (``signoff run --only equiv``) proved its final
netlist equal to the synthesized one: 66 of 66 outputs, the next states,
clocks and resets of all 10,045 registers and 856 of 856 macro inputs,
with ``scan_en`` at 0. The project's own ``make equiv`` on that final
netlist ended inconclusive after 660 s (exit 2, 685 registers without a
partner). That recipe pairs the registers of the synthesized and placed
netlists with the RTL's and was not made for a final netlist with its
clock gate copies; its result is no proof either way.

Hold of the flow against sign-off
---------------------------------

``scripts/hold_endpoints.tcl`` on the release layout and
``scripts/hold_compare.py`` against the record run's sign-off timing, over
the ends with under 50 ps of hold at sign-off (flow minus sign-off, ps;
above 0 the flow is optimistic):

===========  ===========  ======  ======  ======  ======  ======
mode         class        ends    median  p95     p99     max
===========  ===========  ======  ======  ======  ======  ======
func         flop data    6,711   0.78    1.97    2.63    3.91
func         macro input  778     -2.44   2.20    2.65    3.60
func         scan input   10,008  0.29    0.76    1.22    2.96
func         other        1       2.19    2.19    2.19    2.19
func         port         1       -15.99  -15.99  -15.99  -15.99
shift        flop data    6,002   0.65    2.02    2.64    3.91
shift        macro input  771     -2.49   2.17    2.65    3.60
shift        scan input   10,024  0.29    0.76    1.24    2.96
shift        other        1       2.19    2.19    2.19    2.19
===========  ===========  ======  ======  ======  ======  ======

The flow's 5 ps hold margin covers every end of this layout (1.1, on trial
x3: 11.9 ps at one flop data end). In shift mode 8 macro enables are timed
by the flow and not by sign-off.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` in the working checkout of commit
fe9d12e wrote ``runs/signoff.csv``. The own checks that follow the sign-off
command found the global-route script of commit b2496b6 newer than the
layout and rebuilt it from the tree stage; the rebuilt DEF is equal byte
for byte to the one that the sign-off command judged. Its last lines:

::

   PASS  gatesim      24 of 24 items passed, 1586 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 50 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record
   9 passed, 0 failed
   sign-off command: SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record (exit 0)

Sign-off read setup +25.2 ps at SS and hold +4.2 ps at FF, 44.3 ps of
register skew, 29.3 ps of clock slew and 76.1 ps of data slew, and a static
drop of 0.94% on VDD and 0.91% on VSS.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of commit
ad95c0b, with the locked limits beside the clone and an empty home folder,
rebuilt the block from synthesis through the ECO stage to the GDS (its DEF
equal byte for byte to the record run's), wrote the views (the released
models and abstract equal to the rebuilt ones), ran the sign-off command
with its release bar and then the own checks, and ended with exit 0. Each
own check passed and each rejected case failed as it must. Its last lines:

::

   PASS  mutants      2 of 2 items passed, 1566 s
   PASS  gatesim      24 of 24 items passed, 1631 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  faults       3 of 3 items passed, 55 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels
   9 passed, 0 failed
   sign-off command: SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels (exit 0)

Not run
-------

The count of macro accesses per record and per sweep word was not
made. During each hold repair the router warns that an output's minimum
budget lies over its maximum (STA-3438); there the minimum budgets count
from the clock edge and the maximum ones from the reference register. The
warning was read and left, since the budgets are set back before any
figure above is taken, and the read-back through the models confirms the
ports' hold.
Nothing was run on silicon.
