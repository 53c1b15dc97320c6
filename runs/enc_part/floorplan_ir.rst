Partition IR estimate at the floorplan
======================================

The partition grid was sized from the 0.4% drop budget (2.8 mV of 0.7 V)
and then estimated on the floorplan of the synthesized netlist (44,428
cells) before the grid was fixed. You can repeat the estimate by running
``flow/enc_part/ir_estimate.tcl`` with the router, as the other stages are
run, with ``LEVEL=enc_part``, ``BUILD=build/enc_part`` and
``IR_STAGE=pdn`` (or ``placed``).

The estimate loads the partition with 76 mW. The SRAMs take their given
figures (29 mW in all) and the other 47 mW is spread over the cells by
area, after a placement made for the estimate alone. Each net is fed only
where the top's M7 straps, 10.8 um apart, cross its M6 pins (420 feed
points a net), not along the whole pin.

Cause
-----

With the stock straps (M5 and M6 every 5.4 um) the worst drop was 3.49 mV
on VDD (0.50%). The worst cells sat at the ends of rows beside the gap
SRAMs, for example at x 49.7 um, y 74.5 um in the west tree channel. Rows
stop 2 um short of an SRAM, and the last M5 strap can stand up to 5 um
before the row end, so the end of each rail was fed from one side only.
Once that was mended the column table became the worst point. It draws
3 mW on 361 um2, more than twice the density of the logic around it.

Fix
---

The grid now adds short straps at rail ends that run over half a pitch
past their last strap, and the column table has an M5 grid of its own at
2.7 um. A first try that gave the column table its own grid at the core
pitch made it worse (4.5 mV on the trial netlist), because that grid
replaces the core straps over the macro rather than adding to them.

=====================  ==============  ==============
Figure                 stock grid      present grid
=====================  ==============  ==============
VDD worst drop         3.49 mV 0.50%   2.54 mV 0.36%
VSS worst drop         3.14 mV 0.45%   2.31 mV 0.33%
VDD mean drop          1.06 mV         0.99 mV
Worst place            rail ends       column table
=====================  ==============  ==============

Lines from the report of the present grid::

    Worstcase IR drop: 2.54e-03 V
    Percentage drop  : 0.36 %
    Average IR drop  : 9.54e-04 V
    Worstcase IR drop: 2.31e-03 V
    Percentage drop  : 0.33 %

On the placed design the same estimate reads 2.56 mV (0.37%) on VDD and
2.31 mV (0.33%) on VSS.

Not checked
-----------

These figures are estimates. Cell power follows area, not the activity of
the virus workload, and the SRAM figures are given values. The offset of
the top's M7 straps over the partition is assumed (half a pitch for VDD),
and the drop of the routed partition at the workload's power has not been
run.
