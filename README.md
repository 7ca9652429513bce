# lisle-hmu

The hotness and migration unit (HMU) of a CXL memory-expansion controller. It
counts sampled memory accesses per 4 KB page in a 2,048-entry table, keeps the
pages in eight frequency queues, halves the counts once per 4,096-cycle
epoch, and sends promotion and demotion descriptors to the migration DMA. It
is one flat ASAP7 block with eight SRAM macros, closed at 800 MHz at the SS
corner (0.63 V, 100 C) with the end-of-life derates of a ten-year part.

![placed layout, cells coloured by unit](doc/placed.png)

The picture is made by `flow/picture.py` (`make picture`) from the placed
design of release 1.2, whose placement is that of release 1.1 byte for byte:
table banks red, relink unit green, selector yellow, ingress blue,
registers, egress and epoch purple, repair, clock and scan enable buffers
grey, macros light grey.

## Status

Releases are named by their commit; the history carries no tags.

| release | commit | verdict of its release run on a clean clone | record |
|---|---|---|---|
| 1.2 | ad95c0b | **SIGNOFF PASS** (31 passed), all 9 own checks passing | `runs/2026-12-23-release-1.2.rst` |
| 1.1 | d0b4a25 | **SIGNOFF PASS** (31 passed), all 8 own checks passing | `runs/2026-12-23-release-1.1.rst` |
| 1.0 | 1dc8661 | **SIGNOFF PASS** | `runs/2026-12-23-release.rst` |

