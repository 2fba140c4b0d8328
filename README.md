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

![Top level of the mended design after the kit-update ECO, routed, from its GDS (run 033, commit 70f2cb8; make top-picture on that build)](runs/img/033_top_eco_routed.png)

## State of main

Main carries the configuration-crossing mend of run 033
(`runs/033_fabric_pulse.rst`) on top of the port rules of run 031 and
release 1.2. Run 033 laid out the top again (layouts of commit `70f2cb8`;
the slice's layout is that of run 031, commit `68729c1`) and signed off all
four levels on them, one level at a time with `RECORD=1`: the slices at
`70f2cb8`, the tops at `13ea3fd`, whose changes since `70f2cb8` are
documents only. Every level gave **SIGNOFF PASS** and the project's own
checks passed after each; `make handoff` packaged the four levels' views
from the same build (`runs/033_manifest.txt`). The figures below and in
`doc/integration.rst` are run 033's. Release 1.2, commit `518259a`, is the
last release made by a release run (`make signoff RELEASE=1`); no release
run was made of the mended design (see Open).

What changed since release 1.2:

- RTL (`3216ed1`). A slice raises `drained` only once every bucket written
  after its drain walk has been written back (a write during or after a
  walk starts another). A chain record write answered SLVERR or DECERR is
  sent again until OKAY, and the request is answered as without the error.
  Each insertion search keeps the LIMIT it started with. HREADYOUT is high
  while hresetn is low, from the first hclk edge after power-up, and low
  only in the data phase of a transfer that waits. In the configuration crossing each side sees the other side's reset
  pin through its own reset synchronizer and takes part in a handshake only
  once it has seen that view released, so a reset pulse of any width leaves
  no phase half done, and the response word has no reset. The top's two
  crossing waivers name the new synchronizers and give reasons that hold.
- RTL (`8e43c58`). After its view of a fabric reset, the configuration
  crossing's core side takes a request only once it has seen the request
  low, so an hresetn pulse shorter than an hclk period no longer makes the
  core carry out the fabric side's held request again (a LANDED so cleared
  CONFIGURED, and the fabric side then sent its reset values). The top's
  reset-view crossing waiver gives the rule in its reason.
- Bench (`8e43c58`). Cases Landed pulse (hresetn pulses of 0.2 to 1.5 ns
  in the first four hclk cycles after the ports open at the end of a
  resend) and Write pulse (the same pulses across held register writes),
  each with every register read back. Landed pulse failed on the RTL of
  `8f5e642` and passes now; all twelve runs pass.
- Layout (`70f2cb8`). The top's flow runs a second hold repair after
  global routing, with room for 30% new buffers, since the first stopped
  at its 20% cap and left one AXI skid input 9 ps short of hold after
  routing. The top is new; the kit-update ECO finds every scene above its
  margins and changes nothing.
- Bench (`bfbc032`, `bbb34e9`, `2b3a4b7`, `1d0aac3`). Cases Late, Record,
  Lower n, Reset idle, Release idle, Reset and Release transfer, Fabric
  pulse, Read pulse and Resend pulse each failed on the RTL of release 1.2
  and pass now; Far tag (BITS 24), Unseen reset (a core reset that only
  CONFIGURED shows the fabric side) and Last set (DRAIN cleared while every
  walk waits at table-2 set 254) were added for the mutants check. All
  twelve runs pass.
- Documents (`38860ae`, `0f2ec90`, `8a557e0`). The interface gives the clock ratio
  (any), the least low time of the resets (none in clock periods), real-time
  order across ports, unmapped reads, when a new LIMIT applies and that
  BITS, the bases and the table must not change between core resets; the
  specification gives the slice's cfg_addr order, the repaired drain,
  record, LIMIT, HREADYOUT and crossing rules, the top's 30 ps hold margin
  with its reason, and the top's port input delay in repair and padded
  reset clear pins (section 6.8); HREADYOUT is high in reset from the
  first hclk edge after power-up (interface 7.1).
- Layout (`68729c1`). The top's repair after global routing takes the port
  inputs' minimum input delay 20 ps lower, so the port skid registers, whose
  gated clock is routed about 20 ps later than estimated, keep their hold;
  each clear pin of the core reset synchronizer gets a kept buffer for the
  removal check in shift mode. Every layout is new. The kit-update ECO
  finds every scene of both levels above its margins and changes nothing
  (`make eco-changes`). No ECO script or patch of release 1.2 is left
  unused: the closure and kit-update stages are the same scripts.

