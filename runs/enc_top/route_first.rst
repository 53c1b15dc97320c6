Top clock tree and routing
==========================

This is the first run of the top's clock tree, routing and finish stages,
on the placed top (42,393 standard cells after placement) with the routed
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
Mean clk insertion, registers    474.1 ps           310.8 ps
Spread over the top registers    32.5 ps            41.4 ps
Port registers from the mean     16.3 ps            25.9 ps
Skew across the hierarchy        45.2 ps            53.7 ps
tck insertion                    279 ps             173 ps
===============================  =================  =================

The skew across the hierarchy is estimated in the stage from the
partitions' views. The flat timing session (``scripts/check_timing.tcl``
on ``final.v`` with the partition's netlist and both SPEF files) reads
52.0 ps at SS and 56.6 ps at FF over 77,182 clock pins, against 120 ps.

Results by stage
----------------

==========================  ==============  ========  =========  =========
Stage                       Setup WNS SS    TNS SS    Hold SS    Hold FF
==========================  ==============  ========  =========  =========
Placed (ideal clocks)       +14.4 ps        0         not timed  not timed
Clock tree (estimated)      +0.4 ps         0         +21.4 ps   +9.5 ps
Global route (estimated)    -18.3 ps        -1.0 ns   +21.7 ps   -15.4 ps
First detailed route        +2.0 ps         0         +14.9 ps   -0.3 ps
Routed, repaired            +7.0 ps         0         +26.5 ps   +0.1 ps
==========================  ==============  ========  =========  =========

Hold includes the scan inputs from the clock tree stage on. The last row
comes from an extraction that priced only part of the nets. A fresh
extraction of the same database reads setup -18.2 ps at SS, at the
partitions' cfg_data inputs, and the first whole sign-off read -13.6 ps.
The stage now extracts every net exactly. Global routing
ends with no overflow (7.4% of the tracks used, M4 20.3% and M6 20.6% the
fullest), and detailed routing ends with 0 violations: 860,980 um of wire
and 504,451 vias, signal nets on M2 to M7 only. The stages take 3, 1, 38,
31, 68 and 50 s from floorplan to finish on 4 threads. The load on the
machine was over 8, so detailed routing also ran on 4. The routed top
holds 49,564 standard cells (6,796 um2) and still 9,010 scan flops.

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
die keeps its size, so the bumps do not move.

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

Misses found by the first partial sign-off
------------------------------------------

``signoff run signoff/enc_top.toml --only timing,layout`` on that layout
passed placement, macros, grid, power and ir, and failed electrical and
slack::

    fail slew/func/SS: 2 pins over; worst g_link[0].u_link.control[2][3]$_DFF_P_/SE
         0.4171 ns (at most 0.32)
    fail port_buffers: 395 ports meet logic with no buffer or pad between
    fail hold/shift/FF: -0.034552 ns (at least 0), g_output[0].u_steering.
         u_even_slice.skid_data[61]$_DFF_P_/QN to ...skid_data[60]$_DFF_P_/SI;
         827 of 19467 endpoints miss
    fail hold/func/FF: -0.017618 ns (at least 0), in0_data[26] to
         g_stream[0].u_ingest.g_stage[0].u_slice.out_data[26]$_DFFE_PP_/D

Each cause and its fix:

* scan_en slew. Mode func holds scan_en at 0 by case analysis, so the
  estimate gives the wires of its tree no load and no repair sees a branch
  that spans 280 um (460 to 540 ps once routed). The clock tree stage now
  lifts the case analysis on scan_en and test_mode, repairs slew and load,
  and reads the constraints again, before the tree is built.
* Port buffers. Placement now puts a buffer on every port that switches
  (873 inputs and 1,402 outputs), before the first repair. scan_en, which
  every mode holds constant, is left without one.
* Scan chain hold. The func constraints leave the chain hops to mode
  shift, so no stage repaired them. Shift runs on the same tree with the
  same hold uncertainty, so the tree and routing stages now take off only
  the setup check on the SI pins and the partitions' scan inputs, and hold
  repair covers them.
* Port hold at FF. The west slices arrived 14 to 20 ps after the mean at
  FF on that tree. On the present tree the port registers lie within
  25.9 ps of the mean at FF.

With the port buffers in place, a decoder flop of size x1 that drives a
partition's cfg_valid missed setup by 37.4 ps at SS, because the shared
list of cells to leave out bars every scan flop from repair. The repairs
after the tree may now size scan flops.

==============================  =================  =================
Figure (routed)                 Before the fixes   After
==============================  =================  =================
Setup WNS at SS                 +4.8 ps            +7.0 ps
Hold WNS at FF, SI pins too     -19.9 ps           +0.1 ps
Slew misses                     1 (540 ps)         0
Ports without a buffer          395                1 (scan_en)
==============================  =================  =================

Trials that were not kept
-------------------------

Each trial ran the clock tree and routing stages on one placement.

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
insertion delay, and each buffer costs 35 to 45 ps at SS, so an own trunk
gains nothing over the builder's tree here.

Not checked
-----------

The partition views are those of the routed partition at the time of the
run. The flat timing session reads setup and hold misses of 287 to 438 ps
at the port paths, because it reads the SDC without the built tree and
counts the port budgets from the ideal clock edge. Its skew figures are
not affected. The placement and global-route estimates of the tree differ
from extraction by up to 60 ps, so timing at those stages is not a guide
to the routed result. Two runs of the same stages on the same inputs gave
placements 12 ps apart in worst slack, so differences of that size
between trials are not significant.
