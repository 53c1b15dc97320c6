============================
Karaka-ENC integration notes
============================

Karaka-ENC is delivered as one hard block, ``enc_top``, with eight placed
copies of the hardened partition ``enc_part`` inside it. You place it as a
macro of 971.24 x 287.28 um, feed it through its own bump grid, and drive it
from the chip's clock, reset and test controller. The sizes come from the
Karaka-ENC specification, section Outline at RTL freeze.
The port behaviour is given in the Karaka-ENC interface document.

Hand-off views
==============

``make handoff`` builds the views from a clean checkout of the repository
into ``build/handoff/enc_top`` and ``build/handoff/enc_part``. Both levels are
delivered, so that you can time the top flat with the partitions' netlists
and parasitics.

============  ==============  ==================================================
View          Levels          Content
============  ==============  ==================================================
GDS           top, partition  ``final.gds``, routed layout with the partition
                              layouts merged in at the top (the SRAMs stay as
                              their abstract views, because the kit has no
                              SRAM layout)
DEF           top, partition  ``final.def``, the finished layout
netlist       top, partition  ``final.v``, Verilog after routing, with the scan
                              chains stitched
SPEF          top, partition  ``final.spef``, extracted with the kit's rules
SDC           top, partition  ``LEVEL.MODE.sdc`` for func, shift and bist
LEF           top, partition  ``enc_top.lef`` and ``enc_part.lef``, abstracts
                              with pins and obstructions
Liberty       top, partition  ``LEVEL_ss.lib``, ``_tt`` and ``_ff``, one
                              timing model a corner, each written in its own
                              session from the func constraints without
                              ``set_driving_cell``
============  ==============  ==================================================

The top's timing models are written with the partitions' models of the same
corner. They leave out the path exceptions that name inner pins (the scan
inputs and the TAP crossings), so they are tighter than the layout there.

The SRAM macros have typical timing views only. Their timing is derated by
10% instead of 5%, and every figure that rests on them is an estimate. Take
the Liberty views from the same run as the GDS, because the partition's
clock insertion delay is built into them.

Pins
====

===========  ==========================================================
Edge         Pins
===========  ==========================================================
west         ``in0_`` to ``in7_`` and ``rr_in_``, spread over the edge
north        ``ch0_`` to ``ch7_`` in order, each beside its partition,
             and ``clk`` and ``rst_n`` at the middle of the edge
south        ``ch8_`` to ``ch15_`` in order, each beside its partition
east         ``rr_out_``, ``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``,
             ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``
===========  ==========================================================

Pins on the west and east edges are on M4 and M6, and pins on the north and
south edges on M5 and M7. The block uses M1 to M7 for signals and M8 and M9
for its power grid, so keep the chip's routing off the block. The
read-return bus runs from the west edge to the east edge along the spine, so
place the decoder array's source on the west and its sink on the east.

Clock
=====

``clk`` enters at the middle of the north edge, between ``u_part1`` and
``u_part2``, and the block's tree has its root at the die centre. Balance
your clock to the ``clk`` pin with the insertion delay that the Liberty view
gives. Inside the block, skew is at most 120 ps across the hierarchy. The
tree is balanced without regard to the data paths, so the port registers at
the die edges keep nearly the same offset from the mean arrival at SS and
FF, and the port budgets hold at both corners.

In mode shift, the scan clock of 5 ns must arrive on the same ``clk`` pin, so
your clock mux sits outside the block. ``tck`` is a separate 40 ns clock,
asynchronous to ``clk``, and all crossings between them are inside the
block.

Power and bumps
===============

The block has its own bumps on a 50 um grid over the whole die, VDD and VSS
alternating by column. They are the only feed points of its grid, so every
bump must be connected in the package. At the steady state of the virus
workload the sign-off prices the block at about 0.6 W (eight partitions at
59.5 mW and the top's own cells at about 121 mW), about 0.85 A a rail and
14 mA a bump. Its own static drop is budgeted at 2.4% of 0.7 V at that load
(3% at 1.25 times), 0.4% for the partition and 2.0% for the top, measured
from the bumps. The partition meets its share (0.26%), but the top does not
yet (2.81% on VDD), so plan for about 3.1% inside the block until the top's
grid is reworked. The drop ahead of the bumps, in the package and the chip's
supply, is yours to budget.

Reset and test access
=====================

Connect ``rst_n`` to the chip's reset for the clk domain. Hold it low for at
least 16 clk cycles with ``clk`` running. Hold ``rr_in_valid`` low while the
block is in reset, because words that pass through the read-return pipe then
are lost. The block accepts no transfer while in reset and accepts again
within 16 cycles after ``rst_n`` rises.

Connect ``trst_n`` to the chip's test reset, and hold it low for at least 2
``tck`` cycles with ``tms`` at 1 when it rises. The TAP is a complete IEEE
1149.1 controller without a boundary register. Chain it behind the chip's
test access as your test architecture allows. The IDCODE manufacturer field
is 0, and you must set it to your own code in the RTL before tape-out.

Scan has 16 chains. Chains 0 to 7 pass through all eight partitions and
chains 8 to 15 hold the top's own flops. Hold ``scan_en`` and ``test_mode``
at 1 only in mode shift, and change them only while ``clk`` is stopped. Shift
overwrites the block's state, so assert ``rst_n`` and reload the tables
afterwards.

Loading the tables
==================

After ``rst_n`` every partition holds configuration-valid at 0 and drops
every codeword. Load each stream before you send codewords on it:

#. Send a column-table frame (target 0, address 0, 128 beats).
#. Send a gap-matrix frame (target 1, address 0, 1024 beats).
#. Send a shift-register frame (target 2, address 0, 16 beats).
#. Send a commit frame (target 3, address 0, one beat with 1168 in bits
   15:0).
#. Read STATUS through the TAP. Bits 35:28 must all be 1.

If a configuration-valid bit stays at 0, a frame was rejected or cut short.
The stream's frame-error bit in STATUS bits 19:12 tells you which stream, and
it stays set until ``rst_n``. Send the whole load again.

To change part of the tables later, send the frames between codewords and
then a commit whose count is the sum of their beat counts. Codewords that
arrive between the first table write and the commit are dropped and set the
partition's discard bit. A short change costs the partition's output about
55 cycles.

Running the memory test
=======================

The March overwrites every SRAM, tables included, so plan it between
traffic:

#. Stop sending codewords. A March waits for every partition to drain, and
   codewords that arrive after it are dropped until the tables are loaded
   again.
#. Select BIST_CONTROL and write bit 0 to 1, with bit 1 at 0. Check first
   that STATUS bit 3 (served) is 0.
#. Select STATUS and read it until bit 1 (done) is 1. The March takes about
   2,600 clk cycles after the drain, about as long as one STATUS read.
#. Read STATUS once more. Bit 2 is the overall result and bits 11:4 give the
   failing partitions.
#. Load the tables on every stream as above.

BIST_CONTROL bit 1 keeps the gap SRAMs read every cycle. It serves power
measurement only, so leave it at 0 in normal operation.

Open items
==========

This document gives no layout figures. The README gives the targets against
the measured results of each level, and the run records give the state of
each level's flow and sign-off, including what has not yet passed.
