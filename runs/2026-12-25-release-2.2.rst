Release 2.2: assertions in every run, the reset rules, the port slack trace
==========================================================================

Release 2.2 keeps the layout of release 2.1 cell for cell. It changes the
RTL's assertions, which synthesis does not read, the own assertion check,
the testbench, the reset rules of the interface and the specification, and
two planted faults. The netlist, the views, the release digests and the
picture of release 2.1 stand.

Runs
----

=====  ===========  ================================================  ===========================================
run    commit       what                                              result
=====  ===========  ================================================  ===========================================
C1     6b2b184      ``resets`` (seed 8) in the four-state simulator   ``no_overflow`` of the relink FIFO fails
                    at 1.111 ns with a monitor on the relink FIFO     166 times under ``scan_en``, see below
C2     ffd394b      synthesis of this RTL and of 9f7188a, and the     identical netlists; EQUIVALENT
                    equivalence check of the 2.1 placed netlist
C3     (read only)  the block's own setup at the descriptor           the common-path credit, see below
                    outputs, timed on the 2.0 and 2.1 layouts
B1     784a654      the bench's reset checks and run times,           see Testbench below
                    ``--only bench,mutants,faults,coverage`` and
                    the assertion check in both configurations
R0     f231928      ``make signoff SIGNOFF_FLAGS=--record``           ``hmu``: SIGNOFF FAIL, ``gatesim`` 0 of 24;
                    ``SIGNOFF_JOBS=12``                               stopped in ``hmu_900``, see below
R1     8842020      ``make signoff SIGNOFF_FLAGS=--record``           see below
                    ``SIGNOFF_JOBS=13``
=====  ===========  ================================================  ===========================================

The relink FIFO's assertion under scan_en
-----------------------------------------

In the four-state simulator the ``resets`` run stopped passing the own
assertion check in its subtest that holds ``scan_en`` high with writes
queued. With a monitor on the relink FIFO (C1), the count stood at 14 to
16 of 16 before ``scan_en`` rose and never exceeded 16, and the pushes were
0 or 1 in each cycle. Some 12 core cycles after the rise the pushes turned
unknown, then the count, and ``no_overflow`` failed on every edge until the
core reset, 166 times at 1.111 ns. The wrappers hold ``ce_in`` low while
``scan_en`` is 1, so the table macros return unknown words, and the table
unit's relink requests made from them are unknown. In the netlist the same
flops shift scan data instead. Either way the FIFO's state is undefined
under ``scan_en``, as the interface says, and there was no overflow in
functional operation. The assertion was switched off only by the reset,
where ``hmu_candidate_list``'s was also switched off by ``scan_en``.

The interface requires both resets before ``scan_en`` falls, so the fix
switches every functional assertion off from the rise of ``scan_en`` until
its domain's reset has been applied, and while that reset is active. Each
module with assertions keeps, outside synthesis, a flag that a shift has
happened since the last reset of its domain. The epoch unit, the egress and
the relink FIFO take ``scan_en`` as an input for it. Synthesis ignores both
the flags and the new inputs: the netlist synthesized from this RTL is
identical to that of 9f7188a, byte for byte, MD5 5d21186204c4b21cf1b7eeea86b5145b,
and the equivalence check proves the placed netlist of the 2.1 layout equal
to this RTL (``make equiv`` with ``NETLIST`` set to it: EQUIVALENT, exit 0).
The 2.1 layout therefore stands as the 2.2 layout.

Assertions read
---------------

Every assertion of ``rtl/`` was read for the conditions that switch it
off. Of the 47 assertion statements, 35 were off under reset and
``scan_en``, 8 under reset alone and 4 under neither.

