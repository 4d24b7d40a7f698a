r10: the top placed again on the partition's new views
=======================================================

The partition's floorplan of r08 moved its engine pins, so the top was
synthesized, floorplanned and placed again from the views written after
the new partition's clock tree (one corner a session), with the flow of
r07 (b4747b3) and the clock stage of r09.

First placement (flow 9daaccb)
------------------------------

From ``placed_func.txt`` of ``make report-top``::

   func slow setup WNS -0.432 TNS -1.009
   func slow hold WNS 0.228 TNS 0.000
   func fast hold WNS -0.709 TNS -2232.985   (before the clock tree)
   shift slow setup WNS 0.371
   capture slow setup WNS 0.371

   u_partition1/lb_rsp_data[54] (context_partition)    6.83    7.27   -0.43 (VIOLATED)
   u_partition1/lb_rsp_data[57] (context_partition)    6.84    7.26   -0.42 (VIOLATED)
   u_partition1/lb_rsp_data[40] (context_partition)    6.81    6.97   -0.16 (VIOLATED)

Three endpoints fail, all response wires from bank 2 into partition 1. The
path to ``lb_rsp_data[54]``::

   .../g_response_queue[1].u_response_queue.head$_DFFE_PN0P_/Q    0.786
   five buf_1 fanout stages                                       3.241
   .../g_bank[2].u_bank/_08558_/Y (sg13g2_a21oi_1)  slew 2.170    5.065
   _2245_/X (sg13g2_or4_1)                          slew 1.665    6.831
   u_partition1/lb_rsp_data[54]                      slew 1.844    7.266

Repair left both single-drive gates and their long wires alone: the
worst-endpoint pass changed nothing (``final | 0 | 0 | 0 | ... | -0.432``).

Slew bound (b114c3e)
--------------------

repair_design now works to a 1.0 ns slew bound, so that such wires are
buffered before timing repair. The shared repair then reached -0.354 ns
(``final | 25 | 160 | 242 | ... | -0.354``), but its legalization stopped::

   [ERROR DPL-0017] cannot place instance u_line_buffer.g_bank\[3\].u_bank/_10699_.

The top's repair now legalizes with a reach of 1000 um across and 400 um up
or down (7aef0da); that placement is the next run.
