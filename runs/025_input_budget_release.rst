=================================================
025 Release attempt with the first input budgets
=================================================

1 Run
=====

The slice's worst setup path of release 1.1 (``cfg_addr[0]`` to
``u_cfg.t2_base[35]``, +24.8 ps) carried four hold buffers, 153 ps, because
every slice input had a 0 ps minimum delay after the slice's mean clock.
This run tried the first fix on a side branch: a 30 ps minimum on
``cfg_*``, ``stat_addr*`` and ``drain`` in both slice modes, taken from the
least hold slack that the input-hold report gave without hold buffers
(+41.0 ps on the configuration inputs in run 024), and a second repair of
the slice's scan_en tree on the global routes, whose far flops had reached
233 ps of slew on the rebuilt slice. The release run was one ``make signoff
RELEASE=1`` in a clean checkout beside the project's own, with an empty
build folder, from 01:40 to 05:11 UTC on 23 December.

The branch was not merged, and its commits were not kept. This record rests
on the four sign-off reports and the logs of the run. Release 1.2 (runs 027
and 028) redoes the work from them with budgets taken from the slice inputs'
arrival times instead.

2 Verdicts
==========

The four levels gave the verdicts below. The lock check ran at every level,
since the checkout stood beside the project's own.

.. table:: Verdicts of run 025

   =============  ===============================================================
   Level          Verdict
   =============  ===============================================================
   lme_slice      SIGNOFF PASS, 29 checks
   lme_slice_eco  SIGNOFF PASS, 30 checks
   lme_top        SIGNOFF PASS, 30 checks
   lme_top_eco    SIGNOFF FAIL on goals: cells_added 4, cells_resized 5 and
                  nets_rerouted 13, each bounded at 0. Its other 30 checks passed.
   =============  ===============================================================

The figures of sign-off are listed below beside those of run 024.

.. table:: Run 025 against run 024

   ==============================  ===============  ===============
   Figure                          Run 024          Run 025
   ==============================  ===============  ===============
   Slice setup, SS                 +24.8 ps         +35.3 ps
   Slice hold, FF                  +10.7 ps         +13.9 ps
   Slice ECO setup, SS             +22.3 ps         +27.5 ps
   Top setup, SS                   +43.0 ps         +23.9 ps
   Top hold, FF                    +16.7 ps         +13.7 ps
   Top ECO setup, SS               +36.2 ps         +17.7 ps
   Slice static drop, VDD / VSS    0.42% / 0.31%    0.69% / 0.68%
   Top static drop, VDD / VSS      1.76% / 1.94%    1.77% / 1.94%
   Slice cell area                 13,249.6 um2     13,139.5 um2
   Slice power                     69.6 mW          69.9 mW
   ==============================  ===============  ===============

3 Findings
==========

The slice gained 10.5 ps of setup and lost 1,456 cells, and timed flat at FF
its configuration inputs kept +51.3 ps of hold with no hold buffer. Three
results were new.

* The top's worst path, ``axi_rvalid`` to ``u_axi.r_id_q[3]``, fell from
  +43.0 to +23.9 ps. It carried three hold buffers (112 ps at SS) behind the
  enable mux of the read ID register, where the short ``axi_rid`` paths meet
  the late ``axi_rvalid`` path.
* The slice's own drop rose from 0.42% / 0.31% to 0.69% / 0.68%, at
  ``clkbuf_leaf_2_clk`` (105.948, 90.45 um), a leaf buffer of the main clock
  tree east of the tag SRAM ``u_cache.g_bank[1].u_tag``, 4.8 mV on both
  rails. The run kept no drop map, since its build folder was reused.
* The ECO top's goals held it to no change, as run 024's ECO had needed
  none. On the rebuilt top the variant kit's wires took four slice input
  nets over their edge limit, so the ECO added four buffers and resized five
  cells.

Each of these is taken up in release 1.2 (design review, section 8).
