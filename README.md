# lisle-hmu

The hotness and migration unit (HMU) of a CXL memory-expansion controller. It
counts sampled memory accesses per 4 KB page in a 2,048-entry table, keeps the
pages in eight frequency queues, halves the counts once per 4,096-cycle
epoch, and sends promotion and demotion descriptors to the migration DMA. It
is one flat ASAP7 block with eight SRAM macros, closed at 800 MHz at the SS
corner (0.63 V, 100 C) with the end-of-life derates of a ten-year part.

![placed layout, cells coloured by unit](doc/placed.png)

The picture is made by `flow/picture.py` (`make picture`) from the placed
design of release 1.3, whose cells release 1.4 keeps in place: table banks
red, relink unit green, selector yellow, ingress blue, registers, egress
and epoch purple, spare cells cyan, repair, clock and scan enable buffers
grey, macros light grey.

## Status

Releases are named by their commit; the history carries no tags.

| release | commit | verdict of its release run on a clean clone | record |
|---|---|---|---|
| 1.4 | 945c71d | **SIGNOFF PASS** on both configurations (`hmu` 31 passed, `hmu_eco` 32 passed, frozen applicable), all 12 own checks passing | `runs/2026-12-24-release-1.4.rst` |
| 1.3 | 73b56e2 | **SIGNOFF PASS** (31 passed), all 11 own checks passing | `runs/2026-12-24-release-1.3.rst` |
| 1.2 | ad95c0b | **SIGNOFF PASS** (31 passed), all 9 own checks passing | `runs/2026-12-23-release-1.2.rst` |
| 1.1 | d0b4a25 | **SIGNOFF PASS** (31 passed), all 8 own checks passing | `runs/2026-12-23-release-1.1.rst` |
| 1.0 | 1dc8661 | **SIGNOFF PASS** | `runs/2026-12-23-release.rst` |

