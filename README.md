# Ouessant-LME

Ouessant-LME is the logical map engine of a storage node controller. It maps a
64-bit key (volume and LBA) to a 44-bit physical block address held in a
two-choice cuckoo table in DRAM. Six request ports feed six identical slices
through a 6x6 crossbar; each slice caches its buckets in 13 SRAM macros, and
all slices share one 256-bit AXI4 port to DRAM. Configuration and statistics
sit behind an AHB-Lite port. The block is built in ASAP7 at 1.1 GHz (909 ps at
SS, 0.63 V, 100 C) in two levels: the slice, hardened once and placed six
times, and the top. After its first sign-off it was carried by ECO onto the
kit update of the specification, section 6.12 (banned cells, 10% more wire
capacitance on M1 to M7).

![Top level after the kit-update ECO, routed, from its GDS](runs/img/022_top_eco_routed.png)

## Release 1.0

Release 1.0 is commit `171277a`. Its figures come from run 022, one
`make signoff RELEASE=1` in a clean checkout of that commit with an empty
build folder: both levels built to GDS, the kit-update ECO of both levels,
all four levels signed off whole with `signoff`, the two ECO levels under
the release bars, and the project's own checks on each routed level. Later
commits change documents, run records and the wording of the pending list
only. The tag `v1.0` marks the commit.

**The design is not signed off.** The ECO slice passes its release run.
The ECO top passes every check of its release run but the static drop,
which stays on the pending list as a tool item (below), and the release
bars fail an open item. The base levels are built byte for byte as in run
020 and give its figures; the base top is open on the same item.

| Level | Run 022 verdict | Own checks |
|---|---|---|
| lme_slice | SIGNOFF PASS, 29 checks | pass |
| lme_top | SIGNOFF OPEN, 29 checks pass, ir open (tool item) | pass |
| lme_slice_eco, release bars | SIGNOFF PASS, 30 checks | pass |
| lme_top_eco, release bars | SIGNOFF FAIL, 30 checks pass, ir fails as an open item (tool item) | pass |

Closed:

- The kit update (specification, section 6.12): the variant kit and its
  check, the ECO of both levels as content-keyed stages on the routed
  databases, the slice's views written one corner a session, the banned-cell
  check, and the ECO levels' sign-off configurations with `[frozen]` and
  goals (runs 021 and 022).
