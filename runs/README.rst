=================
Ouessant-LME runs
=================

1 Run table
===========

Each run that decided something has a record beside this file. The table
gives the figures of each run at the stage that it reached. Timing is at the
SS corner (0.63 V, 100 C) at 909 ps, with ideal clocks before the clock tree,
and the SRAM figures rest on typical-only views, so they are estimates.

.. table:: Runs

   ===  =========================  ============  ========  ==========  ====  ========  ===  ===========
   Run  Level and change           Stage         WNS (ps)  TNS (ps)    Hold  Overflow  DRC  Area (um2)
   ===  =========================  ============  ========  ==========  ====  ========  ===  ===========
   001  slice, first synthesis     synthesis     --        --          --    --        --   see record
   002  slice, first floorplan     placement     -123.5    -23,820.7   --    0.100     --   27,441
   003  slice, outline and budget  placement     -15.3     -28.6       --    0.098     --   26,030
   004  top, first synthesis       synthesis     --        --          --    --        --   see record
   005  top, first placements      placement     -36.3     -415.5      --    --        --   --
   006  slice, scan_en held        placement     65.4      0.0         --    0.099     --   25,908
   007  slice, outline rederived   placement     75.8      0.0         --    0.099     --   25,246
   008  slice, later RTL           placement     35.4      0.0         --    0.100     --   24,845
   009  slice, 12 um channels      placement     55.4      0.0         --    0.099     --   24,922
   010  slice, clock tree          global route  18.9      0.0         10.0  0         --   26,042
   011  own checks, placed levels  placement     -36.5     -386.5      6.7   --        --   --
   012  slice, routed              final         30.4      0.0         13.8  0         0    26,677
   013  top, new slice outline     placement     15.0      0.0         --    --        --   253,498
   013  top, routed                final         68.4      0.0         3.9   0         0    254,595
   014  slice, scan_en tree        sign-off      28.1      0.0         13.1  0         0    26,590
   015  top, first sign-off        sign-off      --        --          --    --        --   --
   016  top, reset choice rebuilt  final         87.1      0.0         7.1   0         0    254,681
   017  slice, frozen RTL          sign-off      24.8      0.0         10.7  0         0    26,790
   017  top, frozen RTL            sign-off      52.4      0.0         2.6   0         0    254,709
   018  top, grid rebuilt          sign-off      45.5      0.0         --    0         0    --
   019  mutant survivors           bench         --        --          --    --        --   --
   020  slice, clean build         sign-off      24.8      0.0         10.7  0         0    26,790
   020  top, clean build           sign-off      43.0      0.0         16.7  0         0    255,941
   021  slice, kit-update ECO      sign-off      22.3      0.0         13.1  0         0    26,790
   021  top, kit-update ECO        slack only    36.2      0.0         19.5  0         0    255,941
   022  slice, release build       sign-off      24.8      0.0         10.7  0         0    26,790
   022  slice ECO, release         sign-off      22.3      0.0         13.1  0         0    26,790
   022  top, release build         sign-off      43.0      0.0         16.7  0         0    255,941
   022  top ECO, release           sign-off      36.2      0.0         19.5  0         0    255,941
   023  top, bump array            own solver    --        --          --    --        --   --
   024  slice, release 1.1         sign-off      24.8      0.0         10.7  0         0    26,790
   024  slice ECO, release 1.1     sign-off      22.3      0.0         13.1  0         0    26,790
   024  top, release 1.1           sign-off      43.0      0.0         16.7  0         0    255,941
   024  top ECO, release 1.1       sign-off      36.2      0.0         19.5  0         0    255,941
   025  slice, first budgets       sign-off      35.3      0.0         13.9  0         0    26,680
   025  top, first budgets         sign-off      23.9      0.0         13.7  0         0    255,586
   025  top ECO, first budgets     sign-off      17.7      0.0         18.2  0         0    255,586
   026  mutant survivors           proofs        --        --          --    --        --   --
   027  slice, budgets, build F    flow          30.3      0.0         12.0  0         0    see record
   027  top, builds A to F         layout        see rec.  --          --    --        --   --
   028  slice, release 1.2         sign-off      35.8      0.0         11.4  0         0    26,730
   028  slice ECO, release 1.2     sign-off      29.9      0.0         12.9  0         0    26,730
   028  top, release 1.2           run 027       62.2      0.0         13.5  0         0    255,789
   028  top ECO, release 1.2       run 027       58.4      0.0         14.1  0         0    255,790
   029  slice, release 1.2         sign-off      35.8      0.0         11.4  0         0    26,730
   029  slice ECO, release 1.2     sign-off      29.9      0.0         12.9  0         0    26,730
   029  top, release 1.2           sign-off      62.2      0.0         13.5  0         0    255,789
   029  top ECO, release 1.2       sign-off      58.4      0.0         14.1  0         0    255,790
   030  mutant survivors           bench         --        --          --    --        --   --
   031  slice, port rules          sign-off      35.7      0.0         11.6  0         0    --
   031  slice ECO, port rules      sign-off      34.3      0.0         12.6  0         0    --
   031  top, port rules            partial       62.9      0.0         17.6  0         --   --
   031  top ECO, port rules        stopped       --        --          --    --        --   --
   032  slice, port rules          sign-off      35.7      0.0         11.6  0         0    --
   032  slice ECO, port rules      sign-off      34.3      0.0         12.6  0         0    --
   032  top, port rules            sign-off      62.9      0.0         17.6  0         0    --
   032  top ECO, port rules        sign-off      33.4      0.0         19.0  0         0    --
   033  slice, fabric pulse mend   sign-off      35.7      0.0         11.6  0         0    --
   033  slice ECO, fabric pulse    sign-off      34.3      0.0         12.6  0         0    --
   033  top, fabric pulse mend     sign-off      68.8      0.0         11.8  0         0    --
   033  top ECO, fabric pulse      sign-off      43.1      0.0         13.5  0         0    --
   ===  =========================  ============  ========  ==========  ====  ========  ===  ===========

