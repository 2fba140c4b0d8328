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
   006  slice, scan_en held        placement     65.4      0.0         --    0.099     --   25,908
   007  slice, outline rederived   placement     75.8      0.0         --    0.099     --   25,246
   008  slice, later RTL           placement     35.4      0.0         --    0.100     --   24,845
   ===  =========================  ============  ========  ==========  ====  ========  ===  ===========

Run 008 repeated run 007 on a later RTL (60,316 synthesized cells), with no
change to the flow, so it has no record of its own. Its placed netlist was
proved equal to the RTL. Area is that of the cells, taps and macros. Hold,
overflow after global routing and DRC are not measured before routing, and
the overflow given is that of global placement.
