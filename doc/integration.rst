============================
Karaka-ENC integration notes
============================

Karaka-ENC is delivered as one hard block, ``enc_top``, with eight placed
copies of the hardened partition ``enc_part`` inside it. You place it as a
macro of 971.24 x 287.28 um, feed it through its own bump grid, and drive it
from the chip's clock, reset and test controller. The sizes come from the
Karaka-ENC specification, section Outline at RTL freeze. The port behaviour
is given in the Karaka-ENC interface document.

Every layout figure below names the run that made it. The layouts of
release 1.0 are those of the clean build of commit 77b6aa0. The partition's
figures come from its whole sign-off run of that commit, and the top's from
its whole sign-off run of commit 8960d86 on the same build.

.. image:: images/enc_top_placement.png
   :width: 100%

The placement of the top (``make pictures``, layout of commit 77b6aa0), with
the cell density shaded and the VDD straps of M9 drawn. The partitions are
drawn as blocks.

.. image:: images/enc_part_placement.png
   :width: 100%

The placement of the partition, with its SRAMs, its cells and its M6
straps. The gap SRAMs and the payload SRAMs lie along the outer edge (top of
the picture), the column table at the inner edge.

Hand-off views
==============

``make handoff`` builds the views from a clean checkout into
``build/handoff/enc_top`` and ``build/handoff/enc_part``. Both levels are
delivered, so that you can time the top flat with the partitions' netlists
and parasitics. From release 1.2 the top holds FRAME_CLEAR in its own RTL
and layout. Release 1.1's ECO'd top is built from its own commit (README,
section Older releases).

============  ==========================  ==============================================
View          Files in each level folder  Content
============  ==========================  ==============================================
GDS           ``LEVEL.gds``               routed layout, with the partition layouts
                                          merged in at the top. The SRAMs stay as their
                                          abstract views, because the kit has no SRAM
                                          layout.
DEF           ``LEVEL.def``               the finished layout
netlist       ``LEVEL.v``                 Verilog after routing, with the scan chains
                                          stitched
SPEF          ``LEVEL_ss.spef``,          the router's extraction with the kit's rules
              ``_tt``, ``_ff``
SDC           ``func.sdc``,               the constraints of each mode
              ``shift.sdc``,
              ``bist.sdc``
LEF           ``LEVEL.lef``               abstract with pins and obstructions
Liberty       ``LEVEL_ss.lib``, ``_tt``,  one timing model a corner, each written in its
              ``_ff``                     own session from the func constraints without
                                          ``set_driving_cell``
manifest      ``MANIFEST.tsv``            size, sha256, commit and the log of the run
                                          that wrote each file
============  ==========================  ==============================================

The kit has one set of RC rules, so the SPEF files of the three corners are
one extraction under three names, and the manifest says so. The SDC files
keep their names, because ``bist.sdc`` sources ``func.sdc`` beside it. Each
SDC also sources the sign-off's SDC helper (``/opt/signoff/sdc.tcl``) for
``at_mean_arrival``, which refers the port budgets to the register nearest
the mean clock arrival. Without that helper you must give the port delays
your own reference. Set ``::clock_tree_built`` to 1 before you read an SDC
on the routed layout, or the budgets count from the ideal clock edge.

The top's timing models are written with the partitions' models of the same
corner. They leave out the path exceptions that name inner pins (the scan
inputs and the TAP crossings), so they are tighter than the layout there.
Take the Liberty views from the same run as the GDS, because the clock
insertion delay is built into them.

``make handoff-timing`` times the top from its hand-off folder alone, with
the partitions as their Liberty views, in every mode at SS, TT and FF, and
fails where worst setup or hold lies more than 13.6 ps from the top's
sign-off. On the views of release 1.0 (the clean build of commit 77b6aa0)
every mode and corner agrees within 5.9 ps (Top timing from the hand-off
views, in ``runs/enc_top``).

Pins and budgets
================

Every budget is the time used outside the block, counted from the mean
clock arrival at the block's port registers, with a minimum delay of 0. The
constraints drive every input with ``BUFx2_ASAP7_75t_R`` and load every
output with 10 fF.

================  ======================================  ==============  =========  ==========  ==========
Interface         Pins                                    Edge, layers    Clock      Inputs      Outputs
================  ======================================  ==============  =========  ==========  ==========
ingest            ``in0_`` to ``in7_`` (valid, data,      west,           clk        270 ps      340 ps
                  last in, ready out)                     M4 and M6                              (ready)
channels          ``ch0_`` to ``ch7_`` in order,          north and       clk        270 ps      340 ps
                  ``ch8_`` to ``ch15_`` in order (valid,  south,                     (ready)
                  data, last out, ready in)               M5 and M7
read-return       ``rr_in_valid``, ``rr_in_data``         west            clk        300 ps
                  ``rr_out_valid``, ``rr_out_data``       east            clk                    300 ps
