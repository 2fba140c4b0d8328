=========================================
024 Release 1.1, all four levels
=========================================

1 Run
=====

The release run started at commit ``2d0c6a8`` in a checkout of its own with
an empty build folder::

   make signoff RELEASE=1 SIGNOFF_JOBS=6

It built the four layouts one at a time at eight threads, signed off each
level whole with ``signoff``, two at a time, ran the project's own checks on
each routed level, and then packaged the hand-off views from the same build
(``make handoff``). The base levels were compared with their record, and
the ECO levels ran under the release bars, which compare with the record and
fail any open item. The pending list of that commit is empty. The times
below are those that the run printed (UTC, 22 December).

.. table:: Steps of the run

   ==============================  ========  ========  =========
   Step                            Start     End       Minutes
   ==============================  ========  ========  =========
   Build, slice                    18:30:05  18:32:55  3
   Build, slice ECO and views      18:32:55  18:34:45  2
   Build, top                      18:34:45  18:38:50  4
   Build, top ECO                  18:38:50  18:40:58  2
   Sign-off, lme_slice             18:32:55  19:11:46  39
   Sign-off, lme_slice_eco         19:11:46  19:54:45  43
   Sign-off, lme_top               19:11:46  21:26:48  135
   Sign-off, lme_top_eco           19:54:45  22:07:43  133
   Hand-off (section 6)            22:14     22:15     1
   ==============================  ========  ========  =========

Every layout came out byte for byte the same as in run 022 and in the
project's own build folder (DEF checksums, SHA-256, ``553fdb04...`` for
the slice, ``4720b871...`` for the top, ``3d412869...`` for the slice after
the ECO and ``fb8d2b30...`` for the top after it). Between release 1.0 and
this run only the bump array (the feed points of the sign-off
configurations), the pending list, the release rule and documents changed.

The checkout stood outside the project's parent folder, so sign-off found
no locked files beside it and gave its lock check as not applicable (N/A)
at every level. ``signoff lock`` in the project's own checkout, whose
``signoff/`` and locked files are those of commit ``2d0c6a8``, gave ``LOCK
PASS`` (0 of 2 locked files missing or changed).

2 Verdicts
==========

.. table:: Verdicts of run 024

   ==============  ========  =====================================  ==========
   Level           Bars      Verdict                                Own checks
   ==============  ========  =====================================  ==========
   lme_slice       sign-off  SIGNOFF PASS, 28 checks                pass
   lme_slice_eco   release   SIGNOFF PASS, 29 checks                pass
   lme_top         sign-off  SIGNOFF PASS, 29 checks                pass
   lme_top_eco     release   SIGNOFF PASS, 30 checks                pass
   ==============  ========  =====================================  ==========

Each level ran one check fewer than in run 022, the lock check (section 1).
The static drop of both tops is now under the top's 2%::

   lme_top
   PASS  ir           2 of 2 items passed, 1995 s
         pass drop/VDD: 1.7634 % (at most 2), 12.3 mV at u_slice0 (105.624, 380.247)
         pass drop/VSS: 1.9353 % (at most 2), 13.5 mV at u_slice5 (539.352, 102.897)
   SIGNOFF PASS lme_top: 29 passed; not applicable: lock, frozen, antenna,
          rebuilt, faults

   lme_top_eco
   PASS  ir           2 of 2 items passed, 3373 s
         pass drop/VDD: 1.77 % (at most 2), 12.4 mV at u_slice0 (105.624, 380.247)
         pass drop/VSS: 1.9424 % (at most 2), 13.6 mV at u_slice5 (539.352, 102.897)
   PASS  frozen       5 of 5 items passed, 406 s
   PASS  mutants      2 of 2 items passed, 5568 s
   PASS  drc          3 of 3 items passed, 7720 s
         note: the deck ran on 637 of the die's 3185 windows; --seed draws others
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS lme_top_eco: 30 passed; not applicable: lock, antenna,
          rebuilt, faults

The VSS figure has 0.065% (0.46 mV) of margin. Its worst point lies on the
supply line of u_slice5, whose nearest VSS strap on M9 stands 2.21 um from
the line in the M9 phase (specification, section 6.7); a pitch of 5.424 um
for M9 would put every line midway between the rails' straps.