=======================  ======================================  ==========================  ==========================
module                   assertions                              off before                  off now
=======================  ======================================  ==========================  ==========================
``hmu_table_bank``       13 (queue, grant, copy selects, C5)     reset, ``scan_en``          reset, shift
``hmu_table``            5 (C4, relink packing)                  reset, ``scan_en``          reset, shift
``hmu_select``           6 (order counts, mark, walk steps)      reset, ``scan_en``          reset, shift
``hmu_candidate_list``   4 (count, boundary, overflow, exact     reset, ``scan_en``          reset, shift
                         duplicate)
``hmu_candidate_list``   ``no_duplicate``                        reset                       reset, shift
``hmu_link``             5 (heads, writes, relinks, queues)      reset, ``scan_en``          reset, shift
``hmu_link``             ``noop_registered``                     reset                       reset, shift
``hmu_regs``             2 (debug read, response)                reset, ``scan_en``          reset, shift
``hmu_relink_fifo``      ``no_overflow``                         reset                       reset, shift
``hmu_epoch``            sweep done at the boundary              reset                       reset, shift
``hmu_egress``           ``output_held``                         reset                       reset, shift
``hmu_async_fifo``       ``write_not_full``, ``pop_only_valid``  pointer clear of its side   pointer clear, shift
``hmu_ingress``          ``current_not_empty``                   core reset                  core reset, shift
``hmu_ingress``          ``clear_in_core_reset``,                never                       shift
                         ``copies_equal``
``hmu_table_ram``,       ``disabled_in_shift``                   never                       never
``hmu_link_ram``
=======================  ======================================  ==========================  ==========================

"Shift" is ``scan_en`` at 1 and every cycle after it until the domain's
reset. The two handshake checks of the ingress unit stay on during the
reset, because the reset is what they check. The wrappers' check is about
``scan_en`` itself and holds in every mode. Before the fix, only
``no_overflow`` fired in the ``resets`` run.

The assertion check
-------------------

The own assertion check ran two of the twelve runs, at 1.111 ns only. It
now runs all twelve at the core period of each configuration, 24 runs side
by side (18 s at 6 jobs), and fails on a run whose log holds any assertion
or error message, as well as on the bench's own verdict. Its file list put
the kit's cell models ahead of the bench, and their timescale of 10 ps
applied to every later file, so the bench's half period of 0.5555 ns became
0.56 ns and the run at "1.111 ns" ran at 1.12 ns, with 25, 28 and 53 phase
classes in ``resets`` instead of 125, 139 and 264. The cell models now come
last, and the runs take 1.112 ns as the sign-off command's simulator does.
The bench guard's file list has the same order.

Case ``assertions_relink_scan`` puts back the old off condition of
``no_overflow`` and fails the check on ``resets`` at both periods (166 and
174 assertion lines), with the bench itself passing. Case
``assertions_queue_room`` still fails it on ``one_bank`` and eleven other
runs.

Reset rules
-----------

Five cases were open in the interface. Each was read in the RTL, written in
the interface's section Resets, and is checked in the ``resets`` run at
both periods. No case showed a fault of the RTL: no beat was processed
twice or lost other than by a reset's stated clearing, no beat was accepted
while the logic behind the port was in reset, and ``desc_valid`` never fell
without ``desc_ready`` outside a core reset.

=====================================  ==============================================  ===============================================
case                                   what the RTL does                               check in ``resets``
=====================================  ==============================================  ===============================================
``desc_valid`` in a core reset         the port runs on until the fourth core edge     every core reset of the run is judged at that
                                       after the fabric edge at which ``rec_ready``    edge (593 at 1.111 ns, 217 at 1.25 ns); a held
                                       falls; after it ``desc_valid`` is low until     descriptor may drop only there (390 and 14
                                       READY. An overlapping reset takes the fourth    dropped), a transfer is required at that edge
                                       core edge after its pin falls, or after         with ``desc_ready`` high, and what left before
                                       ``rec_ready`` falls again                       is the start of the model's choice
