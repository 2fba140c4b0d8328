=================================
010 Slice, clock tree and macros
=================================

1 Run
=====

The placed slice of run 009 was given its clock tree from the clk pin, with
clock wires estimated at M5 resistance and a tree of LVT buffers. The
constraints were sourced again after the tree, so the port budgets count from
the mean arrival, and setup and hold were then repaired at the slow and fast
corners together with a hold margin of 10 ps. Each group of macro clock pins
(a slot pair, the tag pair, the contexts and the chain-head macro) is driven
by a BUFx6f at its channel mouth. Two ways of hanging these seven buffers on
the tree were tried.

.. image:: img/010_slice_clock.png
   :width: 400

2 Results
=========

In the first try the macro clock pins were held off the net while the tree
was built, and each mouth buffer was then joined to the input net of the
nearest leaf buffer. Three mouths at the west end found their nearest leaf
30 to 57 um away on one net, whose load they raised, and the macros' arrival
spread from 161 to 318 ps at the slow corner, above the 300 ps allowed inside
the slice.

::

   Clock clk   (slow corner, first try)
     161.0         network latency u_cache.g_bank[1].g_slot[2].u_slot.u_macro/clk
             317.8 network latency u_cache.g_bank[0].g_slot[0].u_slot.u_macro/clk

In the second try the mouth buffers stand on the clk net before the tree is
built, so the tree balances them like register clock pins and counts the
buffer's delay. The macro clock pins then arrive within the flops' range.

.. table:: Before and after, at the clock tree step

   ===================================  ===============  ===============
   Figure                               First try        Second try
   ===================================  ===============  ===============
   Tree latency, own report (ps)        231 to 260       243 to 263
   Tree skew, own report (ps)           29.3             20.5
   Latency at slow, derated (ps)        161 to 318       213 to 277
   Latency at fast, derated (ps)        92 to 178        124 to 168
   Setup slack after repair (ps)        11.4             8.6
   Setup slack at global route (ps)     18.6             18.9
   ===================================  ===============  ===============

The second try is kept. On the routed slice of run 012 the macro clock pins
arrive at 222 to 226 ps and the flops at 208 to 277 ps at the slow corner.

3 Not checked
=============

The latencies are those of the layout tool with its own extraction. The
slice's tree is not yet timed against the top's, so the 650 ps budget of the
whole block is not checked.
