Release 2.1: macro clock slew, clock skew per corner, resets at every phase
============================================================================

Release 2.1 keeps the RTL of commit 9f7188a and the outline and pins of
release 2.0, and signs one layout off in the same two configurations,
``hmu_900`` (1.111 ns) and ``hmu`` (1.25 ns). It changes the clock stage,
the flow's final report, the own clock check and the testbench. Every
layout below was built at 6 threads from an empty build folder.

Runs
----

=====  ===========  ================================================  ===========================================
run    commit       what                                              result
=====  ===========  ================================================  ===========================================
A1     f8f49ad      the layout of release 2.0's trial T1 (SDFHx4      1,194 hold buffers, for the trace below
                    still in the repairs), rebuilt
A2     81e4b91      the layout with a BUFx12 at each macro; flow's    no slew, capacitance or fanout violator in
                    final report, own clock check, cell classes       any scene; worst clock pin 46.8 ps
A3     0b6c78c      ``signoff run signoff/hmu_900.toml --only         PASS; setup +25.2 ps, hold +4.5 ps,
                    slack,clocks,electrical,power,ir,corners,``       standard cells 7.08 mW at 900 MHz
                    ``parasitics`` on the layout of A2
B1     (working)    the new ``resets`` subtest, ``--only bench,       see Testbench below
                    faults,mutants,coverage,gatesim`` in both
                    configurations
R1     034904b      ``make signoff SIGNOFF_FLAGS=--record``           see below
                    ``SIGNOFF_JOBS=14``
=====  ===========  ================================================  ===========================================

Slew at the macro clock buffers
-------------------------------

The final report of the 2.0 layout ended its ``max slew`` section with
eight violators, the outputs of the BUFx8 buffers ``clk_core_macro_0_buf``
to ``clk_core_macro_7_buf`` at SS::

   clk_core_macro_7_buf/Y                 50.00   53.87   -3.87 (VIOLATED)
   clk_core_macro_5_buf/Y                 50.00   53.28   -3.28 (VIOLATED)
   ...
   clk_core_macro_2_buf/Y                 50.00   50.37   -0.37 (VIOLATED)

Each buffer drives one macro clock pin of 25 fF over 1.0 to 2.3 fF of
wire, with 13.6 to 20.8 ps of slew at its input. The output's slew is the
library's figure for that load, and the pin at the far end of the short
wire read 9 to 10 ps less (40.1 to 44.0 ps). The own clock check uses the
same extraction (the router's, with the platform's rules) and the same SS
libraries as the final report, but it listed only the input pins of the
clock network, so it never read a driver's output. Its worst pin was
48.0 ps at a tree buffer's input. Neither the route nor the corner was
the cause, since the load is the pin itself. Trying each size on the
routed 2.0 layout gave 44.8 ps at the outputs with BUFx10, 40.7 ps with
BUFx12 and 37.9 ps with BUFx12f.

The fix (81e4b91) makes the macro clock buffer a BUFx12. The delay
buffers ahead of it still bring each macro to its target arrival, which it
now reaches some 5 ps earlier. The own clock check now reads every
driver's output too (74416ad). On layout A1, with its BUFx8 buffers, it
then fails at ``clk_core_macro_7_buf/Y`` with 53.5 ps, as the final report
does, and the case ``clock_tree_slew`` (limit 40 ps) must fail on slew.

=================================  ==============  ==============
slew at SS, ps                     2.0 (BUFx8)     2.1 (BUFx12)
=================================  ==============  ==============
macro buffer inputs                13.6 to 20.8    15.2 to 22.0
macro buffer outputs               50.4 to 53.9    38.2 to 40.7
macro clock pins                   40.1 to 44.0    30.3 to 34.8
worst clock pin, own clock check   48.0, inputs    46.8, every pin
violators in the final report      8               0
=================================  ==============  ==============

The final report and the own clock check now read the same pins from the
same parasitics, and agree to the digit. The hand-off SPEF follows the
sign-off extraction (``views/views.mk``), which reads about 9% less wire
capacitance than the router's, so the sign-off command's clock slew item
reads less than both.