.. table:: Figures of run 024

   ===============================  ==========  ==========  ==========  ==========
   Figure                           Slice       Slice ECO   Top         Top ECO
   ===============================  ==========  ==========  ==========  ==========
   Setup, SS, both modes (ps)       +24.8       +22.3       +43.0       +36.2
   Hold, FF, both modes (ps)        +10.7       +13.1       +16.7       +19.5
   Power (mW; the top with six      69.6        69.9        431.5       433.4
   slices)
   Static drop, VDD (%)             0.42        0.42        1.76        1.77
   Static drop, VSS (%)             0.31        0.31        1.94        1.94
   Wire length (um)                 806,339     806,335     1,270,452   1,270,452
   DRC rules beyond a stock block   0           0           0           0
   Mutants, all / control (%)       96.7 / 85   96.7 / 85   93.3 / 80   93.3 / 80
   Lines / branches covered (%)     98.9/96.5   98.9/96.5   98.9/96.9   98.9/96.9
   ===============================  ==========  ==========  ==========  ==========

Every figure that the record holds lies within 2% of it (the record check
passed at every level). Timing, power and wire length are those of run 022,
as the layouts are.

3 Own checks
============

.. table:: Own checks of the tops, run 024

   =====================  ==============================  ==============================
   Check                  lme_top                         lme_top_eco
   =====================  ==============================  ==============================
   Scan shift             4 slice chains, 27 top chains   4 slice chains, 27 top chains
   Reset from X           20 control outputs known for    the same
                          300 cycles
   Flat timing, func      setup +37.4 ps SS, hold +15.1   setup +29.6 ps SS, hold +15.0
                          ps FF                           ps FF
   Flat timing, shift     setup +962.6 ps SS, hold +15.1  setup +911.4 ps SS, hold +15.0
                          ps FF                           ps FF
   Insertion, SS          532.7 ps slices, 516.0 ps top   553.2 ps slices, 532.9 ps top
   Grid drop, own         0.43% VDD, 0.71% VSS            0.43% VDD, 0.71% VSS
   =====================  ==============================  ==============================

The own grid-drop check spreads each slice's current along its M6 straps;
with the old bump array it read 1.05% and 1.08% (run 022).

4 Worst paths
=============

From each level's sign-off reports (``python3 flow/worst_paths.py
build/signoff/LEVEL``): the path with the least slack of all path groups at
SS in func, and at FF for hold. The reports list output pins only, so each
stage's delay holds the wire to the cell's input and the cell's own arc
together; cell and wire delay are not given apart.

