# lisle-hmu

The hotness and migration unit (HMU) of a CXL memory-expansion controller. It
counts sampled memory accesses per 4 KB page in a 2,048-entry table, keeps the
pages in eight frequency queues, halves the counts once per 4,096-cycle
epoch, and sends promotion and demotion descriptors to the migration DMA. It
is one flat ASAP7 block with eight SRAM macros, closed at 800 MHz at the SS
corner (0.63 V, 100 C) with the end-of-life derates of a ten-year part.
Release 2.0 added a 900 MHz grade on the same outline and pins, and signs
the one layout off at 900 and at 800 MHz. Release 2.1 rebuilds that layout
with stronger macro clock buffers and tests every reset at every phase of
the two clocks. Release 2.2 keeps the 2.1 layout, runs the RTL's
assertions in every bench run, and states and tests the reset rules.

![placed layout, cells coloured by unit](doc/placed.png)

The picture is made by `flow/picture.py` (`make picture`) from the placed
design of the release 2.1 layout (flow inputs of commit 81e4b91), which
release 2.2 keeps, and whose placement is that of release 2.0 cell for
cell, since 2.1 changes the flow from the clock tree stage on: table
banks red, relink unit green, selector yellow, ingress blue, registers,
egress and epoch purple, spare cells cyan, repair, clock and scan enable
buffers grey, macros light grey.

## Status

Releases are named by their commit; the history carries no tags.

| release | commit | verdict of its release run on a clean clone | record |
|---|---|---|---|
| 2.2 | 20afa7d | `make signoff SIGNOFF_FLAGS=--release` on a clean clone: **SIGNOFF PASS** on `hmu_900` (31 passed) and 13 of 13 own checks; `hmu` failed `faults` on a full disk, and the sign-off command run again on `hmu` alone on that clone gave **SIGNOFF PASS** (31 passed) | `runs/2026-12-25-release-2.2.rst` |
| 2.1 | 452a929 | **SIGNOFF PASS** on both configurations (`hmu_900` 31 passed, `hmu` 31 passed), all 13 own checks passing | `runs/2026-12-25-release-2.1.rst` |
| 2.0 | 81ffe1f | **SIGNOFF PASS** on both configurations (`hmu_900` 31 passed, `hmu` 31 passed), all 13 own checks passing | `runs/2026-12-24-release-2.0.rst` |
| 1.4 | 945c71d | **SIGNOFF PASS** on both configurations (`hmu` 31 passed, `hmu_eco` 32 passed, frozen applicable), all 12 own checks passing | `runs/2026-12-24-release-1.4.rst` |
| 1.3 | 73b56e2 | **SIGNOFF PASS** (31 passed), all 11 own checks passing | `runs/2026-12-24-release-1.3.rst` |
| 1.2 | ad95c0b | **SIGNOFF PASS** (31 passed), all 9 own checks passing | `runs/2026-12-23-release-1.2.rst` |
| 1.1 | d0b4a25 | **SIGNOFF PASS** (31 passed), all 8 own checks passing | `runs/2026-12-23-release-1.1.rst` |
| 1.0 | 1dc8661 | **SIGNOFF PASS** | `runs/2026-12-23-release.rst` |

Since release 2.0 the project builds one layout, on the outline and pins
of release 1.3, against the 900 MHz constraints, and signs it off in two
configurations:
`signoff/hmu_900.toml` (`clk_core` at 1.111 ns, design description
`design_900.json`, so its bench and power workload run at 900 MHz) and
`signoff/hmu.toml` (1.25 ns). The controller is also sold with DDR5-7200
channels, where the core clock is an eighth of the data rate, and both
grades come from the same silicon. The functional constraints of both
grades are one file, `constraints/hmu_func.sdc`, which reads the core
period from `CLK_CORE_PERIOD` (ps); each configuration sets it, and the
Makefile gives 1111 to the flow.

What release 2.2 changes, on the layout of release 2.1 (its DEF has the
same MD5 sum, 29eef150...):

- The RTL's assertions are off while their domain's reset is active and
  from the rise of `scan_en` until that reset, which the interface requires
  after a shift. The relink FIFO's `no_overflow` had fired under `scan_en`
  in the `resets` run, on the unknown words that the disabled macros
  return; it was not an overflow. Synthesis does not read the assertions,
  and the netlist is byte for byte that of 9f7188a (MD5 5d21186204c4...).
- The own assertion check runs all twelve bench runs at 1.111 and at
  1.25 ns and fails on any assertion or error message. It had run two
  runs, and at 1.12 ns, since the cell models' timescale rounded the
  bench's clocks.
- The interface's section Resets states what a core reset does at the
  descriptor port, that a fabric reset alone keeps the candidate lists and
  walks, what a core reset does to a walk, that two resets need no gap, and
  the edges at which `rec_ready` rises after each reset. The `resets` run
  checks each at both periods, and two planted faults were added.
- The bench's simulated time fell by 18% at 1.111 ns and 20% at 1.25 ns,
  mostly in the table dumps.
- The fall of the block's own setup slack at the descriptor outputs
  between 2.0 and 2.1 was traced to the common-path credit of the
  reference register that the constraints name; the hand-off constraints
  and models are not affected (`runs/2026-12-25-release-2.2.rst`).

