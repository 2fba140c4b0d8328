=======================================
009 Slice, 12 um pin channels
=======================================

1 Run
=====

The RTL now shares one write-data bus between the two banks of a slot, so a
pin channel carries 128 write, 256 read and about 20 control wires, and the
channels were narrowed from 16 to 12 um, the most that a plain channel may
take. The row of slot pairs then spans 181.76 um. It was placed flush with the
core's west edge, and the 21 um left over became a logic strip in the
north-east corner. The width was set so that the top's die comes near 4:3, and
the height was derived from run 008's placed area at 62% (specification,
section 6.1), which gave a core of 203.04 x 197.37 um. The tag pair moved with
the row's centre.

.. image:: img/009_slice_place.png
   :width: 400

2 Results
=========

The slice placed at 62.2% and met timing with 55.4 ps to spare. The worst
path stays inside the miss unit, from a fill entry's state to the write-back
dependency flags.

::

   Startpoint: u_miss.fill_state[7][0]$_SDFFE_PP0P_
   Endpoint: u_miss.wb_deps[2][3]$_DFF_P_
                              55.4   slack (MET)

The figures of both outlines are listed below. The RTL changed between the
two runs (60,316 and 60,163 synthesized cells), so the slack is not a measure
of the outline alone.

.. table:: Before and after

   ==========================  ===================  ===================
   Figure                      Run 008              Run 009
   ==========================  ===================  ===================
   Pin channel (um)            16.0                 12.0
   Core (um)                   199.80 x 205.47      203.04 x 197.37
   Utilization                 60.5%                62.2%
   WNS (ps)                    35.4                 55.4
   TNS (ps)                    0.0                  0.0
   Placed cells, without taps  69,300               69,988
   SLVT share of cells         7.7%                 9.0%
   Global placement overflow   0.100                0.099
   Top die aspect ratio        1.27                 1.34
   ==========================  ===================  ===================

The floorplan check passes, with every pin channel at 12.00 um, the tag pair
6 um apart about the row's centre and four chains of 4,799 or 4,800 scan
flops. It refuses both bad cases: a data macro turned R0, and slot 0's
channel widened to 14 um.

3 Not checked
=============

No clock tree was built and nothing was routed in this run. Some repair
buffers stand in the channels, which the soft blockages keep out of global
placement only.
