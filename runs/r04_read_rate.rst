r04: sustained read rate
========================

The ``workload`` run prints ``FIGURE lb_reads_per_cycle`` from the APB
counters (LB_READS over CYCLES). The target is 3.5.

.. list-table::
   :header-rows: 1

   * - change
     - reads per cycle
   * - first passing RTL, command waits for the whole previous fill
     - 2.77
   * - command waits only for the last fill read (597a735)
     - 2.85
   * - bench queries half the bottom row per stage (bda576d)
     - 2.97
   * - six-entry write queue (d2337ad)
     - 3.08
   * - round-robin order corrected to k+1, k+2, k+3, k (53f1579)
     - 3.03

The reference model (``model/throughput.py``) reaches 3.57 with the
overlapped fill and a six-entry queue, but its engines overlap every CTU's
queries and write-backs with the fill. The bench's engines keep the
ordering rule with queries of the bottom row, which wait for the fill, and
take 20 to 23 cycles a CTU of 17 reads. The miss stays listed in
``signoff/pending`` with the last figure. The arbiters had served k+3 first
after requester k, a fault of the RTL that a testbench probe found; with
the specified order the rate fell slightly. Latency without contention is 7 cycles
(``FIGURE read_latency_cycles 7``), the limit.
