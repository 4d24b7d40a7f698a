Implementation plan
===================

The block is built in two levels. ``context_partition`` serves one engine.
It is hardened once and placed four times in ``context_top`` as
``u_partition0`` to ``u_partition3``, partition k serving engine k. The top
holds the line buffer and its crossbars, the APB registers, the TAP, the
memory BIST and the clock control. Ports and behaviour are those of the
interface specification. This plan adds the floorplan, the clocking, the
budgets and the sizes and margins derived from them.

Figures are marked by their basis. *Planning* figures stand until the first
synthesis replaces them. *Liberty* figures are read from the kit's timing
tables at the corner named. *Chain STA* figures come from OpenSTA on a small
netlist of the delay line alone, before any layout.

.. list-table:: Levels
   :header-rows: 1

   * - level
     - module
     - instances
     - cells (planning)
     - cell area (planning)
   * - partition
     - ``context_partition``
     - ``u_partition0`` to ``u_partition3``
     - 16,000
     - 0.50 mm2
   * - top
     - ``context_top``
     - one
     - 15,000 of its own
     - 0.45 mm2

About a third of a partition's cells are scan flops (``sg13g2_sdfrbpq_1``,
63.5 um2), which is most of its 0.50 mm2. ``CONTEXT_DEPTH`` is 16, set as the
module's default and never overridden at an instance.

Units
-----

.. list-table:: Partition units
   :header-rows: 1

   * - unit
     - contents
   * - CTU command
     - registers for ``x0``, size, standard, picture width and the three usable bits; starts the fill and clears the write marks
   * - packer
     - packs a write-back's ``info`` into the 96-bit record of its standard
   * - left register file
     - 16 x 96 bits by block row, one write port, three read ports
   * - above register file
     - 17 x 96 bits by block column, with a fill-pending and a write mark per entry; write ports for write-back and fill, six read ports
   * - above-row fill
     - reads columns ``x0`` to ``x0 + S`` inside the picture, one a cycle in column order, and bypasses each response into the queries waiting for it
   * - query pipelines
     - one per stage (parse, prediction, loop filter), in order, three cycles when no query waits
   * - unpacker and availability
     - unpacks left, above and above-right per standard; availability from the picture edge, the usable bits and z-scan order
   * - line-buffer client
     - four read and four write credit counters per bank, the two-entry write queue for bottom-row writes, the ``lb_rd`` and ``lb_wr`` output registers and the ``lb_rsp`` input register

.. list-table:: Top units
   :header-rows: 1

   * - unit
     - contents
   * - ``line_buffer``
     - four banks, each with three SRAM strips, and per partition a four-entry read buffer, a four-entry write buffer and a two-entry response buffer; read and write round-robin arbiters, forwarding compare and select, credit return
   * - ``line_buffer_sram``
     - twelve wrappers, one per SRAM, each with its strip's pattern generator and comparator beside it
   * - ``mbist_controller``
     - March C- sequencer broadcasting step, address and polarity to the twelve strips
   * - APB registers and ``activity_counters``
     - register map of the specification on ``pclk``, five counters on ``clk`` copied across by a handshake
   * - TAP
     - IEEE 1149.1 controller on ``tck``
   * - ``reset_synchronizer``
     - two instances, core reset on ``clk`` and APB reset on the APB clock
   * - ``clock_control``
     - shift delay line of ``clock_delay`` cells, one ``clock_mux`` per shift group and one for the APB clock
   * - ``scan_lockup_latch``
     - 64 latches, four per chain
   * - engine port buffers
     - 4,300, one per engine port, in the south band

Memories
--------

All twelve SRAMs are ``RM_IHPSG13_2P_256x32_c2_bm_bist`` behind
``line_buffer_sram``. Bank b is strips 3b to 3b + 2, holding record bits 31:0,
63:32 and 95:64 of the bank's 256 records. Port A writes and port B reads.

.. list-table:: SRAM figures (Liberty, clock slew up to 0.19 ns)
   :header-rows: 1

   * - figure
     - slow, 1.08 V, 125 C
     - fast, 1.32 V, -55 C
   * - size
     - 702.83 x 136.97 um
     - same
   * - clock to ``B_DOUT``
     - 5.32 ns
     - 1.94 ns
   * - ``A_DIN`` hold
     - 1.07 ns
     - 0.41 ns
   * - ``A_ADDR``, ``B_ADDR`` hold
     - 1.00 ns
     - 0.47 ns
   * - ``B_MEN`` setup (0.19 ns slews)
     - 0.45 ns
     - 0.20 ns

