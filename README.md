# lisle-hmu

The hotness and migration unit (HMU) of a CXL memory-expansion controller. It
counts sampled memory accesses per 4 KB page in a 2,048-entry table, keeps the
pages in eight frequency queues, halves the counts once per 4,096-cycle
epoch, and sends promotion and demotion descriptors to the migration DMA. It
is one flat ASAP7 block with eight SRAM macros, closed at 800 MHz at the SS
corner (0.63 V, 100 C) with the end-of-life derates of a ten-year part.

![placed layout, cells coloured by unit](doc/placed.png)

The picture is made by `flow/picture.py` (`make picture`) from the placed
design of release 1.3: table banks red, relink unit green, selector yellow,
ingress blue, registers, egress and epoch purple, spare cells cyan, repair,
clock and scan enable buffers grey, macros light grey.

## Status

Releases are named by their commit; the history carries no tags.

| release | commit | verdict of its release run on a clean clone | record |
|---|---|---|---|
| 1.3 | 73b56e2 | **SIGNOFF PASS** (31 passed), all 11 own checks passing | `runs/2026-12-24-release-1.3.rst` |
| 1.2 | ad95c0b | **SIGNOFF PASS** (31 passed), all 9 own checks passing | `runs/2026-12-23-release-1.2.rst` |
| 1.1 | d0b4a25 | **SIGNOFF PASS** (31 passed), all 8 own checks passing | `runs/2026-12-23-release-1.1.rst` |
| 1.0 | 1dc8661 | **SIGNOFF PASS** | `runs/2026-12-23-release.rst` |

**Release 1.3** changes the function, the outline and the layout. The
candidate lists hold 32 entries (`CANDIDATES`, 16 before), so each epoch
sends at most 32 promotions and 32 demotions. This is a change of the RTL
after freeze: the requirements name lists of 32 entries and accept 16 to
64 once synthesis gives the area, and release 1.2 placed 41,807 cells
against the planned 50,000, so the room was there. The outline is derived
anew from the 32-entry synthesis by the specification's rule (52% starting
utilization at 1.25:1), 192.132 x 154.44 um, and frozen for the releases
built on it; every signal pin keeps its place of release 1.2, with the
north pins moved up with the edge. The block carries 43 groups of spare
cells for metal-only changes. `make signoff SIGNOFF_FLAGS=--release` on a clean clone of commit
73b56e2, with an empty home folder, rebuilt the block from synthesis to GDS
and its views (the DEF equal byte for byte to the record run's, the GDS
base layers' digest equal too, the released models and abstract equal to
the rebuilt ones) and gave **SIGNOFF PASS** (31 passed, the record's 17
figures included; frozen, antenna and levels not applicable), with all 11
own checks passing. The record run (`make signoff
SIGNOFF_FLAGS=--record`) in the working checkout of commit 858685c gave
**SIGNOFF PASS** (30 passed; frozen, antenna, levels and record not
applicable), with all 11 own checks passing; the figures below come from
it and from `make views_readback`, `make cell_classes` and the own clock
tree check on the same layout. Commits after 73b56e2 change only the README,
the figures of the integration notes and `runs/`.

Each release rebuilds from a clean clone of its commit. With the tools of
`tools/README.rst` and the `signoff` command installed:

    git clone <repository> lisle-hmu
    cd lisle-hmu
    git checkout 73b56e2        # 1.2: ad95c0b, 1.1: d0b4a25, 1.0: 1dc8661
    make signoff

`make signoff` runs synthesis, the layout, the views, the sign-off command
and the own checks (`SIGNOFF_FLAGS=--release` adds the release bar, which
also compares the project with the locked limits beside the clone). Each
release's flow, settings and limits stand in its own commit, so 1.0, 1.1
and 1.2 rebuild at 16 entries on the outline of RTL freeze from theirs.
The checkouts of d0b4a25 and 1dc8661 were tried in clean clones up to
`make place` in an earlier session (d0b4a25 gave the placement of release
1.1 byte for byte); ad95c0b was built this session up to the clock tree
stage as the base of comparison. The READMEs of d0b4a25 and 1dc8661 name
tags `v1.0` and `v1.1`, which never landed, so use the commits.

