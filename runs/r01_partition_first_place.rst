r01: first placement of the partition
=====================================

The first placement of ``context_partition`` with the designed floorplan,
scan flops swapped in before the grid and the chains stitched after global
placement, on a copy of the RTL taken between f98a196 and 8309fae. Synthesis gave 0.73 mm2 of cells before scan, well above the
planned 0.50 mm2 and the row-fitting limit of about 0.60 mm2, so the outline
grew to keep 58% utilization.

The tool's lines, from ``3_detailed_place.rpt``::

   wns max -0.95
   tns max -334.67
   Startpoint: u_ctu_command.last[3]$_DFFE_PN0P_
   Endpoint: g_stage[0].u_query/g_slot[2].above_record[13]$_DFF_P_
                                    -0.95   slack (VIOLATED)

The worst paths ran from the CTU command's last-column register through the
above register file's read select, which added half the column to itself to
pick the even and odd banks, into every query slot. The read select was
rewritten as a one-hot decode of the column (583c0a2). The area was not
reduced in this run. The query slots (three per stage, 1,228 flops each) hold
the records that a query returns, which the specification's snapshot rule
needs.