The fast SRAM model is characterized at -55 C. We time it with the -40 C
standard-cell corner, and the SRAM's pessimism at the colder point is left
in place.

Data flow and latency
---------------------

The read latency case is the CTU command with its (0, 0) query, laid out
cycle by cycle in the Read pipeline section of the interface specification.
It takes 7 cycles without contention, which is the limit. Cycles 2 and 4
cross the top, and they set the line-buffer port budgets below.

Other paths through the block:

- A query that does not wait answers three cycles after it is accepted.
- A write-back is packed and written into the register files in the cycle
  after it is accepted, so a query accepted one cycle after it sees it.
- A bottom-row write waits in the write queue until its column's fill
  response has returned and a write credit for its bank is held. It is on
  ``lb_wr`` in cycle n, granted at its bank in cycle n + 1 when no other
  partition's write waits there, and applied through port A at the end of
  that cycle. From its arrival at the bank until it is applied, forwarding
  answers reads of its column.

Throughput
~~~~~~~~~~

The block must carry 3.5 line-buffer reads per cycle (481 M/s). A 64-pixel
CTU's fill costs 17 reads, columns ``x0`` to ``x0 + 16`` with ``x0`` a
multiple of 16. With bank = c mod 4, columns ``x0`` to ``x0 + 15`` give four
reads to every bank and column ``x0 + 16`` a fifth to bank 0, for every CTU
of every engine. Four engines then need 4 x 5 = 20 cycles of bank 0 for
4 x 17 = 68 reads, so the block cannot pass 68/20 = 3.4 reads per cycle
however well it arbitrates.

We map column c to bank (c + c div 16) mod 4. The first 16 columns of a CTU
still give four reads to every bank, and the extra read of CTU j lands in
bank (j + 1) mod 4, so it moves from bank to bank along the row. Over four
CTUs every bank takes 17 of the 68 reads, and the bank bound rises to 4
reads per cycle. What remains is short-term contention between engines,
which the four-entry read buffers and the two-entry response buffers absorb.
The ``workload`` run measures the rate and gives the activity for power.
Four engines in wavefront order run 64-pixel CTUs across a 4,096-pixel-wide
picture with random records. Each CTU writes back its bottom row in z-scan
order, with a write-back offered in every cycle, and each stage is offered
a query in every cycle. A query names a random block above the bottom row
whose above and above-right entries the CTU has already written back, so
it never waits for the fill and never holds back the next command. Each
command then comes as soon as ``eng_ctu_ready`` and the ordering rule
allow, and the fill reads, not the engine ports, set the pace.

Clocks and modes
----------------

.. list-table:: Clocks
   :header-rows: 1

   * - clock
     - period
     - notes
   * - ``clk``
     - 7.27 ns in ``func``, 40 ns in ``shift`` and ``capture``
     - core, SRAMs, MBIST and scan; five group clocks through ``clock_control``
   * - ``pclk``
     - 20 ns
     - APB, asynchronous to ``clk``; replaced by ``clk`` in test mode through ``clock_mux``
   * - ``tck``
     - 50 ns
     - TAP, asynchronous; ``tap_tdo`` launched on the falling edge; not scanned

Setup uncertainty is 0.22 ns and hold uncertainty 0.05 ns for every clock in
every mode. Every mode is timed at slow (1.08 V, 125 C) and fast (1.32 V,
-40 C) with 5% OCV.

.. list-table:: Modes
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
     - timed
   * - ``func``
     - 0
     - 0
     - every group on undelayed ``clk``
     - everything at 7.27 ns, MBIST included
   * - ``shift``
     - 1
     - 1
     - group k on tap k of the delay line
     - chains at 40 ns, with the crossings between groups
   * - ``capture``
     - 1
     - 0
     - every group on undelayed ``clk``, clock gates open
     - functional paths at 40 ns, resets from the pins

Resets
------