Run 008 repeated run 007 on a later RTL (60,316 synthesized cells), with no
change to the flow, so it has no record of its own. Its placed netlist was
proved equal to the RTL. Area is that of the cells, taps and macros. Hold,
overflow after global routing and DRC are not measured before routing, and
the overflow given is that of global placement.

From run 010 on the clock is propagated, hold is that of the FF corner (0.77
V, 25 C), and the overflow is that of the global route against the layers'
full capacity. Runs 010 and 012 used one track of the 25% reserve on 59 and
27 gcell edges, and run 014 on 74. Run 012's figures are from the flow's
extraction of the final layout, and run 014's timing is that of sign-off. The
top's rows of run 013 are its first and last runs, and the routed top used
one track of the reserve on 34 gcell edges. Run 011 is the flat timing of the
placed levels with estimated parasitics, its hold figure at FF. Run 015 gave
no verdict on timing, since the run ended before those checks. Run 016's hold
is that of the routed-layout check at FF, and its global route used one
track of the reserve on 55 gcell edges. Run 017's timing is sign-off's; its
DRC column counts the router's violations, and the top's sign-off deck found
11,258 markers in the top's power grid (record 017). The wide rule on the
top's long port nets raised its reserve use to 286 gcell edges.

Run 018's figures are those of its last grid, from sign-off's slack check
(hold not read there) and the routed flow. Run 019 changed the testbench
only. From run 020 on, the top's area is sign-off's cell area with the six
slices. Run 020 is ``make signoff`` from an empty build folder, and its
figures are sign-off's. Run 021's slice row is the ECO's whole sign-off (SIGNOFF PASS, recorded),
and its top row sign-off's slack check of the ECO on run 020's top.
Run 022 is the release, ``make signoff RELEASE=1`` from an empty build
folder, with the ECO levels under the release bars; its figures are
sign-off's. Run 023 judged bump arrays with the own solver on run 022's
layouts. Run 024 is release 1.1, ``make signoff RELEASE=1`` from an empty
build folder with the bump array of run 023, on layouts byte for byte those
of run 022; every level gave SIGNOFF PASS. Run 025 was a release run on a side
branch with the first input budgets, whose commits were not kept; its
figures are sign-off's, and lme_top_eco failed its goals. Run 026 proved
three mutant survivors. Run 027's slice row is the flow's own extraction of
its last build, and its top builds are given in its record. Run 028 is
release 1.2, ``make signoff RELEASE=1`` in a clean checkout beside the
project's own, from an empty build folder, on layouts byte for byte those
of run 027's build F. Both slice levels gave SIGNOFF PASS with their lock
checks; the run was stopped with the session before the tops' sign-offs
ended, so the tops' rows give run 027's sign-off figures of the same
layouts. Run 029 repeated it at commit ``518259a`` and signed off all four
levels, the lock checked at each. Run 030 settled top mutants 95 and 28
after the release commit. Run 031 laid out the mended design and signed
off its slices; run 032 signed off all four levels on those layouts, one
level at a time, and packaged their views. Run 033 mended the
configuration crossing, laid out the top again and ran sign-off at all four
levels, one at a time: the slices gave SIGNOFF PASS again on the new RTL
with run 032's figures, and then both tops gave SIGNOFF PASS (an earlier
top run, made before the slices', failed its levels check alone). The top
rows of runs/signoff.csv are those of the tops' runs of 03:21 and 04:37
UTC, and ``make handoff`` packaged the views of the same build.

CI (``.ci/run`` on a clean clone, empty HOME) took the times below.

.. table:: CI

   =========  ======  =====  ================================================
   Commit     Steps   Time   Note
   =========  ======  =====  ================================================
   422a2a9    20      58 m   three flow threads, two a function check, beside
                             other runs
   0237d7d    27      37 m   flow at eight threads, beside run 020's top
   05ae479    27      36 m   beside the first release attempt of run 022 and
                             the ECO top's record run
   d07c08a    27      28 m   alone, after run 022
   ab63120    --      36 m   at the landing after run 023 (2,152 s); the
                             step count was not kept
   8e44fb5    27      39 m   a clean clone on this machine, alone, after
                             run 024 (27 passed, 2,357 s)
   06ae944    --      12 m   at the landing after run 024: failed after
                             715 s, since the machine's disk was full (the
                             build folders of run 024 and of the local clone
                             above were still there); the steps stopped on
                             "No space left on device". The folders were
                             removed.
   518259a    27      35 m   at the landing after run 028: 26 passed, 1
                             failed (kit_variant, a net's capacitance ratio
                             of 1.1037; design review, R15)
   f15a9ec    --      39 m   at the landing after run 030: passed
                             (2,369 s); the step count was not kept
   0f2ec90    --      47 m   at the landing after run 031: passed
                             (2,832 s); the step count was not kept
   8f5e642    --      49 m   at the landing after run 032: passed
                             (2,928 s); the step count was not kept
   13ea3fd    --      53 m   at the landing of run 033's records before
                             the tops' sign-off: passed (3,168 s); the step
                             count was not kept
   =========  ======  =====  ================================================
