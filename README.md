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
the two clocks.

![placed layout, cells coloured by unit](doc/placed.png)

The picture is made by `flow/picture.py` (`make picture`) from the placed
design of the release 2.1 layout (flow inputs of commit 81e4b91), whose
placement is that of release 2.0 cell for cell, since 2.1 changes the
flow from the clock tree stage on: table
banks red, relink unit green, selector yellow, ingress blue, registers,
egress and epoch purple, spare cells cyan, repair, clock and scan enable
buffers grey, macros light grey.

## Status

Releases are named by their commit; the history carries no tags.

| release | commit | verdict of its release run on a clean clone | record |
|---|---|---|---|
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

What release 2.0 changes:

- STATUS.DROP of release 1.4 is in the RTL, the reference model, the
  testbench, the interface and the specification; `model/` is locked, and
  `tb/` was locked until release 2.1. The metal-only configuration of release 1.4 has left;
  the tools of a metal-only change (`eco/`, `doc/metal_change.rst`) serve
  any change on the released layout, and `eco/base_digests.txt` holds the
  released layout's digests.
- The RTL was changed for the 900 MHz grade without a change of any latency
  that the ports or registers show (`runs/2026-12-24-grade-900.rst`).
- The flow sizes first in the repair after the clock tree, places each
  macro's clock buffer near its pin, and leaves SDFHx4 out of the repairs
  for power (`runs/2026-12-24-release-2.0.rst`).
- The hand-off views are re-released from the 2.0 layout; the abstract is
  that of release 1.4 pin for pin, and the constraints come per grade.

What release 2.1 changes, on the RTL of commit 9f7188a and the outline
and pins of release 2.0:

- Each macro's clock buffer is a BUFx12. The BUFx8 of 2.0 read 50.4 to
  53.9 ps of slew at its own output at SS in the flow's final report,
  while the own clock check, which then read only input pins, passed. The
  final report now lists no slew, capacitance or fanout violator in any
  mode or corner, and gives the clock skew per corner with the derates'
  share. The own clock check reads every clock pin, outputs included.
- The testbench's `resets` run releases each reset, alone and together,
  in every phase of the two clocks at the period under test (528 releases
  at 1.111 ns, 18 at 1.25 ns) and checks the ports and registers after
  each. The mutant of `walk_start` that survived at 900 MHz is caught at
  both periods, and two planted faults were added.
- The hold buffers' rise in 2.0 was traced to setup repair at global
  route, not to the macro clock (`runs/2026-12-25-release-2.1.rst`).
- The hand-off views are re-released from the 2.1 layout. The abstract is
  that of release 2.0 pin for pin. The integration notes give reset times
  at both grades.

The record run (R1, `make signoff SIGNOFF_FLAGS=--record` at 034904b,
figures committed in 452a929) gave SIGNOFF PASS on `hmu_900` and `hmu`,
30 checks passed each, and all 13 own checks passing. Release 2.1 is commit 452a929: its release run on a clean clone with an
empty HOME gave SIGNOFF PASS on `hmu_900` and on `hmu` (31 passed each,
record 17 of 17 and rebuilt 3 of 3 in each), and all 13 own checks passed
(66 minutes).
Figures of R1 against release 2.0:

