========================
Karaka-ENC IR drop maps
========================

These maps show the static drop of each level at the virus workload, as
the sign-off's ir check computes it: 1.0 times the power of the workload's
steady state, each SRAM at the requirements' 3 or 5 mW, each rail fed only
at its own bumps (top) or where the top's M7 straps land on the partition's
M6 pins (partition). The drop of the two levels adds. Its budget is 0.4% of
0.7 V for the partition and 2.0% for the top, which together are 3% at 1.25
times the virus power.

``make ir-maps`` draws them from the ir check's voltage files with
``scripts/ir_map.py`` and lists the five worst tiles of each rail with the
units around them. The maps and tables below come from the whole sign-off
runs of commit 6d06e5a (partition) and b38aec3 (top), whose layouts are the
same build.

Partition
=========

.. image:: images/enc_part_vdd_ir.png
   :width: 100%

.. image:: images/enc_part_vss_ir.png
   :width: 100%

The gap SRAMs sit along the north (outer) edge in the maps, the column
table at the south (inner) edge. Each macro is drawn as one terminal at its
centre.

===  ===============  ======  ======  =================================================
No.  Place (um)       VDD mV  VSS mV  Cells and fix
===  ===============  ======  ======  =================================================
1    117, 111         0.93    1.84    output buffers of ``out_`` between the payload
                                      SRAMs (``u_config``, ``u_payload_buffer``). Fed
                                      from the top's M7 straps every 5.4 um.
2    123, 12          0.92    0.94    the column table SRAM. Its drop was 3.2 mV with
                                      the top's M7 straps every 10.8 um, and halving
                                      that pitch brought it under the share.
3    43 to 55, 1      0.91    0.78    input buffers of ``in_`` and the MAC's context
                                      rows at the inner edge
4    57, 59           0.90    0.70    a clock leaf among ``u_config`` and the MAC's
                                      context rows, beside ``u_gap1``
5    185, 111         0.85    0.76    the clock driver of ``u_gap3`` and the output
                                      unit
===  ===============  ======  ======  =================================================

The worst drop is 0.93 mV (0.13%) on VDD and 1.84 mV (0.26%) on VSS, under
the partition's share of 2.8 mV. The MAC's rotated buses and the gap
reduction trees, which the plan names as hot spots, read under 0.95 mV: the
M5 and M6 straps every 5.4 um and the top's M7 landings every 5.4 um carry
them, so no strap was added over the buses.

Top
===

.. image:: images/enc_top_vdd_ir.png
   :width: 100%

.. image:: images/enc_top_vss_ir.png
   :width: 100%

The partitions are drawn as blocks, each with its supply terminal at its
centre. The top misses its share on both rails: 19.6 mV (2.81%) on VDD and
18.4 mV (2.62%) on VSS.

===  ===============  ======  ======  =================================================
No.  Place (um)       VDD mV  VSS mV  Cells, cause and fix
===  ===============  ======  ======  =================================================
1    365, 65 and 225  19.6    ---     ``u_part5`` and ``u_part1``, whose centres lie
                                      midway between two VDD bump columns 100 um apart
2    605, 65 and 215  ---     18.4    ``u_part6`` and ``u_part2``, the same for VSS
3    375, 5 and 285   17.3    ---     output steering of ``ch10``, ``ch11`` and
                                      ``ch2``, ``ch3`` in the edge strips over those
                                      partitions
4    605, 5           ---     15.7    output steering of ``ch12`` and ``ch13``
5    15, 145          ---     13.0    the read-return pipe's west stage
===  ===============  ======  ======  =================================================

The sign-off takes 0.4 ohm a square on M7, M8 and M9, and only M8 runs
across a net's bump columns. The fix applied is the dense M8 (0.48 um straps
a pair every 1.04 um), which took the VDD drop of the same trial from 32.7
to 26.4 mV, and the SRAMs priced at the requirements' figures alone. Bumps
alternating by row gave a further 5 mV in trials, but the plan sets them by
column, so that change waits for a review of the plan. The top's drop is an
open item.