The record run (R1, `make signoff SIGNOFF_FLAGS=--record` at 8842020,
figures committed with the record of release 2.2) gave SIGNOFF PASS on `hmu_900` and `hmu`, 30 checks passed each, and all 13 own checks passing. Release 2.2 is commit 20afa7d; its release run and what failed in it are in the table above and in the run record.
Figures of R1 against release 2.1:

| figure | target | release 2.1, `hmu_900` | release 2.2, `hmu_900` | release 2.2, `hmu` |
|---|---|---|---|---|
| setup, SS with OCV, `func` | met at both periods | +25.2 ps | +25.2 ps | +164.2 ps |
| hold, FF, both modes | met, at least +4.5 ps | +4.5 ps | +4.5 ps | +4.5 ps |
| port hold, fast model / port setup, slow model | >= 10 ps / >= 20 ps at 900 MHz | 11.8 / 157.0 ps | 11.8 / 157.0 ps (2.1 views) | 11.8 / 171.0 ps (2.1 views) |
| slew, capacitance, fanout violators in the flow's final report | none | none | none (same layout) | same layout |
| clk_core slowest sink / skew / macro-to-register spread, SS | <= 350 / 80 / 70 ps | 323.8 / 58.2 / 58.2 ps | 323.8 / 58.2 / 58.2 ps (same layout) | same layout |
| data / clock slew | <= 80 / 50 ps, clock <= 48.0 ps in the own check | 75.5 / 46.8 ps | 75.5 / 46.8 ps (same layout) | same layout |
| static IR drop, worst rail | <= 2% | 0.88% | 0.88% | 0.84% |
| standard-cell power, TT workload | <= 7.3 mW at 900 MHz | 7.08 mW | 7.38 mW, missed | 6.57 mW |
| updates per 1,000 core cycles | >= 990 | 999.3 | 999.3 | 998.9 |
| buffers added by layout, spares apart / SLVT share | <= 15% / 35% | 14.6% / 2.4% | same layout | same layout |
| synthesized cells and macros | <= 14,943 um2 | 14,927.9 um2 | same netlist | same netlist |
| die, pins | 192.132 x 154.44 um, 235 pins | no pin move | same layout, no pin move | same layout |
| coverage / mutants / planted faults | >= 90% / 2.2 bars / >= 7 of 7 and 8 of 8 | 99.8%, 93.3%, 7 of 7 | 99.8%, 93.3%, 7 of 7 (9 of 9 with the two new faults) | 99.8%, 96.7%, 8 of 8 (10 of 10) |
| assertion messages in any run, both periods | none | not run | none in 24 runs | none in 24 runs |
| bench, simulated time of the twelve runs | under 40 s of wall time | 1,636 us | 1,344 us, 33.0 s idle, 39.6 s in R1 | 1,303 us, 28.5 s idle, 45.0 s in R1 |
| placed timing at 1.111 ns | within 5% of the period | placement unchanged, missed | same placement, missed | n/a |

Open in 2.2, also in `signoff/pending` where it is an item:

- At 1.111 ns the mutant of the core reset flag's synchronizer into the
  fabric domain (second stage stuck at 1) survives, and its planted fault
  (`fault_core_reset_seen`) stands in `hmu` only. Its only effect is a
  flush of up to 15 read pointer steps after a fabric reset alone, which
  at 1.111 ns ends within a reset of the minimum 20 ns; in the bench it
  first shows with a reset of 18.5 ns. The specification's section
  Verification argues it as a survivor at that period.
- Placed timing at 1.111 ns is not within 5% of the period (best -100.2
  ps, row `placed_timing`). The placement is that of 2.0.
- A full walk takes 448 to 475 of the 512 cycles of its window in the
  bench, so heavy bank traffic can end a walk before all its steps.
- Standard-cell power at the TT workload reads 7.38 mW at 900 MHz, over
  the 7.3 mW target (row `workload_power`). The layout is that of 2.1,
  which read 7.08 mW; the bench's workload run now spends less of its time
  in table dumps, so its mean activity rose.
- The table dumps read entries unchanged since their last check a quarter
  at a time. The mutant runs pass with it, which is a sample, not a proof.
  One drawn mutant (a write queue set compare in bank 2) is caught only by
  the random traffic of `workload`.
- The bench's 0.5 ns steps between two resets never meet the corner in
  which `rec_ready` rises one fabric cycle late (a fabric reset within
  about 1.6 ns of a core reset's rise, seen at 1.25 ns in a finer sweep
  outside the bench), so the bench's allowance for it is not exercised.
- Flat timing at a controller top was not run.

The figures of release 2.1 and earlier stand in their run records and in
the READMEs of their commits.

## Earlier releases

Release 1.4 added STATUS.DROP as a metal-only change on the layout of
release 1.3; its configuration `hmu_eco`, the patch and the change's
scripts stand in its commit. Each release rebuilds from a clean clone of
its commit. With the tools of `tools/README.rst` and the `signoff` command
installed:

    git clone <repository> lisle-hmu
    cd lisle-hmu
    git checkout 20afa7d      # 2.2; 2.1: 452a929, 2.0: 81ffe1f, 1.4: 945c71d, 1.3: 73b56e2, 1.2: ad95c0b, 1.1: d0b4a25, 1.0: 1dc8661
    make signoff

