r12: the top's clock tree on the r11 placement
==============================================

The clock stage (``make cts-top``, flow b513643) ran on the r11 placement
and was stopped in its setup repair, which sat at -5.354 ns with 4,866
violating endpoints after 190 iterations. Two probes followed on the same
placement: the tree and the clock stage's own balancing, without repair
(the probe of r09), reporting the failing endpoints grouped by start and
end.

Stage log (stopped)
-------------------

From ``4_1_cts.tmp.log``::

   [INFO FLW-0931] u_partition0: 2 delay cells, clk pin 4.473 ns plus view insertion 2.010 ns against top registers 6.522 ns (slow)
   [INFO FLW-0930] ...g_bank\[3\].u_bank/g_strip\[1\].u_sram/u_sram: strip clock 5.704 ns, bank registers 6.711 ns, offset 1.007 ns (slow)
   [INFO RSZ-0094] Found 4866 endpoints with setup violations.
          0* | ... |   -6.123 |     -435.5 |    -2416.5 |   4866 | u_core_reset.u_sync.first_stage$_DFF_P_/D
        191* | ... |   -5.354 |     -417.5 |    -1913.4 |   4866 | u_core_reset.u_sync.first_stage$_DFF_P_/D

Every strip's offset is between 1.007 and 1.276 ns at slow, and the
partitions are balanced to the top registers' mean (6.52 ns).

Probe 1: distance between buffers 100 um (the flow's setting)
-------------------------------------------------------------

``worst slack max -6.12``. Failing endpoints by group (first lines)::

   3065 .../access_index[*]$_DFF_P_/Q -> .../g_response_queue[*].u_response_queue.g_entry[*].stored[*]$_DFF_P_
    746 scan_en -> .../g_write_queue[*].u_write_queue.g_slot[*].stored_data[*]$_DFF_P_
    320 scan_en -> .../g_response_queue[*].u_response_queue.g_entry[*].stored[*]$_DFF_P_
    206 .../slot_valid[*]$_DFF_PN0_/Q -> .../g_strip[*].u_sram/u_sram

The worst is the reset bound: the 3.0 ns ``set_max_delay`` from ``rst_n``
counted from an input delay of 6.651 ns, the registers' mean clock arrival
that the port budget adds once the tree exists::

   6.651 ^ input external delay
   7.533 ^ _2626_/B (sg13g2_nand2_2)
   3.000   max_delay
  -4.533   slack (VIOLATED)

The reset ports' input delays now count from the pin (daaf52b).

The largest group runs from a bank's access index to the response
buffers' stored data, 13 logic levels and two fanout chains, placed at
+0.07 ns with ideal clocks. After the tree its launch flop takes the edge
at 6.952 ns (late) and the capture flop, behind an entry's clock gate, at
5.457 ns (early), with 0.233 ns of reconvergence credit: the register tree
and the gated tree part right after the group multiplexer. The register
tree carries 14 delay buffers that the tree builder added to meet the
partitions' insertion, and about 20 levels of single-fanout buf_16 repeaters
at 100 um spacing.

Probe 2: distance between buffers 250 um, resets counted from the pin
--------------------------------------------------------------------

``worst slack max -1.44``, ``worst slack min -1.34``; top registers' mean
6.178 ns (was 6.522), partition clk pins 4.2 ns, strip offsets 0.95 to 1.26
ns. The same groups remain (3,047 access-index paths): launch at 6.595 ns,
capture at 4.870 ns (early), slack -1.440 ns.

A trial that added delay cells ahead of each of the 160 clock gates until
its registers' mean reached the free registers' mean moved little: the
gates' registers mostly sit within 0.5 ns of that mean (late arrival), and
the misses come from the early-derated capture branch.

Decision
--------

The top's clock tree needs a design of its own before routing: fewer
repeater levels (a wider buffer distance), the register and gated trees
parted lower down so that the launch and capture branches share more of
their path, and no delay buffers ahead of the register tree for the
partitions' insertion, which the clock stage already balances with cells at
each partition's pin. The top was not routed in this session.
