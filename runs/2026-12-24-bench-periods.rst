Bench of the patched copy at core periods of 1.111 and 1.25 ns
==================================================================

The bench of release 1.4 (the patched copy made by ``make eco_source``) is
made to run at any core period from 1.111 ns, the 900 MHz grade, to 1.25 ns.
The runs below were made in the working checkout of commit 47b3ba4, whose
patch they used unchanged. Release 1.4 (945c71d) and its figures stand as
they were.

Failure
-------

With a design description whose ``clk_core`` is 1.111 ns, the sign-off
command's bench passed 11 of its 12 runs and stopped in ``resets`` seed 8::

   first pop 260 core edges after the core reset, 3.294 ns before the ninth beat was taken
   %Error: ... verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?

The subtest of a fabric reset before the first pop timed the fall of
``rst_fabric_n`` from the core edge five cycles ahead of the pop, after
waiting 0.1 ns past that edge. Five cycles at 1.111 ns are 5.56 ns, so the
step of 5.6 ns put the fall in the past and the delay was negative. Every
core period below about 1.14 ns did the same, and the subtests after it
had never run at 1.111 ns.

Other arithmetic on the core period
-----------------------------------

The rest of the bench was read for times in nanoseconds that were taken at
1.25 ns. These were found and changed:

=======================================  ===================================  =====================================
item                                     before                               after
=======================================  ===================================  =====================================
fall before the first pop                from the edge 5 cycles ahead         from the nearest edge at least
                                                                              5.8 ns ahead (5 at 1.25, 6 at 1.111)
``rec_ready`` low after the core pin     6.75 ns                              3 core + 3 fabric periods
falls
no beat right after the core pin rises   7.0 ns                               4 core + 2 fabric periods
``desc_valid`` low in a core reset       12.0 ns                              6 core + 3 fabric periods + 1.5 ns
minimum-length core reset                16 core edges (17.8 ns at 1.111)     fewest whole periods reaching 20 ns
                                                                              (16 at 1.25, 18 at 1.112)
phase class of that reset's rise         edge index mod 4, a phase only at    quarter of the fabric period, from
                                         1.25 ns                              the measured edges
=======================================  ===================================  =====================================

The core period in these windows is the one simulated, taken from the last
two core edges, because the simulator rounds the half period to whole
picoseconds (1.111 ns runs as 1.112 ns). At 1.25 ns every window and length
comes out exactly as before. The first pop is found from the ninth beat's
time, which is unique only while the core period is longer than the fabric
period; the subtest now fails with that reason otherwise. The fabric-only
windows (3 fabric edges, 2.0 ns, 20 ns of a stalled FIFO) and the
random steps of 0 to 1.9 ns were left as they were.

Every delay worked out at run time now passes a guard that ends the run
with ``BENCH FAIL`` and its reason when it would be negative. The
interface's reset section and the specification give the windows in
periods, with their values at both periods.

Guard on a bad input
--------------------

``make test_bench_guard`` puts back the five-cycle lead
(``tests/cases/bench_guard_lead.sed``) in a copy of the patched bench and
runs ``resets`` seed 8 at 1.111 ns in the project's simulator. It must fail
with the guard's message::

   PASS bench_guard: the run fails as expected
     error: negative delay of -0.100 ns: fabric reset 5.60 ns before the first pop, class 0 (27237.320 ns)

The same run on the unchanged bench passed (``BENCH PASS``). The
project's simulator rounds the half period more coarsely than the sign-off
command's, so this run went at 1.12 ns (-0.100 ns is five periods less
5.7 ns); the guard's case does not depend on it.

Runs
----

``signoff run eco/bench_900.toml --only design,bench -j 8 --out build/signoff/bench_1111``
(``make bench_900`` runs the same)::

   PASS  design       14 of 14 items passed, 4 s
   PASS  bench        16 of 16 items passed, 32 s
   figures: bench_updates_per_kcycle=999.6 bench_miss_heavy_updates_per_kcycle=998.1

``signoff run signoff/hmu_eco.toml --only design,bench -j 8 --out build/signoff/bench_1250``::

   PASS  design       14 of 14 items passed, 14 s
   PASS  bench        16 of 16 items passed, 41 s
   figures: bench_updates_per_kcycle=998.8 bench_miss_heavy_updates_per_kcycle=998.9

``signoff run signoff/hmu_eco.toml --only lock,design,bench,coverage,mutants,faults -j 8 --out build/signoff/function_1250``::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 14 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  bench        16 of 16 items passed, 60 s
   PASS  mutants      2 of 2 items passed, 180 s
           note: survivor 10 (all): .../rtl/hmu_relink_fifo.sv:56: 'staged_push == '0' stuck at 1, in the logic of u_link.u_fifo.empty
   PASS  faults       6 of 6 items passed, 187 s

``signoff run signoff/hmu_eco.toml --only mutants --seed 3 -j 8 --out build/signoff/mutants_seed3``::

   PASS  mutants      2 of 2 items passed, 213 s

In ``resets`` seed 8 the first pop came 260 core edges after the core reset
at both periods, and at most 5 of the 8 waiting beats were counted, the
bound of the interface.

The compiled bench of the 1.111 ns run was also started by hand, outside
the sign-off command: ``resets`` with seeds 1 to 8 at 1.111, 1.13, 1.15,
1.18, 1.2, 1.22 and 1.25 ns (56 runs), and all twelve runs at 1.12, 1.15
and 1.2 ns. All passed.

=============================================  ==================  ==================
figure                                         release 1.4         after the change
=============================================  ==================  ==================
bench runs passing at 1.111 ns                 11 of 12            12 of 12
bench runs passing at 1.25 ns                  12 of 12            12 of 12
updates per 1,000 cycles, 1.25 / 1.111 ns      998.8 / 999.6       998.8 / 999.6
line / branch coverage, %                      99.8 / 99.3         99.8 / 99.3
mutants, default draw, all / control, %        96.7 / 100          96.7 / 100
mutants, seed 3, all / control, %              100 / 100           100 / 100
planted faults caught                          6 of 6              6 of 6
=============================================  ==================  ==================

Not run
-------

Gate-level simulation of the changed bench on the netlists of release 1.4,
``signoff run signoff/hmu_eco.toml --only gatesim -j 6 --out
build/signoff/gatesim_1250``, passed at 1.25 ns::

   PASS  gatesim      24 of 24 items passed, 1273 s

No coverage, mutant or fault check was run at 1.111 ns, and
the bench at 1.111 ns has no sign-off configuration yet. The release run of
1.4 was not repeated. The bench is run at 1.111 ns in CI from this commit
on (``make bench_900``, with ``make test_bench_guard``). ``.ci/run`` on a
clean clone of 47b3ba4 with an empty HOME passed its 9 steps in 7 min 16 s.