``rst_n`` passes a two-flop synchronizer on ``clk`` whose output is
``rst_early_n``. One more register gives ``core_rst_n``, the single net that
reaches every register of the top and, through ``rst_n``, of each
partition. It is timed by recovery and removal at both levels within one
cycle, so every register of both levels enters and leaves reset on the same
edge. ``rst_early_n`` lets ``mbist_controller`` drop its BIST operations one
cycle before the core reset drops ``BIST_EN``. ``presetn`` is synchronized
the same way on the APB clock, and ``apb_pready`` comes from a register that
this reset clears. ``trst_n`` resets the TAP asynchronously. In test mode the
core and APB resets come from the pins. Minimum lengths are those of the
specification.

Staggered shift
---------------

The five shift groups are the top (group 0) and partitions 0 to 3 (groups 1
to 4). In ``shift`` group k takes tap k of one delay line in
``clock_control``, so its edge comes k x D after the top's. Each tap is a
chain of ``sg13g2_dlygate4sd3_1`` cells. D must be at least 3.5 ns at fast,
which is the 3.0 ns of required stagger plus 0.5 ns for the spread inside a
group.

We timed a four-tap line with OpenSTA at both corners, each tap loaded with
the next delay cell, one ``sg13g2_mux2_1`` input and 5 fF. The three delay
cells of the kit scale alike from fast to slow (about 2.3 times), so the
choice of cell does not change D at slow for a given D at fast.

.. list-table:: Delay cells for D >= 3.5 ns at fast (chain STA, rising edge)
   :header-rows: 1

   * - cell
     - per cell, slow
     - per cell, fast
     - cells per tap
     - D, fast (smallest step)
     - D, slow (largest step)
     - cells in the line
   * - ``sg13g2_dlygate4sd1_1``
     - 0.19 ns
     - 0.080 ns
     - 45
     - 3.54 ns
     - 8.56 ns
     - 180
   * - ``sg13g2_dlygate4sd2_1``
     - 0.27 ns
     - 0.117 ns
     - 31
     - 3.61 ns
     - 8.35 ns
     - 124
   * - ``sg13g2_dlygate4sd3_1``
     - 0.56 ns
     - 0.244 ns
     - 15
     - 3.65 ns
     - 8.42 ns
     - 60

We use 15 ``sg13g2_dlygate4sd3_1`` per tap. It needs the fewest cells, and
it widens the clock pulse least (the high pulse at tap 4 grows from 20 to
21.9 ns at slow, against 24.4 ns with the sd2 cell). Fourteen cells would
give 3.44 ns at fast, below the bound.

.. list-table:: Shift timing with 15 cells per tap (chain STA)
   :header-rows: 1

   * - figure
     - arithmetic
     - slow
     - fast
   * - D, steps of the four taps
     - one tap
     - 8.40 to 8.42 ns
     - 3.65 to 3.68 ns
   * - partition 3 edge in the 40 ns period
     - 4D
     - 33.6 ns
     - 14.6 ns
   * - spread allowed inside and between group trees
     - smallest D - 3.0
     - 5.4 ns
     - 0.65 ns
   * - hold margin at each lockup latch
     - 20 - largest D
     - 11.6 ns
     - 16.3 ns
   * - partition 3 to top tail setup budget
     - 40 - 4D - 0.05 x 4D
     - 4.7 ns
     - 24.6 ns
   * - pulse still in the line after a rising edge
     - 4D + 20
     - 53.6 ns
     - 34.6 ns
   * - last tap falls (falling edges are slower)
     - 20 + 4 D(fall)
     - 55.6 ns
     - 34.9 ns

The spread row is the budget for the group clock trees at fast. The latest
flop of one group and the earliest flop of the next must stay 3.0 ns apart,
so skew inside a group plus the difference of the group trees' insertion
delays must stay under 0.65 ns. The five trees are balanced to each other
from the mux outputs.

The tail budget of 4.7 ns at slow pays for the clock to output of
partition 3's last flop, the wire to the tail, 0.22 ns of uncertainty and
the tail flop's setup. Each tail segment therefore starts with top flops in
the crossbar band above partition 3.

``scan_en`` selects the taps, so it may change only when no pulse is in the
line. The tester holds ``clk`` low for two shift periods around each change,
so the next rising edge at the pin comes 80 ns after the last one. A change
that reaches the muxes between 56 ns (slow) and 80 ns after the last rising
edge neither adds nor drops an edge in any group. At fast the window opens
at 35 ns.

Scan chains
-----------