The final report now lists violators of slew, capacitance and fanout one
scene at a time. For the 2.1 layout (A2)::

   design rules slow: no slew, capacitance or fanout violator
   design rules fast: no slew, capacitance or fanout violator
   design rules shift_slow: no slew, capacitance or fanout violator
   design rules shift_fast: no slew, capacitance or fanout violator

Clock skew per corner
---------------------

The plain latency report of 2.0, with both corners loaded, paired the
fast corner's early latency (133.1 ps) with the slow corner's late one
(323.7 ps) and printed a skew of 190.6 ps. The final report now gives the
latency and skew of each corner, with the derates and without them, and
the spread of the late arrivals that the own clock check measures
(370451d). For the 2.1 layout (A2), rising edges at the register and
macro clock pins, in ps::

   clock      corner    early     late     skew   no derates    derates
   clk_core   slow      208.4    323.8    115.4         62.9       52.6
   clk_core   fast      133.4    208.7     75.3         42.6       32.7
   clk_fabric slow       96.9    142.4     45.4         20.8       24.7
   clk_fabric fast       57.0     84.7     27.7         13.3       14.4
   clk_core slow: late arrivals 265.6 to 323.8, spread 58.2 (the own clock check's skew)

The skew of the latency report runs from the earliest early arrival to
the latest late one. Of its 115.4 ps at SS, 52.6 ps are the end-of-life
and OCV derates (1.11 late, 0.89 early on cells), and the rest still
holds the small difference of early and late delay calculation. The
specification's 80 ps limit is held to the spread of the late arrivals
at SS, 58.2 ps, which the own clock check and the final report now give
alike. The derates' share reaches timing through the derates themselves,
less the common path pessimism, in every setup and hold check.

Hold buffers
------------

The hold buffers rose from 1,194 (A1) to 1,518 in release 2.0, when
SDFHx4 left the repairs. The count per stage and the slack before each
repair show the cause:

====================================  ===========  ===========  ===========
figure                                A1 (T1)      2.0          2.1 (A2)
====================================  ===========  ===========  ===========
setup after the tree stage, SS        +47.5 ps     +25.9 ps     +29.7 ps
setup at global route, before repair  +21.0 ps     -7.6 ps      +9.9 ps
cells resized there: up, down, Vt     545, 65,     809, 238,    386, 386,
                                      734          972          725
hold buffers inserted: tree stage,    963, 138,    1,063, 425,  993, 206,
global route, routed repair           23           30           16
hold buffers, cell classes            1,194        1,518        1,441
of them at macro inputs               415          631          593
earliest macro / mean sink, SS        271.6 /      270.6 /      265.6 /
                                      307.2 ps     301.7 ps     301.8 ps
====================================  ===========  ===========  ===========

Without SDFHx4 the flops that drive large loads stayed at x2 and x3, whose
clock-to-output into those loads is slower. The tree stage ended 21.6 ps
worse, and global route began at -7.6 ps where A1 had +21.0 ps. Setup
repair there upsized 809 cells and moved 972 to a faster threshold
voltage, against 545 and 734, and so shortened many short paths as well.
The hold repair of that stage then inserted 425 buffers against 138. The
macros' clock was not the cause. The earliest macro came within 1 ps of
A1's, and relative to the registers' mean the macros came about 5 ps
later, which raises the hold needed at their inputs. A later macro clock
would therefore need more hold buffers, not fewer, and was not taken. In
2.1 the BUFx12 brings the macros some 5 ps earlier again, and the hold
buffers at macro inputs fell from 631 to 593.

Testbench
---------

The ``resets`` run now ends by releasing each reset, alone and together,
once in every phase that the two clocks can take at the period under test
(ff5cd78). A phase is the distance from the first edge of one clock after
the pin changes to the next edge of the other. Each reset is 20 ns, the
specification's minimum, and is released in the middle of a gap between
two edges. Before each release the record FIFO is filled to one beat past
a multiple of 16 since the last fabric reset, so that a write pointer
cleared where it should be kept needs its longest flush. After each
release the bench checks the edges at which ``rec_ready`` falls and
rises, the first beat offered while it is low, a read response held at
the descriptor port (dropped by a core reset, kept through a fabric reset
alone), the registers against the reference model, and STATUS.IDLE at
rest with HOLD and SELECT set.

=================  ===========  ============  ============  ==========
core period        core reset   fabric reset  both resets   step
=================  ===========  ============  ============  ==========
1.111 ns (1.112)   125          139           264           8 ps
1.25 ns            4            5             9             250 ps
=================  ===========  ============  ============  ==========

Results of B1, in the sign-off command with ``--only``:

=====================  ============================  ============================
check                  ``hmu_900``                   ``hmu``
=====================  ============================  ============================
bench                  PASS, 16 of 16                PASS, 16 of 16
mutants, all           93.3% (28 of 30), survivors   96.7% (29 of 30), survivor
                       10 and 13                     10
planted faults         7 of 7                        8 of 8
coverage               99.8% lines, 99.6% branches   the same
gatesim                24 of 24                      24 of 24
=====================  ============================  ============================

* Survivor 8 of release 2.0 (``u_epoch.walk_start``) is caught at both
  periods by the check of STATUS.IDLE at rest. The mutant inverts
  ``walk_start``'s next value as well as its reset value, so walks restart
  every other cycle at rest. A fault that inverts the reset value alone is
  not seen at the ports, since the queues are empty after a core reset and
  no walk can start. The planted fault ``fault_walk_start_reset`` follows
  the mutant.
* Survivor 13 (the core reset flag's synchronizer into the fabric domain,
  second stage stuck at 1) is caught at 1.25 ns and not at 1.111 ns. Its
  only effect is a flush of up to 15 read pointer steps after a fabric
  reset alone. At 1.111 ns the flush ends within a reset of 20 ns, before
  the core side could end its hold, in all 139 phases. In the bench the
  fault first shows at 1.111 ns with a reset of 18.5 ns, and passes at
  19.0, 19.5 and 20 ns. The specification's section Verification now
  argues it as a survivor at that period. Its planted fault
  (``fault_core_reset_seen``) is listed in ``hmu`` only, so the faults
  figure reads 7 of 7 and 8 of 8, not 8 of 8 in both as the release asked.
* On the final netlist at 1.111 ns the ``resets`` run now takes 440 to
  467 s of the gate-level simulation (about 100 s before), and the
  gate-level check took 2,141 s in B1 against 1,168 s in release 2.0.
  The bench's twelve runs took 52.5 s at 1.111 ns on RTL, over the 40 s
  that the sign-off command advises.

R1: the record run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=14`` in the working
checkout of 034904b, from an empty build folder, from 00:59 to 02:12: the
layout, its views, the sign-off command on ``hmu`` and ``hmu_900``, and the
13 own checks. Both verdicts were SIGNOFF PASS and every own check passed.
The layout's DEF was that of A2 (the release digests matched), and the
recorded figures are committed in 452a929.

=========================================  ================  ================  ================  ============
figure                                     target            2.0, ``hmu_900``  2.1, ``hmu_900``  2.1, ``hmu``
=========================================  ================  ================  ================  ============
setup, SS with OCV, ``func``               met               +23.6 ps          +25.2 ps          +164.2 ps
setup, SS, ``shift``                       met               +401.8 ps         +404.9 ps         +404.9 ps
hold, FF, both modes                       met, >= +4.2 ps   +4.2 ps           +4.5 ps           +4.5 ps
port hold, FF, through the fast model      >= 10 ps          11.0 ps           11.8 ps           11.8 ps
port setup, SS, through the slow model     >= 20 ps at 900   157.1 ps          157.0 ps          171.0 ps
hand-off constraints against working ones  within 1 ps       0.00 ps           0.00 ps           0.00 ps
data slew, SS                              <= 80 ps          72.8 ps           75.5 ps           75.5 ps
clock slew, sign-off, TT                   <= 50 ps          30.1 ps           29.2 ps           29.2 ps
static IR drop, worst rail                 <= 2%             0.88% (VSS)       0.88% (VSS)       0.84% (VSS)
standard-cell power, TT workload           <= 7.3 mW at 900  7.07 mW           7.08 mW           6.30 mW
total power with the macros' 3.0 mW each                     51.58 mW          51.59 mW          48.66 mW
updates per 1,000 core cycles              >= 990            999.3             999.3             998.9
lines / branches covered                   >= 90%            99.8 / 99.6%      99.8 / 99.6%      99.8 / 99.6%
mutants, all / control                     only staged_push  90.0 / 100%       93.3 / 100%       96.7 / 100%
planted faults caught                      8 of 8            6 of 6            7 of 7            8 of 8
DRC, router violations                     0                 0, 0              0, 0              0, 0
=========================================  ================  ================  ================  ============

Of the layout, by the own checks and the cell class table (one layout
serves both configurations):

=====================================  =============  ========================  ===========================
figure                                 target         release 2.0               release 2.1
=====================================  =============  ========================  ===========================
clk_core slowest sink, SS              <= 350 ps      323.7 ps                  323.8 ps
clk_core skew, SS                      <= 80 ps       53.1 ps                   58.2 ps
earliest macro to latest register      <= 70 ps       53.1 ps                   58.2 ps
clk_fabric slowest sink / skew                        142.3 / 13.9 ps           142.4 / 14.0 ps
clock slew, own check, SS              <= 48.0 ps     48.0 ps, inputs only      46.8 ps, every pin
violators in the flow's final report   none           8 (slew)                  none
clock trunk wire below M6              none off pins  none                      none beyond 1.0 um of a pin
SLVT share                             <= 35%         2.6%                      2.4%
hold buffers                                          1,518                     1,441
buffers added by layout, spares apart  <= 15%         14.6%                     14.6% (6,989 of 47,949)
synthesized cells and macros           <= 14,943 um2  14,927.9 um2              14,927.9 um2
die, pins                              2.0's          192.132 x 154.44 um, 235  unchanged, no pin move
placed cells                                          47,985                    47,949
=====================================  =============  ========================  ===========================

The abstract equals that of release 2.0 line for line (235 of 235 pins,
no move). Both timing models and the digests of the DEF and GDS were
re-released from this layout in 0b6c78c. Models written at 1.25 ns from
the same layout (``MODEL_GRADE=800`` into a second views folder) equal the
released 1.111 ns models line for line at both corners.

The sign-off command's last lines in R1::

   PASS  faults       8 of 8 items passed, 195 s
   SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  faults       7 of 7 items passed, 145 s
   SIGNOFF PASS hmu_900: 30 passed; not applicable: frozen, antenna, levels, record
   13 passed, 0 failed

Not run
-------

No silicon exists. The flat timing of the block inside a controller top
was not run. The ``resets`` run was not simulated under the four-state
simulator with the RTL's assertions on: there, as before this release,
the relink FIFO's ``no_overflow`` assertion fires during the subtest that
holds ``scan_en`` high, since it is not switched off under ``scan_en``.
The drop of the block's own setup slack at ``desc_valid`` and
``desc_data`` under the working constraints (298.1 to 245.9 ps and 230.5
to 193.8 ps), where the slack through the slow model barely moved, was not
traced.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` on a clean clone
of 452a929, the commit that holds the recorded figures, with an empty
HOME, from 02:12 to 03:19 (66 minutes). The layout came out as in R1
(the flow's DEF has the MD5 sum 29eef150... in both, and the release
digests matched), and the last lines were::

   13 passed, 0 failed
   sign-off command, hmu: SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels
   sign-off command, hmu_900: SIGNOFF PASS hmu_900: 31 passed; not applicable: frozen, antenna, levels

``record`` passed 17 of 17 items and ``rebuilt`` 3 of 3 in each
configuration. Release 2.1 is commit 452a929.
