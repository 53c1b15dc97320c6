Top power levers of release 1.2
===============================

The top of release 1.2 is built by its own flow from the folded RTL. At
commit 931e9a9 it routes with setup +22.4 ps at SS and hold +12.0 ps at FF
on the router's extraction, but it holds 9,438 SLVT cells against the
7,281 of release 1.1, and its own cells draw 117.5 mW at the virus
workload against 107.3 mW. This record gives the cause, the two changes
to the top's routing and ECO stages that are kept, and the trials that
were dropped.

Every trial started from the clock tree database of 931e9a9, with the
partition's layout unchanged, and ran the routing, ECO and finish stages
with four threads. The kept layout is therefore that of 931e9a9 with the
two changes below. The routing stage of 931e9a9 repeated with four
threads gives the same figures as the build with eight. Each layout that
decided something was then priced by the sign-off's slack and power items
(``signoff run signoff/enc_top.toml --only slack,power -j 4``), with the
partition counted at the 59.46 mW of its own sign-off run.

Cause
-----

The extra SLVT cells come from the setup repair on the global routes. The
routing stage repaired setup there with the routing margin of 25 ps
before it routed in detail. On this netlist the global routes' estimate
reads far worse than the extracted wires of the same cells::

    slack global_route ss: setup WNS -76.0 TNS -11313.1, hold WNS 18.8 TNS 0.0 ps
    slack first_route ss: setup WNS -13.4 TNS -35.7, hold WNS 27.9 TNS 0.0 ps

The second line is the first detailed route of the same database with the
repair left out. Against the estimate the repair resized 15,497 cells,
6,729 of them to a larger size and 7,806 to another threshold, and
inserted 460 hold cells. The SLVT count rose from 5,470 on the clock tree
database to 9,433 on the routed one, and the read-return hops from the
west to the middle stage came out with 126 to 159 ps of setup at SS that
no check asks for. The repeaters and port buffers of the routed top draw
54.92 mW against 44.79 mW in release 1.1, 7.2 mW more of it internal
power. The same repair ran on the release 1.0 layout, which
release 1.1 kept, but there it ended worse when timed in full and was
taken back, so that layout kept the thresholds of placement.

Changes kept
------------

Setup waits for extracted wires. The routing stage no longer repairs on
the global routes, and the repair on extracted wires closes the 13.4 ps
on its own with 295 resized cells, 236 of them to another threshold. The
routed top has 748 fewer cells and 418 um2 less cell area, the hold
repair needs 1,990 hold cells where it needed 2,738, and the top's own
cells draw 105.13 mW instead of 117.47 mW at the same setup (+24.6 ps at
SS against +25.2 ps).

A threshold recovery follows the hold ECO on the routed database. Each
SLVT data cell with setup to spare is swapped to the RVT twin of the same
size and pins, or to the LVT twin where RVT would break the margin, with
the cells of most slack first. Each swap is timed at once, and taken back
when the cell's paths fall under the margin. The twins differ only in
their threshold layers, so no wire is routed again, and a slower data
cell only adds hold. The clock trees keep their SLVT buffers. The
recovery keeps the routing stage's setup margin of 25 ps::

    vt recovery: 4996 SLVT data cells with 25 ps of setup, 2266 to RVT, 685 to LVT

It takes the SLVT cells from 5,515 to 2,564 and saves 0.90 mW more, most
of it in the repeaters' internal power, for 8.4 ps of setup at SS.

With both changes ``make build/enc_top/final.odb`` rebuilds the routing,
ECO and finish stages in 2 minutes, and its ``final.def`` equals the trial
below byte for byte. The sign-off's run of that layout read::

    PASS  slack        63 of 63 items passed, 1375 s
    PASS  power        4 of 4 items passed, 1473 s
    figures: power_mw=579.94 period_ns=0.68 setup_slack_ns=0.016213 hold_slack_ns=0.011316

Results
-------

Power is at TT in mode func over the workload's window, setup and hold
are the worst over the modes func, shift and bist, and the counts are
those of ``scripts/check_slvt.py`` and ``scripts/check_hold_cells.py`` on
``final.def``. The flow's figures are the ECO stage's last report.

==========================  ============  ============  ============  ============
Figure                      931e9a9       no global-    and recovery  and recovery
                                          route repair  at 15 ps      at 25 ps
==========================  ============  ============  ============  ============
own cells' power            117.47 mW     105.13 mW     104.16 mW     104.23 mW
block power                 593.18 mW     580.83 mW     579.87 mW     579.94 mW
setup, SS                   +25.2 ps      +24.6 ps      +4.5 ps       +16.2 ps
hold, SS / TT / FF          +29.2 /       +36.4 /       +36.0 /       +36.0 /
                            +18.2 /       +21.0 /       +20.7 /       +20.8 /
                            +11.1 ps      +11.3 ps      +11.3 ps      +11.3 ps
