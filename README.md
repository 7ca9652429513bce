# lisle-hmu

The hotness and migration unit (HMU) of a CXL memory-expansion controller. It
counts sampled memory accesses per 4 KB page in a 2,048-entry table, keeps the
pages in eight frequency queues, halves the counts once per 4,096-cycle
epoch, and sends promotion and demotion descriptors to the migration DMA. It
is one flat ASAP7 block with eight SRAM macros, closed at 800 MHz at the SS
corner (0.63 V, 100 C) with the end-of-life derates of a ten-year part.

![placed layout, cells coloured by unit](doc/placed.png)

The picture is made by `flow/picture.py` (`make picture`) from the placed
design of release 1.0: table banks red, relink unit green, selector yellow,
ingress blue, registers, egress and epoch purple, repair, clock and scan
enable buffers grey, macros light grey.

## Status

**Release 1.0** is commit 1dc8661, tagged `v1.0`. `make signoff
SIGNOFF_FLAGS=--release` on a clean clone of that commit rebuilt the block
from synthesis to GDS and its hand-off views, and the sign-off command gave
**SIGNOFF PASS** (31 checks passed, the recorded figures, the rebuilt views
and the three planted faults included); every own check and each of its
rejected cases passed (`runs/2026-12-23-release.rst`). The block is signed
off at that commit, and the figures below come from that run. Commits after
it change only the README and `runs/`.

| target | limit | measured | source |
|---|---|---|---|
| setup slack, SS, derated, both modes | >= 0 | +45.1 ps | sign-off |
| hold slack, FF, both modes | >= 0 | +12.4 ps | sign-off |
| hold slack at the ports, FF | >= 10 ps | +18.6 ps (block), +12.7 ps (through the model) | views read-back |
| clk_core insertion, mean at SS / slowest sink | <= 350 ps | 298.3 ps / 347.9 ps | sign-off / own clock tree check |
| clock skew, registers / with the macros' lead | <= 80 ps | 19.1 ps / 73.4 ps | sign-off / own clock tree check |
| clock slew / data slew | <= 50 / 80 ps | 30.2 ps / 75.4 ps | sign-off |
| trunk wire below M6 | none outside pin access | none | own clock layer check |
| IR drop per rail | <= 2% | 0.95% VDD, 0.92% VSS (estimate: macros at 3 mW) | sign-off |
| router markers, DRC, LVS | 0 | 0, 0, pass | sign-off |
| updates per 1,000 core cycles | >= 990 | 998.8 | sign-off bench |
| line / branch coverage | >= 90% | 99.8% / 99.3% | sign-off |
| mutants caught, all / control | 85% / 70% | 93.3% / 100% | sign-off |
| planted faults caught | 3 of 3 | 3 of 3 | sign-off |
| die area | <= 28,900 um2 | 28,871 um2 (189.59 x 152.28 um) | sign-off, floorplan check |
| starting utilization | 52% | 52.1% | floorplan check |
| placed cells | about 50,000 | 50,441 | sign-off |
| SLVT share | <= 35% | 7.0% | own check, final netlist |
| power, workload at TT | none | 49.7 mW, 42.4 of it macros | sign-off |

**RTL freeze** is declared at the RTL of commit 802d357, with the outline
of 189.59 x 152.28 um frozen in the floorplan settings. Since then the RTL
has changed only in assertions and in naming the macro enables, for the
reasons given in the commits that changed it.

Open: the hand-off constraints carry hold budgets at the FF arrival, which
reads pessimistic for a hold check at SS (see `doc/integration.rst`); the
macros have a typical view only, so every figure through them is an
estimate; the kit has no layout for the macros, which stay empty in the
GDS. Two mutants survive and are argued in the specification.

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