There are 16 chains. Chain i runs from ``scan_in[i]`` through a top head
segment, partitions 0 to 3 and a top tail segment to ``scan_out[i]``. Every
early-to-late crossing (top to partition 0, partition k to k + 1) passes a
``scan_lockup_latch`` at the top, transparent while the launching group's
clock is low, which gives the 20 - D hold margin above. The crossing from
partition 3 into the tail runs late to early and needs no latch. The
partitions hold no latches, so the four copies stay identical. The flow
stitches the chains after global placement onto the scan ports that the RTL
declares.

With the planning figures each chain holds about 330 flops of each
partition.

In ``shift`` the functional paths between the top and a partition also cross
groups. Top-to-partition paths would fail hold by up to 4D, and
partition-to-top paths lose the 1.7 ns derate of the line at slow. Their
endpoints are scan flops whose functional input is not selected while
``scan_en`` is high, or SRAM inputs whose ``MEN``, ``BIST_MEN`` and ``BIST_EN``
stay low in test mode. Those paths are false in ``shift`` only, with one
exception per port group and its reason. The chain crossings stay timed.

Floorplan
---------

Partition
~~~~~~~~~

The partition is square at 58% utilization:
side = sqrt(0.50 / 0.58) mm = 929 um, which we round to 930 x 930 um
(planning). The monitor window (below) takes 3% of it, so placement density
outside the window is 59.6%.

Engine ports stand on the south edge and the line-buffer, clock, reset and
scan ports on the north edge.

.. list-table:: Partition pins
   :header-rows: 1

   * - edge
     - ports
     - pins
   * - south
     - ``eng_ctu_*``, ``eng_wb_*``, ``eng_parse_*``, ``eng_pred_*``, ``eng_filt_*``
     - 1,055, about 1.1 per um on Metal2 and Metal4
   * - north
     - ``lb_*``, ``clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 269

The partition routes signals on Metal1 to Metal4 and carries power on Metal5.

Top
~~~

The top's core holds its own cells, the twelve SRAMs and the four partition
outlines at 53%:

- SRAMs: 12 x 702.83 x 136.97 um = 1.155 mm2
- partitions: 4 x 0.930 x 0.930 mm = 3.460 mm2
- top cells: 0.45 mm2 (planning)
- sum 5.065 mm2, core 5.065 / 0.53 = 9.556 mm2
- at 1.6:1, width sqrt(1.6 x 9.556) = 3,910 um and height 2,444 um

We round up to 3,920 x 2,450 um (planning), which gives 52.7%. The planning
figures take the die as the core. The placement from south to north:

- A 40 um band along the south edge (eleven rows) holds the 4,300 engine port
  buffers, each under its pin, and the clock stage's hold cells on the
  engine inputs. ``sg13g2_buf_2`` fills about 28% of the band under the
  partitions.
- The four partitions stand in one row on the band, in engine order from
  west to east, with 20 um channels. The row is 4 x 930 + 3 x 20 = 3,780 um,
  centred with 70 um at each end, so partition k's west edge is at
  70 + 950k um and its south edge at 40 um.
- The crossbar band, from 955 um to the SRAMs, holds each bank's logic under
  its column and the request and response registers above each partition.
  APB, TAP, clock control and the scan heads sit near the west edge.
- The SRAMs stand along the north edge in four columns, bank b centred over
  partition b. Strip 0 faces down to the crossbar band, strip 1 is mirrored
  back to back on it, and strip 2 faces down onto strip 1 across an 80 um pin
  channel, 491 um in all. The 247 um gaps between columns carry the channel's
  wires down.

The longest request wire, partition 0 to bank 3, runs 2,850 um east and
about 1,000 um north, 3.9 mm in all. The top routes signals up to Metal5
outside the partitions and carries power on Metal5, TopMetal1 and TopMetal2.

Engine ports sit on the south edge under their partitions, and every other
top port (``clk``, resets, ``apb_*``, ``tck``, ``tap_*``, ``test_mode``,
``scan_en``, ``scan_in``, ``scan_out``, 121 pins) on the west edge.

Monitor window
~~~~~~~~~~~~~~

The SoC's keep-out is 150 x 150 um, centred at 40% of the die width from the
west and 30% of its height from the south, and takes no cells and no Metal1
to Metal4. It falls inside partition 1 because the row spans the width and
the partitions are taller than 30% of the die. The partition therefore
carries a 160 x 160 um monitor window, a hard placement blockage with no
rows and no Metal1 to Metal4, at the local position that puts instance 1's
window over the keep-out. The other three copies carry it unused (0.8% of the
die).

