=========================================
029 Release 1.2
=========================================

1 Run
=====

Run 028 was stopped with its session before the tops' sign-offs ended. This
run repeated it at commit ``518259a``, in a clean checkout beside the
project's own, so that sign-off found the locked files, with an empty build
folder::

   make signoff RELEASE=1 SIGNOFF_LANES=3

The commits between ``973727e`` (run 028) and ``518259a`` change only
documents, run records and the layout picture. The run built the four
layouts at eight threads, signed off each level whole with the ECO levels
under the release bars, ran the project's own checks after each level and
packaged the hand-off views. The times below are those that the run printed
(UTC, 23 December).

.. table:: Steps of the run

   ==============================  ========  ========  =========
   Step                            Start     End       Minutes
   ==============================  ========  ========  =========
   Build, slice                    14:48:43  14:51:40  3
   Build, slice ECO and views      14:51:40  14:53:03  1
   Build, top                      14:53:03  14:56:28  3
   Build, top ECO                  14:56:28  14:58:18  2
   Sign-off, lme_slice             14:51:40  15:45:52  54
   Sign-off, lme_slice_eco         15:45:52  16:43:16  57
   Sign-off, lme_top               15:45:52  19:18:19  212
   Sign-off, lme_top_eco           16:43:16  20:15:59  213
   ==============================  ========  ========  =========

At each top, drc (637 windows, 12,399 s for lme_top) and the mutants check
(8,870 s) ran side by side and took most of the time. Every layout came out
byte for byte the same as those of run 027's build F and run 028 (DEF
checksums, SHA-256, ``32a67f22...`` for the slice, ``16c45f32...`` for the
top, ``4492cec4...`` for the slice after the ECO and ``46a913c7...`` for the
top after it).

2 Verdicts
==========

.. table:: Verdicts of run 029

   ==============  ========  ======================================  ==========
   Level           Bars      Verdict                                 Own checks
   ==============  ========  ======================================  ==========
   lme_slice       sign-off  SIGNOFF PASS, 29 checks                 pass
   lme_slice_eco   release   SIGNOFF PASS, 30 checks                 pass
   lme_top         sign-off  SIGNOFF PASS, 30 checks                 pass
   lme_top_eco     release   SIGNOFF PASS, 31 checks                 pass
   ==============  ========  ======================================  ==========

Every level ran the lock check and passed it (``0 of 2 locked files are
missing or changed``), and the record checks compared every figure with
``runs/signoff.csv`` within 2%. The pending list was empty.

.. table:: Figures of release 1.2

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
   Mutants, all / control           29 / 17     29 / 17     27 / 16     27 / 16
   (of 30 / 20)
   Lines / branches covered (%)     98.9/96.5   98.9/96.5   98.9/96.9   98.9/96.9
   DRC windows of the die's         84 of 420   84 of 420   637 of      637 of
                                                            3,185       3,185
   ===============================  ==========  ==========  ==========  ==========

Against release 1.1 (run 024) the slice gained 11.0 ps of setup (ECO
7.6 ps) and 0.7 ps of hold, and the top 19.2 ps of setup (ECO 22.2 ps).
The lower figures and their causes are given in run 028's record, section
2: top hold at FF (+13.5 against +16.7 ps), slice ECO hold (+12.9 against
+13.1 ps) and top shift setup (+820.6 against +1,004.3 ps). The top's
mutants check counts 27 of 30 against 28 of 30, on a new draw after the AXI
master's change, in which top 28 is new (section 4).

The own checks after the tops gave the figures below.

.. table:: Own checks of the tops, run 029

   =====================  ==============================  ==============================
   Check                  lme_top                         lme_top_eco
   =====================  ==============================  ==============================
   Scan shift             4 slice chains, 27 top chains   4 slice chains, 27 top chains
   Reset from X           20 control outputs known for    the same
                          300 cycles
   Flat timing, func      setup +30.2 ps SS, hold +10.6   setup +15.9 ps SS, hold +11.1
                          ps FF                           ps FF
   Flat timing, shift     setup +735.7 ps SS, hold +10.6  setup +731.0 ps SS, hold +11.1
                          ps FF                           ps FF
   Slice input budgets    ring 34.7, cfg 31.9, stat       ring 32.5, cfg 31.8, stat
   at FF (ps)             46.1, drain 54.1                46.9, drain 54.8
   Insertion, SS          528.2 ps slices, 513.2 ps top   546.8 ps slices, 530.7 ps top
   SLVT share, block      4.5%                            4.5%
   Banned instances       --                              none, 621,959 cells flat
   Grid drop, own         0.36% VDD, 0.68% VSS            0.36% VDD, 0.68% VSS
   =====================  ==============================  ==============================

