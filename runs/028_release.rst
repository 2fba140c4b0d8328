=========================================
028 Release run of 1.2
=========================================

1 Run
=====

The release run started at commit ``973727e`` in a clean checkout beside
the project's own, so that sign-off found the locked files, with an empty
build folder::

   make signoff RELEASE=1 SIGNOFF_LANES=3

It built the four layouts one at a time at eight threads and then signed
off each level whole, the ECO levels under the release bars, with the
project's own checks after each level. The slice ECO's sign-off waits for
the slice's and the top ECO's for the slice ECO's, so that the two tops'
timing runs do not overlap in full (``eco/eco.mk``). The times below are
those that the run printed (UTC, 23 December).

.. table:: Steps of the run

   ==============================  ========  ========  =========
   Step                            Start     End       Minutes
   ==============================  ========  ========  =========
   Build, slice                    09:19:48  09:22:40  3
   Build, slice ECO and views      09:22:40  09:24:06  1
   Build, top                      09:24:06  09:27:43  4
   Build, top ECO                  09:27:43  09:29:37  2
   Sign-off, lme_slice             09:22:40  10:24:15  62
   Sign-off, lme_slice_eco         10:24:15  11:14:02  50
   Sign-off, lme_top               10:24:15  --        stopped
   Sign-off, lme_top_eco           11:14:02  --        stopped
   ==============================  ========  ========  =========

Every layout came out byte for byte the same as run 027's build F in the
project's own build folder (DEF checksums, SHA-256, ``32a67f22...`` for the
slice, ``16c45f32...`` for the top, ``4492cec4...`` for the slice after the
ECO and ``46a913c7...`` for the top after it).

2 Verdicts
==========

.. table:: Verdicts of run 028

   ==============  ========  ======================================  ==========
   Level           Bars      Verdict                                 Own checks
   ==============  ========  ======================================  ==========
   lme_slice       sign-off  SIGNOFF PASS, 29 checks                 pass
   lme_slice_eco   release   SIGNOFF PASS, 30 checks                 pass
   lme_top         sign-off  no verdict: 25 checks passed, then      not run
                             stopped
   lme_top_eco     release   no verdict: 20 checks passed, then      not run
                             stopped
   ==============  ========  ======================================  ==========

Both slice levels ran the lock check and passed it (``0 of 2 locked files
are missing or changed``), and their record checks compared every figure
with ``runs/signoff.csv`` within 2%. The slice ECO's goals read 0 added, 0
removed, 0 resized, 0 moved and 0 nets rerouted against bounds of 89, 0,
89, 89 and 890.

The run was stopped with the session, after about six hours, before the
tops' sign-offs ended, so it gives no verdict for lme_top or lme_top_eco
and the hand-off views were not packaged. By then lme_top had passed 25
checks, lock, design, bench, coverage, rtl, equiv, structure, crossings,
placement, macros, grid, routing, power, ir, lvs, corners, parasitics,
slack, electrical, clocks, sdc, constrained, exceptions and gatesim, and
was running mutants and drc. lme_top_eco had passed 20, lock, size,
design, structure, crossings, equiv, bench, placement, frozen, coverage,
grid, rtl, macros, power, parasitics, electrical, slack, corners, lvs and
gatesim. A passed check's figures are written only with the run's report,
so the tops' figures below are those of run 027.

.. table:: Figures of the release layouts

   ===============================  ==========  ==========  ==========  ==========
   Figure                           Slice       Slice ECO   Top         Top ECO
   ===============================  ==========  ==========  ==========  ==========
   Setup, SS, both modes (ps)       +35.8       +29.9       +62.2       +58.4
   Hold, FF, both modes (ps)        +11.4       +12.9       +13.5       +14.1
   Power (mW; the top with six      69.7        70.0        431.8       433.7
   slices)
   Static drop, VDD (%)             0.33        0.33        1.64        1.65
   Static drop, VSS (%)             0.31        0.31        1.90        1.91
   Wire length (um)                 807,206     807,206     1,283,438   1,283,484
   Mutants, all / control (%)       96.7 / 85   96.7 / 85   --          --
   Lines / branches covered (%)     98.9/96.5   98.9/96.5   --          --
   ===============================  ==========  ==========  ==========  ==========