test access       ``tck``, ``tms``, ``tdi``, ``tdo``,     east            tck        20 ns       10 ns
                  ``trst_n``
scan              ``scan_in``, ``scan_out`` (16 each),    east            scan_clk   2 ns        2 ns
                  ``scan_en``, ``test_mode``
clock and reset   ``clk``, ``rst_n``                      north, middle
================  ======================================  ==============  =========  ==========  ==========

The ingest, channel and read-return budgets hold in modes func and bist. In
mode shift every port has 2 ns, 40% of the shift period. The host launches
``tms`` and ``tdi`` on the falling edge of ``tck`` and samples ``tdo`` on
the rising edge. The scan ports carry no function in modes func and bist.
The block uses M1 to M7 for signals and M8 and M9 for its power grid, so
keep the chip's routing off the block. The read-return bus runs from the
west edge to the east edge along the spine, so place the decoder array's
source on the west and its sink on the east.

Clocks
======

=========  ===========  ===========  ============================================
Clock      Port         Period       Modes
=========  ===========  ===========  ============================================
clk        ``clk``      680 ps       func, bist
scan_clk   ``clk``      5.0 ns       shift
tck        ``tck``      40.0 ns      func, shift, bist, asynchronous to the others
=========  ===========  ===========  ============================================

Every clock has 20 ps of setup and 10 ps of hold uncertainty. The scan clock
arrives on the ``clk`` pin, so your clock mux sits outside the block.
``clk`` enters at the middle of the north edge, between ``u_part1`` and
``u_part2``, and the tree's root is at the die centre. Balance your clock to
the ``clk`` pin with the insertion delay of the Liberty view. From ``clk``
to the registers the views give 433 to 496 ps at SS, 327 to 399 ps at TT
and 268 to 349 ps at FF (rising edge at the smallest input slew, views of
commit 77b6aa0). Skew inside the block is at most 120 ps across the
hierarchy. All crossings between ``tck`` and ``clk`` are inside the block.

Resets
======

Connect ``rst_n`` to the chip's reset for the clk domain, and hold it low
for at least 16 clk cycles with ``clk`` running. Hold ``rr_in_valid`` low
while the block is in reset, because words that pass through the
read-return pipe then are lost. The last handshake completes at most two
clk cycles after ``rst_n`` falls, and every port accepts again within 16
cycles after ``rst_n`` rises.

Connect ``trst_n`` to the chip's test reset, and hold it low for at least 2
``tck`` cycles, with ``tms`` at 1 when it rises. ``trst_n`` alone does not
disturb codeword traffic.

Power and bumps
===============

The block has its own bumps on a 50 um grid over the whole die, 20 columns
by 6 rows, 60 for VDD and 60 for VSS, alternating in both directions (a
checkerboard, VDD at the south-west corner). They are the only feed points
of its grid, so every bump must be connected in the package. At the steady
state of the virus workload the sign-off prices the block at 582.7 mW at TT
(eight partitions at 59.5 mW and the top's own cells at 107.0 mW), which is
0.83 A a rail and 13.9 mA a bump on average, or 17.3 mA at 1.25 times. The
Karaka-ENC virus workload document describes the load.

The static drop from the bumps to the cells is budgeted at 2.4% of 0.7 V at
that load, 0.3% for the partition and 2.1% for the top. The levels' drops
add.

======  ====================  ====================  ====================
Rail    Top, bumps to         Partition, landings   Worst sum
        partition landings    to cells
======  ====================  ====================  ====================
VDD     12.8 mV (1.83%)       0.88 mV (0.13%)       13.7 mV (1.95%)
VSS     13.3 mV (1.90%)       1.88 mV (0.27%)       15.2 mV (2.17%)
======  ====================  ====================  ====================

The sign-off's check draws each partition's current at the centre of its
pins, so its worst nodes are the partitions' centres. The project's
landing-load run (``make landing-ir``), which loads each partition at the
landings of the top's M7 straps instead, reads 7.0 mV (1.00%) on VDD and
6.5 mV (0.93%) on VSS for the top on the same layout. The drop ahead of the
bumps, in the package and the chip's supply, is yours to budget. The
Karaka-ENC IR drop maps show both levels.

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
in release 1.0 it stays set until ``rst_n``. From release 1.1 you can clear
it through the TAP instruction FRAME_CLEAR without a reset (interface
document, section FRAME_CLEAR). Send the whole load again.

To change part of the tables later, send the frames between codewords and
then a commit whose count is the sum of their beat counts. Codewords that
arrive between the first table write and the commit are dropped and set the
partition's discard bit. A short change costs the partition's output about
55 cycles.

Test access
===========

Memory test
-----------

The TAP is a complete IEEE 1149.1 controller without a boundary register.
Chain it behind the chip's test access as your test architecture allows. The
IDCODE manufacturer field is 0, and you must set it to your own code in the
RTL before tape-out. The March overwrites every SRAM, tables included, so
plan it between traffic:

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

The sign-off's gate simulation runs every testbench run on the routed
netlist of each level, from three random start states and from all ones,
and every run passed in the whole sign-off runs named above. Two of them
show the memory test from the TAP:

=============================  ===========================================
Run                            Result on the routed netlists
=============================  ===========================================
``test=bist``                  a passing March: STATUS done 1, fail 0, no
                               partition failing, and codewords correct
                               after the tables are loaded again
``test=bist_fault``,           a fault at address 255 in every partition's
``sram_fault=255``             SRAM models: done 1, fail 1, fail bits 11:4
                               all set, done only after the last compare
=============================  ===========================================

Note that neither run holds both routed netlists at once. The top's run
simulates the routed top with the partitions as RTL, and the partition's
run simulates the routed partition in all eight places under the top's RTL.
The project's check ``make check-bist-gates`` holds both, and on the build
of commit 6d06e5a (check of commit e7b6652) and again on the release build
of commit 77b6aa0 its March from the TAP passed
on clean SRAMs and, with the last read of one payload SRAM wrong, read fail
1 with only that partition's bit set, for each partition in turn (Memory
test on the routed netlists, in ``runs/enc_top``).

