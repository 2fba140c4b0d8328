# Ouessant-LME

Ouessant-LME is the logical map engine of a storage node controller. It maps a
64-bit key (volume and LBA) to a 44-bit physical block address held in a
two-choice cuckoo table in DRAM. Six request ports feed six identical slices
through a 6x6 crossbar; each slice caches its buckets in 13 SRAM macros, and
all slices share one 256-bit AXI4 port to DRAM. Configuration and statistics
sit behind an AHB-Lite port. The block is built in ASAP7 at 1.1 GHz (909 ps at
SS, 0.63 V, 100 C) in two levels: the slice, hardened once and placed six
times, and the top.

![Top level, placed](runs/img/005_top_place.png)

## Status

The design is not signed off. Both levels are synthesized, floorplanned,
scan-stitched and placed at full size at 909 ps; nothing is routed yet. The
figures below come from commit `c826dd0` and the runs named in the table.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock at SS | 909 ps | slice placed WNS +35.4 ps; top placed WNS -36.3 ps | runs/007, runs/005 |
| Placed slack goal of the trial netlist | no worse than -45 ps | met at both levels | runs/007, runs/005 |
| Slice cells (first synthesis) | 92,000 (plan 46,000) | 67,002 with LANES = 1; 77,772 with LANES = 2 | runs/001 |
| Top cells (first synthesis) | 60,000 (plan 30,000) | 40,920 | runs/004 |
| LANES | 1 to 2 | 1 (nearest 46,000 cells) | runs/001 |
| Slice utilization | 62% | 61.5% placed | runs/007 |
| Slice outline | about 185 x 173 um | 201.96 x 206.55 um | runs/007 |
| Die outline, near 4:3 | about 585 x 439 um | 668.3 x 503.8 um (1.33) | runs/005 |
| SLVT share | at most 35% | 7.7% (slice), 3.4% (top), placed | runs/007, runs/005 |
| Insertion delay | at most 650 ps | not measured (no clock tree yet) | |
| Static IR drop | 1% slice, 2% top | not measured | |
| Throughput, cached lookups | 3,000 a kcycle a lane | see tb/pending | bench run workload |

Open items are listed in `tb/pending` and `signoff/pending`. The placed timing
includes scan flops, clock gates, 5% derates, the 10% SRAM derate and the setup
uncertainty; SRAM figures rest on typical-only views and are estimates.

## Use

The test command is `make test`; `.ci/run` calls it on every landing. It runs
the sign-off command's lock, design, bench and mutant checks at both levels,
the flow at full size through detailed placement at both levels, the early
sign-off on each placed DEF, the equivalence of the placed slice, and the
floorplan and scan checks, each with its failing case.

| Command | What it does |
|---|---|
| `make test` | landing checks (CI) |
| `make model` | message and pipeline models, outside CI |
| `make place-slice`, `make place-top` | flow of each level through detailed placement |
| `make early-slice`, `make early-top` | early sign-off on the placed DEF |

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
