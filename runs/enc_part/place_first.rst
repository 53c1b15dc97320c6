Partition placement on the synthesized netlist
==============================================

This is the first run of the partition's floorplan, power grid and
placement stages on the synthesized netlist (44,670 cells, 8,510 flops,
seven SRAMs), with the func constraints at SS, 5% OCV (10% on the SRAMs)
and 20 ps of setup uncertainty. Clocks are ideal at this stage.

Floorplan
---------

The core is sized from the cell area with every flop counted as its scan
twin, plus the SRAMs, at 62%, with the width twice the height.

=========================  =============================
Figure                     Value
=========================  =============================
Core                       220.91 x 110.43 um (24,396 um2)
Die                        223.61 x 113.13 um
Cells and SRAMs over core  62.0% before repair
Same, after placement      63.4%
Tree and output channels   17.4 um each
Narrow channels blocked    2 (the 1.08 um gaps between SRAM backs)
=========================  =============================

Cells after each stage
----------------------

=================  ===============  ==========  ====
Stage              Standard cells   Area um2    Taps
=================  ===============  ==========  ====
Synthesis          44,670           6,512       0
Scan swap          44,670           7,132       0
Floorplan, grid    44,670           7,132       2,606
Global placement   48,745           7,463       2,606
repair_design      48,784           7,466       2,606
repair_timing      48,829           7,484       2,606
Placed             48,829           7,484       2,606
=================  ===============  ==========  ====

Timing and routability
----------------------

Setup closes at placement with 45.5 ps to spare and no negative slack. The
worst register path runs inside the parity sequencer::

    Startpoint: u_parity_sequencer.running$_SDFF_PP0_
    Endpoint: u_parity_sequencer.op_valid$_SDFF_PP0_
                          -30.8  629.2   library setup time
                           48.3   slack (MET)

Hold reads -7.3 ps on ideal clocks. It is repaired behind the clock tree,
which this stage does not build. SLVT cells are 5.1% of the standard
cells (2,497).

A trial global route of the placed design overflows nowhere. Its tightest
gcell, at (52.4, 67.3) um at the foot of u_gap1, asks for 120% of what
detailed routing fills with ease, and 3% of the die is above 100%. The
crowded spots lie at the mouths of the tree channels and over the gap
SRAMs, where only M5 and M6 are free.

The picture shows what the floorplan intends. The gap SRAMs' read loads
sit in the two tree channels, the output registers (``u_output``) and the
payload staging sit in the output channel under the ``out_`` pins, and the
column table's loads sit beside it at the inner edge. At a density of 0.70
the placer leaves the strips under u_gap0 and u_gap3 at the west and east
ends empty.

Runtime
-------

With 4 threads the floorplan took 1.3 s, the grid 0.8 s and the placement
13 s, in 0.83 GB at most. Each corner's views took under 4 s and the IR
estimate 2.4 s.

Not checked
-----------

The clock tree, routing, hold repair and the shift and bist modes are not
part of these stages. The placement DEF passed the early sign-off run
(SIGNOFF PARTIAL, 5 of 5 run checks passed) and the floorplan check
(``scripts/check_floorplan.py``).
