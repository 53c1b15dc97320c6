Partition IR estimate at the floorplan
======================================

The partition grid was sized from the 0.4% drop budget (2.8 mV of 0.7 V)
and then estimated on the floorplan of the synthesized netlist before the
grid was fixed. You can repeat the estimate by running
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

With M5 and M6 straps every 5.4 um the worst drop was 3.49 mV on VDD
(0.50%). The worst cells sat at the ends of rows beside the gap SRAMs,
for example at x 49.7 um, y 74.5 um in the west tree channel. Rows stop
2 um short of an SRAM, and the last M5 strap can stand up to 5 um before
the row end, so the end of each rail was fed from one side only, through
one stack of V2 to V4 cuts.

Fix
---

Short straps at the rail ends, with the column table strapped at 2.7 um,
brought VDD to 2.54 mV. That used a grid option that OpenROAD lacks, so it
was dropped for plain M5 straps every 2.7 um over the whole partition. No
rail end then lies more than 2.7 um from a strap of its net, and each
crossing carries half the current. The M5 straps take 9% more of the M5
tracks. A trial global route of the same placement showed 3 to 4% of the
die above 100% with either grid, and no overflow.

=====================  ==============  ================  ==============
Figure                 M5 at 5.4 um    rail-end straps   M5 at 2.7 um
=====================  ==============  ================  ==============
VDD worst drop         3.49 mV 0.50%   2.54 mV 0.36%     1.74 mV 0.25%
VSS worst drop         3.14 mV 0.45%   2.31 mV 0.33%     1.38 mV 0.20%
VDD mean drop          1.06 mV         0.99 mV           0.60 mV
Worst place            rail ends       column table      column table
=====================  ==============  ================  ==============

The first two columns were run on a netlist of 44,428 cells and the last
on 44,670 cells. Lines from the report of the present grid::

    Worstcase IR drop: 1.74e-03 V
    Percentage drop  : 0.25 %
    Average IR drop  : 5.76e-04 V
    Worstcase IR drop: 1.38e-03 V
    Percentage drop  : 0.20 %

On the placed design the same estimate reads 1.74 mV (0.25%) on VDD and
1.27 mV (0.18%) on VSS. The worst point is the column table, which draws
3 mW on 361 um2, more than twice the density of the logic around it.

Not checked
-----------

These figures are estimates. Cell power follows area, not the activity of
the virus workload, and the SRAM figures are given values. The offset of
the top's M7 straps over the partition is assumed (half a pitch for VDD),
and the drop of the routed partition at the workload's power has not been
run.