a fabric reset alone and the lists     the core side runs on: lists, walks,            fabric resets at rest, in the walk window and
                                       descriptors and read responses are kept         as the lists drain; walks and descriptors equal
                                                                                       the model's epoch, a read taken before the
                                                                                       reset is answered, registers unchanged
a core reset during a walk             walks end, both lists empty; the first walk     core resets as the lists drain, in the walk
                                       after READY runs in that epoch's last 512       window and halfway through a walk's
                                       cycles over the new queues                      descriptors; no page of before a reset is sent
two resets without a gap               no gap needed; ``rec_ready`` can rise for at    the four orders of the pins, gap from 0 to
                                       most 6 fabric cycles before a core reset, 2     14 ns in 0.5 ns steps and past READY; beats
                                       before a fabric reset; a beat accepted then     offered throughout; leading-run count,
                                       is discarded, or is one of the 5 oldest         registers, ``rec_ready``'s rise
``rec_ready``'s rise after a fabric    flag drops at the third fabric edge after the   each of the 139 (1.111 ns) and 5 (1.25 ns)
reset alone                            pin rises, hold ends at the fourth core edge    phase classes, checked to the edge (present
                                       after that, ``rec_ready`` rises at the third    since release 2.1)
                                       fabric edge after the hold
=====================================  ==============================================  ===============================================

The longest ``rec_ready`` window between two resets was measured with a
0.02 ns sweep outside the bench: 6 fabric cycles before a core reset and 2
before a fabric reset, at both periods. A beat accepted in it was counted
only after a fabric reset alone that followed a fabric reset (4 pairs at
1.111 ns, 2 at 1.25 ns). The bench's own 0.5 ns sweep reads 6 at 1.111 ns
and 5 at 1.25 ns. One corner departs from the first draft of the rule. At
1.25 ns a fabric reset that falls within about 1.6 ns of the rise of a core
reset still finds the core's reset flag set, the write pointer is cleared,
the read pointer steps round to it, and ``rec_ready`` rises one fabric
cycle late, in 27 of 640 cases of a sweep over 16 pointer positions and
0 to 4 ns. It was not seen at 1.111 ns, and no beat was lost or replayed.
The interface states it, and the bench allows the one fabric period in that
condition only. The bench's 0.5 ns steps never met that corner, so the
allowance is not exercised in the sign-off runs. For overlapping core
resets, ``rec_ready`` stayed high up to 10.65 ns after the pin fell at
1.111 ns (11.37 ns at 1.25 ns), so the bench's window bound for such
resets is 6 core and 6 fabric periods, against 3 and 3 for a reset from
rest.

Two faults of the RTL, each planted as a patch, fail the new checks in
``resets``: the descriptor output register reset one cycle late
(``fault_egress_reset_late``, caught by the port's judgement at the reset
edge), and the candidate lists' visible count kept through a core reset
(``fault_lists_kept``, caught by the pages of before the reset). Both are
listed in both configurations.

Bench run times
---------------

Table dumps through the debug registers took about 60% of the simulated
time, at some 17 core cycles an entry. A dump now reads a link word only
where the model expects a link, and again for an entry that reads back
linked without one. An entry that is all zero and that no record has named
is left out while the epoch engine stands still. Entries unchanged since
they last passed a check are read again a quarter at a time, in turn, so
that a stray write still shows within four dumps. The phase releases merge
their register reads, and one settle time went from 16 cycles to 4. The
new checks add time to ``resets`` and ``one_bank``. Driving the inputs at
the falling edge saved another 12%, but it changed the random stream and
two drawn mutants escaped at 1.111 ns, so it was not kept.

=====================  ===================  ===================
run                    1.111 ns, us         1.25 ns, us
=====================  ===================  ===================
workload               107 to 88            120 to 98
full_table             168 to 135           188 to 152
miss_heavy             67 to 60             73 to 66
one_bank               60 to 66             66 to 75
registers              103 to 81            115 to 91
backpressure           237 to 149           272 to 167
expiry                 62 to 49             74 to 55
resets                 283 to 320           100 to 153
review_lists           117 to 89            131 to 100
review_epochs          266 to 170           299 to 192
review_exact           110 to 81            123 to 91
review_throughput      56 to 56             63 to 63
all                    1,636 to 1,344       1,624 to 1,303
=====================  ===================  ===================