SLVT cells (share)          9,438         5,515         2,316         2,564
                            (20.40%)      (12.12%)      (5.09%)       (5.63%)
hold cells                  2,738         1,990         1,990         1,990
standard cells              46,268        45,520        45,520        45,520
flow, setup SS / hold FF    +22.4 /       +24.1 /       +15.0 /       +24.0 /
                            +12.0 ps      +12.1 ps      +12.2 ps      +12.2 ps
kept                        ---           yes           no            yes
==========================  ============  ============  ============  ============

The sign-off run of 931e9a9 did not count the partitions, because the
partition's GDS in the working copy was not the file that the partition's
own run had read. The two differ only in the date in the GDS header. The
block power of 931e9a9 is therefore its own cells plus 8 x 59.46 mW, as
the other runs count it. The later runs had the partition's own GDS, and
a second run of the power item alone on the layout of 931e9a9 gave its
kinds below.

The kept layout meets the specification's targets for the top's SLVT
cells (2,564 against 7,281, 5.63% against 25%), its hold cells (1,990
against fewer than 3,733) and its slack (+16.2 ps setup, +11.3 ps hold).
Its own cells draw 104.23 mW against the target of about 104.0 mW, and
the block 579.94 mW. ``scripts/power_breakdown.py`` splits each layout's
own cells by kind:

=================================  ========  ========  ========  =============  ========
Kind (mW)                          1.1       Target    931e9a9   no global-     kept
                                                                 route repair
=================================  ========  ========  ========  =============  ========
repeaters and port buffers         44.79     43.3      54.92     45.26          44.56
clock tree buffers and inverters   7.58      6.8       7.89      7.89           7.89
hold and delay cells               2.23      1.3       1.99      1.36           1.36
registers, logic, clock pins       52.66     52.66     52.67     50.63          50.43
top's own cells                    107.26    104.0     117.47    105.13         104.23
=================================  ========  ========  ========  =============  ========

The clock tree is unchanged by these changes. Its lever is the
partition's lower insertion, which this work did not touch, and the block
reaches its 564.0 mW only with the partition's 57.5 mW (8 x 57.5 + 104.2
gives 564.2 mW).

Trials dropped
--------------

* Recovery at a margin of 15 ps. The flow read +15.0 ps, but sign-off read
  +4.5 ps at SS on ``u_read_return.west_data[105]`` to
  ``middle_data[105]``, where the flow reads +16.5 ps. On the read-return
  hops sign-off reads about 12 ps worse than the flow once they have no
  spare slack, so the recovery keeps the routing margin of 25 ps. The
  lower margin saved only 0.07 mW more.
* SLVT barred from the routing stage's repairs, with the repair on the
  global routes kept. The repair still resized 15,103 cells (8,295 to a
  larger size) and left 2,271 SLVT cells, but the cell area rose to
  7,033 um2, hold needed 2,383 cells and the flow's setup fell to
  +11.2 ps.
* The repair's own power recovery (``repair_timing -recover_power``) on
  the routed database, at margins of 15 and 5 ps. It resized 13,175 and
  8,089 cells, fell under the margin and took every change back both
  times, and it left the nets that it had changed without their detailed
  wires, so the next extraction read FF hold at -11.2 ps.

Commands
--------

You build the kept layout from the clock tree database with::

    make build/enc_top/final.odb PNR_ROUTE_THREADS=4
    signoff run signoff/enc_top.toml --only slack,power -j 4 --out build/signoff/enc_top-levers
    python3 scripts/check_slvt.py build/enc_top/final.def
    python3 scripts/check_hold_cells.py build/enc_top/final.def --fewer-than 3733
    python3 scripts/check_flow.py enc_top=build/enc_top/eco.log

``check_flow.py`` passes on the ECO log (setup +24.0 ps at SS, hold
+12.2 ps at FF), and the routed netlist is equal to the RTL
(``make equivalence``'s check of the top, run alone).

Not checked
-----------

Only the slack and power items of the sign-off ran. The drop (ir item,
13.3 mV before) should fall with the lower power but was not run, nor were
the electrical, clock, routing, DRC and LVS items or the project's own
flat timing, skew, scan shift and memory test checks. The hold cells'
levers were not tried: 458 of the 1,990 hold cells sit on scan chain hops,
and chains ordered by clock leaf after the tree would need the scan shift
check again. The repeaters stay 1.3 mW above their target, and no
repeater spacing or sizing trial was run.