| Level | Verdict of main's layouts (run 033) | Commit | Own checks |
|---|---|---|---|
| lme_slice | SIGNOFF PASS: 28 checks, lock included (figures recorded with `RECORD=1`, so record itself not applicable) | `70f2cb8` | pass |
| lme_slice_eco | SIGNOFF PASS: 29 checks, lock, frozen and goals included | `70f2cb8` | pass |
| lme_top | SIGNOFF PASS: 29 checks, lock, levels, crossings (on the corrected waiver), drc and mutants included | `13ea3fd` | pass |
| lme_top_eco | SIGNOFF PASS: 30 checks, lock, frozen, goals, levels, crossings, drc and mutants included | `13ea3fd` | pass |

Closed:

- The short fabric reset (run 033): after its view of a fabric reset the
  crossing's core side takes no request until it has seen it low, so no
  request that the fabric side held before an hresetn pulse of any width
  is carried out after it, and the core keeps its configuration. Case
  Landed pulse failed on `8f5e642` and passes; the reset-view waiver's
  reason states the rule. The fabric side was read for the mirror case and
  needs no change (run 033, section 2).
- HREADYOUT at power-up: interface 7.1 states that it is high in reset
  from the first hclk edge, and specification 3.6 refers to it.
- The new top layout, equivalent to the RTL, with the second hold pass after
  global routing; the kit-update ECO changes nothing on it. lme_top and
  lme_top_eco are signed off on it (run 033), after the slices were signed
  off again on the mended RTL, and `make handoff` packaged the new views.
- The four faults at the ports, the two crossing waivers and the interface's
  gaps of run 031, and slice survivor 5 (run 032).

Open:

- No release run of the mended design: its levels were signed off one at
  a time with `RECORD=1`, not under the release bars. Two top sign-offs
  side by side exceeded the machine's 47 GB in run 033 (one alone peaked
  at about 28 GB and took about 75 minutes at 15 jobs), so a release run
  here needs `SIGNOFF_LANES=1`.
- The top's flat hold at FF is +6.2 ps before the ECO (run 032: +11.3 ps),
  on the AXI read skid inputs; +11.5 ps after it.
- Top survivors 17 and 26 and slice survivor 2 have neither a case nor a
  proof. 17 (the entry-8 record of slice 1's ingress loaded at the falling
  edge) is equivalent without delays by reasoning only; a case for 26 with
  a failing fill was tried and did not catch it (run 032, section 5). Top
  survivors 3 and 28 change no output (28 proved).
- Case Write pulse cannot tell a cut write carried out before an hresetn
  pulse from one carried out after it (tb/README.rst, section 7).
- The items still open from release 1.2, below, are unchanged by this
  work except where runs 032 and 033 give new figures (Targets).

### Release 1.2

Release 1.2 is commit `518259a`. Its release run, run 029
(`runs/029_release.rst`), is `make signoff RELEASE=1` in a clean checkout
of that commit beside the project's own checkout, so that sign-off ran its
lock check at every level, with an empty build folder. All four levels gave
SIGNOFF PASS, the ECO levels under the release bars, with the pending list
empty, and the project's own checks passed after each level. The hand-off
views are listed in `runs/029_manifest.txt`. Tags do not travel with main,
so the release is named by its commit.

| Level | Run 029 verdict | Own checks |
|---|---|---|
| lme_slice | SIGNOFF PASS, 29 checks, lock and record included | pass |
| lme_slice_eco, release bars | SIGNOFF PASS, 30 checks, lock, goals and record included | pass |
| lme_top | SIGNOFF PASS, 30 checks, lock, drc, mutants and record included | pass |
| lme_top_eco, release bars | SIGNOFF PASS, 31 checks, lock, frozen, goals, drc, mutants and record included | pass |