| figure | target | release 2.0, `hmu_900` | release 2.1, `hmu_900` | release 2.1, `hmu` |
|---|---|---|---|---|
| setup, SS with OCV, `func` | met at both periods | +23.6 ps | +25.2 ps | +164.2 ps |
| hold, FF, both modes | met, at least +4.2 ps | +4.2 ps | +4.5 ps | +4.5 ps |
| port hold, fast model / port setup, slow model | >= 10 ps / >= 20 ps at 900 MHz | 11.0 / 157.1 ps | 11.8 / 157.0 ps | 11.8 / 171.0 ps |
| hand-off constraints against the working ones | within 1 ps | 0.00 ps | 0.00 ps | 0.00 ps |
| slew, capacitance, fanout violators in the flow's final report | none | 8 (slew) | none | same layout |
| clk_core slowest sink / skew / macro-to-register spread, SS | <= 350 / 80 / 70 ps | 323.7 / 53.1 / 53.1 ps | 323.8 / 58.2 / 58.2 ps | same layout |
| data / clock slew | <= 80 / 50 ps, clock <= 48.0 ps in the own check | 72.8 / 48.0 ps (inputs only) | 75.5 / 46.8 ps (every pin) | same layout |
| static IR drop, worst rail | <= 2% | 0.88% | 0.88% | 0.84% |
| standard-cell power, TT workload | <= 7.3 mW at 900 MHz | 7.07 mW | 7.08 mW | 6.30 mW |
| updates per 1,000 core cycles | >= 990 | 999.3 | 999.3 | 998.9 |
| buffers added by layout, spares apart | <= 15% of placed cells | 14.6% | 14.6% | same layout |
| SLVT share | <= 35% | 2.6% | 2.4% | same layout |
| synthesized cells and macros | <= 14,943 um2 | 14,927.9 um2 | 14,927.9 um2 | same netlist |
| die, pins | 192.132 x 154.44 um, 235 pins | unchanged | unchanged, no pin move | same layout |
| coverage / mutants / planted faults | >= 90% / only `staged_push` / 8 of 8 | 99.8%, 90.0%, 6 of 6 | 99.8%, 93.3%, 7 of 7 | 99.8%, 96.7%, 8 of 8 |
| placed timing at 1.111 ns | within 5% of the period | -100.2 ps best, missed | placement unchanged, missed | n/a |

Open in 2.1, also in `signoff/pending` where it is an item:

- At 1.111 ns the mutant of the core reset flag's synchronizer into the
  fabric domain (second stage stuck at 1) survives, and its planted fault
  (`fault_core_reset_seen`) stands in `hmu` only, so `faults` reads 7 of 7
  at 900 MHz and 8 of 8 at 800 MHz, not 8 of 8 in both. Its only effect
  is a flush of up to 15 read pointer steps after a fabric reset alone,
  and at 1.111 ns that flush ends within a reset of the minimum 20 ns; in
  the bench it first shows with a reset of 18.5 ns. The specification's
  section Verification argues it as a survivor at that period.
- Placed timing at 1.111 ns is not within 5% of the period (best -100.2
  ps, row `placed_timing`). The placement of 2.1 is that of 2.0.
- A full walk takes 448 to 475 of the 512 cycles of its window in the
  bench, so heavy bank traffic can end a walk before all its steps.
- The bench's twelve runs take 53 s at 1.111 ns on RTL, over the 40 s that
  the sign-off command advises, and the gate-level check took 1,716 s at
  900 MHz in R1 (1,168 s in 2.0).
- Under the project's four-state simulator the relink FIFO's
  `no_overflow` assertion fires while `scan_en` is high in the `resets`
  run, as it did before this release; the assertion is not switched off
  under `scan_en`, and the own assertion check does not run `resets`.

The figures of release 2.0 and earlier stand in their run records and in
the READMEs of their commits.

## Earlier releases

Release 1.4 added STATUS.DROP as a metal-only change on the layout of
release 1.3; its configuration `hmu_eco`, the patch and the change's
scripts stand in its commit. Each release rebuilds from a clean clone of
its commit. With the tools of `tools/README.rst` and the `signoff` command
installed:

    git clone <repository> lisle-hmu
    cd lisle-hmu
    git checkout 452a929      # 2.1; 2.0: 81ffe1f, 1.4: 945c71d, 1.3: 73b56e2, 1.2: ad95c0b, 1.1: d0b4a25, 1.0: 1dc8661
    make signoff

At 452a929 `make signoff` rebuilds the 2.1 layout at 6 threads with its
views and runs the sign-off command on `hmu_900` and `hmu` (66 minutes for
the release run); at 81ffe1f it does the same for the 2.0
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
