Release 1.0
===========

The release run is ``make signoff SIGNOFF_FLAGS=--release`` on a clean
clone of commit 1dc8661, with the locked limits beside the clone and an
empty home folder. It rebuilt the block from synthesis through the ECO
stage to the GDS, wrote the hand-off views, ran the sign-off command with
its release bar and then the own checks, and ended with exit 0. Each own
check passed and each rejected case failed as it must (the last line before
the verdict counts them). The layout is the one recorded in
Placed cells by class, and the DEF is the same byte for byte as that of the
record run and of trial m1.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  faults       3 of 3 items passed, 61 s
   PASS  gatesim      24 of 24 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 1682 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels
   8 passed, 0 failed
   sign-off command: SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels (exit 0)

=================================  ================  ======================
figure                             limit             release 1.0
=================================  ================  ======================
setup slack, SS, both modes        >= 0              +45.1 ps
hold slack, FF, both modes         >= 0              +12.4 ps
clk_core latency, mean at SS       <= 350 ps         298.3 ps
slowest clk_core sink, SS, late    <= 350 ps         347.9 ps (own check)
skew, registers                    <= 80 ps          19.1 ps
skew, earliest macro to latest     <= 80 ps          73.4 ps (own check)
clock slew                         <= 50 ps          30.2 ps
data slew                          <= 80 ps          75.4 ps
IR drop, VDD and VSS               <= 2%             0.95%, 0.92%
DRC, LVS, router markers           0                 0, pass, 0
coverage, lines and branches       >= 90%            99.8%, 99.3%
mutants, all and control           85%, 70%          93.3%, 100%
planted faults                     all caught        3 of 3
placed cells                       about 50,000      50,441
die                                <= 28,900 um2     28,871 um2
bench updates per 1,000 cycles     >= 990            998.8
=================================  ================  ======================

The drop, the power and every path through the macros rest on the macros'
typical-only view and their stated 3 mW, so they are estimates.

Earlier runs on the way
-----------------------

``make signoff`` fails when sign-off fails. Its first run in the working
checkout passed the release and record flags together, which the sign-off
command refuses. The own checks still ran and passed, and the target failed:

::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own
   8 passed, 0 failed
   sign-off command: SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own (exit 2)
   make: *** [Makefile:74: signoff] Error 1

The record run that followed, in the working checkout, failed one check:

::

   FAIL  gatesim      23 of 24 items passed, 1296 s
           fail final/test=resets,seed=8: fails from seed1, seed2, seed3, ones: BENCH FAIL 20 errors in resets, after: error: rec_ready not low while the fabric side is in reset (69903.551 ns)
   SIGNOFF FAIL hmu (not signed off): 29 passed; failed: gatesim; not applicable: frozen, antenna, levels, record

In the netlist the flops shift while ``scan_en`` is 1, so the resets that
the scan sub-test asserted during the shift took hold only after it, while
the testbench already checked ``rec_ready``. The checks now wait until the
ports are defined again (commit d925088), and the gate-level runs passed
24 of 24.

A first release run on a clean clone of dee805c gave the sign-off command's
pass, and the target still failed on an own check:

::

   SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels (exit 0)
   FAIL assertions (5 s), log in build/own_checks/assertions.log
   7 passed, 1 failed

The simulator had warned about three testbench variables used ahead of
their declarations and ended its output with a summary of those warnings,
so the run's last line was not BENCH PASS. Commit 1dc8661 declares them
first.

Not run
-------

No flat timing across a hierarchy: the block has one level. The hand-off
constraints' hold at SS was not re-timed on this layout (see the
integration notes). Nothing was run on silicon.