The commits between `518259a` and run 031 changed no layout, constraint
or sign-off configuration. They made the variant kit's check extract without a coupling
threshold (CI failed on it at `518259a`: one slice net read a ratio of
1.1037 for 1.10, because coupling under the extractor's default threshold
is left out of a net's total), added a testbench case that catches top mutant
95, and a proof that top mutant 28 is equivalent (run 030).

What changed since release 1.1 (run 024, commit `2d0c6a8`):

- Slice input budgets (specification, section 6.2; design review, R4). The
  slice's request and response inputs and stat_addr take a 20 ps minimum
  input delay after the slice's mean clock, cfg\_\* 5 ps and drain 30 ps,
  from flat timing at FF less 10 ps; the memory inputs keep 0 ps. The flat
  timing check reads the budgets from the slice's constraints and fails
  where a slice input arrives before its budget, which it did once on a
  real build (run 027, build D). The slice's setup rose from +24.8 to
  +35.8 ps, and it holds 89,647 cells without fill and taps against 90,391.
- The AXI master's read beat: its ID, slice and flag registers load through
  the read-data clock gate with the data, so no enable mux joins the short
  axi_rid hold paths to the late axi_rvalid path (RTL, with run 027's path
  report as its reason; R7). The top's flow keeps 40 ps of setup in hand in
  its repair, so the hold padding of the other AXI inputs goes on their
  branches (R8).
- The top's M9 pitch is 5.422 um, the slice pitch over 40, so every slice's
  supply line lies midway between the rails' straps (specification, section
  6.7; R11).
- The ECO levels' goals follow from the ECO's plan (specification, section
  6.12; R10): one cell in 1,000 added, resized or moved, none removed.
- The slice's scan_en tree is repaired again on the global routes, and
  cells at the router's last violations are moved and their nets rerouted
  as a scripted step of the slice's route.
- The input-hold report reads every path or stops (R14). Survivors slice 91
  and top 102 and 105 have proofs (run 026).
- Every layout is new.

Closed:

- Release 1.2 itself (run 029): all four levels signed off in one release
  run with the lock checked, among them sign-off's DRC of the top's new M9
  pitch and the top's mutants check on the changed AXI master.
- The top's worst setup path behind the AXI read enable (R7), the ECO
  top's goals (R10), the lock check of the release run (R12) and the
  input-hold report's unread paths (R14). The slice's input budgets (R4)
  and the AW path (R8) are improved and partly open, below.
- The slice's own drop: the rise of run 025 came from one leaf buffer's
  place in that build, and the rebuilt slice reads 0.33% / 0.31% (R9).
- Survivors slice 91 and top 102 and 105, each with a passing proof (run
  026); top 95, caught by case Retry, and top 28, proved equivalent (run
  030, after the release commit).
- The kit update (specification, section 6.12), `make handoff`, the top's
  power grid, its DRC and hold, and the earlier survivors (runs 018 to 024).

Open:

- The top's VSS drop has 0.10% of margin (1.90% against 2%; ECO 1.91%),
  not the 0.2% aimed at. The M9 pitch now puts every supply line midway
  between the rails' straps, and the worst point lies on the centre column's
  supply line between two VSS pads 70.8 um apart; other orders of the rails
  along the bump columns move the worst point to VDD at the same drop in the
  own solver, so the bump array's density limits it (specification, section
  6.7; run 027).
- The 5 ps budget of cfg\_\* leaves hold padding on configuration paths
  that flat timing does not need. The slice's worst setup path,
  cfg_addr[0] to u_cfg.t2_base[16] (+35.8 ps), still carries two hold
  buffers (71.6 ps, against four and 153 ps in release 1.1), and the
  configuration path with the least flat hold keeps +45.3 ps without its
  17.5 ps of buffers (run 027). The top's builds delivered these inputs
  between 17.4 and 31.9 ps after the slices' mean clock, and the budget
  must hold on every build; a budget that the top's flow keeps by itself
  would let it rise.
- The top's worst setup path, axi_awready to u_axi.aw_main_q[22] (+62.2 ps,
  against +43.0 ps on the read path in release 1.1), still carries three
  hold buffers (128.1 ps) that the AW skid and valid registers' short paths
  put on the shared enable logic; the 40 ps setup margin of the top's
  repair bounded them but did not move them (run 029, worst paths).
- Top hold at FF is +13.5 ps against +16.7 ps in release 1.1, on the
  top's own scan path from u_req_xbar.g_slice[5].data_q[103] to last_q[5],
  whose capture flop is clocked 35 ps late (run 029, worst paths).