The slices' columns are this run's. The tops' are those of run 027's
sign-off runs of the same layouts (its section 7), whose power, ir and
levels checks ran with the slices' reports beside them.

Against release 1.1 (run 024) the slice gained 11.0 ps of setup (ECO
7.6 ps) and 0.7 ps of hold, and the top 19.2 ps of setup (ECO 22.2 ps).
Three figures are lower, each with its cause:

* Top hold at FF, +13.5 ps against +16.7 ps (ECO +14.1 against +19.5). The
  path is the top's own scan path below, whose capture flop is clocked 35 ps
  after its launch flop; hold repair stops at its margin on the global
  routes, and the extracted layout reads less.
* Slice ECO hold at FF, +12.9 ps against +13.1 ps, on a scan path inside
  the ingress.
* Top setup in shift mode, +820.6 ps against +1,004.3 ps at 10 ns (ECO
  +811.1 ps). The worst shift path runs from rst_n through the test-mode
  reset bypass to rsp_valid[3], both ports at 4 ns outside the block, and
  its reset buffers on the rebuilt top drive 34 fF through BUFx2 cells.

3 Worst paths
=============

From each level's sign-off reports (``python3 flow/worst_paths.py
build/signoff/LEVEL``), read while the run went on for the top, whose slack
check had ended:

::

   lme_slice setup, func, SS: cfg_addr[0] -> u_cfg.t2_base[16]$_SDFFE_PP0P_, slack +35.8 ps (MET)
     launch: input port, external delay 545.0 ps after the reference clock pin's latency of 251.7 ps
     capture clock latency 210.9 ps
     data path: 8 stages, 231.7 ps, of which 2 hold buffers 71.6 ps
         11.9  cfg_addr[0] (in)
         25.7  input250/Y (BUFx3_ASAP7_75t_SL)
         15.4  remap15381/Y (NAND3xp33_ASAP7_75t_SL)
         33.0  hold36222/Y (BUFx2_ASAP7_75t_R)
         30.5  remap15382/Y (OR2x2_ASAP7_75t_SL)
         44.3  _069605_/Y (OR2x2_ASAP7_75t_SL)
         32.3  _080473_/Y (OAI22xp33_ASAP7_75t_L)
         38.6  hold35793/Y (BUFx2_ASAP7_75t_R)
          0.0  u_cfg.t2_base[16]$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_R)
   lme_slice hold, func, FF: mrsp_data[92] -> u_miss.response_data[92]$_DFF_P_, slack +11.4 ps (MET)
     launch: input port, external delay 0.0 ps after the reference clock pin's latency of 125.5 ps
     capture clock latency 149.1 ps
     data path: 3 stages, 47.1 ps, of which 1 hold buffers 20.5 ps
          7.7  mrsp_data[92] (in)
         20.5  hold25557/Y (BUFx4_ASAP7_75t_R)
         17.0  input537/Y (BUFx2_ASAP7_75t_R)
          1.9  u_miss.response_data[92]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   lme_slice_eco setup, func, SS: cfg_addr[0] -> u_cfg.t2_base[16]$_SDFFE_PP0P_, slack +29.9 ps (MET)
     launch: input port, external delay 545.0 ps after the reference clock pin's latency of 261.2 ps
     capture clock latency 217.6 ps
     data path: 8 stages, 235.2 ps, of which 2 hold buffers 72.0 ps
         12.9  cfg_addr[0] (in)
         26.2  input250/Y (BUFx3_ASAP7_75t_SL)
         15.6  remap15381/Y (NAND3xp33_ASAP7_75t_SL)
         33.2  hold36222/Y (BUFx2_ASAP7_75t_R)
         31.0  remap15382/Y (OR2x2_ASAP7_75t_SL)
         44.8  _069605_/Y (OR2x2_ASAP7_75t_SL)
         32.7  _080473_/Y (OAI22xp33_ASAP7_75t_L)
         38.8  hold35793/Y (BUFx2_ASAP7_75t_R)
          0.0  u_cfg.t2_base[16]$_SDFFE_PP0P_/D (SDFHx3_ASAP7_75t_R)
   lme_slice_eco hold, func, FF: u_ingress.g_entry[4].g_request_record.record_req[85]$_DFF_P_ -> u_ingress.g_entry[30].g_step_record.record_key[20]$_DFF_P_, slack +12.9 ps (MET)
     launch clock latency 134.2 ps
     capture clock latency 165.6 ps
     data path: 2 stages, 53.2 ps, of which 1 hold buffers 14.8 ps
         38.4  u_ingress.g_entry[4].g_request_record.record_req[85]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
         14.8  hold29063/Y (BUFx2_ASAP7_75t_R)
          0.0  u_ingress.g_entry[30].g_step_record.record_key[20]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
   lme_top setup, func, SS: axi_awready -> u_axi.aw_main_q[22]$_DFFE_PP_, slack +62.2 ps (MET)
     launch: input port, external delay 455.0 ps after the reference clock pin's latency of 506.3 ps
     capture clock latency 440.4 ps
     data path: 9 stages, 267.1 ps, of which 3 hold buffers 128.1 ps
          2.9  axi_awready (in)
         20.2  input119/Y (BUFx6f_ASAP7_75t_SL)
         24.2  rebuffer15790/Y (BUFx6f_ASAP7_75t_SL)
         29.1  _048998_/Y (OR2x2_ASAP7_75t_SL)
         23.3  _049025_/Y (OA21x2_ASAP7_75t_SL)
         43.6  hold35476/Y (BUFx4_ASAP7_75t_R)
         38.8  hold35477/Y (BUFx2_ASAP7_75t_R)
         39.3  _049808_/Y (OAI322xp33_ASAP7_75t_R)
         45.7  hold46530/Y (BUFx2_ASAP7_75t_R)
          0.0  u_axi.aw_main_q[22]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
   lme_top hold, func, FF: u_req_xbar.g_slice[5].data_q[103]$_DFF_P_ -> u_req_xbar.g_slice[5].last_q[5]$_SDFFE_PP0P_, slack +13.5 ps (MET)
     launch clock latency 273.8 ps
     capture clock latency 308.6 ps
     data path: 1 stages, 41.3 ps, of which 0 hold buffers 0.0 ps
         40.5  u_req_xbar.g_slice[5].data_q[103]$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
          0.8  u_req_xbar.g_slice[5].last_q[5]$_SDFFE_PP0P_/SI (SDFHx1_ASAP7_75t_R)