- `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
  corner and SDC for each mode, of all four levels, with a manifest (44
  files; `doc/integration.rst`).
- `make signoff` of all four levels from a clean checkout, the layouts built
  one at a time and two sign-offs side by side (run 022).
- The top's power grid, its DRC and hold, and the surviving mutants of the
  earlier passes (runs 018 to 020).

Open:

- The top's static drop in sign-off against the top's 2%: 2.53% on VDD and
  2.46% on VSS on the ECO top with the bump array of run 022 (2.52% and
  2.45% on the base top), in `signoff/pending` for both tops. Since commit
  `3f58605` the bump array has a column on every slice's supply line
  (specification, section 6.7; runs/023). The own solver with sign-off's
  joined load and layer values reads 1.71% and 1.77% for it (2.47% and
  2.37% for the old array), but sign-off's figure for it is not yet
  measured with the slices' load, so the rows stay. Sign-off draws each
  slice at about 70 mW, of which 41.7 mW is the kit's placeholder SRAM
  Liberty power; at the specification's SRAM figures a slice draws about
  28 mW and the block about 182 mW, not 433 mW (runs/023).
- Release 1.1 (`make signoff RELEASE=1`, which now also runs `make
  handoff`) has not been run; the figures below are still run 022's.
- The slice's worst setup path carries four hold buffers from a 0 ps
  minimum input budget on its configuration inputs (runs/023); the budget
  is unchanged.
- Nine mutants that neither a test kills nor a proof settles, each with its
  reason in runs/019.

## Targets

Figures of the updated design, the ECO levels of run 022 (`make signoff
RELEASE=1` at commit `171277a`), beside the base levels of the same run
where they differ. Timing includes scan flops, clock gates, 5% derates, the
10% SRAM derate and the uncertainty; SRAM figures rest on typical-only views
and are estimates.

| Target | Limit | Measured after the ECO (run 022) | Before the ECO (run 022) |
|---|---|---|---|
| Setup, sign-off, func | 0 ps at 909 ps | slice +22.3 / +118.9 / +164.5 ps at SS / TT / FF; top +36.2 / +154.0 / +215.2 ps | slice +24.8, top +43.0 ps at SS |
| Setup, sign-off, shift | 0 ps at 10 ns | slice +3,487.5 ps, top +1,004.3 ps at SS | slice +3,498.2, top +1,049.0 ps |
| Hold, sign-off, both modes | 0 ps | slice +25.8 / +18.0 / +13.1 ps at SS / TT / FF; top +37.3 / +30.6 / +19.5 ps | slice +10.7, top +16.7 ps at FF |
| Flat timing across both levels | 0 ps | func: setup +29.6 ps at SS, hold +15.0 ps at FF; shift: +911.4 ps, +15.0 ps | func +37.4 ps SS, +15.1 ps FF |
| Insertion delay | at most 650 ps | 553.2 ps at most (slice flops, SS), 532.9 ps for the top's registers | 532.7 ps (SS) |
| SLVT share | at most 35% | 3.2% of the block (slice 3.1%, top 3.9%) | 3.2% of the block |
| Scan shift through every chain | pattern out after the chain's length | 4 slice chains alone and 27 chains of the top with its slices | 4 and 27 chains |
| Reset from X | no control output unknown | 20 control outputs known for 300 cycles | 20 outputs known |
| Static drop, slice | 1% | 0.42% (sign-off) | 0.42% |
| Static drop, top | 2% | 2.53% VDD, 2.46% VSS in sign-off (open, tool item); 1.06% and 1.08% in the own solver | 2.52% / 2.45% in sign-off |
| DRC | no rule beyond a stock block's | slice and top: none (the top on 637 of 3,185 windows, as sign-off samples) | none |
| Banned instances | none | 0 in the slice (90,391 cells), the top (84,125) and the flat block (626,465) | -- |
| Outline | slice 40,722 um2, die 311,369 um2 | unchanged: slice 205.2 x 198.45 um, die 644.976 x 482.76 um (1.34), frozen check | same |
| Slice utilization | 62% | 62.3% placed | 62.3% |
| Power | -- | slice 69.9 mW, block 433.4 mW | slice 69.6 mW, block 431.5 mW |
| Throughput, cached lookups | 3,000 a kcycle a lane | 3,000 with one lane (random keys 2,454) | same |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30, 17 of 20; top 28 of 30, 16 of 20 | slice 29 / 17, top 28 / 16 |
| Coverage | -- | slice 98.9% lines, 96.5% branches; top 98.9% lines, 96.9% branches | same |

## Size

The specification estimates the block at about 306,000 placed instances and 78
SRAM macros. The routed levels hold the counts below (`make counts`), each
slice counted six times. Synthesis gave 60,663 cells a slice and 44,697
at the top.

| Level | Instances | Without fill and taps | SRAM macros |
|---|---|---|---|
| slice | 474,896 | 90,391 | 13 |
| top, its own cells | 1,372,321 | 84,119 | 0 |
| block, six slices and the top | 4,221,697 | 626,465 | 78 |

The ECO adds and removes no cell at either level, so the ECO levels hold
the same counts (run 022). The block has about twice the estimated
instances without fill and taps:
each slice carries 19,201 registers, and scan, the clock trees and repair
add about 30,000 cells to the 60,663 of synthesis (specification, section
7.1).

## Use

The test command is `make test`; `.ci/run` calls it on every landing. It runs
the sign-off command's lock, design, bench, coverage and mutant checks at both
levels beside the flow at full size: both levels through synthesis,
placement, the early sign-off, the floorplan check, clock tree, detailed
routing, fill and GDS, the routed-layout check, the equivalence of both final
netlists with the RTL, the variant kit's check, the grid-drop check and the
project's own checks on the routed levels, each check with its failing cases.

| Command | What it does |
|---|---|
| `make test` | landing checks (CI) |
| `make signoff` | every level built to GDS, signed off whole and checked by the own checks, two levels at a time; `RELEASE=1` signs off the ECO levels with the release bars, `RECORD=1` records the others' figures |
| `make final-slice`, `make final-top` | each level from synthesis to GDS |
| `make checks-routed`, `make check-grid-drop` | the project's own checks on the routed levels |
| `make kit-eco`, `make eco-top` | the kit update's variant kit and the ECO of both levels |
| `make checks-routed-eco`, `make check-grid-drop-eco`, `make eco-changes` | the own checks on the ECO layouts, and what the ECO changed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level, before and after the ECO, with a manifest |
| `make counts`, `make top-picture` | placed instances, and the picture above |
| `make model` | message and pipeline models, outside CI |

The flow runs at 8 threads (`FLOW_THREADS`, pinned in the Makefile), since
the placer and router give other results at other counts. The project needs
the sign-off command `signoff`, the OpenROAD flow scripts with the ASAP7
platform, Verilator, Yosys, KLayout and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their
versions and the step each one runs. `build/` holds every built file and may
be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model, DRAM and AHB models, macro models |
| `model/` | Murphi models of the slice's messages and pipeline |
| `constraints/` | SDC of each level and mode |
| `flow/` | flow settings and hooks: floorplan, pins, grid, scan, checks, hand-off |
| `eco/` | kit update: variant kit, its check, ECO stages |
| `tools/` | tool-specific make include, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, integration, design review, own checks |
| `runs/` | run table, records of deciding runs, layout pictures, sign-off record |
| `tests/` | CI script, own test inputs |
