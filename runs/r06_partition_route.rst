r06: partition towards routing
==============================

The partition was taken from synthesis through the clock tree into global
routing. Three flow faults and one RTL path came up on the way.

- Global routing warned ``GRT-0281 Net port_buffer_net_scan_en has a large
  fanout of 8001 terminals``. The flow's SDC held ``scan_en`` at 0, so
  repair never buffered it, and hold repair never saw the shift paths. The
  flow now leaves ``scan_en`` and ``test_mode`` free from the floorplan on
  (the sign-off modes still hold them by case analysis).
- Placement repair strung 35 single-load ``rebuffer`` cells into one path
  (3.5 ns of the -1.28 ns path into ``eng_ctu_ready``). Repair now removes
  chains of four or more such cells and repairs again without buffering.
- With the chains gone, the path from the CTU command's ``x0`` through the
  picture-edge room, the fill marks and the write queue's leave decision
  into ``eng_wb_ready`` stayed at -0.85 ns. The empty queue's leave
  decision now reads the fill mark register alone (de92d07).

Placed at de92d07 with the flow at f033309, from ``placed_func.txt``::

   func slow setup WNS -0.020 TNS -0.099
   func slow hold WNS 0.285 TNS 0.000
   func fast hold WNS 0.087 TNS 0.000

After the clock tree the flow's own repair reported WNS -0.004 ns and no
hold violation. The scan shift simulation of the placed netlist passed: 16
chains of 500 flops, all 8,000 scan flops, and its self-test failed both
damaged copies.

The partition after its clock tree (the top's monitor window is the empty
square):

.. image:: pictures/context_partition_r06_cts.png

Global routing on Metal2 to Metal4 did not converge:

.. list-table::
   :header-rows: 1

   * - derates (Metal2, Metal3 and Metal4)
     - clock rule
     - overflow after 30 passes
   * - 0.65, 0.15, 0.15
     - tree's double spacing
     - about 3,400 (sum of the congestion report), three rounds
   * - 0.45, 0.10, 0.10
     - tree's double spacing
     - not converging; one clock net's rule dropped per round
   * - 0.45, 0.10, 0.10
     - default
     - 679 (Metal2 157, Metal3 326, Metal4 196)

The overflow sits at both ends of the south pin edge and around the monitor
window. The flow now hands the overflow to the detailed router. In the run
that did so, antenna repair after global routing (188 violations, 334
diodes) was still running after an hour and the run was stopped there, so
detailed routing has not started yet.