With W and H the top's width and height, P the partition side, 20 um
channels and the 40 um band, partition 1's west edge is at
x1 = (W - 4P - 60) / 2 + P + 20 and its south edge at 40 um. The window's
centre in partition coordinates is

    (0.40 W - x1, 0.30 H - 40)

and it must lie at least 80 um inside each partition edge. With the planning
figures x1 = 1,020 um and the centre is at (548, 695) um, so the window spans
(468, 615) to (628, 775) um. The window follows the final outlines and is
frozen with them.

Power grid
~~~~~~~~~~

Supply enters from the SoC's TopMetal2 at six taps per rail, three on the
north edge and three on the south, at a sixth, a half and five sixths of the
width. TopMetal1 straps cross the partitions and drop onto their Metal5
straps, and Metal5 straps cross the SRAMs' Metal4 supply pins. The
partition's own IR analysis feeds its Metal5 straps only where TopMetal1
crosses them.

The top's floorplan lays TopMetal1 straps of 2.2 um and TopMetal2 straps of
5 um, each net at a pitch of 75.6 um. With them, six taps and one column of
cuts a tap, the r18 top dropped 2.16% on VDD and 2.73% on VSS. The final
stage (``flow/context_top/final/taps.tcl``) widens both to 16 um where the
other net allows, fills their crossings and the tap pads with TopVia2 cuts,
and adds the floorplan's via stacks on rails that have none under a strap.
The r19 top then dropped 0.670% on VDD and 0.65% on VSS in sign-off (runs
r19), the r20 top 0.479% and 0.566% (runs r20), and the r21 top, with its
added cells, 0.73% and 0.62% (runs r21).

Planned against counted
~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis replaces the planning figures, and the outlines and the
window are recomputed from it with the arithmetic above.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - counted
   * - partition cells
     - 16,000
     - 48,994 synthesized (506022e)
   * - partition cell area
     - 0.50 mm2
     - 0.765 mm2 synthesized, 0.881 mm2 with scan flops (506022e)
   * - top cells of its own
     - 15,000
     - 50,764 synthesized, 12,180 of them flops (583c0a2 or earlier)
   * - top cell area of its own
     - 0.45 mm2
     - 1.156 mm2 with scan flops (583c0a2 or earlier)
   * - partition outline
     - 930 x 930 um
     - 1253.28 x 1253.28 um (506022e)
   * - top outline
     - 3,920 x 2,450 um
     - 5033.28 x 3144.96 um (583c0a2 or earlier)
   * - monitor window, partition coordinates
     - (468, 630) to (628, 790) um
     - (671.04, 782.46) to (831.36, 948.78) um (506022e)

Both levels are far over the planning figures. The partition's query stages
keep the records of each accepted query in three slots (1,228 flops a stage),
which the snapshot rule of the interface specification needs, and the top's
line buffer holds 10,496 bits of per-partition buffers in its four banks. The
partition's cell area is over the row-fitting limit of about 0.60 mm2, but the
top's own logic grew as well, so the top outline at 53% widened with it and
the row of partitions still fits with 20 um channels. The depth stays at 16.
The top's cell count is that of the flow's synthesis with ABC buffers; the
sign-off size check counts without buffers and ties, and has not been run.

RTL freeze
~~~~~~~~~~

The RTL is frozen at be9757e. Its last changes widened ``info`` to 99 bits,
moved the MBIST start's decision behind the bank hold and kept the event
receivers' acknowledges through a core reset. The open timing misses at
both levels are closed in layout, by the clock tree and the routed ECO, and
not in the RTL. The frozen outlines follow from the synthesized cell area at
each level's utilization (the partition at 58%, the top at 53%), on the
3.36 um grid:

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - die area (um2)
   * - partition
     - 1256.64 x 1256.64
     - 1236.48 x 1232.28, from (10.08, 11.34)
     - 1,579,144
   * - top
     - 5134.08 x 3208.80
     - 5113.92 x 3186.54, from (10.08, 11.34)
     - 16,474,236

The monitor window stands at (672.96, 827.82) to (833.76, 990.36) um in
the partition's coordinates.

Budgets
-------

SRAM clock offset
~~~~~~~~~~~~~~~~~

The SRAM input hold is longer than a flop's clock to output, so every strip
is clocked ahead of its bank registers rather than padding some 1,400 input
pins with delay cells. The bank register launches at T and the strip captures
at T - offset, so hold needs offset >= hold + 0.05 - clock to output.

