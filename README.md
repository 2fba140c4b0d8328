# Ouessant-LME

Ouessant-LME is the logical map engine of a storage node controller. It maps a
64-bit key (volume and LBA) to a 44-bit physical block address held in a
two-choice cuckoo table in DRAM. Six request ports feed six identical slices
through a 6x6 crossbar; each slice caches its buckets in 13 SRAM macros, and
all slices share one 256-bit AXI4 port to DRAM. Configuration and statistics
sit behind an AHB-Lite port. The block is built in ASAP7 at 1.1 GHz (909 ps at
SS, 0.63 V, 100 C) in two levels: the slice, hardened once and placed six
times, and the top.

![Top level, routed](runs/img/013_top_routed.png)

## Status

The design is not signed off. Both levels are synthesized, scan-stitched,
placed, clock-tree built, routed with no router violation and merged into GDS
at full size at 909 ps. The slice has been through the whole sign-off
command: everything passes but the mutant bars and the run record, which
`signoff/pending` lists. The top's first whole sign-off (runs/015) ended before
its timing, drop and deck checks; it found the fabric reset crossing into the
configuration handshake's state flops. The figures below come from the runs named in
the table, on the RTL of commit `504d6ee`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS | 909 ps | slice +28.1 ps (sign-off); top +68.4 ps (flow, routed) | runs/014, runs/013 |
| Hold at FF | 0 ps | slice +13.1 ps (sign-off); top +3.9 ps (flow) | runs/014, runs/013 |
| Flat timing across both levels | 0 ps | setup +40.5 ps at SS, hold +6.9 ps at FF; 8 unread inputs unconstrained | runs/013 |
| Placed slack of the trial netlist | no worse than -45 ps | slice +55.4 ps, top +15.0 ps | runs/009, runs/013 |
| Slice cells, first synthesis | 92,000 (plan 46,000) | 67,002 with LANES = 1; 77,772 with LANES = 2 | runs/001 |
| Top cells, first synthesis | 60,000 (plan 30,000) | 40,920 | runs/004 |
| LANES | 1 to 2 | 1, the count nearest 46,000 | runs/001 |
| Slice utilization | 62% | 62.2% placed | runs/009 |
| Plain channels | at most 12 um | 12.0 um in the slice, 11.7 um at the top | runs/011 |
| Outline, near 4:3 | plan: about 585 x 439 um | slice 205.2 x 198.45 um; die 644.976 x 482.76 um (1.34) | runs/009, runs/013 |
| Insertion delay | at most 650 ps | 534.1 ps at most (slice flops), 511.7 ps (top flops), at SS | runs/013 |
| SLVT share | at most 35% | 8.1% of the block, placed | runs/011 |
| Static IR drop | 1% slice, 2% top | slice passes sign-off's ir check | runs/014 |
| Throughput, cached lookups | 3,000 a kcycle a lane | 3,000 with one lane (random keys 2,454) | bench run test=workload |
| Mutants caught | 26 of 30, 14 of 20 in control | top 22 of 30, 12 of 20 | signoff/pending |

Open items are listed in `signoff/pending`, each with its figure. Timing
includes scan flops, clock gates, 5% derates, the 10% SRAM derate and the
uncertainty; SRAM figures rest on typical-only views and are estimates.

## Use

The test command is `make test`; `.ci/run` calls it on every landing. It runs
the sign-off command's lock, design, bench and mutant checks at both levels,
the flow at full size through detailed placement at both levels, the early
sign-off on each placed DEF, the equivalence of the placed slice, and the
floorplan and scan checks, each with its failing case. The flow through
routing and GDS (`make final-slice`, `make final-top`) and the whole sign-off
run outside CI for now.

| Command | What it does |
|---|---|
| `make test` | landing checks (CI) |
| `make model` | message and pipeline models, outside CI |
| `make place-slice`, `make place-top` | flow of each level through detailed placement |
| `make early-slice`, `make early-top` | early sign-off on the placed DEF |
| `make final-slice`, `make final-top` | clock tree, routing, fill and GDS |
| `make -k checks` | the project's own checks (scan, reset from X, flat timing, insertion, Vt share, outline) |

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
| `runs/` | run table, records of deciding runs, layout pictures |
| `tests/` | CI script, own test inputs |