::

   lme_slice setup, func, SS: cfg_addr[0] -> u_cfg.t2_base[35]$_SDFFE_PP0P_, slack +24.8 ps (MET)
     launch: input port, external delay 545.0 ps after the reference clock pin's latency of 258.8 ps
     capture clock latency 213.0 ps
     data path: 8 stages, 232.4 ps, of which 4 hold buffers 152.8 ps
          2.5  cfg_addr[0] (in)
         20.1  input236/Y (BUFx6f_ASAP7_75t_SL)
         52.1  hold22507/Y (BUFx4_ASAP7_75t_R)
         33.4  hold37194/Y (BUFx2_ASAP7_75t_R)
         39.1  _069570_/Y (OR3x2_ASAP7_75t_SL)
         34.2  hold18641/Y (BUFx2_ASAP7_75t_R)
         33.1  hold18642/Y (BUFx2_ASAP7_75t_R)
         17.9  _082187_/Y (OAI22xp33_ASAP7_75t_SL)
          0.0  u_cfg.t2_base[35]$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_R)
   lme_slice hold, func, FF: mrsp_data[10] -> u_miss.response_data[10]$_DFF_P_, slack +10.7 ps (MET)
     launch: input port, external delay 0.0 ps after the reference clock pin's latency of 127.2 ps
     capture clock latency 141.2 ps
     data path: 3 stages, 40.8 ps, of which 1 hold buffers 12.0 ps
         10.7  mrsp_data[10] (in)
         18.1  input415/Y (BUFx2_ASAP7_75t_R)
         12.0  hold28411/Y (BUFx2_ASAP7_75t_R)
          0.0  u_miss.response_data[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   lme_slice_eco setup, func, SS: cfg_addr[0] -> u_cfg.t2_base[35]$_SDFFE_PP0P_, slack +22.3 ps (MET)
     launch: input port, external delay 545.0 ps after the reference clock pin's latency of 266.0 ps
     capture clock latency 219.3 ps
     data path: 8 stages, 234.0 ps, of which 4 hold buffers 153.8 ps
          2.5  cfg_addr[0] (in)
         20.4  input236/Y (BUFx6f_ASAP7_75t_SL)
         52.8  hold22507/Y (BUFx4_ASAP7_75t_R)
         33.5  hold37194/Y (BUFx2_ASAP7_75t_R)
         39.3  _069570_/Y (OR3x2_ASAP7_75t_SL)
         34.3  hold18641/Y (BUFx2_ASAP7_75t_R)
         33.2  hold18642/Y (BUFx2_ASAP7_75t_R)
         18.0  _082187_/Y (OAI22xp33_ASAP7_75t_SL)
          0.0  u_cfg.t2_base[35]$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_R)
   lme_slice_eco hold, func, FF: mrsp_data[10] -> u_miss.response_data[10]$_DFF_P_, slack +13.1 ps (MET)
     launch: input port, external delay 0.0 ps after the reference clock pin's latency of 131.3 ps
     capture clock latency 144.6 ps
     data path: 3 stages, 42.4 ps, of which 1 hold buffers 12.1 ps
         11.6  mrsp_data[10] (in)
         18.7  input415/Y (BUFx2_ASAP7_75t_R)
         12.1  hold28411/Y (BUFx2_ASAP7_75t_R)
          0.0  u_miss.response_data[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   lme_top setup, func, SS: axi_rvalid -> u_axi.r_id_q[2]$_DFFE_PP_, slack +43.0 ps (MET)
     launch: input port, external delay 455.0 ps after the reference clock pin's latency of 514.4 ps
     capture clock latency 441.2 ps
     data path: 9 stages, 292.2 ps, of which 3 hold buffers 86.9 ps
          2.1  axi_rvalid (in)
         50.8  port_buffer_axi_rvalid16950/Y (BUFx4_ASAP7_75t_R)
         33.8  rebuffer17049/Y (BUFx3_ASAP7_75t_SL)
         45.3  remap15699/Y (AND2x4_ASAP7_75t_SL)
         36.9  rebuffer17146/Y (BUFx3_ASAP7_75t_SL)
         36.4  _054528_/Y (AO32x1_ASAP7_75t_L)
         30.4  hold22834/Y (BUFx2_ASAP7_75t_R)
         28.3  hold22835/Y (BUFx2_ASAP7_75t_R)
         28.2  hold38620/Y (BUFx2_ASAP7_75t_R)
          0.0  u_axi.r_id_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   lme_top hold, func, FF: req_data[697] -> g_port[5].u_port.skid_data[57]$_DFF_P_, slack +16.7 ps (MET)
     launch: input port, external delay 0.0 ps after the reference clock pin's latency of 279.5 ps
     capture clock latency 321.4 ps
     data path: 3 stages, 67.0 ps, of which 0 hold buffers 0.0 ps
         11.0  req_data[697] (in)
         15.7  load_slew31151/Y (BUFx3_ASAP7_75t_SL)
         28.6  rebuffer3045/Y (BUFx2_ASAP7_75t_R)
         11.7  g_port[5].u_port.skid_data[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   lme_top_eco setup, func, SS: axi_rvalid -> u_axi.r_id_q[2]$_DFFE_PP_, slack +36.2 ps (MET)
     launch: input port, external delay 455.0 ps after the reference clock pin's latency of 531.7 ps
     capture clock latency 457.8 ps
     data path: 9 stages, 298.5 ps, of which 3 hold buffers 87.1 ps
          2.2  axi_rvalid (in)
         51.7  port_buffer_axi_rvalid16950/Y (BUFx4_ASAP7_75t_R)
         35.2  rebuffer17049/Y (BUFx3_ASAP7_75t_SL)
         47.5  remap15699/Y (AND2x4_ASAP7_75t_SL)
         38.1  rebuffer17146/Y (BUFx3_ASAP7_75t_SL)
         36.7  _054528_/Y (AO32x1_ASAP7_75t_L)
         30.5  hold22834/Y (BUFx2_ASAP7_75t_R)
         28.3  hold22835/Y (BUFx2_ASAP7_75t_R)
         28.3  hold38620/Y (BUFx2_ASAP7_75t_R)
          0.0  u_axi.r_id_q[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   lme_top_eco hold, func, FF: req_data[697] -> g_port[5].u_port.skid_data[57]$_DFF_P_, slack +19.5 ps (MET)
     launch: input port, external delay 0.0 ps after the reference clock pin's latency of 288.8 ps
     capture clock latency 332.4 ps
     data path: 3 stages, 70.8 ps, of which 0 hold buffers 0.0 ps
         11.8  req_data[697] (in)
         16.2  load_slew31151/Y (BUFx3_ASAP7_75t_SL)
         30.0  rebuffer3045/Y (BUFx2_ASAP7_75t_R)
         12.8  g_port[5].u_port.skid_data[57]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)

What limits each path:

- Slice setup, cfg_addr[0] to u_cfg.t2_base[35] (+24.8 ps, ECO +22.3 ps).
  The input's 545 ps budget for the top's part of the link leaves 257 ps in
  the slice, of which four hold buffers take 153 ps. They stand there
  because every slice input has a minimum delay of 0 ps after the slice's
  mean clock arrival, and at FF the capture flop is clocked later than that
  mean. Section 5 gives the flat figures.
- Slice hold, mrsp_data[10] to u_miss.response_data[10] (+10.7 ps, ECO
  +13.1 ps): the same 0 ps minimum on the memory inputs, against a capture
  flop 14 ps after the reference latency; hold repair stops at its margin.
- Top setup, axi_rvalid to u_axi.r_id_q[2] (+43.0 ps): the AXI inputs' 455
  ps budget outside the block, and three hold buffers (86.9 ps) from the
  block's own 0 ps minimum input delay, which the chip's budgets set
  (Ouessant-LME integration, section 7).
- Top hold, req_data[697] to g_port[5].u_port.skid_data[57] (+16.7 ps):
  a request input with a 0 ps minimum into a skid register clocked 42 ps
  after the reference latency, through a load buffer and a rebuffer, with
  no hold buffer.

5 Input hold budget of the slice
================================

``make report-input-hold`` times both levels flat on the routed layouts at
FF in func (``flow/checks/input_hold.tcl``) and takes, for each group of
slice inputs, the worst hold path to each endpoint that the group reaches
in any slice, with the delay of the hold buffers on it. It ran in the
project's build folder on the layouts of this run (same DEFs):

.. table:: Flat hold through the slices' inputs, FF, func, ps

   ======  =========  ===========  =============  ===============================
   Group   Endpoints  Worst slack  Least slack    Path of the least slack without
                                   without hold   hold buffers
                                   buffers
   ======  =========  ===========  =============  ===============================
   cfg     792        +62.3        +41.0          u_cdc.cfg_addr_q[2] to
                                                  u_slice4 u_cfg.t1_base[36],
                                                  33.1 ps of buffers
   stat    276        +73.2        +65.6          u_cdc.stat_addr_q[1] to
                                                  u_slice1 u_cfg.stat_data[6]
   ring    3,144      +110.5       +77.9          u_req_xbar data_q[110] to
                                                  u_slice3 u_ingress.iq_rows
   memory  828        +50.9        +8.9           u_axi.g_link[4].data_q[8] to
                                                  u_slice4 u_miss.response_data
   ======  =========  ===========  =============  ===============================

The figure without hold buffers takes their delay out of the path and
leaves the other cells' load and slew as they are, so it is an estimate.
Of the paths found, 979 of the ring group's and 45 of the stat group's
could not be read through the tool's path objects and are left out of the
last two columns, as the report says.

The configuration inputs come from registers of the top through the
spine, so in the block their earliest arrival is well after the slice's
mean clock: without any padding they would keep at least +41.0 ps of hold
at FF. The padding is therefore the slice's budget, not the design, and a
minimum input delay for cfg_* and stat_addr* taken from flat timing, about
40 ps after the mean arrival with margin, is the better fix. A held-bus
multicycle would need a proof that the top never changes cfg_addr in the
cycle of a write, which the register block does not promise. The memory
inputs keep only +8.9 ps without padding and need their 0 ps budget. The
budget was not changed in this release, since it changes the slice's
layout; the item stays open.

6 Hand-off
==========

The run's last step, ``make handoff``, did not start: the rule's message
held a comma inside make's ``$(if ...)``, which ended the branch there, and
the shell refused the cut command (``unexpected EOF while looking for
matching '"'``). The four sign-offs and their own checks had all ended by
then. Commit ``3fdfb8a`` moved the step into a rule of its own
(``signoff-handoff``) and changed nothing else; the commits between
``2d0c6a8`` and it add documents, a report target and a fix to the
worst-path script. The release checkout was brought to that commit, and ``make signoff-handoff RELEASE=1`` ran in it on
the same build folder, keeping every stage, then ``make signoff-summary``::

   handoff: 44 files in build/handoff/manifest.txt
   lme_slice      own checks pass     SIGNOFF PASS lme_slice: 28 passed; ...
   lme_top        own checks pass     SIGNOFF PASS lme_top: 29 passed; ...
   lme_slice_eco  own checks pass     SIGNOFF PASS lme_slice_eco: 29 passed; ...
   lme_top_eco    own checks pass     SIGNOFF PASS lme_top_eco: 30 passed; ...
   levels: 4, not signed off: 0

The manifest (``build/handoff/manifest.txt``) gives each file's size and
SHA-256. Those of the ECO levels, which are the ones to integrate, with the
checksums cut to 16 digits::

   lme_slice_eco/lme_slice.gds           142624414  7deccbcdf261cc8a  layout, GDS
   lme_slice_eco/lme_slice.lef               94494  cdd5c85366747f50  abstract, LEF
   lme_slice_eco/lme_slice.v              11351392  9c74a561bb6fe0b5  routed netlist
   lme_slice_eco/lme_slice_slow.lib        1619322  bfe578fb3264a852  timing view, SS
   lme_slice_eco/lme_slice_typical.lib     1587866  8ac823acb8f3c9e3  timing view, TT
   lme_slice_eco/lme_slice_fast.lib        1591803  1069e4770527c78d  timing view, FF
   lme_slice_eco/lme_slice_slow.spef     128753099  85b96dafbfba8bd9  parasitics, one extraction
   lme_slice_eco/lme_slice_func.sdc           4276  9f9e76d4e09d8685  constraints, func
   lme_slice_eco/lme_slice_shift.sdc          3095  c1ea1ce4ae16d0b1  constraints, shift
   lme_top_eco/lme_top.gds               343006984  3aebb24964097edc  layout, GDS
   lme_top_eco/lme_top.lef                12033068  260dc0a71cced71f  abstract, LEF
   lme_top_eco/lme_top.v                   9530432  a07f44b69a0d11aa  routed netlist
   lme_top_eco/lme_top_slow.lib            5354459  40a4407aeb37c93a  timing view, SS
   lme_top_eco/lme_top_typical.lib         5434666  bb2f19a34c4594ab  timing view, TT
   lme_top_eco/lme_top_fast.lib            5362258  294e14bc1311866e  timing view, FF
   lme_top_eco/lme_top_slow.spef         162531790  de4325a230a58779  parasitics, one extraction
   lme_top_eco/lme_top_func.sdc               7108  659977b5d243397b  constraints, func
   lme_top_eco/lme_top_shift.sdc              5319  4a318eedf472a2d4  constraints, shift

ASAP7 has one set of extraction rules, so each level's SPEF is one
extraction, written under each corner's name (the TT and FF files have the
same checksum as the SS one). The ECO levels' netlists and fast views have
the checksums that release 1.0 gave. The base levels' 22 files stand in the
same manifest. The whole manifest is kept, with a header that names its generator, as
``runs/024_manifest.txt``.

7 Pending list
==============

The pending list is empty at this commit. The rows ``lme_top:ir`` and
``lme_top_eco:ir`` were removed before the run, on the own solver's
figures for the new bump array (runs/023), and a run of
``signoff run signoff/lme_top.toml --only levels,power,ir`` in the project's
build folder at the same commit, after a whole sign-off of the slice (so
that the top reads each slice's power from its run), gave the same 1.7634%
and 1.9353% before the release's top reached its drop check.