.. list-table:: Offset arithmetic (Liberty)
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - worst input hold (``A_DIN`` at slow, ``A_ADDR`` at fast)
     - 1.07 ns
     - 0.47 ns
   * - hold uncertainty
     - 0.05 ns
     - 0.05 ns
   * - clock to output, ``sg13g2_sdfrbpq_1``
     - 0.34 ns
     - 0.16 ns
   * - offset needed before wire and derate
     - 0.78 ns
     - 0.36 ns
   * - planned offset, at least
     - 1.0 ns
     - 0.5 ns
   * - left for the 5% derate of the split branches
     - 0.22 ns
     - 0.14 ns

The hold figures are read at a clock slew of 0.19 ns and a data slew of
0.03 ns at the SRAM, near the worst of the tables. The margin left absorbs the derate of about 4.4 ns of clock path
at slow and 2.8 ns at fast, both branches together, below the point where a
strip's branch and its registers' branch split, so the branches split close
to each bank. A branch built from cells scales about 2.3 times
from fast to slow, so 0.5 ns at fast comes with about 1.15 ns at slow. The
fast bound sets the offset, and the request budget below is given at both
values.

The request path (cycle 2) runs from the partition's ``lb_rd`` register to
the strip's ``B_ADDR`` and ``B_MEN`` in one cycle, with the strip's edge
1.0 ns early:

    7.27 - 1.0 (offset) - 0.22 (uncertainty) - 0.45 (``B_MEN`` setup) = 5.60 ns

With a 1.15 ns offset it is 5.45 ns. The read capture beside the strip gets
the offset back: 7.27 + 1.0 - 5.32 - 0.22 = 2.73 ns for the wire and the
capture flop's setup at slow.

The partition sends each request's bank one-hot from its request register
(``lb_rd_bank``, ``lb_wr_bank``), so no decode stands between the long wire
and the bank's arbiter. The strip BIST compares the read data one cycle after
it is registered beside the strip, because the SRAM's clock to output leaves
no room for the compare in the capture cycle. The march then needs one more
cycle before ``BIST_EN`` falls.

How the flow builds the offset and the balance:

- Until the tree exists, the strips' clock pins carry the offset as negative
  ideal latency, so placement and repair see the paths that the finished
  tree will give. The partitions need no such latency, because the timer
  already takes the clock tree path of the partition's views (1.88 to
  2.25 ns at slow) off an ideal clock at the partition's pin. Those views,
  written by the flow's abstract step, count the partition's own driving
  cell on clk (an sg13g2_buf_4 in its constraints) into that path and
  into every arc; the routed views that sign-off and the top's final round
  read are written without it (``scripts/write_views.tcl``), and their
  clock tree paths are 0.28 to 0.36 ns shorter at slow and 0.09 to 0.12 ns
  at fast (runs r24). The top's tree was balanced on the first kind.
- After the stock tree, each strip is moved up its bank's tree to the first
  net that arrives at least the offset plus 0.35 ns for its own buffer ahead
  of the bank registers' mean arrival, and hangs on that net through a
  buffer of its own beside its clock pins. The clock-tree log gives every
  strip's offset at slow.
- Each partition's group mux is placed at the partition's clk pin before
  the tree, so the tree's repeaters carry ``clk`` to it. A chain of delay
  cells by the pin then brings the partition's registers 0.06 ns ahead of
  the top registers' mean arrival at fast. The engine ports' budgets count
  from that mean with minimum delays of 0 both ways, so hold leaves the
  partition a window of about 0.1 ns at fast, and balancing at slow missed
  it because the top's tree and the partition's scale differently between
  corners (runs r15).
- Each bank's logic is fenced under its column. The fence spans the column
  plus 60 um on each side and is sized from the bank's synthesized cell area
  at 45% density, and every cell that the flow adds inside a fence joins
  its group before it is legalized.

Partition ports
~~~~~~~~~~~~~~~

