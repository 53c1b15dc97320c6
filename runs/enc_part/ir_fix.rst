Partition IR at the column table
================================

The routed partition passed every layout check but ir, with its worst
drop at the column table SRAM. The top now crosses the partition's M6
power pins with M7 straps every 5.4 um per net instead of every 10.8 um,
and the partition layout itself is unchanged. You regenerate the feed
points by running ``flow/enc_part/ir_estimate.tcl`` with the router and
``IR_STAGE=final`` (``pdn`` gives the same points). It writes
``enc_part.feeds.toml`` into the build folder, which you copy over
``signoff/enc_part.feeds.toml``.

Cause
-----

The last layout failed at sign-off with::

    fail drop/VDD: 0.42771 % (at most 0.4), 2.99 mV at u_column_table.u_sram (123.438, 12.192)
    fail drop/VSS: 0.49543 % (at most 0.4), 3.47 mV at u_column_table.u_sram (123.438, 11.808)

The current map of that run shows where the drop is taken. Sign-off
injects the column table's 10 mA near the middle of the macro, and on
each VDD strap over it the current runs along the M6 from the crossing
at x 125.55 um towards x 123.4 um::

    M6,124.5500,13.0470,M6,125.1900,13.0470,1.002e-03
    M6,123.9100,13.0470,M6,124.5500,13.0470,5.998e-04
    M5,123.4380,13.0470,M6,123.2700,13.0470,6.287e-04

The kit's M6 has 0.38 ohm a square, so a 0.288 um strap has 1.3 ohm/um.
About 1 mA over 2.1 um accounts for some 2.5 mV of the 3.0 mV on VDD.
The next crossing of each strap is 8.7 um away, on the other side of the
macro, so it adds little. VSS is fed 3.3 um and 7.5 um from the same
point and drops more. This agrees with the earlier trial in which twice
the V4 and V5 cuts under the table left the drop where it was. The clock
driver beside the table (at x 115.4 um, y 25.4 um) sees 0.9 mV, so
spreading the clock buffers cannot help.

The top places its partition columns at x 24.192, 257.904, 491.616 and
725.328 um, which are not whole multiples of the M7 pitch. The M7 straps
therefore fall at a different x on each column. The old feeds file took
VDD at 6.75 um and VSS at 12.15 um, but on u_part1 the nearest VDD
crossings lie 4.5 and 6.3 um from the table, and on u_part0 the nearest
VSS crossings lie 4.8 and 6.0 um from it. Those instances would have
read worse than the run above.

Fix
---

At 5.4 um per net every point of an M6 strap is within 2.7 um of a
crossing, and the table is fed from both sides. The feed points now
follow the column that is worst for each net at the table. VDD is taken
as on u_part0 (first crossing at 2.538 um, crossings 2.1 and 3.3 um
from the table) and VSS as on u_part2 (2.214 um, crossings 2.4 and
3.0 um from it). Each net is solved on its own, so the two may come from
different columns. Each net now has 861 feed points instead of 420.

The candidates were compared with the flow's estimate on the routed
partition (76 mW, SRAMs at 3 mW, 5 mW). It reads lower than sign-off at
the SRAMs, so only the ratios count. The wider M6 was run on a fresh
placement at the grid stage and is compared with the unchanged grid on
that same placement. All figures are in mV.

=====================================  ==============  ==============  ==============  ==============
Grid                                   VDD worst       VSS worst       Table VDD       Table VSS
=====================================  ==============  ==============  ==============  ==============
M7 at 10.8 um, old feed points         0.89            0.65            0.70            0.65
M7 at 10.8 um, the four columns        0.64 to 1.20    0.75 to 1.16    0.64 to 0.77    0.66 to 0.78
M6 at 0.288 um, grid stage             0.70            0.79            0.70            0.65
M6 at 0.576 um, grid stage             0.50            0.56            0.49            0.48
M7 at 5.4 um, the four columns         0.30 to 0.36    0.32 to 0.33    0.30 to 0.33    0.32 to 0.33
M7 at 5.4 um, committed feed points    0.33            0.33            0.33            0.33
=====================================  ==============  ==============  ==============  ==============

The wider M6 gained 29% at the table, against 53% for the denser M7, and
would have taken twice the partition's M6 tracks and a new layout. It was
not taken. Moving the column table under a crossing would suit one
partition column only, because the crossings fall at a different x on
each. Note that the old script started VSS one pitch into each strap and
so left out the crossing at its west end. The first row of the table was
run again with that crossing.

Sign-off
--------

The present layout, on which the estimates above were run, was signed
off for power and ir with the new feed points. It took 18 minutes
with 4 threads::

    PASS  power        3 of 3 items passed, 807 s
    PASS  ir           2 of 2 items passed, 1057 s
            note: static, with ideal supplies: VDD at the 861 points of power.sources; VSS at the 861 points of power.sources
    figures: power_mw=80.826

    drop/VDD: 0.31 % (at most 0.4), 2.17 mV at u_column_table.u_sram (123.384, 12.192)
    drop/VSS: 0.31643 % (at most 0.4), 2.21 mV at u_column_table.u_sram (123.384, 11.808)

A whole sign-off of the same layout with the old feed points gives the
figures before the change.

==================================  ==============  ==============
Run                                 VDD drop        VSS drop
==================================  ==============  ==============
Routing record, M7 at 10.8 um       2.99 mV 0.43%   3.47 mV 0.50%
Present layout, M7 at 10.8 um       2.99 mV 0.43%   3.21 mV 0.46%
Present layout, M7 at 5.4 um        2.17 mV 0.31%   2.21 mV 0.32%
==================================  ==============  ==============

The column table is still the worst point of both nets, with 0.6 mV of
margin. The next points are u_gap3.u_sram at 1.40 mV on VDD and the
clock driver of the odd payload SRAM at 1.45 mV on VSS. Sign-off gains
less than the estimate on VDD because the committed alignment keeps the
nearest crossing 2.1 um from the table, as before. The gain comes from
the second crossing at 3.3 um instead of 8.7 um.

The partition's layout is not changed, so the fix moves none of its
timing, routing or DRC figures.

Top level
---------

The top's power grid reads the M7 pitch from the shared settings, so its
scripts need no change, but it must be run again from the grid stage on.
Its M7 straps then take 20% of M7 instead of 10%, over the spine as well
as over the partitions, and the top's routing must be checked again. A
scratch run of the top's grid stage with the new pitch placed 17,841 M6
to M7 via arrays instead of 9,042, without errors. Each landing carries
about half the current it did. If the top moves a partition column, the
first crossings in ``ir_estimate.tcl`` must be taken again from its grid.

Not checked
-----------

The top has not been routed or signed off with the denser M7, and its
own drop has not been estimated again. The partition was signed off only
for power and ir, on the present layout. The old feed points of u_part0
and u_part1 were not signed off, so the worst drop before the change is
known only from the estimate. The SRAM figures at their pins remain
estimates, as before.
