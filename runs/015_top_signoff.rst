=============================
015 Top, first whole sign-off
=============================

1 Run
=====

The routed top of run 013 (run k) was signed off whole at six jobs, with the
slice's views and GDS from the slice's own flow and the supply fed at the bump
points of section 6.7 of the specification. Two earlier whole runs did not
end. The first met a cell and a wire of one name in the netlist and was
stopped. The second was ended by the machine running out of memory while
another level's whole sign-off ran beside it. In this run the sign-off process
itself held about 18 GB.

2 Results
=========

The checks that had ended after 46 minutes are listed below. The timing,
routing, power, drop, DRC, LVS, mutant, level and goal checks were still
running at the time of writing, so this record gives no verdict.

.. table:: Checks that ended

   ==========  =======  =====================================================
   Check       Verdict  Figures or cause
   ==========  =======  =====================================================
   lock        pass     2 of 2
   size        pass     cells inside lme_slice not counted
   structure   pass     8 unread inputs and 59 constant outputs, all listed
   equiv       pass     scan_en held at 0, scan_out left out
   bench       pass     16 of 16
   coverage    pass     3 of 3
   placement   pass     4 of 4
   rtl         pass     6 of 6
   gatesim     pass     24 of 24
   grid        pass     7 of 7
   design      fail     three ``ifndef SYNTHESIS`` blocks in the RTL
   crossings   fail     hresetn into u_cdc.fabric_state
   ==========  =======  =====================================================

The structure check passed once the unread AHB and AXI bits were listed with
their reason in the sign-off configuration and the scan ports of the top's
own chains kept nets of their own names (run 013). Before that it reported::

   fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input"
   fail undriven: 3 undriven nets and pins not listed under [[allow]] what = "undriven":
        load_slew14152.A, load_slew14153.A, load_slew14154.A

The crossings check finds the fabric reset reaching the configuration
crossing's state flops, whose first stage feeds far more than its second
stage::

   fail reset/rst_n: hresetn to u_cdc.fabric_state[0]: stage 1 of 2
        (u_cdc.fabric_state[0]) must feed one flip-flop of its own clock and
        nothing else, and feeds u_cdc.cmd_addr_q[0], u_cdc.cmd_addr_q[1],
        u_cdc.cmd_addr_q[2] and 1500 more

Both failures lie in the RTL, and both are in the pending list with their
figures.

3 Not checked
=============

No verdict was reached on setup, hold, clock, electrical, routing, drop,
power, DRC or LVS at sign-off. The final report and the own checks of run 013
found no setup or hold miss, no slew, capacitance or fanout miss and no router
violation on the same layout. The slice's own whole sign-off did not end
either, so the levels check cannot pass.