Each budget is the part of the cycle spent outside the partition, given as
its input or output delay. The partition keeps 7.27 - 0.22 - budget.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - budget
     - partition keeps
     - derivation
   * - ``eng_*`` in and out
     - 3.2 ns
     - 3.85 ns
     - 2.9 ns at the top's pin plus 0.3 ns for the port buffer in the south band and its wire
   * - ``lb_rd_*``, ``lb_wr_*`` out
     - 6.0 ns
     - 1.05 ns
     - of the 5.60 ns request path, 1.05 ns pays for the register and its wire to the north pin and 4.55 ns the top's wire, buffer bypass and arbitration (4.40 ns with a 1.15 ns offset); writes end at a bank buffer flop, so they keep the 1.0 ns that reads give to the offset
   * - ``lb_rsp_*`` in
     - 6.0 ns
     - 1.05 ns
     - the response leaves its buffer register at the bank, gated by the bank's registered choice for that engine, and passes the OR of the four banks and the return wire to the partition pin within 6.0 ns; with 1.05 ns left, ``lb_rsp`` goes into the partition's response register at the pin
   * - ``lb_rd_credit``, ``lb_wr_credit`` in
     - 5.0 ns
     - 2.05 ns
     - the credit pulse leaves a register at the bank with no logic behind it, so 5.0 ns carries it across the die; 2.05 ns is room to register the pulse at the pin or to count it in the same cycle

Top ports
~~~~~~~~~

Engine ports have 2.9 ns in and out at the top, APB ports 9 ns of 20 ns and
TAP ports 22.5 ns of 50 ns, which leaves ``tap_tdo`` 2.5 ns after the falling
edge of ``tck``.

IR drop
~~~~~~~

Static IR drop is held to 24 mV (2% of 1.2 V) per rail at 1.25 times the
measured power, for the sustained and the shift workloads. The drops of the
two levels add. At the measured power the top holds 1.1% (13.2 mV) and the
partition 0.5% (6.0 mV), 1.6% together. The drop scales with the power, so
at 1.25 times it is 1.25 x 1.6% = 2.0%, or 24 mV.

Hold buffers
~~~~~~~~~~~~

Hold buffers stay under 8% of the cell area at each level.

Sizing decisions
----------------

``CONTEXT_DEPTH`` stays 16. With 8 entries the left and above register files
cannot hold a 64-pixel CTU's 16 rows and columns, so every VP9 superblock and
64-pixel HEVC CTU would lose context. If the first synthesis is off, the
planned size is corrected and the function is kept.

The row of partitions bounds the partition's area. With side
s = sqrt(A / 0.58) and the top at 1.6:1 and 53%, the row 4s + 110 um fits the
width up to A = 0.58 mm2. Letting the top's utilization fall to 52.6% takes
it to 0.60 mm2 (s = 1,017 um, top width 4,180 um). Beyond that the row sets
the top's width. The partition RTL is written lean and held to 0.60 mm2 of
cells, checked at the first synthesis.

Verification
------------

The interface specification and a reference model come before the RTL. The
bank protocol is model-checked by ``make model`` with two Murphi models, one
of the messages between two engines and one bank, and one of the bank
pipeline cycle by cycle. The top's self-checking testbench is written from
the specification and tests each partition where it stands.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - checks
   * - ``workload``
     - the sustained run (Throughput above): bottom-row write-backs and queries of written entries offered in every cycle; prints the ports' rates, ``FIGURE lb_reads_per_cycle`` and the window that gives the activity for power
   * - ``latency``
     - CTU command with its (0, 0) query, no contention; prints ``FIGURE read_latency_cycles``
   * - ``ordering``
     - forwarding, write marks and every meeting case of the specification, at the engine ordering rule's limit
   * - ``edges``
     - H.264 reference indices 16 to 31; picture, slice and tile edges with the usable bits, every standard and CTU size
   * - ``three_queries``
     - three top-row queries in one cycle
   * - ``resets``
     - each reset alone and together, in mid-traffic, at minimum length, and an access in the first cycle after each ends
   * - ``apb``
     - register map, counters and their snapshot
   * - ``tap``
     - TAP states, instructions and data registers
   * - ``mbist``
     - March C- on all strips, a start refused under traffic, starts met by requests on their way, a start held through a core reset, a core reset early in a test, with the wrapper's ``BIST_EN`` assertion
   * - ``shift``
     - random patterns through every chain with the staggered clocks at slow and fast delays, ``scan_en`` changed at the earliest allowed time; its three scan loads give the shift activity for power

The flow adds trial synthesis, placement, the floorplan check in CI, shift
timing at both corners, hold at the SRAM pins, the electrical check, the IR
analysis of both workloads and sign-off of each level with ``signoff``.
