Top placement on the synthesized netlist
========================================

This is the first run of the top's floorplan, power grid and placement
stages on the synthesized top (30,362 cells, 9,169 flops) with the
partition's present abstract (222.2 x 112.6 um) and the func constraints
at SS, 5% OCV and 20 ps of setup uncertainty. Clocks are ideal at this
stage.

Floorplan
---------

==========================  ===========================================
Figure                      Value
==========================  ===========================================
Die                         972.6 x 287.3 um (3.39:1)
Core margin                 1.08 um
North row (R0), x           u_part0 24.0, u_part1 258.2, u_part2 492.3,
                            u_part3 726.5 um, all at y 163.9 um
South row (MX)              u_part4 to u_part7 at the same x, y 10.8 um
Channels, spine, strips     12.0, 40.5 and 10.8 um
Pins by edge                west 857, east 360, north 538, south 536
Bumps                       120 (60 VDD, 60 VSS)
Taps                        8,594
==========================  ===========================================

Cause
-----

Left free, the placer drew each stream's west slice toward its partition
and bunched the spine stages near the west edge. In the first runs, on a
scratch abstract of 215 x 107 um, stream 7's west slice sat at x 564 um,
so its ports drove 560 um of wire into the first register, and the last
spine stage of stream 3 sat at x 240 um, 270 um short of its decoder,
with the header checks behind it::

    in7_data[23] -> g_stream[7].u_ingest.g_stage[0].u_slice.skid_data[23]
    rebuffer15095/A   684.7 ps   x 510.7 um
    slice D pin       720.8 ps   x 564.1 um

Fix
---

Fences now hold each stream's west slice beside its pins, the three
read-return stages at the west edge, the spine's middle and the east edge,
and stage i of every stream at i steps of 209 um along the spine (north
streams in the north half). The scan swap runs before the fences, because
a swapped flop is rebuilt and leaves its group. The read-return port
reset synchronizer is not fenced, so that the placer can trade the rst_n
bound against the rr_out_valid budget.

The fences were first judged while the func constraints still timed the
scan hops and bounded rst_n to one period, on the netlist of that day
(28,762 cells). The table gives the worst slack of each class of failing
ends after placement, in ps.

==================================  ==========  ===========  ===========
Class                               No fences   Edge fences  All fences
==================================  ==========  ===========  ===========
Scan hops, ports and partitions     -621.7      -698.9       -627.4
rst_n to the port synchronizers     -469.9      -615.7       -356.2
All other ends                      -370.2      -384.6       -47.5
Other ends that fail                1,185       905          142
TNS of the stage report (ns)        -152.5      -80.0        -14.0
==================================  ==========  ===========  ===========

The scan hops between the east scan ports and the west partitions lie 780
to 880 um apart, and the far port synchronizers 760 um from the rst_n
pin, so no placement could meet them. While they missed by over 600 ps
the repair stopped early, so these figures overstate what the fences
gain on their own. The func constraints now leave the scan paths to mode
shift and bound rst_n to two periods, and on the present netlist the
same three floorplans compare as follows.

=================================  ==========  ===========  ===========
Figure                             No fences   Edge fences  All fences
=================================  ==========  ===========  ===========
Worst setup slack (ps)             +27.3       -23.2        +52.9
TNS (ps)                           0           -32.0        0
West slices, median x (um)         120.4       7.7          7.8
Read-return stages, x (um)         178, 515,   7, 494, 964  7, 494, 964
                                   845
=================================  ==========  ===========  ===========

Without fences setup still closes, but the west slices lie up to 218 um
and the read-return end stages 178 and 128 um inside the die. The port
paths then carry that wire inside their budgets, and the clock branches
to the edge registers, which the plan length-matches, no longer end at
the edges. The fences keep those registers where the plan puts them, and
the spine fences recover the slack that the edge fences alone cost at the
decoders' configuration outputs.

Present result
--------------

Setup closes at placement with 52.9 ps to spare and no negative slack.
The tightest ends are the partitions' inputs, which keep 40% of the
period::

    u_part0/rst_n (enc_part)              223.93  171.03   52.89 (MET)
    u_part3/cfg_data[16] (enc_part)       193.91  133.35   60.56 (MET)
    tns max 0.00
    worst slack max 52.89

The first repair goes by the worst end and left nine ends failing, which
a second repair from the repaired netlist closes.

=================  ===============  ==========  ======
Stage              Standard cells   Area um2    Taps
=================  ===============  ==========  ======
Synthesis          30,362           4,461       0
Floorplan, swap    30,362           5,117       8,594
Placed             40,910           6,118       8,594
=================  ===============  ==========  ======

Cells and partitions fill 74.6% of the core. The top's own chains (8 to
15) are stitched by location after global placement, 1,126 or 1,127
flops each. The trial global route ends with no overflow, and 0.1% of
the die lies above 100%, at the corner of the first spine fence and
u_part0. The floorplan, grid and placement stages take 1.2, 0.7 and
19.6 s on 4 threads.

``signoff run signoff/enc_top.toml --early build/enc_top/placed.def``
gives SIGNOFF PARTIAL with lock, placement, exceptions, constrained and
sdc passed.

Not checked
-----------

Clocks are ideal and hold is not repaired. The partition views come from
its own placement, not from a routed block, and the top's timing into the
partitions rests on them.