**Release 1.4** adds STATUS bit 3, DROP, as a metal-only change on the
layout of release 1.3. DROP is 1 once a relink request has been dropped
for lack of room since DROPPED was last cleared; a write to DROPPED clears
it, a drop in the cycle of that write keeps it set, and the core reset
clears it. Software now sees a drop in the register that it already polls
for READY and IDLE, without reading and clearing a counter. Every cell of
release 1.3, its place, the taps, the fill, M1 and V0 stay as they were:
the change reconnects 12 spare cells of two groups beside the register
unit (an OR of the three drop events, the flag on a spare scan flop on
`clk_core`, and one term in STATUS's read data) and draws 22 nets on M2 to
M5 and V1 to V4 only.

The frozen design stays as it was released: its RTL, flow, settings and
`signoff/hmu.toml`, so `make` rebuilds the layout of release 1.3 in
`build/flow`, always at 6 threads. The change is a patch,
`eco/status_drop.patch`, that covers the RTL, the reference model, the
testbench, `doc/interface.rst` and the specification; `make eco_source`
applies it to a copy in `build/eco/source`, where the interface and
specification of release 1.4 stand, and `make eco_synth` synthesizes the
copy. The stage (`make eco`) checks the rebuilt base against the digests
of release 1.3, connects the spare cells, routes the touched nets, and
times every touched path; `make eco_digests` checks that the result keeps
the cells and the merged base-layer masks of release 1.3, and `make
eco_views` writes the views of the changed layout. `signoff/hmu_eco.toml`
is the change's configuration, with the same limits, a `[frozen]` table
and its own goals. `doc/metal_change.rst` gives the procedure and what the
spares can still do.

The record run (`make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`, 73
minutes) in the working checkout of commit 76a70d9 gave **SIGNOFF PASS**
on both configurations (`hmu`: 30 passed; `hmu_eco`: 31 passed, frozen
applicable and passing), with all 12 own checks passing; the figures
below come from it and from the views and own checks of the same run.
`make signoff SIGNOFF_FLAGS=--release SIGNOFF_JOBS=12` on a clean clone of
commit 945c71d, with an empty home folder, rebuilt the base (its DEF and
GDS digests those of release 1.3), the patched copy, the change (its DEF
byte for byte the record run's, sha256 d9e7b821...) and both sets of
views (the released abstract and models equal to the rebuilt ones) in 58
minutes, and gave **SIGNOFF PASS** on both configurations (`hmu`: 31
passed, record 17 of 17; `hmu_eco`: 32 passed, record 18 of 18, frozen 14
of 14), with all 12 own checks passing. Commits after 945c71d change only
the README, `runs/` and the run record.


Each release rebuilds from a clean clone of its commit. With the tools of
`tools/README.rst` and the `signoff` command installed:

    git clone <repository> lisle-hmu
    cd lisle-hmu
    git checkout 945c71d      # 1.3: 73b56e2, 1.2: ad95c0b, 1.1: d0b4a25, 1.0: 1dc8661
    make signoff

`make signoff` rebuilds the base from synthesis to GDS and its views, the
patched copy's synthesis, the change and its views (together about 15
minutes at 6 threads on a clean clone, the change itself about 5 minutes,
most of it the mask digests), then runs the sign-off command on both
configurations (about 20 minutes each with 12 jobs) and the own checks
(about 8 minutes); the release run took 58 minutes in all.
`SIGNOFF_FLAGS=--release` adds the release bar, which also compares the
project with the locked limits beside the clone. Each release's flow,
settings and limits stand in its own commit.

Targets of release 1.4 against release 1.3, on the bench's workload at the
corners of the specification:

| figure | target | release 1.3 (73b56e2) | release 1.4 (record run at 76a70d9, release 945c71d) |
|---|---|---|---|
| frozen check: cells added, removed, resized, moved | SIGNOFF PASS on both configurations, frozen applicable in `hmu_eco`; 0 / 0 / 0 / 0 | n/a | 0 / 0 / 0 / 0, frozen passing (base layers, pins, pin order, outline, clock tree, ports, M6 to M9 and V5 to V8 unchanged) |
| nets rerouted; layers touched | measured; within M2-M5 and V1-V4 | n/a | 22 (11 new, 8 extended, the 2 tie nets and response bit 3's old net routed anew); M2-M5 and V1-V4 only, each net in the run record |
| GDS base layers | the same digest as 1.3 | d7fa96d4 | cells without vias bfc0488b and merged base-layer masks 9c12d7e3, both those of 1.3; the 1.3 form (d7fa96d4) counts every via cell and reads 520f17ec |
| setup and hold at sign-off, both modes, derated | met; each new path's slack listed | +24.7 / +2.7 ps | +24.7 / +2.7 ps; touched paths at least +60.1 ps setup (SS), +20.4 ps hold (FF) |
| hold at every port, FF, through the fast timing model, both modes | >= 10 ps | 10.4 ps | 10.4 ps (scan_in[11:0], shift) |
| setup at every port, SS, through the slow timing model | >= 20 ps | 24.9 ps | 24.9 ps (rec_valid) |
| hand-off constraints against the working ones | within 1 ps | 0.00 ps | 0.00 ps |
| standard-cell power at the workload, TT | <= 6.3 mW | 6.24 mW | 6.24 mW |
| die, pins, outline | unchanged | 29,673 um2 | 29,673 um2, unchanged (frozen check) |
| spare cells after the change | used and left by group; reach of what is left, by kind | 554 in 43 groups | 12 used in `spare_32` (4) and `spare_33` (8), 542 left; reach by kind in `doc/metal_change.rst` |

Every other row of the targets:

| target | limit | release 1.3 | release 1.4 | source |
|---|---|---|---|---|
| clk_core insertion, mean at SS / slowest sink | <= 350 ps | 272.5 ps / 331.9 ps | 272.5 ps / 331.9 ps | sign-off / own clock tree check |
| clock slew / data slew | <= 50 / 80 ps | 29.6 ps / 73.1 ps | 29.6 ps / 73.4 ps (`spare_33_nand2_0/A`) | sign-off |
| trunk wire below M6 | none outside pin access | none | none | own clock layer check |
| IR drop per rail | <= 2% | 0.76% VDD, 0.84% VSS | 0.76% VDD, 0.84% VSS | sign-off |
| router markers, DRC, LVS | 0 | 0, 0, pass | 0, 0, pass | sign-off |
| updates per 1,000 core cycles | >= 990 | 998.8 | 998.8 | sign-off bench |
| line / branch coverage | >= 90% | 99.8% / 99.3% | 99.8% / 99.3% | sign-off |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | 96.7% / 100% (seed 3: 100% / 100%, 83.3% on 1.3) | sign-off |
| planted faults caught | all | 3 of 3 | 6 of 6 | sign-off |
| die area | <= 29,700 um2 | 29,673 um2 | 29,673 um2 | sign-off, floorplan check |
| placed cells, spares included | about 50,000 | 48,157 | 48,157 | sign-off |
| buffers added by layout, spares apart | <= 15% of placed cells | 7,087 (14.9%) | 7,087 (14.9%), no cell added | `make cell_classes` on 1.3, frozen check |
| SLVT share | <= 35% | 3.9% | 3.9% | own check, final netlist |

The 1.0 to 1.2 figures stand in their run records and in the READMEs of
their commits. The macros have a typical view only, so every figure
through them (power, drop, macro paths) is an estimate; the kit has no
layout for the macros, which stay empty in the GDS. One mutant of the
sign-off command's draw survives in release 1.4 (the relink FIFO's empty
flag) and is argued in the specification of the patched copy; release 1.3
had two.

Open in 1.4: the digest of the GDS base layers in the form that release 1.3
recorded (d7fa96d4) counts every via as a cell and so cannot stay the same
under any change of the routing; the digests of the cells without their
vias and of the merged base-layer masks stand in for it and equal those of
1.3. Neither mutant draw put a mutant on the flag's own lines, so DROP's
logic rests on the bench and on three planted faults (a clear that wins
over a drop, a reset that keeps the flag, a clear that never happens). The
checks added for the survivors of the seed-3 draw test the design's cycle
timing exactly (the edge at which `rec_ready` rises after the resets, and
the cycle at which a queued word turns the pipeline idle), so a later
change of those timings must update them. The base's own checks are not
run again by `make signoff`; the base is release 1.3 by its digests, and
1.3's own checks passed on it. The items left open in 1.3 stand: the
write-data drivers of the macros were not placed by their pins, the count
of macro accesses was not made, sign-off hold (+2.7 ps) and port hold
through the fast model (10.4 ps) keep little margin, and a full walk was
not measured under heavy bank traffic.

**After release 1.4** the patched copy's bench was made to run at any core
period from 1.111 ns (the 900 MHz grade) to 1.25 ns, as a change of
`eco/status_drop.patch` at commit 47b3ba4. At 1.111 ns the `resets` run had
stopped in the simulator, because a fabric reset timed from the core edge
five cycles ahead of the first pop fell in the past. The fall is now timed
from an edge far enough ahead, the reset windows at the record port follow
the simulated core period, and a delay that would be negative fails the run
with its reason. All twelve runs pass at 1.111 ns (`make bench_900`) and at
1.25 ns, and `hmu_eco`'s bench, coverage, mutant and fault checks pass at
1.25 ns with the figures of release 1.4 (`runs/2026-12-24-bench-periods.rst`).
The limits of the 900 MHz grade (`signoff/hmu_900.limits.toml`) are in
`signoff/`; that grade has no sign-off configuration yet, and its bench runs
from `eco/bench_900.toml`, outside `make signoff`. Release 1.4's layout,
figures and verdict are unchanged.

**RTL freeze** was declared at the RTL of commit 802d357. Release 1.3
changed the RTL after freeze in the default of `CANDIDATES` alone (16 to
32, commit 9ccf72b); the outline of 192.132 x 154.44 um stands as numbers
in the floorplan settings and is frozen for releases built on 1.3. Release
1.4 leaves the RTL of the tree as it is and carries its change in
`eco/status_drop.patch`.

## Hand-off views

`make views` writes the frozen design's views into `build/views`, and
`make eco_views` those of release 1.4 into `build/eco/views`: `hmu.gds`,
`hmu.v` (final netlist, scan stitched, no supplies), `hmu_lvs.v` (with
supplies, fill and taps), `hmu_SS.spef`, `hmu_TT.spef`, `hmu_FF.spef`, the
constraints of each mode at each corner (`hmu_func_slow.sdc`,
`hmu_func_fast.sdc`, `hmu_shift_slow.sdc`, `hmu_shift_fast.sdc`),
`hmu.lef`, `hmu_slow.lib` and `hmu_fast.lib`. The hand-off of release 1.4
is the second set. The abstract and the two timing models are also
committed under `views/` as released views, those of release 1.4, and
sign-off compares them with each rebuild of either set. The abstract of
1.4 equals that of 1.3 line for line; the models differ in three arcs by
at most 0.03 ps. `doc/integration.rst` gives the pin map, supplies,
clocks, port timing, resets, scan chains and what each view rests on.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the functional and shift modes |
| `flow/` | layout stages and their settings |
| `views/` | hand-off view scripts and the released abstract and timing models |
| `scripts/` | the project's own checks and the cell class table |
| `signoff/` | sign-off configurations (`hmu` for the frozen design, `hmu_eco` for the metal-only change) and the specification's limits |
| `eco/` | the metal-only change of release 1.4: its patch, stage scripts, settings and the digests of its base |
| `doc/` | specification, interface, integration notes, design review, procedure for metal-only changes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `tests/` | testbenches of the own checks, and in `tests/cases/` the inputs they must reject and the planted faults |

## Building

The tools are listed in `tools/README.rst`. The sign-off command `signoff`
is also needed; only its SIGNOFF PASS counts as signed off. `make synth`
synthesizes the frozen design, `make place` runs its layout through
placement, `make gds` through routing and the routed ECO stage to the GDS,
`make views` writes its hand-off views, and `make equiv` proves the
synthesized netlist, or the placed one with `NETLIST=build/flow/placed.v`,
equal to the RTL (the final netlist is proved equal to the synthesized one
by the sign-off command's equivalence check, since the recipe ended without
an answer on it; `tools/README.rst`). `make eco_source`, `eco_synth`,
`eco`, `eco_digests` and `eco_views` make the patched copy, its synthesis,
the metal-only change on the rebuilt base, its digest check and its views,
all under `build/eco`. `make bench_900` runs the patched copy's bench
with `clk_core` at 1.111 ns, and `make test_bench_guard` shows the bench's
guard on negative delays failing on a bad input. `make signoff` rebuilds all of it, runs the sign-off
command on `signoff/hmu.toml` and `signoff/hmu_eco.toml`, the own checks on
the changed layout and the floorplan and digest checks on the base, and
exits non-zero unless both verdicts are SIGNOFF PASS and every own check
passed (`make signoff SIGNOFF_FLAGS=--release` for the release bar). The
test command, which CI runs, is:

    make ci

It runs the sign-off command's testbench, coverage and mutant checks on the
patched copy, its testbench again at a core period of 1.111 ns with the
guard's case, the frozen design's flow through placement, the floorplan and
scan check with the cases it must reject, the equivalence of the placed
netlist with the RTL, the sign-off command's early constraint run on the
placed design, and the own checks (scan shift through all chains, no
unknown output after reset, SLVT share, derates in both modes, the
testbench with the RTL's assertions on, and the spare cells' contents and
reach), each with the cases it must reject. `make signoff` adds the clock
tree and clock layer checks, the spare check on the changed layout with its
change list, the digest checks with their cases and the read-back of the
hand-off views. The flow itself stops on an unconnected supply (power grid
check) and the floorplan check on an illegal macro; the early run fails on
an unconstrained endpoint or a constraint that matches nothing; the
metal-only stage stops on a base that is not release 1.3's and on a touched
path under its margins.

The block has one level, so no flat timing across a hierarchy is needed.