- The own flat timing after the ECO reads +15.9 ps of setup at SS,
  against +29.6 ps in release 1.1 (base levels +30.2 against +37.4 ps). The
  worst flat path lies inside u_slice0, from u_cache.walk_state[0] to
  u_ingress.replay_select[10]. Sign-off reads that path at +30.1 ps in
  lme_slice_eco, while the same analysis of the slice alone from the flow's
  extraction reads +15.9 ps, each stage 1 to 3% slower, so the loss lies
  between the own check's delays and sign-off's, not in the top's clock. Its
  cause was not found (run 029).
- Sign-off takes each SRAM at the kit's placeholder Liberty power (about
  3.2 mW) plus the specification's figure, since the command has no setting
  that replaces a macro's Liberty power: 41.7 mW of SRAM Liberty a slice
  against 15.0 mW. Power and drop figures are therefore on the safe side.
- Five mutants that neither a test kills nor a proof settles: slice 2 and
  96, top 17 and 26 (reasons in runs/019), and top 91, whose reasons in run
  030 show it equivalent without a proof. The release run's top draw also
  counted top 95 and 28, settled by run 030 after the release commit.

## Targets

Figures of the mended design from run 033 (`runs/033_fabric_pulse.rst`):
sign-off's reports of the four levels (slices at commit `70f2cb8`, tops at
`13ea3fd`, on the layouts of `70f2cb8`; all four SIGNOFF PASS) and the
project's own checks that `make signoff-level` ran after each level, beside
release 1.2 after the ECO (run 029, `make signoff RELEASE=1` at commit
`518259a`). The kit-update ECO changed no cell, so the two columns of
run 033 differ only by the kit's views. Timing includes scan flops, clock
gates, 5% derates, the 10% SRAM derate and the uncertainty; SRAM figures
rest on typical-only views and are estimates.