Targets of release 1.3 against release 1.2, on the bench's workload at the
corners of the specification:

| figure | target | release 1.2 (ad95c0b) | release 1.3 (73b56e2) |
|---|---|---|---|
| `CANDIDATES`; promotions and demotions per epoch, at most | 32 | 16 | 32 |
| starting utilization at 1.25:1 (floorplan check) | 52% | 50.6% in the frozen outline | 52.7%, die 29,673 um2 (at most 30,000) |
| placed cells, spares apart (the specification's size table gives both by class) | measured | 41,807 | 47,603 |
| spare cells: farthest standard-cell site from a group (spare check) | <= 25 um | none | 22.84 um, 43 groups |
| setup and hold at sign-off, both modes, derated | SIGNOFF PASS | +25.2 / +4.2 ps | +24.7 / +2.7 ps, SIGNOFF PASS |
| hold at every port, FF, through the fast timing model, both modes | >= 10 ps | 13.1 ps | 10.4 ps (scan_in[11:0], shift) |
| setup at every port, SS, through the slow timing model | >= 20 ps | 27.7 ps | 24.9 ps (rec_valid) |
| buffers added by layout: repair + planned trees + timing repair + hold, spares apart | <= 15% of placed cells | 6,219 (14.9%) | 7,087 (5,709 + 49 + 0 + 1,329), 14.9% |
| standard-cell power at the workload, TT, spares included | <= 6.3 mW | 5.83 mW | 6.24 mW |
| slowest clk_core sink; earliest macro to latest register (own clock tree check); register skew (sign-off) | <= 340 / 70 / 80 ps | 337.0 / 57.1 / 44.3 ps | 331.9 / 58.9 / 45.5 ps |
| hand-off constraints against the working ones, every port, SS and FF, both modes | within 1 ps | 0.00 ps | 0.00 ps |

Power by group from the sign-off power run, in mW:

| group | release 1.2 | release 1.3 |
|---|---|---|
| clock network | 2.55 | 2.89 |
| sequential | 2.12 | 2.18 |
| combinational | 1.17 | 1.17 |
| leakage (within the groups above and the macros) | 1.13 (macros 1.03) | 1.15 (macros 1.03) |
| macros | 42.36 | 42.36 |
| total | 48.19 | 48.60 |

Of the 0.41 mW that standard cells added, `make power_groups` ties 21.5 uW
to the registers and clock gates of list entries 16 to 31 and 37.6 uW to
the spare cells (the clocking of their 38 flops); the rest lies in the
lists' selects and compares and the larger clock tree, which the instance
names do not tie to an entry.

Every other row of the targets, for the last two releases:

| target | limit | release 1.2 | release 1.3 | source |
|---|---|---|---|---|
| hold slack at the ports, FF, in the block | >= 10 ps | +12.9 ps | +10.5 ps | views read-back |
| clk_core insertion, mean at SS / slowest sink | <= 350 ps | 278.0 ps / 337.0 ps | 272.5 ps / 331.9 ps | sign-off / own clock tree check |
| clock slew / data slew | <= 50 / 80 ps | 29.3 ps / 76.1 ps | 29.6 ps / 73.1 ps | sign-off |
| trunk wire below M6 | none outside pin access | none | none | own clock layer check |
| IR drop per rail | <= 2% | 0.94% VDD, 0.91% VSS | 0.76% VDD, 0.84% VSS | sign-off |
| router markers, DRC, LVS | 0 | 0, 0, pass | 0, 0, pass | sign-off |
| updates per 1,000 core cycles | >= 990 | 998.8 | 998.8 | sign-off bench |
| line / branch coverage | >= 90% | 99.8% / 99.3% | 99.8% / 99.3% | sign-off |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% | sign-off |
| planted faults caught | 3 of 3 | 3 of 3 | 3 of 3 | sign-off |
| die area | <= 30,000 um2 | 28,871 um2 | 29,673 um2 | sign-off, floorplan check |
| placed cells, spares included | about 50,000 | 41,807 | 48,157 | sign-off |
| SLVT share | <= 35% | 3.2% | 3.9% | own check, final netlist |

The 1.0 and 1.1 figures stand in their run records and in the README of
commit ad95c0b. The macros have a typical view only, so every figure
through them (power, drop, macro paths) is an estimate; the kit has no
layout for the macros, which stay empty in the GDS. Two mutants survive
and are argued in the specification.

Open in 1.3: the write-data drivers of the macros were not placed by their
pins, and the count of macro accesses per record and per sweep word was
not made, so the macros' power is unchanged. Sign-off's hold slack fell
from 4.2 to 2.7 ps and the port hold through the fast model from 13.1 to
10.4 ps, so both keep little margin. A full walk of 64 steps took 386 to
418 of the 512 cycles of the walk window in the bench, so heavy bank
traffic can cut a walk short, as the specification allows. No metal-only
change has yet been drawn on the spare cells.

**RTL freeze** was declared at the RTL of commit 802d357. Release 1.3
changes the RTL after freeze in the default of `CANDIDATES` alone (16 to
32, commit 9ccf72b), for the reason above; the outline of 192.132 x
154.44 um stands as numbers in the floorplan settings and is frozen for
releases built on 1.3. For a metal-only change on this release, the run
record gives the digests of the final DEF and of the GDS base layers
(`make base_digests`) that its start must match.

## Hand-off views

`make views` writes into `build/views`: `hmu.gds`, `hmu.v` (final netlist,
scan stitched, no supplies), `hmu_lvs.v` (with supplies, fill and taps),
`hmu_SS.spef`, `hmu_TT.spef`, `hmu_FF.spef`, the constraints of each mode
at each corner (`hmu_func_slow.sdc`, `hmu_func_fast.sdc`,
`hmu_shift_slow.sdc`, `hmu_shift_fast.sdc`), `hmu.lef`, `hmu_slow.lib`
and `hmu_fast.lib`. The abstract
and the two timing models are also committed under `views/` as released
views, and sign-off compares them with each rebuild. `doc/integration.rst`
gives the pin map, supplies, clocks, port timing, resets, scan chains and
what each view rests on.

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
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
| `tools/` | how each tool is called, with versions (see `tools/README.rst`) |
| `tests/` | testbenches of the own checks, and in `tests/cases/` the inputs they must reject and the planted faults |

## Building

The tools are listed in `tools/README.rst`. The sign-off command `signoff`
is also needed; only its SIGNOFF PASS counts as signed off. `make synth`
synthesizes, `make place` runs the layout through placement, `make gds`
through routing and the routed ECO stage to the GDS, `make views` writes
the hand-off views, `make equiv` proves the synthesized netlist, or the
placed one with `NETLIST=build/flow/placed.v`, equal to the RTL (the
final netlist is proved equal to the synthesized one by the sign-off
command's equivalence check, since the recipe ended without an answer on
it; `tools/README.rst`), and
`make signoff` rebuilds everything to GDS and the views, runs the sign-off
command and the own checks, and exits non-zero unless the command's verdict
is SIGNOFF PASS and every own check passed (`make signoff
SIGNOFF_FLAGS=--release` for the release bar). The test command, which CI
runs, is:

    make ci

It runs the sign-off command's testbench, coverage and mutant checks, the
flow through placement, the floorplan and scan check with the cases it must
reject, the equivalence of the placed netlist with the RTL, the sign-off
command's early constraint run on the placed design, and the own checks
(scan shift through all chains, no unknown output after reset, SLVT share,
derates in both modes, the testbench with the RTL's assertions on, and
the spare cells' contents and reach), each with the cases it must reject.
`make signoff` adds the clock tree and clock layer checks, the spare
check on the final DEF and the read-back of the hand-off views. The flow itself stops on an unconnected
supply (power grid check) and the floorplan check on an illegal macro; the
early run fails on an unconstrained endpoint or a constraint that matches
nothing.

The block has one level, so no flat timing across a hierarchy is needed.
