# Ouessant-LME

Ouessant-LME is the logical map engine of a storage node controller. It maps a
64-bit key (volume and LBA) to a 44-bit physical block address held in a
two-choice cuckoo table in DRAM. Six request ports feed six identical slices
through a 6x6 crossbar; each slice caches its buckets in 13 SRAM macros, and
all slices share one 256-bit AXI4 port to DRAM. Configuration and statistics
sit behind an AHB-Lite port. The block is built in ASAP7 at 1.1 GHz (909 ps at
SS, 0.63 V, 100 C) in two levels: the slice, hardened once and placed six
times, and the top.

![Top level, routed](runs/img/017_top_routed.png)

## Status

The design is not signed off. Both levels are synthesized, scan-stitched,
placed, clock-tree built, routed with no router violation and merged into GDS
at full size at 909 ps, and both have been through the whole sign-off
command. The slice is signed off (SIGNOFF PASS); the top fails two checks,
its static IR drop and the deck's rules in its own power grid. The RTL is
frozen at commit `1e0f474` (specification, section 6.11).

Closed:

- Trial netlist at both levels, placed at 909 ps with the models, RTL,
  testbench and constraints of the plan.
- Clock trees, routing, fill and GDS at both levels; scan chains stitched and
  shifted through in simulation at both levels.
- Whole sign-off of the slice: SIGNOFF PASS, every check passed, the
  sign-off record written to `runs/signoff.csv`.
- Whole sign-off of the top: 27 checks pass (timing in both modes at SS, TT
  and FF, electrical, crossings, equivalence, LVS, mutants, levels, goals
  among them); ir and drc fail. Its record is written to `runs/signoff.csv`.
- The project's own checks on the routed levels (scan shift, reset from X,
  flat timing, insertion delay, SLVT share, outline), each seen to fail on a
  bad input.
- Equivalence of both levels' final netlists with the RTL, in CI.

Open, each with its figure in `signoff/pending`:

- The top's static IR drop: 6.31% on VDD and 7.83% on VSS against 2%, worst
  at the slices' centres. The M8 and M9 mesh of 1.6 um straps at a 10.8 um
  pitch is too thin for the block's 431 mW; a wider or denser mesh over the
  slices is the next step (runs/017).
- The top's DRC: 11,258 markers of three rules that stock blocks do not
  break, V6 spacing and the maximum width of M6 and M7, taken to be the power
  grid's via arrays and their landing pads. The grid's connections need a
  wider cut pitch and narrower pads (runs/017).

The figures below come from the runs named in the table. Those of runs 016
and 017 are from the frozen RTL of commit `1e0f474` and the flow of commit
`422a2a9`, except where run 016 is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 909 ps | slice +24.8 ps, top +52.4 ps (sign-off) | runs/017 |
| Hold at FF | 0 ps | slice +10.7 ps, top +2.6 ps (sign-off) | runs/017 |
| Flat timing across both levels | 0 ps | func: setup +37.4 ps at SS, hold +4.9 ps at FF; shift: +669.4 ps, +4.9 ps | runs/017 |
| Placed slack of the trial netlist | no worse than -45 ps | slice +48.3 ps, top +15.0 ps | runs/017, runs/013 |
| Slice cells, first synthesis | 92,000 (plan 46,000) | 67,002 with LANES = 1; 77,772 with LANES = 2 | runs/001 |
| Top cells, first synthesis | 60,000 (plan 30,000) | 40,920 | runs/004 |
| LANES | 1 to 2 | 1, the count nearest 46,000 | runs/001 |
| Slice utilization | 62% | 62.3% placed (66.9% after the clock tree and repairs) | runs/017 |
| Plain channels | at most 12 um | 12.0 um in the slice, 11.664 um at the top | runs/017 |
| Outline, near 4:3 | plan: about 585 x 439 um | slice 205.2 x 198.45 um; die 644.976 x 482.76 um (1.34) | runs/017 |
| Insertion delay | at most 650 ps | 537.8 ps at most (slice flops), 531.6 ps (top flops), at SS | runs/017 |
| SLVT share | at most 35% | 3.7% of the block, routed | runs/017 |
| Static IR drop | 1% slice, 2% top | slice 0.42%; top 6.31% VDD, 7.83% VSS (open) | runs/017 |
| Throughput, cached lookups | 3,000 a kcycle a lane | 3,000 with one lane (random keys 2,454) | bench run test=workload |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30, 17 of 20; top 26 of 30, 16 of 20 | runs/017 |

Timing includes scan flops, clock gates, 5% derates, the 10% SRAM derate and
the uncertainty; SRAM figures rest on typical-only views and are estimates.
The top's sign-off times each slice by its timing view; flat timing across
both levels is the project's own check.

## Use

The test command is `make test`; `.ci/run` calls it on every landing. It runs
the sign-off command's lock, design, bench, coverage and mutant checks at both
levels beside the flow at full size: both levels through synthesis,
placement, the early sign-off, the floorplan check, clock tree, detailed
routing, fill and GDS, the routed-layout check (unconstrained endpoints,
constraints that match nothing, macros, supplies, unrouted nets, router
violations, and slack not listed in `signoff/pending`), the equivalence of
both final netlists with the RTL, and the project's own checks on the routed
levels, each check with its failing cases.

| Command | What it does |
|---|---|
| `make test` | landing checks (CI) |
| `make model` | message and pipeline models, outside CI |
| `make final-slice`, `make final-top` | each level from synthesis to GDS |
| `make check-routed-slice`, `make check-routed-top` | routed-layout check of each level |
| `make equiv-slice`, `make equiv-top` | final netlist against the RTL |
| `make checks-routed` | the project's own checks on the routed levels |
| `signoff run signoff/lme_slice.toml`, then `signoff/lme_top.toml` | whole sign-off, slice first |

The project needs the sign-off command `signoff`, the OpenROAD flow scripts
with the ASAP7 platform, Verilator, Yosys, KLayout and the team's synthesis,
layout, simulation and equivalence tools, which `tools/README.rst` lists with
their versions and the step each one runs. `build/` holds every built file
and may be a link to a cache folder.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | testbench, reference model, DRAM and AHB models, macro models |
| `model/` | Murphi models of the slice's messages and pipeline |
| `constraints/` | SDC of each level and mode |
| `flow/` | flow settings and hooks: floorplan, pins, grid, scan, checks |
| `tools/` | tool-specific make include, synthesis script, versions |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions of both levels |
| `doc/` | specification, interface, design review, models |
| `runs/` | run table, records of deciding runs, layout pictures, sign-off record |
| `tests/` | CI script, own test inputs |
