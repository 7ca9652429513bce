Integration notes
=================

The HMU is one hardened block with eight SRAM macros inside. The controller
top places it as a macro, feeds it the core clock at the southwest corner
from the controller's spine, and joins its supply at the M9 pins.

Measured figures in this document come from the layout of release 2.1,
a new layout of the RTL of commit 9f7188a whose views were released at
commit 0b6c78c, except where a table or sentence names another release.
They are taken from two sources, and each table names its source and
corner. The first is the 2.1 layout, read-back of its views (``make
views_readback``), which times the block and its timing models at both
grades. The second is the sign-off run of configuration ``hmu_900`` or
``hmu`` on the 2.1 layout. Figures of release 2.0 and earlier stand under
the changes of each release, for comparison. A few figures were not
measured again on the 2.1 layout, and the text names the release that
they come from.

Speed grades
------------

The block is signed off in two configurations on one layout, which
differ in the period of ``clk_core`` alone:

=========  ============  ========================
grade      ``clk_core``  sign-off configuration
=========  ============  ========================
900 MHz    1.111 ns      ``hmu_900``
800 MHz    1.25 ns       ``hmu``
=========  ============  ========================

Everything else is the same at both grades: ``clk_fabric`` at 1.0 ns, the
shift clock at 10 ns, the uncertainties, the derates, the drivers and
loads, and the port budgets of 400 ps on the record stream and 560 ps on
the descriptor stream. The layout is built against the 900 MHz
constraints.

The top takes one set of views for both grades: the GDS, both netlists,
the parasitics, the abstract and the two timing models. Only the hand-off
constraints of the functional mode come once for each grade:

.. list-table::
   :header-rows: 1

   * - grade
     - functional mode
     - shift mode
   * - 900 MHz
     - ``hmu_func_900_slow.sdc``, ``hmu_func_900_fast.sdc``
     - ``hmu_shift_slow.sdc``, ``hmu_shift_fast.sdc``
   * - 800 MHz
     - ``hmu_func_800_slow.sdc``, ``hmu_func_800_fast.sdc``
     - ``hmu_shift_slow.sdc``, ``hmu_shift_fast.sdc``

The two functional files of one corner differ in the period of
``clk_core`` and in their comments, as on the 2.1 layout. They name the
same reference registers, since the block has one clock tree. The timing
models are written from the 900 MHz functional constraints, and their arcs
do not depend on the core period. Models written at 1.25 ns from the 2.1
layout equal those written at 1.111 ns line for line, at both corners.
The top therefore times the 800 MHz grade with the same models and the
800 MHz constraints. On the 2.1 layout the setup slack through the slow
model at ``desc_ready``, ``desc_valid`` and ``desc_data`` is 139.0 ps
larger at 800 MHz than at 900 MHz, which is the difference of the
periods, and every other port slack through the models is the same at
both grades (the 2.1 layout, read-back of its views, ``make
views_readback``).

The port budgets count from the clock's arrival at a register near the
mean arrival of the block's registers. Of the core period the top takes
560 ps for the descriptor outputs and 38 ps of setup uncertainty, which
leaves the block 513 ps from that arrival to the ``desc_valid`` and
``desc_data`` pins at 900 MHz, and 652 ps at 800 MHz. On the 2.1 layout
the slow model takes 341.1 ps of it, at ``desc_data[9]``, which leaves
171.9 ps at 900 MHz and 310.9 ps at 800 MHz (the 2.1 layout, read-back of
its views, ``make views_readback``). Release 2.0 took 340.7 ps, and
release 1.3 344.6 ps on the same paths (652 ps less its 307.4 ps of
slack).

