r02: partition command inputs and the pending marks
===================================================

The overlapped fill (597a735) made the CTU command load the above entries'
fill-pending marks at the edge that takes the command (f8d9504). The marks
then depended on the command inputs through the picture-width subtraction,
in the same cycle as the 3.2 ns input budget.

Placed at f8d9504, from ``placed_func.txt``::

   func slow setup WNS -3.173 TNS -56.067
   eng_ctu_x0[1] (input)  u_above/pending[10]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)   -3.17

The command now registers the raw picture width, the marks load from the CTU
size alone and the picture-edge mask is applied behind the register, and the
above-right column is registered at the CTU start (583c0a2, 506022e).

Placed at 506022e::

   func slow setup WNS -0.039 TNS -0.128
   func slow hold WNS 0.285 TNS 0.000
   func fast hold WNS 0.087 TNS 0.000
   g_stage[0].u_query/g_slot[0].above_record[35]$_DFF_P_/D   6.68   6.72   -0.04 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - figure
     - f8d9504
     - 506022e
   * - func WNS, slow
     - -3.17 ns
     - -0.039 ns
   * - func TNS, slow
     - -56.1 ns
     - -0.128 ns
   * - synthesized cells
     - 46,621
     - 48,994
   * - synthesized cell area
     - 737,419 um2
     - 765,349 um2

.. image:: pictures/context_partition_placed.png

The partition is now within 5% of the period at placement (the target is
-0.36 ns). The six-entry write queue (d2337ad) is in 506022e. Shift and
capture met with over 18 ns of slack; shift hold inside the partition is not
repaired by the flow yet, because the flow times with ``scan_en`` held by
case analysis. Not run: clock tree, routing.