Scan
----

Scan is full scan with the TAP excluded, and the SRAMs are not on the
chains. Every chain flop is clocked on the rising edge of ``clk``, which
carries scan_clk in mode shift, so the chains need and hold no lockup
latch. The clock gates are opened by ``test_mode``. Hold ``scan_en`` and ``test_mode`` at 1
only in mode shift, and change them only while ``clk`` is stopped. Shift
overwrites the block's state, so assert ``rst_n`` and reload the tables
afterwards.

============  =======  ==================  ====================================
Level         Chains   Flops a chain       Path
============  =======  ==================  ====================================
``enc_part``  0 to 7   1,073 or 1,074      stitched by location in the
                                           partition, 8,588 flops
``enc_top``   0 to 7   8,584 or 8,592      from ``scan_in[7:0]``, partition
                                           chain k of ``u_part3``,
                                           ``u_part2``, ``u_part1``,
                                           ``u_part0``, ``u_part4``,
                                           ``u_part5``, ``u_part6`` and
                                           ``u_part7`` in turn, to
                                           ``scan_out[7:0]``
``enc_top``   8 to 15  1,126 or 1,127      the top's own 9,010 flops, stitched
                                           by location
============  =======  ==================  ====================================

The partition's scan flops have an inverted output only, so each partition
chain inverts once per flop. A chain of odd length (1,073 flops) inverts as
a whole, and one of even length does not. At the top, chains 0 to 7 pass an
even number of inversions and do not invert, while chains 11 and 15 do.

The project's scan shift check (``make own-checks``) shifts a 64-bit
pattern through every chain of the final netlists of both levels with
``scan_en`` and ``test_mode`` at 1. On the release build of commit 77b6aa0
every chain of both levels passed, with the shift length equal to the flop
count of the netlist and the polarity as traced. The chain hops between
partitions span about 240 um and are timed in mode shift only. Hold in mode
shift is met by +7.2 ps at FF, the worst hold of the top in any mode.

Known limits
============

* The SRAMs have typical timing views only. Their timing is derated by 10%
  instead of 5%, and every timing and power figure that rests on them is an
  estimate.
* The hand-off SPEF is the router's extraction. The sign-off extracts its
  own, with a resistance set for each cut layer, and times the ``rst_n``
  path 13 ps faster in mode shift at SS. Time with the sign-off's figures
  where they differ.
* The gate-level memory test from the TAP (``make check-bist-gates``) puts
  faults only into the payload SRAMs, and runs from one unknown start state
  without timing.
* The kit ships no layout for its SRAMs, so their cells in the GDS are
  empty. Replace them with the SRAMs' layout before tape-out. The
  partition's M4-M5 supply vias land on the SRAMs' M4 supply bars.

Open items
==========

The open items of the whole sign-off of release 1.0, as ``signoff/pending``
lists them:

===================  ==========================================================
Item                 Figure
===================  ==========================================================
top layout rule      M4.W.3 (an M4 shape drawn vertically may not be an even
M4.W.3               multiple of the minimum width), 27,380 markers, every one
                     on the M4 supply bars of the kit's SRAMs inside the
                     partitions, where the partition's supply vias land. The
                     top's rule check reads those SRAMs as empty cells. The
                     partition's own check, which takes them with their LEF
                     pins, is clean, and ``make check-sram-markers`` finds
                     no marker elsewhere. The item is listed as a fault of
                     the sign-off command.
===================  ==========================================================

The partition is signed off. The top is not signed off while this item is
open. Release 1.1's ECO'd top has the same open item (27,003 markers in its
whole run, all on the SRAM supply bars) and no other. Release 1.1 settles the
seven mutants that release 1.0 left open (``runs/mutants.rst``).
