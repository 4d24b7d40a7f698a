r11: the top placed within 5% on the partition's new views
===========================================================

The top of r10 (RTL 5e1318c, the partition's r08 views) placed again with
flow 5c3aa32: the 1.0 ns slew bound of b114c3e and the wide legalization
reach of 7aef0da are gone, and after the worst-path repair the drivers on
each violating path go up one drive step of their own footprint, then are
legalized (flow/context_top/upsize.tcl, up to four rounds).

Trial
-----

On the r10 database, one round upsized four top-level cells (the first
fanout buffer and three or4_1 crossbar gates; cells under the bank's
hierarchy were not found by name in that trial) and took ``worst slack
max`` from -0.43 to 0.07. The flow's version finds cells through the timer,
so it takes those in the bank too.

Placement (make place-top, four threads)
----------------------------------------

From ``3_5_place_dp.log``, twelve cells on the three failing paths, in one
round::

   [INFO FLW-0950] Upsizing u_line_buffer.g_bank\[2\].u_bank/g_response_queue\[1\].u_response_queue.head$_DFFE_PN0P_ from sg13g2_sdfrbpq_1 to sg13g2_sdfrbpq_2.
   [INFO FLW-0950] Upsizing fanout26432 from sg13g2_buf_1 to sg13g2_buf_4.
   (four more fanout buffers buf_1 to buf_4 in bank 2)
   [INFO FLW-0950] Upsizing u_line_buffer.g_bank\[2\].u_bank/_08558_ from sg13g2_a21oi_1 to sg13g2_a21oi_2.
   [INFO FLW-0950] Upsizing _2245_ from sg13g2_or4_1 to sg13g2_or4_2.
   (two more a21oi_1 and or4_1 pairs)
   [INFO FLW-0951] Upsizing round 1: 12 cells.
   worst slack max 0.07
   [INFO FLW-0951] Upsizing round 2: 0 cells.

Legalization moved no cell further than a few microns. From ``make
report-top``::

   func slow setup WNS 0.066 TNS 0.000
   func slow hold WNS 0.228 TNS 0.000
   func fast setup WNS 1.577 TNS 0.000
   func fast hold WNS -0.709 TNS -2232.985   (ideal clocks, before the tree)
   shift slow setup WNS 0.371 TNS 0.000
   capture slow setup WNS 0.371 TNS 0.000

Design area 8,635,379 um2 at 53% utilization (macros included).

.. image:: pictures/context_top_r11_placed.png

Decision: the top is placed within 5% of the period on the partition's
current views; the clock tree stage runs on this placement next.