| Target | Limit | After the ECO (run 033) | Before the ECO (run 033) | Release 1.2, after the ECO (run 029) |
|---|---|---|---|---|
| Setup, sign-off, func | 0 ps at 909 ps | slice +34.3 / +127.3 / +168.8 ps at SS / TT / FF; top +43.1 / +170.6 / +224.3 ps | slice +35.7 / +128.9 / +172.3 ps; top +68.8 / +175.4 / +228.9 ps | slice +29.9, top +58.4 ps at SS |
| Setup, sign-off, shift | 0 ps at 10 ns | slice +3,491.6 ps, top +4,087.3 ps at SS | slice +3,500.1, top +4,155.9 ps | slice +3,489.8, top +811.1 ps |
| Hold, sign-off, both modes | 0 ps | slice +29.2 / +22.4 / +12.6 ps at SS / TT / FF; top +41.3 / +25.8 / +13.5 ps | slice +27.1 / +21.4 / +11.6 ps; top +38.2 / +22.4 / +11.8 ps | slice +12.9, top +14.1 ps at FF |
| Flat timing across both levels | 0 ps | func: setup +27.0 ps at SS, hold +11.5 ps at FF (shift +821.3 / +11.5 ps) | func: setup +34.6 ps at SS, hold +6.2 ps at FF (shift +871.5 / +6.2 ps) | func +15.9 / +11.1 ps |
| Slice input budgets, flat at FF | no input before its budget | ring 46.5 ps (20), cfg 33.5 (5), stat 38.2 (20), drain 79.9 (30) | ring 48.2 ps (20), cfg 33.8 (5), stat 38.3 (20), drain 76.7 (30) | ring 32.5 ps (20), cfg 31.8 (5), stat 46.9 (20), drain 54.8 (30) |
| Insertion delay | at most 650 ps | 571.4 ps at most (slice flops, SS), 557.5 ps for the top's registers | 549.9 ps at most (slice flops, SS), 539.2 ps for the top's registers | 546.8 / 530.7 ps |
| SLVT share | at most 35% | 3.0% of the block (slice 2.6%, top 5.4%) | 3.0% of the block (slice 2.6%, top 5.4%) | 4.5% |
| Scan shift through every chain | pattern out after the chain's length | 4 slice chains alone and 27 chains of the top with its slices | the same | the same |
| Reset from X | no control output unknown | 20 control outputs known for 300 cycles | the same | the same |
| Static drop, slice | 1% | 0.30% VDD, 0.31% VSS (sign-off) | 0.30% / 0.31% | 0.33% / 0.31% |
| Static drop, top | 2% | 1.64% VDD, 1.89% VSS (sign-off, each slice's current at its strap centres); 0.36% and 0.68% in the own solver with the current along the straps | 1.63% VDD, 1.89% VSS (the same analyses); 0.36% and 0.68% in the own solver | 1.65% / 1.91% |
| Static drop, block: slice plus top | 3% | at most 1.94% VDD, 2.20% VSS, a bound made by adding the slice's and the top's sign-off figures | at most 1.94% VDD, 2.19% VSS, the same bound, whose worst points lie apart | at most 1.98% / 2.22% |
| DRC | no rule beyond a stock block's | slice and top: none, on the windows that sign-off draws (84 of the slice's 420, 637 of the top's 3,185) | the same | none |
| Banned instances | none | none in either netlist, nor in the top linked flat with its slices (633,923 cells; own check) | -- | none |
| ECO changes | one cell in 1,000 added, resized or moved, none removed | none at either level: every scene was above its margins (sign-off's goals) | -- | slice none; top 8 added, 9 resized, 153 nets rerouted |
| Outline | slice 40,722 um2, die 311,369 um2 | unchanged: slice 205.2 x 198.45 um, die 644.976 x 482.76 um (1.34), frozen check | same | same |
| Power, sign-off | -- | slice 69.59 mW, block 431.3 mW (the top's own 13.7 mW); of each slice, 12.76 mW logic, 41.83 mW the kit's SRAM Liberty, 15.0 mW the SRAMs at the specification's figures | slice 69.33 mW, block 429.4 mW (top 13.4 mW); 12.64 / 41.69 / 15.0 mW | slice 70.0, block 433.7 mW |
| Power, SRAMs at the specification's figures | -- | slice 27.8 mW, block 180.3 mW (sign-off's figure less the SRAM Liberty power) | slice 27.6 mW, block 179.3 mW | slice 28.2, block 182.8 mW |
| Throughput, cached lookups | 3,000 a kcycle a lane | 3,000 with one lane (random keys 2,454) | same | same |
| Mutants caught | 26 of 30, 14 of 20 in control | slice 29 of 30, 18 of 20; top 26 of 30, 16 of 20 | slice 29 / 18, top 26 / 16 | slice 29 / 17, top 27 / 16 |
| Coverage | -- | slice 98.9% lines, 96.3% branches; top 98.9% / 96.8% | slice 98.9% / 96.3%, top 98.9% / 96.8% | slice 98.9 / 96.5%, top 98.9 / 96.9% |

## Size

The specification estimates the block at about 306,000 placed instances and 78
SRAM macros. The routed levels of the mended design hold the counts below
(`make counts` on the build of run 033: the slice of run 032 and the new
top), each slice counted six times. Synthesis gave 60,690 cells a slice and
44,852 at the top.

| Level | Instances | Without fill and taps | SRAM macros |
|---|---|---|---|
| slice | 472,347 | 91,286 | 13 |
| top, its own cells | 1,375,940 | 86,207 | 0 |
| block, six slices and the top | 4,210,022 | 633,923 | 78 |

The ECO changes no cell at either level (`make eco-changes`). The block has
about twice the estimated instances without fill and taps: each slice
carries 19,205 scan flops, and scan, the clock trees and repair add about
30,600 cells to the 60,690 of synthesis (specification, section 7.1).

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
| `make report-input-hold` | the slices' input hold paths timed flat at FF, with their hold-buffer delay; `report-input-hold-fails` its bad input |
| `make kit-eco`, `make eco-top` | the kit update's variant kit and the ECO of both levels |
| `make checks-routed-eco`, `make check-grid-drop-eco`, `make eco-changes` | the own checks on the ECO layouts, and what the ECO changed |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level, before and after the ECO, with a manifest |
| `make counts`, `make top-picture` | placed instances, and the picture above |
| `make model` | message and pipeline models, outside CI |
| `make mutant-proofs` | induction proofs of four mutant survivors (runs/026 and 030), outside CI |

The flow runs at 8 threads (`FLOW_THREADS`, pinned in the Makefile), since
the placer and router give other results at other counts. The project needs
the sign-off command `signoff`, the OpenROAD flow scripts with the ASAP7
platform, Verilator, Yosys, KLayout and the team's synthesis, layout,
simulation and equivalence tools, which `tools/README.rst` lists with their
versions and the step each one runs. `make mutant-proofs` also needs
SymbiYosys, which stands in for the equivalence tool where that gave no
answer (runs/026). `build/` holds every built file and may be a link to a
cache folder.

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
