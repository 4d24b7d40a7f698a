r09: the top's clock tree balanced against the partitions
==========================================================

The tree of r05 clocked the top's registers about 6.1 ns after the pin at
slow, while each partition's registers, behind a group multiplexer and the
partition's own tree of about 2.1 ns, came well before them, and two strips
ended with offsets of 0.79 and 1.01 ns. This run gave the clock stage
(``flow/context_top/clock.tcl``) two more steps and probed them on the
placement of r07 (e229374, flow b4747b3), with the flow's tree and clock
hook but without the timing repair after it.

Partition balance
-----------------

Each partition's clock net gets delay cells by its clk pin, longest first
(``dlygate4sd3``, ``sd2``, ``sd1``, then ``buf_2``), until the pin's
arrival plus the view's mean insertion (min and max clock tree path of the
slow view, 2.143 ns) reaches the top registers' mean arrival; a cell that
would pass it by more than 0.1 ns is taken out again and the next shorter
one tried. A first version with one cell size overshot by 0.6 ns. From the
probe's log::

   [INFO FLW-0931] u_partition0: 3 delay cells, clk pin 4.273 ns plus view insertion 2.143 ns against top registers 6.420 ns (slow)
   [INFO FLW-0931] u_partition1: 1 delay cells, clk pin 4.230 ns plus view insertion 2.143 ns against top registers 6.420 ns (slow)
   [INFO FLW-0931] u_partition2: 2 delay cells, clk pin 4.324 ns plus view insertion 2.143 ns against top registers 6.420 ns (slow)

In shift mode the same cells sit after each group's multiplexer, so the
stagger between groups stays the delay line's.

Strip offsets
-------------

A strip whose offset from its bank's mean register arrival falls more than
0.1 ns short of the 1.15 ns target now moves its buffer one tree level up
until it reaches it. All twelve strips then lay between 1.08 and 1.45 ns at
slow, for example::

   [INFO FLW-0930] u_line_buffer.g_bank\[1\].u_bank/g_strip\[0\].u_sram/u_sram: strip clock 5.223 ns, bank registers 6.382 ns, offset 1.160 ns (slow)
   [INFO FLW-0930] u_line_buffer.g_bank\[3\].u_bank/g_strip\[0\].u_sram/u_sram: strip clock 5.566 ns, bank registers 6.650 ns, offset 1.084 ns (slow)

The fast corner's offsets were not read.

Slack after the tree, before repair
-----------------------------------

::

   worst slack max -6.03
   worst slack min -0.79
   path delay group: .../u_apb_registers.u_counter_copy.copy[10]$_DFFE_PN0P_/SCE   -5.51
   clk group:        .../g_bank[0].u_bank/g_response_queue[1]...stored[50]$_DFF_P_/D   -1.23
   clk group:        u_partition0/lb_rsp_column[1]                                  -1.23
   asynchronous:     u_activity_counters.forwards[24]$_DFFE_PN0P_/RESET_B           -0.22
   hold, fast:       .../g_bank[1].u_bank/g_response_queue[3]...head$_DFFE_PN0P_/SCD -0.79

The worst group is an artefact of the flow's constraints: the flow leaves
``scan_en`` free so that repair sees the shift paths, and its paths into
the scan enables of the APB and TAP registers cross into ``pclk`` and
``tck``, where the clk-referenced input carries the tree's latency into
bounds that ignore latency. Sign-off holds ``scan_en`` constant in every
mode. The flow no longer times those paths (9daaccb). A run of the full
clock stage on this placement, before that change, sat in its repair at
-5.251 ns with ``u_core_reset.u_sync.first_stage`` as the worst endpoint
(its pin was not read) and was stopped.

The clock stage with its repair has not completed on this placement: the
partition's floorplan changed (r08), so the top is placed again from the
new views first.