**Release 1.2** keeps the RTL, outline, pins, supply pins and testbench of
release 1.1 and changes the layout flow and the hand-off views: hold repair
times the output ports as the controller top sees them through the timing
model, setup repair on global routes sizes before it buffers, the slew
repair there leaves the last few picoseconds to the routed repair, the
macros' clock buffers are smaller, and the hand-off constraints have a file
for each mode and corner. `make signoff SIGNOFF_FLAGS=--release` on a clean
clone of commit ad95c0b, with an empty home folder, rebuilt the block from
synthesis to GDS and its views (the DEF equal byte for byte to the record
run's, the released models and abstract equal to the rebuilt ones) and gave
**SIGNOFF PASS** (31 passed, the record's 17 figures included; frozen,
antenna and levels not applicable), with all 9 own checks passing. The
record run (`make signoff SIGNOFF_FLAGS=--record`) in the working checkout
of commit fe9d12e gave **SIGNOFF PASS** (30 passed; frozen, antenna, levels
and record not applicable), with all 9 own checks passing; the figures below
come from it and from `make views_readback` and `make cell_classes` on the
same layout. Commits after ad95c0b change only the README, its layout
picture and `runs/`.

Each release rebuilds from a clean clone of its commit. With the tools of
`tools/README.rst` and the `signoff` command installed:

    git clone <repository> lisle-hmu
    cd lisle-hmu
    git checkout ad95c0b        # 1.1: d0b4a25, 1.0: 1dc8661
    make signoff

`make signoff` runs synthesis, the layout, the views, the sign-off command
and the own checks (`SIGNOFF_FLAGS=--release` adds the release bar, which
also compares the project with the locked limits beside the clone). The
checkouts of d0b4a25 and 1dc8661 were tried this way in clean clones with an
empty home folder up to `make place`: d0b4a25 gave the placement of release
1.1 byte for byte, and 1dc8661 ran through placement without an error,
though its placement could not be compared with release 1.0's, whose build
folder was lost with an earlier machine. Their full `make signoff` is
described in their own run records. The READMEs of those two commits name
tags `v1.0` and `v1.1`, which never landed, so use the commits.

Targets of release 1.2, against the earlier releases on the same workload,
corner and outline:

| figure | target | release 1.0 (1dc8661) | release 1.1 (d0b4a25) | release 1.2 (ad95c0b) |
|---|---|---|---|---|
| hold slack at every port, FF, through the fast timing model, both modes | >= 10 ps | 12.7 ps | 5.9 ps (desc_data) | 13.1 ps (scan_in[12-15], shift) |
| setup slack at every port, SS, through the slow timing model | >= 20 ps | not measured | 30.4 ps (rec_valid) | 27.7 ps (rec_valid) |
| buffers added by layout: slew, load and fanout repair + planned fanout trees + timing repair + hold | <= 6,500 | 12,931 (9,668 + 0 + 98 + 3,165) | 6,833 (5,044 + 21 + 577 + 1,191) | 6,219 (5,031 + 21 + 0 + 1,167) |
| standard-cell power at the workload, TT (power_mw - macro_power_mw) | <= 5.9 mW | 7.36 mW | 5.89 mW | 5.83 mW |
| slowest clk_core sink, SS, late derate (own clock tree check) | <= 340 ps | 347.9 ps | 338.7 ps | 337.0 ps |
| earliest macro to latest register (own clock tree check) | <= 70 ps | 73.4 ps | 61.3 ps | 57.1 ps |
| hand-off constraints against the working ones, every port, SS and FF, both modes | within 1 ps | not measured | not measured | 0.00 ps |

Release 1.1 missed the first and third of these, and release 1.0 the third,
fourth, fifth and sixth. On one more placement of the release flow (density
0.52 in place of 0.50, trial p5 in the run record) the buffers added by
layout were 6,297 (4,997 + 21 + 42 + 1,237); its first run (p3) reached
7,418, before the flow took out the setup buffering that the slew repair
on global routes does on its own.

Power by group from the sign-off power run, in mW:

| group | release 1.0 | release 1.1 | release 1.2 |
|---|---|---|---|
| clock network | 2.49 | 2.61 | 2.55 |
| sequential | 3.33 | 2.11 | 2.12 |
| combinational | 1.54 | 1.18 | 1.17 |
| leakage (within the groups above and the macros) | 1.15 | 1.12 (macros 1.03) | 1.13 (macros 1.03) |
| macros | 42.35 | 42.36 | 42.36 |
| total | 49.71 | 48.25 | 48.19 |

Every other row of the table below, for all three releases:

| target | limit | release 1.0 | release 1.1 | release 1.2 | source |
|---|---|---|---|---|---|
| setup slack, SS, derated, both modes | >= 0 | +45.1 ps | +26.0 ps | +25.2 ps | sign-off |
| hold slack, FF, both modes | >= 0 | +12.4 ps | +4.2 ps | +4.2 ps | sign-off |
| hold slack at the ports, FF, in the block | >= 10 ps | +18.6 ps | +10.2 ps | +12.9 ps | views read-back |
| clk_core insertion, mean at SS / slowest sink | <= 350 ps | 298.3 ps / 347.9 ps | 279.0 ps / 338.7 ps | 278.0 ps / 337.0 ps | sign-off / own clock tree check |
| clock skew, registers / with the macros' lead | <= 80 ps | 19.1 ps / 73.4 ps | 44.2 ps / 61.3 ps | 44.3 ps / 57.1 ps | sign-off / own clock tree check |
| clock slew / data slew | <= 50 / 80 ps | 30.2 ps / 75.4 ps | 31.9 ps / 72.3 ps | 29.3 ps / 76.1 ps | sign-off |
| trunk wire below M6 | none outside pin access | none | none | none | own clock layer check |
| IR drop per rail | <= 2% | 0.95% VDD, 0.92% VSS | 0.95% VDD, 0.91% VSS | 0.94% VDD, 0.91% VSS | sign-off |
| router markers, DRC, LVS | 0 | 0, 0, pass | 0, 0, pass | 0, 0, pass | sign-off |
| updates per 1,000 core cycles | >= 990 | 998.8 | 998.8 | 998.8 | sign-off bench |
| line / branch coverage | >= 90% | 99.8% / 99.3% | 99.8% / 99.3% | 99.8% / 99.3% | sign-off |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% | 93.3% / 100% | sign-off |
| planted faults caught | 3 of 3 | 3 of 3 | 3 of 3 | 3 of 3 | sign-off |
| die area | <= 28,900 um2 | 28,871 um2 | 28,871 um2 | 28,871 um2 | sign-off, floorplan check |
| placed cells | about 50,000 | 50,441 | 42,352 | 41,807 | sign-off |
| SLVT share | <= 35% | 7.0% | 3.2% | 3.2% | own check, final netlist |
| power, workload at TT | none | 49.7 mW, 42.4 of it macros | 48.3 mW, 42.4 of it macros | 48.2 mW, 42.4 of it macros | sign-off |

The macros have a typical view only, so every figure through them (power,
drop, macro paths) is an estimate; the kit has no layout for the macros,
which stay empty in the GDS. Two mutants survive and are argued in the
specification. Open in 1.2: the 607 single-load nets to the macros'
write-data pins were not placed by their pins, so slew repair stays the
largest class of added buffers (5,031); sign-off's worst data slew rose from
72.3 to 76.1 ps, since the slew repair on global routes now works to 84 ps
and leaves the rest to the routed repair; and the count of macro accesses
per record and per sweep word was not made, so the macros' power is
unchanged. The flow's hold margin of 5 ps now covers every end: on the
release layout the flow's hold lay at most 3.9 ps above sign-off's at any
end under 50 ps (1.1: 11.9 ps at one end).

**RTL freeze** is declared at the RTL of commit 802d357, with the outline
of 189.59 x 152.28 um frozen in the floorplan settings. Since then the RTL
has changed only in assertions and in naming the macro enables, for the
reasons given in the commits that changed it; releases 1.1 and 1.2 change
no RTL.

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
the hand-off views, `make equiv` proves a netlist equal to the RTL, and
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
derates in both modes, and the testbench with the RTL's assertions on),
each with the cases it must reject. The flow itself stops on an unconnected
supply (power grid check) and the floorplan check on an illegal macro; the
early run fails on an unconstrained endpoint or a constraint that matches
nothing.

The block has one level, so no flat timing across a hierarchy is needed.