At 20afa7d `make signoff` rebuilds the 2.1 layout, which release 2.2 keeps,
at 6 threads with its views and runs the sign-off command on `hmu_900` and
`hmu` (60 minutes for the release run); at 452a929 it does the same
for release 2.1 (66 minutes); at 81ffe1f it does the same for the 2.0
layout (61 minutes). At 945c71d it rebuilds the layout of release 1.3 and the
metal-only change of release 1.4 with both sets of views, and runs the
sign-off command on `hmu` and `hmu_eco` (58 minutes for the release run).

**RTL freeze** was declared at the RTL of commit 802d357. Release 1.3
changed the RTL after freeze in the default of `CANDIDATES` alone (16 to
32, commit 9ccf72b). Release 2.0 changes the RTL for its grade, as the
architecture's section on the grade allows, and keeps the outline of
192.132 x 154.44 um, which stands as numbers in the floorplan settings.

## Hand-off views

`make views` writes the views of the layout into `build/views`: `hmu.gds`,
`hmu.v` (final netlist, scan stitched, no supplies), `hmu_lvs.v` (with
supplies, fill and taps), `hmu_SS.spef`, `hmu_TT.spef`, `hmu_FF.spef`, the
constraints of the functional mode at each grade and corner
(`hmu_func_900_slow.sdc`, `hmu_func_900_fast.sdc`, `hmu_func_800_slow.sdc`,
`hmu_func_800_fast.sdc`) and of the shift mode at each corner
(`hmu_shift_slow.sdc`, `hmu_shift_fast.sdc`), `hmu.lef`, `hmu_slow.lib` and
`hmu_fast.lib`. One GDS, netlist, parasitics set, abstract and pair of
timing models serve both grades. The abstract and the two timing models
are also committed under `views/` as released views, those of release 2.1,
and sign-off compares them with each rebuild.
`doc/integration.rst` gives the pin map, supplies, clocks, port timing at
both grades, resets, scan chains and what each view rests on.

## Repository

| folder | contents |
|---|---|
| `rtl/` | the design, one module per file |
| `models/` | simulation models of the two SRAM macros |
| `model/`, `tb/` | reference model and self-checking testbench |
| `constraints/` | SDC for the functional mode (both grades) and the shift mode |
| `flow/` | layout stages and their settings |
| `views/` | hand-off view scripts and the released abstract and timing models |
| `scripts/` | the project's own checks, the cell class table and the grade's design description |
| `signoff/` | sign-off configurations (`hmu` at 800 MHz, `hmu_900` at 900 MHz) and the specification's limits |
| `eco/` | the stage of a metal-only change on the released layout, its template and the release's digests |
| `doc/` | specification, interface, integration notes, design review, procedure for metal-only changes |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `tests/` | testbenches of the own checks, and in `tests/cases/` the inputs they must reject and the planted faults |

## Building

The tools are listed in `tools/README.rst`. The sign-off command `signoff`
is also needed; only its SIGNOFF PASS counts as signed off. `make synth`
synthesizes the design, `make place` runs its layout through placement,
`make gds` through routing and the routed repair to the GDS, `make views`
writes its hand-off views, and `make equiv` proves the synthesized netlist,
or the placed one with `NETLIST=build/flow/placed.v`, equal to the RTL.
`make design_900` writes `design_900.json` from `design.json`, and CI checks
that it is current. `make metal_change CHANGE=eco/NAME.tcl` runs a
metal-only change on the released layout, and `make release_digests` and
`check_base_digests` write and check the release's digests
(`doc/metal_change.rst`). `make signoff` rebuilds the layout and its
views, runs the sign-off command on `signoff/hmu_900.toml` and
`signoff/hmu.toml` and the own checks on the final layout, and exits
non-zero unless both verdicts are SIGNOFF PASS and every own check passed
(`make signoff SIGNOFF_FLAGS=--release` for the release bar). The test
command, which CI runs, is:

    make ci

It runs the sign-off command's testbench, coverage and mutant checks at
800 MHz, the testbench again at 900 MHz, the bench guard's case, the flow
through placement, the floorplan and scan check with the cases it must
reject, the equivalence of the placed netlist with the RTL, the sign-off
command's early constraint run on the placed design in both
configurations, and the own checks (scan shift through all chains, no
unknown output after reset, SLVT share, derates in both modes, the
testbench with the RTL's assertions on, and the spare cells' contents and
reach), each with the cases it must reject. `make signoff` adds the clock
tree and clock layer checks, the spare check on the final layout and the
read-back of the hand-off views with their cases. The flow itself stops on
an unconnected supply (power grid check) and the floorplan check on an
illegal macro; the early run fails on an unconstrained endpoint or a
constraint that matches nothing; the metal-only stage stops on a base whose
digests differ from the release's and on a touched path under its margins.

The block has one level, so no flat timing across a hierarchy is needed.
