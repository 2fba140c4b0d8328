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

![Top level after the kit-update ECO, routed, from its GDS (run 022; run 024 built the same layout)](runs/img/022_top_eco_routed.png)

## Release 1.1

Release 1.1 is tagged `v1.1`. Its figures come from run 024
(`runs/024_release.rst`), one `make signoff RELEASE=1` in a clean checkout
of commit `2d0c6a8` with an empty build folder: both levels built to GDS,
the kit-update ECO of both levels, all four levels signed off whole with
`signoff`, the two ECO levels under the release bars, and the project's own
checks on each routed level. The run's last step, `make handoff`, failed on
a fault in the rule (a comma inside make's `$(if)`). Commit `3fdfb8a`
fixed the rule, and the hand-off ran at that commit on the same build
folder, keeping every stage (44 files, checksums in
`runs/024_manifest.txt`). The commits after `2d0c6a8` add documents, the
run record, a report (`make report-input-hold`), a fix to the worst-path
excerpt script and that rule fix; none changes a layout, a constraint or a
sign-off configuration.

**The design is signed off.** All four levels gave SIGNOFF PASS, and the
pending list (`signoff/pending`) is empty.

| Level | Run 024 verdict | Own checks |
|---|---|---|
| lme_slice | SIGNOFF PASS, 28 checks | pass |
| lme_top | SIGNOFF PASS, 29 checks | pass |
| lme_slice_eco, release bars | SIGNOFF PASS, 29 checks | pass |
| lme_top_eco, release bars | SIGNOFF PASS, 30 checks | pass |

Each level ran one check fewer than in release 1.0: the checkout stood
outside the project's parent folder, so sign-off found no locked files and
gave its lock check as not applicable. `signoff lock` in the project's own
checkout at the same sign-off files gave LOCK PASS; CI runs the lock check on
every landing.

What changed since release 1.0 (commit `171277a`, run 022):

- The bump array (specification, section 6.7; runs/023): 16 um pads on a
  triangular lattice, columns 30.981 um apart with one on each slice's
  supply line, the rails alternating 35.4 um apart along a column; 283 pads,
  427 feed points on VDD and 401 on VSS. The top's static drop in sign-off
  fell from 2.53% / 2.46% to 1.77% / 1.94% (ECO top, VDD / VSS), under the
  top's 2%, and the two pending drop rows were removed. Grid and layouts are
  byte for byte those of release 1.0.
- `make signoff RELEASE=1` packages the hand-off views from the same build.
- The power split, and the block's power with the SRAMs at the
  specification's figures (below; Ouessant-LME integration, section 6.1).
- The worst setup and hold path of each level in the release record
  (`flow/worst_paths.py`), and the slices' input hold budget timed flat
  (`make report-input-hold`).

Closed:

- The top's static drop (runs 023 and 024).
- The kit update (specification, section 6.12): the variant kit and its
  check, the ECO of both levels as content-keyed stages on the routed
  databases, the slice's views written one corner a session, the banned-cell
  check, and the ECO levels' sign-off configurations with `[frozen]` and
  goals (runs 021, 022 and 024).
- `make handoff`: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF for each
  corner and SDC for each mode, of all four levels, with a manifest (44
  files; `doc/integration.rst`).
- The top's power grid, its DRC and hold, and the surviving mutants of the
  earlier passes (runs 018 to 020).

Open:

- The slice's worst setup path (+22.3 ps after the ECO) carries four hold
  buffers, 153 ps, from the 0 ps minimum input budget of its configuration
  inputs. Timed flat, those inputs keep at least +41.0 ps of hold at FF
  without any hold buffer (`make report-input-hold`, run 024), so a minimum
  budget taken from flat timing is the fix; it changes the slice's layout
  and is not in this release. That fix stands on the branch `input-budget` (a 30 ps
  minimum on cfg\_\*, stat_addr and drain, and the slice's scan_en tree
  repaired again on the global routes). Its release run, run 025 there,
  gave SIGNOFF PASS on lme_slice, lme_slice_eco and lme_top, and failed
  lme_top_eco on its goals: they hold the ECO to zero changes, and on the
  rebuilt top the ECO added four slew buffers. It is not merged, and the
  figures of this README are still those of release 1.1. The report could not read 979 of the ring
  group's and 45 of the stat group's paths through the tool's path objects.
- The VSS drop of the top has 0.06% of margin (1.94% against 2%), at the
  supply line of u_slice5, where the M9 phase leaves the nearest VSS strap
  2.21 um away (specification, section 6.7).
- Sign-off takes each SRAM at the kit's placeholder Liberty power (about
  3.1 mW) plus the specification's figure, since the command has no setting
  that replaces a macro's Liberty power: 56.7 mW of SRAM a slice against
  15.0 mW. Power and drop figures are therefore on the safe side.