Flat setup after the ECO is +15.9 ps against +29.6 ps in release 1.1, and
+30.2 ps against +37.4 ps on the base levels. Both worst paths lie inside a
slice. After the ECO it runs in u_slice0 from u_cache.walk_state[0] to
u_ingress.replay_select[10]. Sign-off's timing of lme_slice_eco reads the
same path at +30.1 ps (``timing/func/SS/setup.rpt``), and a timing run of
the slice alone, from the netlist and extraction that the flat check reads,
with the slice's constraints, reads +15.9 ps, the same as flat. The clock
arrivals agree within 2 ps, and each data stage is 1 to 3% slower in the
own analysis::

   stage                    sign-off   slice alone, flow's extraction
   _088926_/Y (OR2x2)       51.4 ps    52.1 ps
   _088929_/Y (NOR3xp33)    55.5 ps    57.2 ps
   _088937_/Y (AOI221xp5)   46.0 ps    47.2 ps
   data arrival             1,046.3    1,062.6
   slack                    +30.1      +15.9

The loss therefore lies between the two analyses, not in the top's clock.
Its cause was not found in this run.

3 Worst paths
=============

The worst setup and hold paths of every level are those of run 028's record,
section 3, since the layouts and their extraction are the same. The slack
checks of this run read the following (``python3 flow/worst_paths.py
build/signoff/LEVEL``)::

   lme_slice setup, func, SS: cfg_addr[0] -> u_cfg.t2_base[16], slack +35.8 ps
   lme_slice hold, func, FF: mrsp_data[92] -> u_miss.response_data[92], slack +11.4 ps
   lme_slice_eco setup, func, SS: cfg_addr[0] -> u_cfg.t2_base[16], slack +29.9 ps
   lme_slice_eco hold, func, FF: u_ingress.g_entry[4].g_request_record.record_req[85]
                                 -> u_ingress.g_entry[30].g_step_record.record_key[20], slack +12.9 ps
   lme_top setup, func, SS: axi_awready -> u_axi.aw_main_q[22], slack +62.2 ps
   lme_top hold, func, FF: u_req_xbar.g_slice[5].data_q[103] -> u_req_xbar.g_slice[5].last_q[5], slack +13.5 ps
   lme_top_eco setup, func, SS: axi_awready -> u_axi.aw_main_q[22], slack +58.4 ps
   lme_top_eco hold, func, FF: u_req_xbar.g_slice[5].data_q[103] -> u_req_xbar.g_slice[5].last_q[5], slack +14.1 ps

4 Mutants
=========

The top's draw changed with the AXI master's RTL, and its mutants check gave
a new survivor, top 28 in ``u_slice3.u_insert.placed``::

   PASS  mutants      2 of 2 items passed, 8870 s
         survivor 17, 26, 28 (all); 91, 95, 102, 105 (control)

Run 030, after this run, caught top 95 with a new case and proved top 28
equivalent. Its own mutants run at the top reads 17 of 20 control mutants
caught. The release's figures are those of this run.

5 Not checked
=============

Sign-off's DRC ran on the windows that it draws, 84 of the slice's 420 and
637 of the top's 3,185. The slice levels' own checks are the routed-layout
check, as the flow names them, and the tops' own checks cover both levels
linked flat. The cause of the flat setup loss against release 1.1 (section
2) was not found. The variant kit's check, which failed in CI at
``518259a`` (design review, R15), is not part of the release run; after its
fix it passed on this run's layouts from the project's checkout at
``8635c65``. The mutants check with case Retry ran in run 030, not here.
The ECO top's own checks (make checks-routed-eco) were also run once from
the release checkout while its sign-off ran, before the run reached them.