The simulated time fell by 18% at 1.111 ns and by 20% at 1.25 ns. The
wall time of the twelve runs moved with the machine's load by up to a
factor of two during this work. The sign-off command's sum of the twelve runs'
wall times read 54.1 s (1.111 ns) and 52.6 s (1.25 ns) in R1 of release 2.1.
In R1 of this release, under its load, it read 39.6 s and 45.0 s, and on the
idle machine after R1 (``--only design,bench -j 4``, both configurations side
by side) 33.0 s and 28.5 s, under the 40 s that the command's help asks for.
At 1.111 ns ``resets`` holds 389 releases that each wait some 259 cycles
for READY, about 113 us that no change of the bench removes. Reading
unchanged entries a quarter at a time checks each of them less often than
before; the mutant runs pass with it, which is a sample and not a proof.

Mutants and planted faults
--------------------------

==================  ======================================  ======================================
check               ``hmu_900`` (1.111 ns)                  ``hmu`` (1.25 ns)
==================  ======================================  ======================================
mutants, all        28 of 30 (93.3%)                        29 of 30 (96.7%)
mutants, control    20 of 20                                20 of 20
survivors           ``staged_push``, the core reset flag    ``staged_push``
                    synchronizer
planted faults      7 of 7 in R1, 9 of 9 with the two new     8 of 8 in R1, 10 of 10 with the two new
coverage            99.8% lines, 99.6% branches             99.8% lines, 99.6% branches
==================  ======================================  ======================================

Three drawn mutants moved with the stimulus's timing while the dumps were
cut. The walk step counter is now caught by a new page at step 65 in the
subtest R2-1 of ``review_epochs``, and ``merge_hit`` on queue entry 0 of bank 0
by bursts over a few words of each bank in ``one_bank``. The compare of a
write queue entry's set in bank 2 (``request_in_flight``) is caught only by
the random traffic of ``workload``.

R0: gate-level runs from a random start
---------------------------------------

The first record run stopped the release on ``gatesim`` in ``hmu``, where
all 24 gate-level runs failed from each start::

   FAIL  gatesim      0 of 24 items passed, 1247 s
        fail synth/test=workload,seed=1: fails from seed1, seed2, ones: BENCH FAIL 20 errors in workload,
        after: error: read response d439286bd9f62e7c has reserved bits set (3.126 ns)

Every other check of ``hmu`` passed (29 of 30), and the run was stopped
early in ``hmu_900``. The new port monitor takes transfers while
``rst_core_n`` is low, since a core reset leaves the port running until it
reaches the egress registers. At power-up, and after a shift, the netlist's
registers hold a random state until that reset has acted, and the monitor
took the random ``desc_valid`` and ``desc_data`` of the first cycles as a
read response. The RTL runs start from reset values and did not show it.
The monitor now leaves the port alone from the start of ``power_up`` until
the core pin rises at its end (8842020). With that change the gate-level
bench of R0's build passed ``workload`` from two random starts and
``resets`` from one, at 1.25 ns, and the RTL runs are unchanged.

Setup slack at the descriptor outputs
-------------------------------------

Between releases 2.0 and 2.1 the block's own setup slack at SS under the
working constraints fell from 298.1 to 245.9 ps at ``desc_valid`` and from
230.5 to 193.8 ps at ``desc_data``, while the slack through the slow model
moved by about 1 ps. Both layouts were timed again (C3) with the read-back's
own setup, which gave the four figures to 0.1 ps, and the worst paths were
compared term by term at 900 MHz:

===============================  ===========  ===========  ===========  ===========
term, ps                         valid, 2.0   valid, 2.1   data, 2.0    data, 2.1
===============================  ===========  ===========  ===========  ===========
launch clock at the register     304.1        303.3        301.3        301.2
clock to output                  126.1        126.2        105.9        105.5
register to port                 88.0         88.0         161.7        163.0
reference register, early        231.0        231.4        231.0        231.4
common-path credit               72.3         19.1         55.3         19.1
slack                            298.1        245.9        230.5        193.8
===============================  ===========  ===========  ===========  ===========

The paths changed by less than 1.5 ps. The drop is the common-path credit
between the launching register and the reference register that the
constraints name for ``clk_core``, the register whose clock arrival is
nearest the mean. Some 150 registers lie within 0.1 ps of the mean, and the
credit they would give at these outputs ranges from 19 to 72 ps. The pick
of 2.0 (a candidate list's count register) shared the leaf buffer of
``u_egress.desc_valid``; after the macro clock buffers of 2.1 moved the
arrivals by under 1 ps, the pick became a register that shares only the
root repeater. Timing each layout with the other release's reference
register gives the other release's figures (245.4 and 194.8 ps on the 2.0
layout, 298.0 and 228.8 ps on the 2.1 layout).

The model's arc runs from the clock pin to the output and takes the whole
launch clock path, so no credit applies to it, and the reference register's
arrival enters its budget as a number that moved by 0.4 ps. The hand-off
constraints and the timing models of 2.1 are therefore not affected: the
hand-off constraints give the working slack to 0.00 ps, and the models are
what the controller top sees. A register of the controller gets no such
credit, so the block column of the port table depends on an arbitrary pick
and the model column is the one that holds at the top. The integration
notes now say so. The same effect moved the block's hold column at the
descriptor outputs by 12 ps at FF.

R1: the record run
------------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=13`` at 8842020 with an
empty build folder, from 07:09 to 08:18 (69 minutes). The flow rebuilt the layout of
release 2.1: the synthesized netlist has the MD5 sum 5d21186204c4..., the
flow's DEF 29eef150..., both as in 2.1. The sign-off command gave SIGNOFF PASS on
``hmu`` and on ``hmu_900``, 30 checks passed each, and all 13 own checks
passed.

=========================================  ================  ==================  ==================  ==================
figure                                     target            2.1, ``hmu_900``    2.2, ``hmu_900``    2.2, ``hmu``
=========================================  ================  ==================  ==================  ==================
setup, SS with OCV and derates             met               +25.2 ps            +25.2 ps            +164.2 ps
hold, FF                                   met               +4.5 ps             +4.5 ps             +4.5 ps
static IR drop, worst rail                 <= 2%             0.88%               0.88%               0.84%
standard-cell power, TT workload           <= 7.3 mW         7.08 mW             7.38 mW, missed     6.57 mW
power of the block with the macros         none              51.59 mW            51.92 mW            48.95 mW
updates per 1,000 core cycles              >= 990            999.3               999.3               998.9
coverage, lines / branches                 >= 90%            99.8 / 99.6%        99.8 / 99.6%        99.8 / 99.6%
mutants, all / control                     2.2 bars          93.3% / 20 of 20    93.3% / 20 of 20    96.7% / 20 of 20
planted faults                             all               7 of 7              7 of 7              8 of 8
gate-level runs                            all               24 of 24            24 of 24            24 of 24
twelve bench runs, wall time in R1         under 40 s        54.1 s              39.6 s              45.0 s
gate-level check, wall time                none              1,716 s             1,325 s             1,507 s
own checks                                 all               13 of 13            13 of 13            same run
=========================================  ================  ==================  ==================  ==================

