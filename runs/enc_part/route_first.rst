Partition clock tree, routing and first sign-off
================================================

The partition was taken from placement through the clock tree, routing
and fill to a merged GDS, and signed off whole for the first time. You
run the stages in order as the earlier ones, with ``cts.tcl``,
``route.tcl`` and ``finish.tcl``, then the views (``abstract.tcl`` with
``ABSTRACT_STAGE=final``, one corner a session) and the picture
(``picture.tcl`` with ``PICTURE_STAGE=final``).

Clock tree
----------

The SRAM clock pins are taken off the clock net before the tree is built.
Each SRAM then gets a copy of the register leaf buffer nearest its pin,
fed from the same net, so that it is clocked at the level of the
registers. The tree is built for 40 ps of skew. The tree builder reports
271.9 to 279.5 ps of insertion delay at SS over the registers, 7.5 ps of
skew and 45 ps of slew at the worst register.

Sign-off takes each pin's arrival midway between early and late. Read so,
the SRAM clock pins lie 10 to 26 ps after the register mean, because each
copy drives one heavy pin.

=========  =====================  ============  =========================
Corner     Registers              Register      Registers and SRAMs,
                                  mean          spread
=========  =====================  ============  =========================
SS         259.7 to 281.0 ps      267.4 ps      34.0 ps
FF         131.3 to 151.1 ps      142.3 ps      27.2 ps
=========  =====================  ============  =========================

These are the routed figures on extracted wires, against a limit of 60 ps.

Timing after each stage
-----------------------

SS and FF are loaded in one session from the tree on, and setup and hold
are repaired at both, with 10 ps of setup and 10 ps of hold margin.

==========================  ==========  ========  =========  ==========  ========
Stage                       SS setup    SS TNS    SS hold    FF setup    FF hold
==========================  ==========  ========  =========  ==========  ========
Placed, ideal clock         +51.5       0         +7.8       n/a         n/a
Tree built                  +7.1        0         -51.4      +113.2      -36.6
Tree, repaired              +2.1        0         +20.4      +128.7      +9.9
Global route                -25.5       -241.6    +5.7       +127.2      +2.6
Global route, repaired      +14.9       0         +33.5      +124.9      +10.2
Detailed route, extracted   +21.5       0         +32.9      +132.5      +9.6
==========================  ==========  ========  =========  ==========  ========

All figures are in ps. Global routing finished without overflow (the
stage stops on any), and detailed routing ended with 0 violations. The
fakeram inputs take about 50 ps of hold at both corners, which the hold
repair after the tree covers with 1,525 buffers. The routed partition has
49,345 cells (7,625 um2) and fills 65% of the core.

First layout
------------

The first routed layout kept the power grid of the floorplan (M5 straps
of 0.12 um every 2.7 um) and had no buffers on most ports. A run of the
timing and layout checks failed two items::

    FAIL  electrical   18 of 19 items passed, 491 s
            fail port_buffers: 33 ports meet logic with no buffer or pad between
    FAIL  ir           0 of 2 items passed, 1079 s
            fail drop/VDD: 0.62843 % (at most 0.4), 4.4 mV at u_column_table.u_sram (123.438, 12.192)
            fail drop/VSS: 0.685 % (at most 0.4), 4.79 mV at u_column_table.u_sram (123.438, 11.808)

The workload draws 81 mW, not the 76 mW of the estimate, because the
SRAMs count with their Liberty power and their given figures added. The
column table takes 7.1 mW and each gap SRAM 9.2 mW. The worst drops were
at the SRAMs and at the row ends of the output and tree channels, where
the rails reach the M5 straps from one side.

Every port now gets a buffer after global placement. The M5 straps were
made twice as wide and twice as dense (0.216 um every 1.35 um). The M6
straps stay as they are, because the top's feed points lie on them. The
flow's own estimate, with the sign-off power of every instance and the
same feed points, reads lower than sign-off at the SRAMs, so it served
only to compare grids on one placement.