- Nine mutants that neither a test kills nor a proof settles, each with its
  reason in runs/019.

## Targets

Figures of the updated design, the ECO levels of run 024 (`make signoff
RELEASE=1` at commit `2d0c6a8`), beside the base levels of the same run
where they differ. Timing includes scan flops, clock gates, 5% derates, the
10% SRAM derate and the uncertainty; SRAM figures rest on typical-only views
and are estimates.

| Target | Limit | Measured after the ECO (run 024) | Before the ECO (run 024) |
|---|---|---|---|
| Setup, sign-off, func | 0 ps at 909 ps | slice +22.3 / +118.9 / +164.5 ps at SS / TT / FF; top +36.2 / +154.0 / +215.2 ps | slice +24.8, top +43.0 ps at SS |
| Setup, sign-off, shift | 0 ps at 10 ns | slice +3,487.5 ps, top +1,004.3 ps at SS | slice +3,498.2, top +1,049.0 ps |
| Hold, sign-off, both modes | 0 ps | slice +25.8 / +18.0 / +13.1 ps at SS / TT / FF; top +37.3 / +30.6 / +19.5 ps | slice +10.7, top +16.7 ps at FF |
| Flat timing across both levels | 0 ps | func: setup +29.6 ps at SS, hold +15.0 ps at FF; shift: +911.4 ps, +15.0 ps | func +37.4 ps SS, +15.1 ps FF |
| Insertion delay | at most 650 ps | 553.2 ps at most (slice flops, SS), 532.9 ps for the top's registers | 532.7 ps (SS) |
| SLVT share | at most 35% | 3.2% of the block (slice 3.1%, top 3.9%) | 3.2% of the block |
| Scan shift through every chain | pattern out after the chain's length | 4 slice chains alone and 27 chains of the top with its slices | 4 and 27 chains |
| Reset from X | no control output unknown | 20 control outputs known for 300 cycles | 20 outputs known |
| Static drop, slice | 1% | 0.42% VDD, 0.31% VSS (sign-off) | the same |
| Static drop, top | 2% | 1.77% VDD, 1.94% VSS (sign-off, each slice's current at its strap centres); 0.43% and 0.71% in the own solver with the current along the straps | 1.76% / 1.94% in sign-off |
| Static drop, block: slice plus top | 3% | at most 2.19% VDD, 2.25% VSS, a bound made by adding the slice's and the top's sign-off figures, whose worst points lie apart | at most 2.18% / 2.24% |
| DRC | no rule beyond a stock block's | slice and top: none (the top on 637 of 3,185 windows, as sign-off samples) | none |
| Banned instances | none | 0 in the slice (90,391 cells), the top (84,125) and the flat block (626,465) | -- |
| Outline | slice 40,722 um2, die 311,369 um2 | unchanged: slice 205.2 x 198.45 um, die 644.976 x 482.76 um (1.34), frozen check | same |
| Slice utilization | 62% | 62.3% placed | 62.3% |
| Power, sign-off | -- | slice 69.9 mW, block 433.4 mW; of each slice, 13.1 mW logic, 41.8 mW the kit's SRAM Liberty, 15.0 mW the SRAMs at the specification's figures | slice 69.6 mW, block 431.5 mW |
| Power, SRAMs at the specification's figures | -- | slice 28.1 mW, block 182.6 mW (sign-off's figure less the SRAM Liberty power) | slice 28.0 mW, block 181.5 mW |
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
the same counts (runs 022 and 024). The block has about twice the estimated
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
| `make report-input-hold` | the slices' input hold paths timed flat at FF, with their hold-buffer delay |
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
