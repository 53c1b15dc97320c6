Top clock tree and routing
==========================

This is the first run of the top's clock tree, routing and finish stages,
on the placed top (40,117 standard cells after placement) with the routed
partition's views. You run each stage as the earlier ones, with the
router's command from ``tools/``, ``LEVEL=enc_top`` and
``BUILD=build/enc_top``: ``flow/enc_top/cts.tcl``, then ``route.tcl``, then
``finish.tcl``. The finish stage writes ``final.odb``, ``final.def``,
``final.v``, ``final.spef`` and ``final.gds``, the last merged with
KLayout from the cells' GDS and the partition's ``final.gds``.

Clock tree
----------

One tree is built from the clk pin at the middle of the north edge over
the 9,046 registers of clk and the eight partitions' clock pins. The tree
builder reads each partition's insertion delay from its Liberty view (the
min and max clock tree path, about 204 and 253 ps at SS and 110 and
145 ps at FF) and delays the top's registers by as much, so that the
partitions' registers and the top's registers arrive together. tck gets a
tree of its own for the 123 TAP registers. The func constraints are read
again once the tree is built, so that the port budgets count from the mean
register arrival. Setup and hold are then repaired at SS and FF together.

===============================  =================  =================
Figure (routed, extracted)       SS                 FF
===============================  =================  =================
Mean clk insertion, registers    482.2 ps           302.3 ps
Spread over the top registers    27.4 ps            26.7 ps
Port registers from the mean     14.1 ps            10.4 ps
Skew across the hierarchy        49.3 ps            34.4 ps
tck insertion                    225 ps             148 ps
===============================  =================  =================

The skew across the hierarchy is estimated in the stage from the
partitions' views. The flat timing session (``scripts/check_timing.tcl``
on ``final.v`` with the partition's netlist and both SPEF files) reads
47.3 ps at SS and 39.1 ps at FF over 77,182 clock pins, against 120 ps.

Results by stage
----------------

==========================  ==============  ========  =========  =========
Stage                       Setup WNS SS    TNS SS    Hold SS    Hold FF
==========================  ==============  ========  =========  =========
Placed (ideal clocks)       +14.9 ps        0         not timed  not timed
Clock tree (estimated)      -10.3 ps        -24.7 ps  +39.6 ps   +9.6 ps
Global route (estimated)    -53.1 ps        -7.7 ns   +19.4 ps   -0.3 ps
First detailed route        -34.2 ps        -1.5 ns   +33.6 ps   +2.7 ps
Routed, repaired            +4.8 ps         0         +34.7 ps   +5.8 ps
==========================  ==============  ========  =========  =========

Global routing ends with no overflow (7.4% of the tracks used, M4 20.8%
and M6 19.3% the fullest), and detailed routing ends with 0 violations:
856,624 um of wire and 466,866 vias, signal nets on M2 to M7 only. The
stages take 3, 1, 34, 70, 73 and 48 s from floorplan to finish on 4
threads. The load on the machine was over 8, so detailed routing also
ran on 4. The routed top holds 46,817 standard cells (6,964 um2).

Partition pins off the tracks
-----------------------------

The first detailed route stopped at once::

    [ERROR DRT-0073] No access point for u_part2/out_data[0] (enc_part).
    2024 pins have none

The partition's signal pins lie on its own M3 and M5 tracks, and the
partitions stood at x 24.030 um plus multiples of 234.144 um, which is not
a whole number of the M5 pitch (0.048 um) from the die's origin. The
floorplan now puts the first column at the next multiple of 0.432 um
(24.192 um), which is whole in the M3 and M5 pitches and the site. The
step between columns already was. The die keeps its size, so the bumps do
not move.

Hold repaired on estimated clock wires
--------------------------------------

With hold and setup repaired on the global routes, the routed top missed
setup by 121.4 ps at SS on 2,317 ends, 654 of them channel data outputs::

    g_output[1].u_steering.u_odd_slice.out_data[5]  (launch)
    hold26050 hold26051 hold54097 hold59441 rebuffer7876
    ch3_data[5] (out)        -5.8 ps at SS, +78.2 ps hold at FF

The global routes' estimate put the west half of the tree 40 to 60 ps
later than extraction did (mean arrival at SS 730 against 670 ps), and
hold repair padded the port paths for that skew. Hold is now repaired
only on extracted wires, after a first detailed route, and setup once
more after it. The router then routes the changed nets again.

==============================  ==================  ==================
Figure                          Hold at global      Hold after first
                                route               detailed route
==============================  ==================  ==================
Setup WNS at SS                 -121.4 ps           -4.6 ps
Setup TNS at SS                 -43.9 ns            -35.0 ps
Hold WNS at FF                  +9.4 ps             +2.9 ps
==============================  ==================  ==================

scan_en slew
------------

The first partial sign-off reported 417 ps of slew on an SE pin against
its 320 ps limit, and the routed top read up to 540 ps on SE and buffer
pins of the scan_en tree. Mode func holds scan_en at 0 by case analysis,
so the estimate gives the wires of its tree no load and no repair sees a
branch that spans 280 um. The clock tree stage now lifts the case analysis
on scan_en and test_mode, repairs slew and load, and reads the
constraints again, before the tree is built. One slew miss remains on the
routed top, ``remap28490/A1`` at 322.7 ps against 320 ps.

Trials that were not kept
-------------------------

Each trial ran the clock tree and routing stages on the same placement.

==================================  =========================================
Trial                               Result
==================================  =========================================
Own H-shaped trunk to four column   Insertion at SS stayed at 620 ps with
taps                                five buffers from the root to a tap and
                                    rose to 698 ps with one every 60 um, and
                                    the skew across the hierarchy rose from
                                    58 to 78 ps
Clock nets on M5 to M7 only         Hold at SS -68.3 ps after routing
Tree balanced with TT loaded        Setup at SS -79.9 ps at the tree stage
Full non-default rule on the tree   Same tree as without
Slew repair after the first         Slew met, setup at SS -16.4 ps, from
detailed route                      667 more buffers
==================================  =========================================

The partitions' own insertion delay (about 235 ps at SS) and the 350 um
from the die centre to the outer partitions' pins set the floor of the
insertion delay, and each buffer of ASAP7 costs 35 to 45 ps at SS, so an
own trunk gains nothing over the builder's tree here.

Not checked
-----------

The partition views are those of the routed partition at the time of the
run. The flat timing session reads setup and hold misses of 274 to 417 ps
at the port paths, because it reads the SDC without the built tree and
counts the port budgets from the ideal clock edge. Its skew figures are
not affected. The placement and global-route estimates of the tree differ
from extraction by up to 60 ps, so timing at those stages is not a guide
to the routed result.
