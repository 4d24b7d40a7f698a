r03: first placement of the top
===============================

The top was placed on its designed floorplan (the partition row on the south
edge above the port-buffer band, four SRAM bank columns on the north edge,
the keep-out inside partition 1's monitor window) with the partition's
abstract written after its clock tree. The top's own logic came to
1,156,303 um2, 12,180 flops, against 0.45 mm2 planned: the line buffer's
per-partition read, write and response buffers hold 10,496 bits in four
banks. The die is 5033.28 x 3144.96 um, and the partition row still fits
because the top grew with it. The RTL was a copy taken at or before 583c0a2.

The tool's lines, from ``placed_func.txt``::

   func slow setup WNS -1.974 TNS -52.827
   func fast hold WNS -0.770 TNS -2251.029
   .../g_strip[0].u_sram/u_sram/B_DOUT[19]  .../g_strip[0].u_strip_bist.fail$_DFFE_PN0P_/D   -1.97
   u_partition0/lb_rd_column[4]  .../g_bank[3].u_bank/g_strip[0].u_sram/u_sram/B_MEN   -1.37
   u_partition3/eng_pred_rsp_left[22]  eng3_pred_rsp_left[22] (output)   -0.77

Diagnosis:

- The strip BIST compares the SRAM's read data in the cycle after the read,
  behind 5.61 ns of clock-to-output at slow. The compare needs its own
  register stage after the SRAM's output.
- The read request from partition 0 to bank 3 crosses about 3.8 mm and the
  round-robin before the SRAM's enable, whose setup is 3.82 ns at slow. The
  planned 1.0 ns strip clock offset makes this path shorter still, so the
  bank select must move out of it (the partition can send its read's bank
  one-hot from its request register).
- The engine outputs come through the partition's view after its tree and
  the top's port buffers. This path was not traced further.
- The hold misses are at SRAM input pins, before the tree that gives the
  strips their clock offset.

.. image:: pictures/context_top_placed.png

The picture shows a further cause: with no fences, the placer gathered the
bank logic of all four banks into one cluster in the middle of the die,
west of bank 3's column, rather than under each column. Bank 3's arbiters
are therefore far from both partition 0 and bank 3's strips. A region per
bank under its column is the floorplan change that goes with the RTL
changes.

The top is not yet within 5% of the period at placement. The RTL changes
above are the next work; no run has tested them.