=================================  ===========  ===========  ==========
Grid (M5 straps)                   VDD worst    VSS worst    Column
                                                             table
=================================  ===========  ===========  ==========
0.12 um every 2.7 um               3.63 mV      3.52 mV      3.05 mV
0.12 um every 2.7 um, M6 doubled   3.30 mV      3.00 mV      2.37 mV
0.216 um every 2.7 um              2.96 mV      2.51 mV      2.17 mV
0.12 um every 1.35 um              2.22 mV      2.16 mV      2.22 mV
0.216 um every 1.35 um             1.72 mV      1.61 mV      1.72 mV
=================================  ===========  ===========  ==========

The wider straps block about 45% of the M5 tracks. The router still
finished with 0 violations.

Whole sign-off
--------------

The second layout was signed off whole. Timing, clocks, routing, LVS and
DRC pass, with 34.1 ps of setup slack at SS and 11.4 ps of hold slack at
FF, 22.9 ps of clock skew and 32.4 ps of clock slew at TT. The verdict
lines::

    FAIL  electrical   18 of 19 items passed, 1299 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: cfg_data[6]
    FAIL  ir           0 of 2 items passed, 2722 s
            fail drop/VDD: 0.42743 % (at most 0.4), 2.99 mV at u_column_table.u_sram (123.438, 12.192)
            fail drop/VSS: 0.49514 % (at most 0.4), 3.47 mV at u_column_table.u_sram (123.438, 11.808)
    SIGNOFF FAIL enc_part (not signed off): 24 passed; failed: gatesim, rtl, ir, electrical, record

Hold repair had replaced the buffer on cfg_data[6] with its own cells
during routing. The port buffers are now kept out of the repairs, and
the electrical check then passed.

The gate-level runs fail on the synthesized netlist as on the routed one,
and the rtl check compares the logic, so neither comes from the layout.

Column table drop
-----------------

Every point but the column table stays under 2.3 mV. Sign-off lays each
SRAM's current on its pins near the middle of the macro, so the column
table's 10 mA enters its M4 pins within a few microns of x 123.4 um. The
nearest feed points are 2.1 um (VDD) and 3.3 um (VSS) away along the M6
straps, and the top feeds each strap only every 10.8 um.

A grid of its own for the column table, with M5 straps every 0.675 um,
doubled its V4 and V5 cuts (364 to 700 on VDD) and left the drop where it
was, 3.08 mV on VDD and 3.51 mV on VSS. The drop therefore lies in the M6
between the feed points and the macro, which this level cannot widen
without moving the top's feed points. That grid was dropped again.

Last layout
-----------

The last layout, with the port buffers kept, passed every timing and
layout check but ir. At sign-off it has 22.9 ps of setup slack at SS,
9.2 ps of hold slack at FF, 23.3 ps of clock skew, 265.8 ps of clock
latency at SS and 32.8 ps of clock slew at TT::

    PASS  electrical   19 of 19 items passed, 668 s
    FAIL  ir           0 of 2 items passed, 1365 s
            fail drop/VDD: 0.42771 % (at most 0.4), 2.99 mV at u_column_table.u_sram (123.438, 12.192)
            fail drop/VSS: 0.49543 % (at most 0.4), 3.47 mV at u_column_table.u_sram (123.438, 11.808)
    SIGNOFF FAIL enc_part (not signed off): 13 passed; failed: ir

The scan shift check passes on its routed netlist, with all eight chains
of 1,063 or 1,064 flops.

Runtime
-------

With 4 threads the tree stage took 20 s, the routing stage 44 s (24 s of
it in detailed routing, peak 1.7 GB) and the finish stage 12 s. Each
corner's views took under 10 s. The whole sign-off took 53 minutes on a
loaded machine.

Not checked
-----------

The SRAMs have typical views only, so paths through them and the IR
figures at their pins are estimates. The kit has no GDS for the SRAMs,
which stay black boxes in the merged GDS. The last layout, with the port
buffers kept, has been run through the timing and layout checks only, so
its function, logic, DRC and LVS checks stand on the run before it.
