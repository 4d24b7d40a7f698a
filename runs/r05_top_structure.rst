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

The placement at 6bffbb9 (before the fixes of the last paragraph but one
were tested) read, from ``placed_func.txt``::

   func slow setup WNS -2.787 TNS -90.133
   func fast hold WNS -0.760 TNS -2160.121   (before the clock tree)
   scan_out[5] (output)                                            -2.79
   .../g_bank[3].u_bank/g_strip[0].u_sram/u_sram/B_MEN             -2.32
   u_line_buffer.grant_reads[1]$_DFF_PN0_/D                        -1.43

- ``scan_out[5]``: the port buffer stood by bank 0 and drove 1.1 pF to the
  west edge (5.3 ns of wire). Every west-edge port buffer now stands at its
  pin (f11eb27, not yet placed in a recorded run).
- ``B_MEN``: the wrapper's test-mode gate drives the strip pin with a 4.0 ns
  slew, so the macro's setup table is read far beyond its last index
  (3.95 ns). Strips 1 and 2 face the channel above strip 0 while the bank's
  fence lies below it; a second fence box in that channel is the next
  floorplan change. Not yet run.
- ``grant_reads`` and ``idle``: the central event counters and idle flag
  read every bank's grants in the same cycle. Each bank now registers its
  events and busy flag (f11eb27), not yet placed in a recorded run.

.. image:: pictures/context_top_r05_placed.png

The clock tree of this placement (flow 805ab7d) gave every strip its offset
ahead of the bank registers' mean arrival at slow, from the clock-tree log::

   g_bank[0] strip 0: strip clock 4.923 ns, bank registers 6.102 ns, offset 1.179 ns
   g_bank[1] strip 0: strip clock 4.957 ns, bank registers 5.971 ns, offset 1.014 ns
   g_bank[1] strip 1: strip clock 4.617 ns, bank registers 5.971 ns, offset 1.354 ns

All twelve lie between 1.01 and 1.35 ns, above the 1.0 ns of the plan and
partly below the 1.15 ns that the fast bound asks for. The fast offsets were
not read. The tree's insertion of about 6.1 ns at slow is three times the
partitions' 2.1 ns, so the top's trunks are not balanced against them; the
run was stopped in the repair after the tree, and its timing was not read.

Placement at f11eb27 (the port buffers at their pins, the bank events and
busy flag registered), from ``placed_func.txt`` of the same report::

   func slow setup WNS -2.178 TNS -124.637
   func slow hold WNS 0.246 TNS 0.000
   func fast hold WNS -0.761 TNS -2159.122   (before the clock tree)
   .../g_bank[3].u_bank/g_strip[0].u_sram/u_sram/B_MEN      -2.18
   .../g_bank[3].u_bank/g_strip[2].u_sram/u_sram/B_ADDR[5]  -1.32

The scan outputs and the counters no longer appear. Every remaining path
ends at a strip's read enable or address:

- ``B_MEN``: the strip gate's ``test_mode`` input came with a 3.9 ns slew.
  The flow holds ``test_mode`` at 0, because it selects the group clocks,
  so repair left its net to every strip gate and clock gate unbuffered, and
  the slew carried to the gate's output took the macro's setup table to
  3.86 ns. ``test_mode`` is now free for repair_design alone (ec17516); in
  the next placement its port buffer drove three loads. That placement
  stopped in detailed placement for the reason below, so its timing was
  not read.
- ``B_ADDR`` of strips 1 and 2: the address select in the fence below
  strip 0 drives the pins in the channel above it (1.4 ns in one
  ``nand4_1``). A second box per fence over that channel made detailed
  placement fail (``DPL-0017 cannot place instance
  ...g_write_queue[0]...stored_data[58]``), since global placement took
  the fence as one box spanning the strips, so the box was taken out
  again. The next attempts are a fence that reaches the channel around the
  column's side, or strips 1 and 2 turned to face strip 0's side.

.. image:: pictures/context_top_r05_placed_f11eb27.png
