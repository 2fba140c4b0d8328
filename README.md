# Ouessant-LME

Ouessant-LME is the logical map engine of a storage node controller. It maps a
64-bit key (volume and LBA) to a 44-bit physical block address held in a
two-choice cuckoo table in DRAM. Six request ports feed six identical slices
through a 6x6 crossbar; each slice caches its buckets in 13 SRAM macros, and
all slices share one 256-bit AXI4 port to DRAM. Configuration and statistics
sit behind an AHB-Lite port. The block is built in ASAP7 at 1.1 GHz (909 ps at
SS, 0.63 V, 100 C) in two levels: the slice, hardened once and placed six
times, and the top.

![Top level, routed, from its GDS](runs/img/020_top_routed.png)

## Status

The design is not signed off. The figures below come from run 020, one
`make signoff` from an empty build folder at commit `3ee499d`. Its top
level ran on the testbench of commit `019169b` (two new checks; no layout
input changed), its slice level on the earlier testbench. The RTL is frozen at commit `1e0f474`.

| Level | Verdict of run 020 | Own checks |
|---|---|---|
| lme_slice | SIGNOFF PASS, 28 checks | pass |
| lme_top | SIGNOFF FAIL, 27 checks passed: drc failed only on its pending row, under which nothing failed any more (removed since), and ir is open as a tool item | pass, grid drop 1.05% VDD and 1.08% VSS |

Closed:

- Trial netlist, first full pass and RTL freeze (runs 001 to 017).
- The top's power grid (run 018): M8 over the slices, M9 every 2.7 um, via
  stacks within the deck's width and spacing rules. The deck's rules pass
  on the top (run 020).
- `make signoff`: every level built to GDS from an empty build folder, signed
  off whole with `signoff`, the own checks run on the routed levels, one
  verdict line a level.
- One flow thread count (8) for every flow run, folded into each stage's key.
- Surviving mutants: two killed by new bench checks, one proved equivalent
  (run 019).
- CI in 37 minutes, 27 steps (run table).

Open:

- The top's static drop in sign-off, 2.52% on VDD and 2.45% on VSS against
  the top's 2%, in `signoff/pending` as a tool item. The check draws each
  slice's whole current at the centres of its M6 pin straps, a line down the
  slice's middle, which the slice's cells do not draw. The project's own
  solver of the same grid, which comes within 10% of sign-off's figures with
  that load, reads 1.05% and 1.08% with the current along the straps (`make
  check-grid-drop`, runs/018).
- The kit update (specification, section 6.12): the variant kit and its
  check, the ECO scripts of both levels, their sign-off configurations and
  the hand-off views are built. The slice's ECO (3 clock drivers resized)
  is signed off whole (SIGNOFF PASS, recorded) and the top's needed no change
  on run 020's top, whose slack check passes on the updated kit (runs/021).
  The top's whole ECO sign-off, `make handoff` with the ECO levels, one
  `make signoff` of all four levels and release 1.0 are open.
- Nine mutants that neither a test kills nor a proof settles, each with its
  reason in runs/019.

## Targets

Figures of run 020 unless another run is named. Timing includes scan flops,
clock gates, 5% derates, the 10% SRAM derate and the uncertainty; SRAM
figures rest on typical-only views and are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup at SS, both modes | 909 ps | slice +24.8 ps, top +43.0 ps (sign-off) | 020 |
| Hold at FF | 0 ps | slice +10.7 ps, top +16.7 ps (sign-off) | 020 |
| Flat timing across both levels | 0 ps | func: setup +37.4 ps at SS, hold +15.1 ps at FF; shift: +962.6 ps, +15.1 ps | 020 |
| Insertion delay | at most 650 ps | 532.7 ps at most (slice flops, SS), 516.0 ps for the top's registers | 020 |
| SLVT share | at most 35% | 3.2% of the block | 020 |
| Static drop, slice | 1% | 0.42% | 020 |
| Static drop, top | 2% | 2.52% VDD, 2.45% VSS in sign-off (open, tool item); 1.05% and 1.08% in the own solver | 018 |
| DRC | no rule beyond a stock block's | slice and top clean | 020 |
| Power | -- | slice 69.6 mW, block 431.5 mW | 020 |
| Outline | slice 40,722 um2, die 311,369 um2 | slice 205.2 x 198.45 um, die 644.976 x 482.76 um (1.34) | 020 |
| Slice utilization | 62% | 62.3% placed, 66.9% routed | 020 |
| Throughput, cached lookups | 3,000 a kcycle a lane | 3,000 with one lane (random keys 2,454) | 020 |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30, 17 of 20; top 28 of 30, 16 of 20 | 020 |
| Coverage | -- | slice 98.9% lines, 96.5% branches; top 98.9% lines, 96.9% branches | 020 |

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

The block has about twice the estimated instances without fill and taps:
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
| `make signoff` | every level from GDS to sign-off and own checks; `RECORD=1` records the figures |
| `make final-slice`, `make final-top` | each level from synthesis to GDS |
| `make checks-routed`, `make check-grid-drop` | the project's own checks on the routed levels |
| `make kit-eco`, `make eco-top` | the kit update's variant kit and the ECO of both levels |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level |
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