What limits each path:

- Slice setup, cfg_addr[0] to u_cfg.t2_base[16] (+35.8 ps, ECO +29.9 ps):
  the 545 ps budget of the top's part of the link, and two hold buffers
  (71.6 ps) that the 5 ps minimum budget of cfg\_\* leaves.
- Slice hold, mrsp_data[92] to u_miss.response_data[92] (+11.4 ps): the
  memory inputs' 0 ps minimum against a capture flop 24 ps after the
  reference latency; hold repair stops at its margin.
- Slice ECO hold: a scan path inside the ingress with one hold buffer.
- Top setup, axi_awready to u_axi.aw_main_q[22] (+62.2 ps): the AXI
  inputs' 455 ps budget, and three hold buffers (128.1 ps) that the AW skid
  and valid registers' short paths put on the shared enable logic.
- Top hold, u_req_xbar.g_slice[5].data_q[103] to last_q[5] (+13.5 ps): a
  scan connection with no cell between the flops, whose capture flop is
  clocked 35 ps after the launch flop.

4 Not checked
=============

The tops' drc, mutants, levels, goals and record checks in this run, the
top ECO's ir, routing, clocks, sdc, constrained and exceptions checks here,
the own checks of both tops on this run's build, and the hand-off views.
DRC of the top's new M9 pitch has therefore not been read by sign-off's
deck on any build, and the top's mutants check has not run on the changed
AXI master. Run 027's sign-off runs of the same layouts cover the rest of
the tops' figures. The release run is to be repeated early in a session.
