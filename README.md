# lisle-hmu

The hotness and migration unit (HMU) of a CXL memory-expansion controller. It
counts sampled memory accesses per 4 KB page in a 2,048-entry table, keeps the
pages in eight frequency queues, halves the counts once per 4,096-cycle
epoch, and sends promotion and demotion descriptors to the migration DMA. It
is one flat ASAP7 block with eight SRAM macros, closed at 800 MHz at the SS
corner (0.63 V, 100 C) with the end-of-life derates of a ten-year part.

![placed layout, cells coloured by unit](doc/placed.png)

The picture is made by `flow/picture.py` (`make picture`) from the placed
design of release 1.1: table banks red, relink unit green, selector yellow,
ingress blue, registers, egress and epoch purple, repair, clock and scan
enable buffers grey, macros light grey.

## Status

**Release 1.1** is commit d0b4a25, tagged `v1.1`. `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit, with an empty
home folder, rebuilt the block from synthesis to GDS and its views (the DEF
equal byte for byte to the record run's) and gave **SIGNOFF PASS** (31
passed, the record's 17 figures included; frozen, antenna and levels not
applicable), with all 8 own checks passing. Commits after it change only the
README and `runs/`. It keeps the RTL, outline,
pins, supply pins and testbench of release 1.0 and recovers area and power
in synthesis and layout: synthesis infers clock gates, placement sizes
drivers before it buffers, hold repair pads only the ends that miss, and the
clock tree is rebalanced (`runs/2026-12-23-release-1.1.rst`). Its release
run is described there. The record run (`make signoff
SIGNOFF_FLAGS=--record`) in the working checkout of commit 16e55b6 gave
**SIGNOFF PASS** (30 passed; frozen, antenna and levels not applicable),
with all 8 own checks passing; the figures below come from it. Two targets
of the release are missed and stand in `signoff/pending`: the buffers added
by layout and the hold slack at the ports through the timing model.

**Release 1.0** is commit 1dc8661, tagged `v1.0`, signed off by `make
signoff SIGNOFF_FLAGS=--release` on a clean clone of that commit
(`runs/2026-12-23-release.rst`). It stays buildable from its own commit:
`git checkout v1.0 && make signoff` rebuilds it from synthesis, with the
tools' versions in `tools/README.rst`.

Targets of release 1.1, against release 1.0 on the same workload, corner
and outline:

| figure | target | release 1.0 (1dc8661) | release 1.1 (16e55b6) |
|---|---|---|---|
| buffers added by layout: slew, load and fanout repair + planned fanout trees + timing repair + hold | <= 6,500 | 12,931 (9,668 + 0 + 98 + 3,165) | 6,833 (5,044 + 21 + 577 + 1,191): **missed**, pending |
| standard-cell power at the workload, TT (power_mw - macro_power_mw) | <= 5.9 mW | 7.36 mW | 5.89 mW |
| slowest clk_core sink, SS, late derate (own clock tree check) | <= 340 ps | 347.9 ps | 338.7 ps |
| earliest macro to latest register (own clock tree check) | <= 70 ps | 73.4 ps | 61.3 ps |
| hold slack at every port, FF, through the timing model | >= 10 ps | 12.7 ps | 5.9 ps at desc_data, 9.9 ps at rec_data: **missed**, pending |

Power by group from the sign-off power run, in mW:

| group | release 1.0 | release 1.1 |
|---|---|---|
| clock network | 2.49 | 2.61 |
| sequential | 3.33 | 2.11 |
| combinational | 1.54 | 1.18 |
| leakage (within the groups above and the macros) | 1.15 | 1.12 (macros 1.03) |
| macros | 42.35 | 42.36 |
| total | 49.71 | 48.25 |

Every other row of the table below, for both releases:

| target | limit | release 1.0 (1dc8661) | release 1.1 (16e55b6) | source |
|---|---|---|---|---|
| setup slack, SS, derated, both modes | >= 0 | +45.1 ps | +26.0 ps | sign-off |
| hold slack, FF, both modes | >= 0 | +12.4 ps | +4.2 ps | sign-off |
| hold slack at the ports, FF | >= 10 ps | +18.6 ps (block), +12.7 ps (model) | +10.2 ps (block), +5.9 ps (model) | views read-back |
| clk_core insertion, mean at SS / slowest sink | <= 350 ps | 298.3 ps / 347.9 ps | 279.0 ps / 338.7 ps | sign-off / own clock tree check |
| clock skew, registers / with the macros' lead | <= 80 ps | 19.1 ps / 73.4 ps | 44.2 ps / 61.3 ps | sign-off / own clock tree check |
| clock slew / data slew | <= 50 / 80 ps | 30.2 ps / 75.4 ps | 31.9 ps / 72.3 ps | sign-off |
| trunk wire below M6 | none outside pin access | none | none | own clock layer check |
| IR drop per rail | <= 2% | 0.95% VDD, 0.92% VSS | 0.95% VDD, 0.91% VSS | sign-off |
| router markers, DRC, LVS | 0 | 0, 0, pass | 0, 0, pass | sign-off |
| updates per 1,000 core cycles | >= 990 | 998.8 | 998.8 | sign-off bench |
| line / branch coverage | >= 90% | 99.8% / 99.3% | 99.8% / 99.3% | sign-off |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | 93.3% / 100% | sign-off |
| planted faults caught | 3 of 3 | 3 of 3 | 3 of 3 | sign-off |
| die area | <= 28,900 um2 | 28,871 um2 | 28,871 um2 | sign-off, floorplan check |
| placed cells | about 50,000 | 50,441 | 42,352 | sign-off |
| SLVT share | <= 35% | 7.0% | 3.2% | own check, final netlist |
| power, workload at TT | none | 49.7 mW, 42.4 of it macros | 48.3 mW, 42.4 of it macros | sign-off |

The macros have a typical view only, so every figure through them (power,
drop, macro paths) is an estimate; the kit has no layout for the macros,
which stay empty in the GDS. Two mutants survive and are argued in the
specification. Open in 1.1: the hold slack at the ports through the fast
timing model is 5.9 ps at `desc_data` and 9.9 ps at `rec_data`, under the
10 ps that the top's flat timing needs, though the block itself keeps 34.6
and 10.2 ps there (the model lacks the common-path credit at the outputs);
the top should time hold at those ports flat or add 5 ps of its own until a
later release sets the port margin from the model's figure. The buffers added by layout, 6,833 against
the target of 6,500, stand in `signoff/pending`; three trial layouts of the
same flow reached 6,278 to 6,337 before the fixes of the scan enables and
of one output port moved the placement, and the repairs' counts spread that
much from one placement to the next (the run record gives each trial). The
count of macro accesses per record and per
sweep word, which could show needless macro reads or writes, was not made,
so the macros' power is unchanged; the flow's hold margin of 5 ps covers 99%
of the ends in each class of the measured comparison with sign-off but not
the worst end (11.9 ps); the hand-off constraints carry hold budgets at the
FF arrival, which reads pessimistic for a hold check at SS (see
`doc/integration.rst`).

**RTL freeze** is declared at the RTL of commit 802d357, with the outline
of 189.59 x 152.28 um frozen in the floorplan settings. Since then the RTL
has changed only in assertions and in naming the macro enables, for the
reasons given in the commits that changed it; release 1.1 changes no RTL.

## Hand-off views

`make views` writes into `build/views`: `hmu.gds`, `hmu.v` (final netlist,
scan stitched, no supplies), `hmu_lvs.v` (with supplies, fill and taps),
`hmu_SS.spef`, `hmu_TT.spef`, `hmu_FF.spef`, `hmu_func.sdc`,
`hmu_shift.sdc`, `hmu.lef`, `hmu_slow.lib` and `hmu_fast.lib`. The abstract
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