The controller's own side of the descriptor stream has the 560 ps from the
same arrival, so its 900 MHz budget rests on the insertion of
``clk_core`` from the block's clock pin to its registers. The insertion is
the same at both grades:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` insertion
     - SS
     - FF
     - source
   * - mean arrival at the registers, with the derates and a
       BUFx4_ASAP7_75t_R at the pin
     - 267.3 ps
     - 170.8 ps
     - the 2.1 layout, read-back of its views (``make views_readback``)
   * - arrival at the reference register, early to late
     - 231.4 to 303.3 ps
     - 149.3 to 192.2 ps
     - the 2.1 layout, read-back of its views (``make views_readback``)
   * - clock tree path of the timing model, min to max
     - 231.3 to 292.0 ps
     - 149.4 to 193.4 ps
     - the 2.1 layout, read-back of its views (``make views_readback``)
   * - mean arrival at the registers
     - 267.4 ps
     - 170.8 ps
     - sign-off runs of configurations ``hmu_900`` and ``hmu`` on the
       2.1 layout
   * - mean arrival at the registers
     - 267.3 ps
     - 170.7 ps
     - sign-off runs of release 2.0, for comparison

The controller's registers that exchange descriptors with the block are
balanced against the mean arrival at both grades. The 139 ps that the
shorter period takes come off the block's share alone, from 652 to 513 ps,
and the controller keeps its 560 ps. Port slacks at both grades are under
Port timing.

Changes from release 2.0 to release 2.1
---------------------------------------

Release 2.1 is a new layout of the RTL of release 2.0 (commit 9f7188a),
signed off in the same two configurations, ``hmu_900`` and ``hmu``
(section Speed grades). Its clock tree drives each of the eight macros
through a BUFx12 in place of a BUFx8. For the controller top:

* The abstract of release 2.1 equals that of release 2.0 line for line.
  The outline, the 235 pins, the keep-out and the M9 straps are
  unchanged.
* The function, the registers, the ports, the port budgets, the names of
  the hand-off files, the resets and the scan chains' lengths are those of
  release 2.0.
* The layout is new. The cells, the clock tree, the routing and the hold
  buffers differ from release 2.0. In the flow's final report of the 2.0
  layout the BUFx8 at each macro read 50.4 to 53.9 ps of slew at its
  output at SS, over the 50 ps limit. On the 2.1 layout the BUFx12
  outputs read 38.2 to 40.7 ps and the macro clock pins 30.3 to 34.8 ps,
  and the report lists no slew violator. The worst slew over every clock
  pin, the drivers' outputs included, is 46.8 ps in the project's clock
  tree check.
* Both timing models are re-released, and the top has to read the 2.1
  models, since its tree and hold checks rest on their clock paths and
  arcs. The models of release 2.0 do not describe the 2.1 layout. The
  GDS, the netlists, the parasitics and the hand-off constraints are
  written from the 2.1 layout too, and the top takes the views as one set.
* The macros are clocked some 5 ps earlier. The registers' mean arrival
  moved by 0.1 ps, so the top's balance against it stands. The means
  come from the sign-off runs of configurations ``hmu_900`` and ``hmu``
  on the 2.1 layout, and the macro and sink figures from the project's
  clock tree check on that layout, at SS with the late derate:

  ====================  ===========  ===========
  figure                release 2.0  release 2.1
  ====================  ===========  ===========
  clk_core mean, SS     267.3 ps     267.4 ps
  clk_core mean, FF     170.7 ps     170.8 ps
  clk_fabric, SS        119.1 ps     119.0 ps
  clk_fabric, FF        71.6 ps      71.6 ps
  earliest macro        270.6 ps     265.6 ps
  slowest sink          323.7 ps     323.8 ps
  macro to register     53.1 ps      58.2 ps
  ====================  ===========  ===========

* The least hold slack through the fast model at any port is 11.8 ps in
  functional mode, at ``rec_data`` and ``desc_data`` alike and at both
  grades, and 12.9 ps at ``scan_in[15:12]`` in shift mode (release 2.0:
  11.0 ps at ``rec_data`` and 12.4 ps). The least setup slack through the
  slow model is 157.0 ps at ``desc_ready`` at 900 MHz and 171.0 ps at
  ``rec_valid`` at 800 MHz (release 2.0: 157.1 and 170.3 ps). Of the
  513 ps that the descriptor outputs have at 900 MHz the slow model takes
  341.1 ps and leaves 171.9 ps (release 2.0: 340.7 and 172.3 ps). All 21
  items of the port table pass, and the hand-off constraints give the
  working constraints' slack to 0.00 ps.
  These figures come from the 2.1 layout, read-back of its views (``make
  views_readback``).
* At ``scan_en`` the slow model asks for 749.37 ps of setup and the fast
  model for 49.05 ps of hold against ``clk_core``, at 20 ps transitions
  (release 2.0: 763.1 and 57.2 ps). Both stay within the 10 ns shift
  clock (section Scan).
* Both configurations pass sign-off on the 2.1 layout, ``hmu_900`` and
  ``hmu`` each with 30 checks passed and four not applicable. The worst
  setup slack at SS is 25.2 ps at 900 MHz and 164.2 ps at 800 MHz, and the
  worst hold slack at FF is 4.5 ps at both grades (release 2.0: 23.6,
  162.6 and 4.2 ps). The standard cells take 7.08 mW at 900 MHz and
  6.30 mW at 800 MHz in the workload run (release 2.0: 7.07 and 6.29 mW).
  The block's static IR drop at 900 MHz is again 0.80% on VDD and 0.88% on
  VSS, so the top's grid keeps 1.20% and 1.12% (section Power).

Changes from release 1.4 to release 2.0
---------------------------------------

Release 2.0 adds the 900 MHz grade. One new layout is signed off in the
configurations ``hmu_900`` and ``hmu`` (section Speed grades). For the
controller top:

* The outline, the 233 signal pins and the VDD and VSS pins, 235 pins in
  all, are those of release 1.4.
  The abstract of release 2.0 equals that of release 1.4 line for line, so
  the block stays 192.132 x 154.44 um and the pin table, the keep-out and
  the M9 straps are unchanged.
* The layout is new. STATUS.DROP is now part of the RTL, and the RTL was
  changed for the 900 MHz grade without a change of any cycle that the
  ports show. The cells, the clock tree, the routing and the spare cells
  differ from release 1.4, and DROP no longer stands on a spare flop.
* Both timing models are re-released, and the top has to read the 2.0
  models, since its tree and hold checks rest on their clock paths and
  arcs. The models of release 1.4 do not describe the 2.0 layout.
* The hand-off constraints of the functional mode now come once for each
  grade, ``hmu_func_900_slow.sdc`` and ``hmu_func_900_fast.sdc`` or
  ``hmu_func_800_slow.sdc`` and ``hmu_func_800_fast.sdc``, in place of
  ``hmu_func_slow.sdc`` and ``hmu_func_fast.sdc``. The top reads the pair
  of its grade. The files of the shift mode keep their names. Their
  reference registers are picked anew, and each file's comments give their
  arrivals.
* The clock arrivals changed with the new tree, and they are the same at
  both grades. The 2.0 figures come from the sign-off runs of
  configurations ``hmu_900`` and ``hmu`` on the 2.0 layout, and the
  slowest sink and the spread from the project's clock tree check on that
  layout:

  ==================  ===========  ===========
  figure              release 1.4  release 2.0
  ==================  ===========  ===========
  clk_core mean, SS   272.5 ps     267.3 ps
  clk_core mean, FF   174.0 ps     170.7 ps
  clk_fabric, SS      122.1 ps     119.1 ps
  clk_fabric, FF      73.2 ps      71.6 ps
  slowest sink, SS    331.9 ps     323.7 ps
  macro to register   58.9 ps      53.1 ps
  ==================  ===========  ===========

* On the 2.0 layout the least hold slack through the fast model at any
  port is 11.0 ps at ``rec_data`` in functional mode, at both grades, and
  12.4 ps at ``scan_in[15:12]`` in shift mode (release 1.4: 11.4 ps at
  ``rec_data`` and 10.4 ps at ``scan_in[11:0]``). The least setup slack
  through the slow model is 157.1 ps at ``desc_ready`` at 900 MHz and
  170.3 ps at ``rec_valid`` at 800 MHz (release 1.4, at 800 MHz: 24.9 ps at
  ``rec_valid``). These figures come from the 2.0 layout, read-back of its
  views (``make views_readback``), and the tables under Port timing give
  every port group at both grades.
* The hold targets at the ports are those of release 1.4, now checked at
  both grades. The read-back fails where a port keeps less than 10 ps of
  hold through the fast model at FF, in either mode at either grade, or
  less than 20 ps of setup through the slow model at SS, in the functional
  mode at 900 MHz or in shift mode. All 21 items of its port table pass on
  the 2.0 layout, so the top needs no hold margin of its own at the ports.
* The descriptor output budget of the top stays 560 ps at both grades.
  At 900 MHz the block has 513 ps from the reference register to the
  ``desc_valid`` and ``desc_data`` pins, of which the slow model takes
  340.7 ps and leaves 172.3 ps (311.3 ps at 800 MHz). The controller's
  registers that exchange descriptors are balanced against the block's
  mean arrival of ``clk_core``, 267.3 ps at SS and 170.7 ps at FF.
* Each core scan chain holds 937 flops (release 1.4: 913 or 914) and each
  fabric chain 182 or 183, so a full load takes 937 shift cycles
  (section Scan).
* The block draws more power at 900 MHz. The sign-off runs on the 2.0
  layout read 51.58 mW at 900 MHz and 48.65 mW at 800 MHz in the workload
  run, of which the standard cells take 7.07 and 6.29 mW (release 1.4,
  at 800 MHz: 6.24 mW). The block's static IR drop at 900 MHz is 0.80% on
  VDD and 0.88% on VSS (release 1.4: 0.76% and 0.84%), which leaves the
  top's grid 1.20% and 1.12% (section Power).
* Both configurations pass sign-off on the 2.0 layout, ``hmu_900`` and
  ``hmu`` each with 30 checks passed and four not applicable. The worst
  setup slack at SS is 23.6 ps at 900 MHz and 162.6 ps at 800 MHz, and the
  worst hold slack at FF is 4.2 ps at both grades.

Changes from release 1.3 to release 1.4
---------------------------------------

Release 1.4 adds STATUS bit 3, DROP, which is 1 once a relink request has
been dropped since DROPPED was last cleared (the interface of release 1.4,
section Registers). It is drawn on spare cells of the release 1.3 layout,
in metal only. For the controller top:

* The outline, the pins, the supply pins, every cell and its place, M1 and
  V0 are those of release 1.3. The change draws on M2 to M5 and V1 to V4,
  beside the register unit, away from the pins.
* The abstract of release 1.4 equals that of release 1.3 line for line.
  The two timing models are re-released. Three arcs move by at most
  0.03 ps: the output arcs of ``desc_valid`` and ``desc_data[39]`` and
  the hold check of ``desc_ready``, each at both corners, from the
  coupling of the new wires near the descriptor registers. The clock
  tree paths and every other arc are unchanged.
* The port slacks of the block and through both models, the clock
  arrivals and the hand-off constraints are those of release 1.3 to
  0.1 ps (the views of the change at commit 945c71d, item ``hand-off`` at
  0.00 ps). Release 2.0 is a new layout, whose figures replace these.
* One spare flop on ``clk_core`` (``spare_33_flop_1``) now holds DROP. It
  was on its scan chain before and keeps its place there, so the chains'
  lengths and orders are unchanged.

Changes from release 1.2 to release 1.3
---------------------------------------

Release 1.3 changes the function, the outline and the layout. For the
controller top:

* The candidate lists hold 32 entries, so each epoch sends at most 32
  promotions and 32 demotions (release 1.2: 16). The ports, formats and
  registers are unchanged.
* The block is 192.132 x 154.44 um (release 1.2: 189.594 x 152.28 um),
  with its origin at the lower left corner as before. The top's keep-out
  and placement site grow by 2.538 um to the east and 2.16 um to the north.
* Every signal pin keeps its edge, its layer, its order and its distance
  from the lower left corner of release 1.2, so the pins on the west and
  south edges do not move, and the 66 pins on the north edge
  (``desc_valid``, ``desc_ready``, ``desc_data``) move up by 2.16 um with
  the edge. The abstract's read-back lists each pin's move against release
  1.2 (``make views_readback``, item ``lef/pin_moves``).
* The supply pins keep their offsets and their 16.2 um pitch on M9. One
  VDD strap is added, at x = 186.81 to 188.41 um, since the core now
  reaches past it; every strap of release 1.2 stands where it stood
  (items ``lef/straps``). Inside the block the M5 to M8 straps keep their
  offsets and pitches and reach the new core edges, which adds straps at the
  east and north ends, among them one M8 VSS
  strap at y = 151.21 to 152.81 um and one M7 strap of each net near the
  east edge; the top does not see these.
* The abstract, both timing models and the hand-off constraints are
  re-released, and the top has to read the 1.3 models, since its tree and
  hold checks rest on their clock paths and arcs. The port and clock
  figures below are those of release 1.3.
* Clock arrivals changed with the tree built anew for the new outline and
  the larger lists:

  ==================  ===========  ===========
  figure              release 1.2  release 1.3
  ==================  ===========  ===========
  clk_core mean, SS   278.0 ps     272.5 ps
  clk_core mean, FF   176.4 ps     174.0 ps
  clk_fabric, SS      146.3 ps     122.1 ps
  clk_fabric, FF      87.9 ps      73.2 ps
  slowest sink, SS    337.0 ps     331.9 ps
  macro to register   57.1 ps      58.9 ps
  ==================  ===========  ===========

* The least hold slack through the fast model at any port is 10.4 ps at
  ``scan_in[11:0]`` in shift mode and 11.4 ps at ``rec_data`` in
  functional mode (release 1.2: 13.1 and 13.3 ps), and the least setup
  slack through the slow model 24.9 ps at ``rec_valid`` (27.7 ps).
* The block carries spare cells for metal-only changes (the
  specification's section on spare cells). Two spare flops stand on
  ``clk_fabric`` and 36 on ``clk_core``, all on the scan chains, so the
  chains are longer (table under Scan).
* The pin table of these notes in releases 1.1 and 1.2 still gave the pin
  places of release 1.0, although the abstract of release 1.1 had placed
  the pins anew (``rec_valid`` from y = 79.980 to 55.020 um, for example)
  and release 1.2 kept them. The table below is generated from the 1.3
  abstract.

Changes from release 1.1 to release 1.2
---------------------------------------

Release 1.2 changes the layout flow and the hand-off views; the function,
the RTL, the outline, the pins and the supply pins are those of release
1.1, and the abstract is unchanged. For the controller top:

* The hand-off constraints are now one file for each mode and corner
  (``hmu_func_slow.sdc``, ``hmu_func_fast.sdc``, ``hmu_shift_slow.sdc``,
  ``hmu_shift_fast.sdc`` in place of ``hmu_func.sdc`` and
  ``hmu_shift.sdc``). Their port budgets name the register that they
  count from, so a hold check at SS no longer reads the FF arrival.
* The timing models are re-released (``views/``), and the top has to read
  the 1.2 models. The least hold slack through the fast model at any port
  is 13.1 ps at ``scan_in[15:12]`` in shift mode and 13.3 ps at
  ``desc_valid`` in functional mode (release 1.1: 5.9 ps at
  ``desc_data``), so the 5 ps that the top had to keep at those ports is
  no longer needed.
* The least setup slack through the slow model at any port is 27.7 ps at
  ``rec_valid`` (release 1.1: 30.4 ps). ``desc_data`` lost 39 ps of setup
  through the model (301.2 ps against 340.3 ps), which went to its hold.
* Clock arrivals changed with the smaller macro clock buffers; the table
  under Clocks gives the 1.2 figures and the table below all three
  releases:

  ==================  ===========  ===========  ===========
  figure              release 1.0  release 1.1  release 1.2
  ==================  ===========  ===========  ===========
  clk_core mean, SS   298.3 ps     279.0 ps     278.0 ps
  clk_core mean, FF   191.8 ps     177.0 ps     176.4 ps
  clk_fabric, SS      124.8 ps     146.3 ps     146.3 ps
  clk_fabric, FF      75.4 ps      87.9 ps      87.9 ps
  slowest sink, SS    347.9 ps     338.7 ps     337.0 ps
  macro to register   73.4 ps      61.3 ps      57.1 ps
  ==================  ===========  ===========  ===========

Changes from release 1.0 to release 1.1
---------------------------------------

Release 1.1 changes synthesis and layout only; the function and the RTL
are those of release 1.0. For the controller top:

* Pins, outline and supply pins are unchanged: the abstract of release
  1.1 has the same 233 signal pins on the same edges, layers and places,
  the same 189.594 x 152.28 um outline and the same VDD and VSS pins on
  M9. Its obstructions are unchanged too.
* Clock arrivals changed; the table under Clocks gives the 1.1 figures
  and the table below both:

  ==================  ===========  ===========
  figure              release 1.0  release 1.1
  ==================  ===========  ===========
  clk_core mean, SS   298.3 ps     279.0 ps
  clk_core mean, TT   230.2 ps     213.6 ps
  clk_core mean, FF   191.8 ps     177.0 ps
  clk_fabric, SS      124.8 ps     146.3 ps
  clk_fabric, TT      92.7 ps      108.4 ps
  clk_fabric, FF      75.4 ps      87.9 ps
  slowest sink, SS    347.9 ps     338.7 ps
  macro to register   73.4 ps      61.3 ps
  ==================  ===========  ===========

* Port slacks changed with the new hold repair; the table under Port
  timing gives the 1.1 figures. Through the timing models the least hold
  slack at any port at FF is 5.9 ps at ``desc_data`` (release 1.0: 12.7 ps at
  ``desc_data``).
* The timing models and the abstract are re-released (``views/``); the top
  has to read the 1.1 models, since its tree and hold checks rest on their
  clock paths and arcs.
* 118 of the 305 clock gates are inferred by synthesis, all with their test
  enable on ``scan_en``, so a shift still clocks every register.
* The hold slack through the fast model is under the 10 ps that flat timing
  at the top may take inside a block, at ``desc_data`` (5.9 ps) and
  ``rec_data`` (9.9 ps); the block itself keeps 34.6 and 10.2 ps there.
  Until a later release, the top should time hold at these ports flat, or
  keep 5 ps of its own there.

Outline and pins
----------------

The block is 192.132 um wide and 154.44 um high, with its origin at the
lower left corner.

Signal pins are 0.024 um wide and reach 0.084 um into the block. Pins on
the west edge are on M4, pins on the north and south edges on M5, and the
east edge has none. Positions are pin centres measured from the block's
origin. Bits of one bus that lie more than 10 um apart form separate rows.
The table is generated from the released abstract by ``views/pin_map.py``
(``make views_pin_map``).

===============================  =====  =====  ======================
pins                             edge   layer  position, um
===============================  =====  =====  ======================
rec_data[40-59, 110-123]         west   M4     y = 0.780 to 3.948
rec_ready                        west   M4     y = 54.828
rec_valid                        west   M4     y = 55.020
rec_data[0-39, 60-103, 124-127]  west   M4     y = 55.500 to 85.548
clk_fabric                       west   M4     y = 56.172
rec_data[104-109]                west   M4     y = 151.020 to 151.500
desc_data[0-63]                  north  M5     x = 57.132 to 79.788
desc_ready                       north  M5     x = 61.356
desc_valid                       north  M5     x = 61.548
rst_fabric_n                     south  M5     x = 15.948
clk_core                         south  M5     x = 18.060
rst_core_n                       south  M5     x = 18.156
scan_in[0-3, 10-15]              south  M5     x = 41.004 to 41.868
scan_en                          south  M5     x = 69.900
scan_out[0-15]                   south  M5     x = 72.396 to 74.508
scan_in[4-9]                     south  M5     x = 167.628 to 168.684
===============================  =====  =====  ======================

The reserved record bits (59:40 of each slot, bits 40-59 and 104-123 of
``rec_data``) are not read, and were placed at the two ends of the west
edge. They may be tied or left to the top's own use. The bits within a bus
are not in order along the edge.

The abstract blocks M1 to M9 over the whole outline, apart from the pins,
so no wire of the top may cross the block below the Pad layer.

Power
-----

The supply enters on the M9 straps, which are the block's supply pins. Each
strap is 1.6 um wide and runs the full height of the block.

======  =======  ===============================================
net     straps   left edges of the straps, um from the origin
======  =======  ===============================================
VDD     12       8.61, then every 16.2 up to 186.81
VSS     12       5.41, then every 16.2 up to 183.61
======  =======  ===============================================

The top's M9 straps over the block must lie on these straps, at the same
positions and at the block's 16.2 um pitch, or reach them from the Pad
layer through V9. Below M9 the block carries its own grid, which the top
does not see:

=======  ===========  ==========  ==========  =====================
layer    width, um    pitch, um   direction   use
=======  ===========  ==========  ==========  =====================
M1, M2   0.018        0.27        horizontal  cell rails
M5       0.12         5.4         vertical    core and macro straps
M6       0.288        5.4         horizontal  core straps
M7       0.544        10.8        vertical    core straps
M8       1.6          16.2        horizontal  core straps
M9       1.6          16.2        vertical    supply pins
=======  ===========  ==========  ==========  =====================

The specification's limit on static IR drop is 2% per rail, for the top's
grid and the block together. The sign-off runs on the 2.1 layout measured
the block's own static drop from ideal sources at its M9 pin shapes. The
block draws more at 900 MHz, so the top's grid has what that grade leaves:

.. list-table::
   :header-rows: 1

   * - rail
     - block's drop, 900 MHz
     - block's drop, 800 MHz
     - left to the top's grid up to the M9 pins
   * - VDD
     - 0.80% (5.61 mV)
     - 0.76% (5.34 mV)
     - 1.20%
   * - VSS
     - 0.88% (6.18 mV)
     - 0.84% (5.88 mV)
     - 1.12%

The drop is taken at the typical corner's 0.7 V, with each macro at its
stated 3 mW when enabled, so it is an estimate. The worst point is at the
link macro ``u_link_ram2``, beside the column pair, at both grades. In
release 2.0 the block's drop was 0.80% on VDD and 0.88% on VSS at
900 MHz, and in release 1.3 0.76% and 0.84% at 800 MHz.

The same runs give the block's power in the testbench's workload run at
the typical corner. The macros' share holds the stated 3 mW of each macro
while it is enabled, and the standard cells take the rest:

==========  ==========  ==========  ==============
grade       total       macros      standard cells
==========  ==========  ==========  ==============
900 MHz     51.59 mW    44.52 mW    7.08 mW
800 MHz     48.66 mW    42.36 mW    6.30 mW
==========  ==========  ==========  ==============

In release 2.0 the standard cells took 7.07 mW at 900 MHz and 6.29 mW at
800 MHz.

Clocks
------

==============  =================  ==================================================
clock           period             source and use
==============  =================  ==================================================
``clk_core``    1.111 or 1.25 ns   controller spine, southwest corner, all core logic
``clk_fabric``  1.0 ns             fabric side, west edge, FIFO write side only
shift           10 ns              both clock pins during scan shift
==============  =================  ==================================================

``clk_core`` runs at 1.111 ns in the 900 MHz grade and at 1.25 ns in the
800 MHz grade (section Speed grades).

The two functional clocks are asynchronous. Every path between them crosses
through the record FIFO's Gray pointers or a two-flop synchronizer, so the
top needs no constraint between them beyond the block's own bounds.

``clk_core`` enters on the south edge at x = 18.060 um, next to the reset
pins, and ``clk_fabric`` on the west edge at y = 56.172 um, beside the record
pins. The specification limits the insertion delay on ``clk_core`` to 350 ps
and the skew to 80 ps. The top balances the registers that exchange data
with the block against the block's mean arrival, because the port budgets
count from it. The arrivals below are the mean over the block's registers
from the clock pin, with the derates and with a BUFx4_ASAP7_75t_R driving
the pin, as the sign-off runs on the 2.1 layout measured them at both
grades:

==============  =========  =========  =========
clock           SS         TT         FF
==============  =========  =========  =========
``clk_core``    267.4 ps   205.8 ps   170.8 ps
``clk_fabric``  119.0 ps   88.2 ps    71.6 ps
==============  =========  =========  =========

In release 2.0 these were 267.3, 205.7 and 170.7 ps for ``clk_core`` and
119.1, 88.2 and 71.6 ps for ``clk_fabric``, and in release 1.3 272.5,
209.6 and 174.0 ps and 122.1, 90.4 and 73.2 ps.

The sign-off runs on the 2.1 layout measured 46.2 ps of skew among the
registers at both grades, and the project's clock tree check on that
layout 323.8 ps of insertion at the slowest ``clk_core`` sink with the
late derate at SS (release 2.0: 45.9 and 323.7 ps). The eight macros are
clocked ahead of the registers' mean on purpose, which takes part of
their 50 ps input hold time off the data paths. The clock tree stage aims
at 38 ps, and the clock tree check reads the macros 18 to 36 ps ahead of
the registers' mean (release 2.0: 13 to 31 ps). The BUFx12 that drives
each macro's clock pin brings the macros some 5 ps earlier than the BUFx8
of release 2.0 did. From the earliest macro, at 265.6 ps, to the latest
register the spread is 58.2 ps, within the specification's 80 ps
(release 2.0: 53.1 ps).
The same check reads ``clk_fabric`` at 128.4 to 142.4 ps at its sinks, a
skew of 14.0 ps.

The timing models give the top's clock tree builder the block's clock
tree paths without the derates, read from the 2.1 models at a rising edge
with 20 ps at the pin (the 2.1 layout, read-back of its views, ``make
views_readback``):

==============  ==================  ==================
clock           SS, min to max      FF, min to max
==============  ==================  ==================
``clk_core``    231.3 to 292.0 ps   149.4 to 193.4 ps
``clk_fabric``  101.5 to 120.4 ps   62.3 to 74.9 ps
==============  ==================  ==================

In release 2.0 these were 231.2 to 291.6 ps and 149.2 to 193.1 ps for
``clk_core`` and 101.5 to 120.3 ps and 62.3 to 74.8 ps for
``clk_fabric``, in releases 1.3 and 1.4 239.0 to 300.0 ps and 151.0 to
200.6 ps for ``clk_core`` and 103.3 to 124.0 ps and 63.3 to 77.4 ps for
``clk_fabric``, and in release 1.2 242.5 to 301.8 ps and 155.2 to
197.7 ps for ``clk_core`` and 128.4 to 145.8 ps and 80.9 to 90.5 ps for
``clk_fabric``.

Port timing
-----------

=============================  ==========  ======================  =======
ports                          clock       budget at the top       delay
=============================  ==========  ======================  =======
``rec_valid``, ``rec_data``    clk_fabric  input delay             400 ps
``rec_ready``                  clk_fabric  output delay            400 ps
``desc_ready``                 clk_core    input delay             560 ps
``desc_valid``, ``desc_data``  clk_core    output delay            560 ps
``scan_*``                     shift       input and output delay  3 ns
=============================  ==========  ======================  =======

The budgets are the same at both grades. Each budget counts from the
clock's arrival at one register near the mean arrival of its clock (the
hand-off constraints name it), and the minimum budget at every port is
0 ps. The top drives each input with the strength
of a BUFx4_ASAP7_75t_R and loads each output with at most 5 fF. Descriptors
leave from registers, and ``rec_ready`` is registered. The descriptor DMA
sits across the controller, which the 560 ps output budget allows for.

The slacks below are what the block leaves at each port within these
budgets, timed by the router on the routed database with the sign-off
extraction, worst of each group, in the functional mode at 900 MHz and in
shift mode (the 2.1 layout, read-back of its views, ``make
views_readback``). At 800 MHz the setup slacks of ``desc_ready``,
``desc_valid`` and ``desc_data`` are 139.0 ps larger, in the block and
through the model, and every other figure is the same.
The hand-off constraints give the same slack as the working constraints
at every port, to 0.00 ps. The model columns time the timing model in place
of the block with the same budgets, the reference register's arrival at the
model's corner taken as a number; at the outputs the model reads less,
because it lacks the common-path credit between the launching register and
the reference register, and because the top derates the whole
clock-to-output arc as a cell. The model is what the top sees, so since
release 1.2 the flow's hold repair times the outputs that way (against the
clock edge, with the late arrival of the reference register at FF). It
keeps 12 ps at every port in its own timing, so that 10 ps remain after
the sign-off extraction and the model's derates.

Functional mode at 900 MHz:

=============================  ==========  ========  ==========  ========
ports                          setup, SS   hold, FF  setup, SS   hold, FF
                               block       block     model       model
=============================  ==========  ========  ==========  ========
``rec_data``                   276.1 ps    12.0 ps   276.3 ps    11.8 ps
``rec_valid``                  170.7 ps    33.4 ps   171.0 ps    33.2 ps
``rec_ready``                  364.2 ps    36.0 ps   354.7 ps    31.5 ps
``desc_ready``                 156.9 ps    14.7 ps   157.0 ps    14.5 ps
``desc_valid``                 245.9 ps    46.6 ps   223.7 ps    19.5 ps
``desc_data``                  193.8 ps    38.9 ps   171.9 ps    11.8 ps
=============================  ==========  ========  ==========  ========

The block's setup slack at the outputs includes the common-path credit
between the launching register and the reference register that the
constraints name. That register is the one whose clock arrival is nearest
the mean, and some 150 registers lie within 0.1 ps of the mean, with
credits of 19 to 72 ps at the descriptor outputs. The pick of release 2.0
shared the descriptor registers' leaf buffer and gave 72.3 ps of credit,
and that of release 2.1 shares only the root repeater and gives 19.1 ps.
This accounts for the fall from 298.1 to 245.9 ps at ``desc_valid`` and
from 230.5 to 193.8 ps at ``desc_data`` between the two releases, while
the paths themselves changed by less than 1.5 ps. A register of the
controller gets no such credit, so the model columns are the ones that
hold at the top.

Shift mode (setup against the 10 ns shift clock):

=============================  ==========  ========  ==========  ========
ports                          setup, SS   hold, FF  setup, SS   hold, FF
                               block       block     model       model
=============================  ==========  ========  ==========  ========
``scan_in[11:0]``              6,633.1 ps  16.6 ps   6,631.3 ps  17.4 ps
``scan_out[11:0]``             6,464.2 ps  40.9 ps   6,440.3 ps  27.2 ps
``scan_in[15:12]``             6,778.2 ps  12.3 ps   6,777.0 ps  12.9 ps
``scan_out[15:12]``            6,640.3 ps  84.9 ps   6,630.1 ps  79.2 ps
=============================  ==========  ========  ==========  ========

In release 2.0 the least hold slack through the fast model was 11.0 ps
at ``rec_data`` and 12.4 ps at ``scan_in[15:12]``. In releases 1.3 and
1.4 it was 10.4 ps at ``scan_in[11:0]`` and 11.4 ps at ``rec_data``, in
release 1.2 13.1 ps at ``scan_in[15:12]`` and 13.3 ps at ``desc_valid``,
and in release 1.1 5.9 ps at ``desc_data``.

The sign-off timer, with the working constraints, reads the block's worst
setup slack at SS as 25.2 ps at 900 MHz and 164.2 ps at 800 MHz, and
its worst hold slack at FF as 4.5 ps at both grades (sign-off runs of
configurations ``hmu_900`` and ``hmu`` on the 2.1 layout). Release 2.0
read 23.6 ps at 900 MHz, 162.6 ps at 800 MHz and 4.2 ps, and release 1.3
24.7 and 2.7 ps at 800 MHz. Flat timing at the top can take 4 to 6 ps of
hold inside a block. That figure is release 1.3's and was not measured
again on the 2.0 or 2.1 layout. Every port keeps more than 10 ps through
the fast model. In functional mode the scan ports are bounded to 1 ns and
have no hold check.

Port targets at both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make views_readback`` times the block and both models in the functional
mode at each grade and in shift mode, and fails where a port misses one of
these targets:

.. list-table::
   :header-rows: 1

   * - target
     - timings
     - limit
   * - hold through the fast model at FF, every port
     - both modes, both grades
     - at least 10 ps
   * - setup through the slow model at SS, every port
     - functional mode at 900 MHz, shift mode
     - at least 20 ps
   * - hand-off constraints against the working ones, every port and check
     - both modes, both grades, SS and FF
     - within 1 ps

The setup figures at 800 MHz are reported against no target, since the
longer period only adds to them at the core ports and leaves the fabric
ports as they are. The reset pins have no arcs in the models and stand
outside the targets (section Resets).

Least slack of each group through the models, with the hand-off
constraints of each grade (the 2.1 layout, read-back of its views,
``make views_readback``):

=============================  ===============  ===============  ==========
ports                          setup, SS        setup, SS        hold, FF
                               900 MHz          800 MHz          both
=============================  ===============  ===============  ==========
``rec_data``                   276.3 ps         276.3 ps         11.8 ps
``rec_valid``                  171.0 ps         171.0 ps         33.2 ps
``rec_ready``                  354.7 ps         354.7 ps         31.5 ps
``desc_ready``                 157.0 ps         296.0 ps         14.5 ps
``desc_valid``                 223.7 ps         362.7 ps         19.5 ps
``desc_data``                  171.9 ps         310.9 ps         11.8 ps
``scan_in[11:0]``, shift       6,631.3 ps       6,631.3 ps       17.4 ps
``scan_out[11:0]``, shift      6,440.3 ps       6,440.3 ps       27.2 ps
``scan_in[15:12]``, shift      6,777.0 ps       6,777.0 ps       12.9 ps
``scan_out[15:12]``, shift     6,630.1 ps       6,630.1 ps       79.2 ps
=============================  ===============  ===============  ==========

On the 2.1 layout every target was met, and all 21 items of the port
table passed. The hand-off constraints gave the working constraints'
slack to 0.00 ps at all 346 functional port checks of each grade and all
222 shift port checks, at SS and at FF. The least hold slack through the
fast model is 11.8 ps at ``rec_data[126]`` in functional mode and 12.9 ps
at ``scan_in[12]`` in shift mode, and the least setup slack through the
slow model under a target is 157.0 ps at ``desc_ready`` at 900 MHz. At
800 MHz, where no target applies, it is 171.0 ps at ``rec_valid``. On the
2.0 layout these were 11.0, 12.4, 157.1 and 170.3 ps.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are asynchronous and active low. Each
must be held low for at least 20 ns while both clocks run, and both must be
asserted together at power-up.

=============================================  ======================  =========  =========
step                                           edges                   800 MHz    900 MHz
=============================================  ======================  =========  =========
core reset reaches the core logic              6 core and 3 fabric     10.5 ns    9.7 ns
the same, each synchronizer an extra cycle     8 core and 4 fabric     14.0 ns    12.9 ns
fabric reset drops ``rec_ready``               3 fabric                3.0 ns     3.0 ns
fabric reset stops the core side popping       3 fabric and 2 core     5.5 ns     5.2 ns
core logic leaves reset after the pin rises    at most 3 core          3.8 ns     3.3 ns
memories cleared, STATUS.READY set             256 core after that     320.0 ns   284.4 ns
``rec_ready`` rises after the later pin        about 6 core and 6      13.5 ns    12.7 ns
                                               fabric
=============================================  ======================  =========  =========

The times follow from the edges at a core period of 1.25 ns (800 MHz) or
1.111 ns (900 MHz) and a fabric period of 1.0 ns.

A core reset clears the tables, the queues, the registers, the candidate lists
and the descriptor output, and empties the record FIFO. A fabric reset alone
discards the beats in the FIFO and leaves the tables intact. At power-up the
descriptor port is undefined until the core reset reaches the egress
registers, so ``desc_ready`` must be held low while ``rst_core_n`` is low.
After that ``desc_valid`` is low until READY is set. Likewise ``rec_ready``
is undefined at power-up until the fabric reset reaches its flop, so
``rec_valid`` must be held low while ``rst_fabric_n`` is low.

Each reset pin goes straight to a two-flop synchronizer. The block bounds
the wire from each pin to its synchronizer to 1 ns and has no hold check on
it, so the top needs no timing on the reset nets beyond their own slew. The
timing models have no arc at the reset pins.

Scan
----

Scan is full and muxed-D, in 16 chains: 12 in the core clock domain
(``scan_in[11:0]`` to ``scan_out[11:0]``) and 4 in the fabric domain
(``scan_in[15:12]`` to ``scan_out[15:12]``). Each chain stays within one
domain, so no lockup latch is needed. The scan flops have only an inverted
output, so each chain inverts along its length. The chain lengths of the
2.1 layout, the same as in release 2.0, are:

==========================  ===========  ======
chains                      domain       flops
==========================  ===========  ======
0 to 11                     clk_core     937
12                          clk_fabric   182
13, 14, 15                  clk_fabric   183
==========================  ===========  ======

The 16 chains hold all 11,933 registers and the 42 spare flops, 40 on
``clk_core`` and 2 on ``clk_fabric``, so a full load takes 937 shift
cycles. In releases 1.3 and 1.4 the core chains held 913 or 914 flops.

``scan_en`` is 1 while the chains shift and must be 0 in functional mode. It
selects the scan input of every flop, holds the clock gates open through
their test inputs and holds the memories disabled, so that shift leaves
their contents intact. It drives a tree of 629 buffers in the final
netlist of the 2.1 layout (625 in release 2.0), one leaf for every 30
enable pins. The 2.1 slow model asks for 749.37 ps of setup and the fast
model for 49.05 ps of hold against ``clk_core``, with 20 ps transitions
at both pins (release 2.0: 763.1 and 57.2 ps, release 1.3: 689.5 and
45.3 ps).
``scan_en`` must therefore change only under the 10 ns shift clock, and
never within a functional cycle.

Hand-off views
--------------

``make views`` writes the views from the routed database into
``build/views``. The abstract and the two timing models are also committed
as released views under ``views/``, copied there by ``make views_release``,
and sign-off checks that a rebuild from the same layout gives the same
files. ``make views_readback`` reads each view back, and fails if one cannot
be read or lacks a section.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - corner
     - rests on
   * - ``hmu.gds``
     - layout with the kit's cell layouts
     - none
     - the routed DEF
   * - ``hmu.v``
     - final netlist, scan stitched, without supplies, fill or taps
     - none
     - the routed database
   * - ``hmu_lvs.v``
     - netlist for LVS at the top, with supplies and every fill and tap cell
     - none
     - the routed database
   * - ``hmu_SS.spef``, ``hmu_TT.spef``, ``hmu_FF.spef``
     - parasitics of every signal net
     - SS, TT, FF
     - the platform's extraction rules, one set for all three corners
   * - ``hmu_func_900_slow.sdc``, ``hmu_func_800_slow.sdc``
     - constraints of the functional mode at each grade in standard commands
     - SS, setup and hold
     - the working constraints at the grade's core period and the reference
       register at SS
   * - ``hmu_func_900_fast.sdc``, ``hmu_func_800_fast.sdc``
     - constraints of the functional mode at each grade in standard commands
     - FF, setup and hold
     - the working constraints at the grade's core period and the reference
       register at FF
   * - ``hmu_shift_slow.sdc``, ``hmu_shift_fast.sdc``
     - constraints of the shift mode, for both grades, in standard commands
     - SS or FF, setup and hold
     - the working constraints and the reference register at the corner
   * - ``hmu.lef``
     - abstract
     - none
     - the routed database
   * - ``hmu_slow.lib``
     - timing model
     - SS, 0.63 V, 100 C, with the end-of-life derates
     - the SS cell libraries and the macros' typical view
   * - ``hmu_fast.lib``
     - timing model, for hold
     - FF, 0.77 V, 0 C, with the same derates
     - the FF cell libraries and the macros' typical view

The GDS holds the eight SRAM macros as the empty cells ``fakeram_256x128``
and ``fakeram_256x64``. The kit has no layout for them, so they stay as
abstracts, and their layout must be merged in at the top.

The parasitics are extracted from the routed DEF by OpenROAD with the
platform's rules, as sign-off extracts them, and are identical to the
parasitics that sign-off timed. The rules have one model, so the file is
the same at all three corners.

The constraints hold the clocks, the uncertainties, the functional case
value of ``scan_en``, the derates (cells 1.11 and 0.89, wires 1.05 and 0.95,
macros 1.16 and 0.84), the 80 ps data and 50 ps clock transition limits, the
drivers and loads, the port budgets, and the bounds on the crossings and
reset pins, each with its reason. They name the block's ports and cells, so
at the top they apply to the block's instance. The functional mode has one
file for each grade and corner, the shift mode one for each corner, and a
check at a corner must read that corner's file of its grade. The port
budgets count from the clock arrival at one register near the clock's mean
arrival, named with ``-reference_pin``, so the timer reads that register's
arrival at the corner being timed, with the clock path's derates and the
common-path credit between it and the register at the port. The working
constraints pick that register at each corner anew, and the pick differs
between SS and FF, hence the two files. Each file's comments give the
register's early and late arrival at its corner. The functional files of
both grades are filled from one template, as the working constraints of
both grades share one body, each from the block timed at its own grade's
core period.

``make views_readback`` times the routed block under every hand-off file
and under the working constraints, in the functional mode at each grade
and in shift mode, at SS and FF, and fails if any port's setup or hold
slack differs by more than 1 ps (the 2.1 layout: 0.00 ps at all 346
functional port checks of each grade and all 222 shift port checks, at
each corner). It fails as well where a timing ran
at another core period than its grade's, and it times each model in place
of the block under the same files and fails on the port targets under Port
timing. Its port table gives every port group in every timing, the clock
arrivals that the budgets count from, and the descriptor budget of each
grade. A spoiled copy of a file must make it fail, for the hand-off check
and the core period at each grade and for the hold and setup targets
(``make test_views_readback``).

The timing models are written one corner to a session, with that corner's
cell libraries alone, since with both corners loaded the fast model would
take the slow corner's clock-to-output times and hide hold misses at the
top. They come from
the 900 MHz functional constraints without their driving-cell lines, so
that no driver delay is counted into the arcs. They hold setup and hold at the inputs, clock to
output at the outputs (early and late), the clock tree paths, the minimum
period and pulse width of each clock, and every pin's capacitance. Three
points differ from the block's functional constraints:

* ``scan_en`` is left free, so that its arcs are in the models.
* The reset pins have no arcs, because a model cannot carry the bound that
  ends at their synchronizers.
* The crossing bounds lie inside the block, so only the constraints carry
  them.

The setup and hold figures already hold the block's derates. The clock to
output arcs and the clock tree paths do not, and take the top's cell delay
derates like any cell, so the top must derate the block's cell by 1.11 and
0.89 as it does its own cells, and must not derate its checks. The model's
area is the block's outline. Figures of paths through the macros rest on the
macros' typical-only views and are estimates, at both corners.

Timed in place of the block with the budgets of the hand-off constraints,
the models reproduce the worst slack of each input group of the block
within 1.8 ps. The most is at the core scan inputs' setup at SS in
functional mode, where the slow model reads 934.5 ps against 936.3 ps in
the block. At the outputs they read up to 39.2 ps less, at the hold of
``scan_out[11:0]`` at SS in shift mode, for the reasons given under port
timing. The least hold slack through the fast model is 12.9 ps at
``scan_in[15:12]`` in shift mode, and in functional mode 11.8 ps at
``rec_data`` against 12.0 ps in the block, both timed by the router (the
2.1 layout, read-back of its views, ``make views_readback``). On the 2.0
layout the models matched the inputs within 0.8 ps and read up to 75.6 ps
less at the outputs, at the setup of ``desc_valid``, and in release 1.3
within 3.4 ps and up to 54 ps less.

At the top, with the model in place of the block, the port budgets become
numbers. Each file's comments give the reference register's early and
late arrival at its corner, to be added to an input's budget (late for
setup, early for hold) or taken from an output's (early for setup, late
for hold).