Every figure that rests on the layout (slew, clock insertion and skew,
buffers, SLVT, area, die and pins, port timing through the models) is that
of release 2.1, since the DEF is the same file. Only the power figures
moved, and only through the workload run. The netlist and its parasitics
are unchanged, so the rise of 0.31 mW of standard-cell power at 900 MHz
(0.27 mW at 800 MHz) comes from the workload run's activity: with fewer
debug reads its dumps take less of the run, and the mean activity of logic,
flops and repair buffers over the run rose (logic 0.68 to 0.79 mW, flops
2.12 to 2.20 mW, repair buffers 0.47 to 0.55 mW at 800 MHz). The 7.3 mW
target at 900 MHz is missed by 0.08 mW on this measure and stands in
``signoff/pending`` (row ``workload_power``). No change of the layout or
of the measure was tried for it in this release.

The planted faults were 8 of 8 in ``hmu`` and 7 of 7 in ``hmu_900`` in R1.
The two faults of the new reset checks were added after it (e312ca3)
and were run by the sign-off command's ``faults`` check on a copy of the
tree before the release: 10 of 10 in ``hmu`` and 9 of 9 in ``hmu_900``.

The sign-off command's last lines in R1::

   PASS  faults       8 of 8 items passed, 142 s
   SIGNOFF PASS hmu: 30 passed; not applicable: frozen, antenna, levels, record
   PASS  faults       7 of 7 items passed, 187 s
   SIGNOFF PASS hmu_900: 30 passed; not applicable: frozen, antenna, levels, record
   13 passed, 0 failed

Not run
-------

No silicon exists. The flat timing of the block inside a controller top
was not run. The gate-level bench with the fix of R0 was run by hand only
on ``workload`` and ``resets`` before R1, and in full within R1. The hand-off
views were not written again: the layout and netlist are those of release
2.1, and the read-back of its views stands (``views_readback`` runs within
``make signoff``).

Open
----

- At 1.111 ns the core reset flag synchronizer's mutant survives, as in
  2.1, and its planted fault stands in ``hmu`` only.
- Standard-cell power at 900 MHz reads 7.38 mW against 7.3 mW, on the
  workload run's new activity (``workload_power`` in ``signoff/pending``).
- ``placed_timing`` stays in ``signoff/pending``; the placement is that of
  2.0.
- The table dumps re-read unchanged entries a quarter at a time, and one
  drawn mutant (the set compare of a write queue entry in bank 2) is caught
  only by the random traffic of ``workload``.
- The bench's 0.5 ns steps between two resets never meet the late rise of
  ``rec_ready`` at 1.25 ns, which a finer sweep outside the bench found.
- Under the four-state simulator the bench prints three warnings of
  variables used ahead of their declaration; they do not affect a result.

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=14`` on a clean clone
of 20afa7d, the commit that holds the recorded figures, with an empty HOME,
from 08:25 to 09:25. The layout came out as in R1 (the flow's DEF has the
MD5 sum 29eef150...), and the last lines were::

   13 passed, 0 failed
   sign-off command, hmu: SIGNOFF FAIL hmu (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
   sign-off command, hmu_900: SIGNOFF PASS hmu_900: 31 passed; not applicable: frozen, antenna, levels

``faults`` of ``hmu`` failed because the machine's disk filled while it
built the faulty copies::

   fail fault_forwarding: no item of bench:run/test=review_exact,seed=11 went from pass to fail
   (error run: make exited with 2: ... fatal error: error writing to /tmp/cc6S2sMJ.s: No space left on device

Every other check of ``hmu`` passed, ``record`` 17 of 17 in both
configurations, and ``hmu_900`` read 9 of 9 planted faults. Earlier build
folders were removed, and the sign-off command was run once more on
``hmu`` alone, on the same clean clone and its build, with
``signoff run signoff/hmu.toml -j 7 --release`` into a folder of its own
(08:54 to 09:38): faults 10 of 10, gatesim 24 of 24, record 17 of 17; verdict ``SIGNOFF PASS hmu: 31 passed; not applicable: frozen, antenna, levels``.
A whole ``make signoff`` of 20afa7d that passes both configurations in one
run was not made in this session.
