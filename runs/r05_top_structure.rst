r05: top timing structure
=========================

The trial of r03 left the top 1.97 ns short at placement. We changed the RTL
at the causes that r03 named, fenced each bank's logic under its column, and
placed the top again. The first placements of the new RTL then showed three
further causes, each read from the paths of ``3_4_place_resized.odb`` (after
repair_design, before timing repair) with the strips' clock offset in as
ideal latency.

The tool's lines, func at slow::

   u_line_buffer/g_bank[3].u_bank/g_response_queue[0].u_response_queue.count[0]$_DFF_PN0_/Q
     -> u_partition0/lb_rsp_data[13]                                        -5.497
   u_mbist.busy$_DFFE_PN0P_/Q -> .../g_strip[*].u_sram/u_sram/B_ADDR[*]      -3.921
   u_core_reset.delayed_n$_DFF_P_/Q -> .../g_write_queue[2]...head[1]/RESET_B   -1.07

Diagnosis and fixes:

- The response path fanned one engine's round-robin grant out over 104 bits
  of a four-way select, between the banks and the 4 mm wire to the far
  partition (5.5 ns of the path). Each bank now captures its reads straight
  into register-headed response buffers and keeps its own copy of every
  engine's response arbiter, registered a cycle ahead from the four banks'
  buffer states. A bank drives its head only while it is chosen, and the
  line buffer merges the banks with an OR. Behaviour is unchanged (bench 15
  of 15, same figures).
- The MBIST hold flop (merged by synthesis with ``busy``) reached the far
  banks' arbiters and strip enables in the same cycle. Every BIST control is
  now registered at its bank, and the march has one more cycle at its start
  and two at its end.
- The core reset reaches about 12,000 flops across the die. This was left
  to repair; it is to be read again on the placed database.

The flow changes that went with these runs:

- Timing-driven global placement stopped with ``RSZ-2008 buffering pin
  input14304/X: wire step options empty`` once the fences were in, so the
  top places without it.
- Detailed placement then failed (``DPL-0036``) on 194 buffers that
  repair_design had put inside the exclusive fences. Cells inside a fence
  now join its group before each legalization, and the fences are sized at
  45% of the bank's synthesized area.
- The floorplan's ``remove_buffers`` had deleted all 60 stagger delay cells
  (``RSZ-0026 Removed 4270 buffers``), found by the stagger check and the
  scan shift simulation under development. They are now ``dont_touch``.
- A first attempt that modelled the partitions' clock insertion as negative
  ideal latency at their clock pins was wrong: OpenSTA already takes the
  view's clock tree path off an ideal clock (``macro clock tree delay``), so
  the latency was counted twice. Only the strips' offset is modelled.

A testbench probe found that the round-robin arbiter ordered requesters
k+3, k, k+1, k+2 after k, because the size cast of an int expression stayed
signed. With the order corrected the workload gives 3.029 reads per cycle
(3.076 before).

Results of the placement of this RTL are in the runs table.
