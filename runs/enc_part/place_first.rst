Partition placement on the synthesized netlist
==============================================

This is the first run of the partition's floorplan, power grid and
placement stages on the synthesized netlist (44,428 cells, 8,448 flops,
seven SRAMs), with the func constraints at SS, 5% OCV (10% on the SRAMs)
and 20 ps of setup uncertainty. Clocks are ideal at this stage.

Floorplan
---------

The core is sized from the cell area with every flop counted as its scan
twin, plus the SRAMs, at 62%, with the width twice the height.

=========================  =============================
Figure                     Value
=========================  =============================
Core                       220.75 x 110.43 um (24,378 um2)
Die                        223.45 x 113.13 um
Cells and SRAMs over core  61.9% before repair
Same, after placement      63.6%
Tree and output channels   17.4 um each
Narrow channels blocked    2 (the 1.08 um gaps between SRAM backs)
=========================  =============================

Cells after each stage
----------------------

=================  ===============  ==========  ====
Stage              Standard cells   Area um2    Taps
=================  ===============  ==========  ====
Synthesis          44,428           6,495       0
Scan swap          44,428           7,111       0
Floorplan, grid    44,428           7,111       2,606
Global placement   48,564           7,433       2,606
repair_design      48,615           7,437       2,606
repair_timing      48,618           7,524       2,606
Placed             48,618           7,524       2,606
=================  ===============  ==========  ====

Timing and routability
----------------------

Setup closes at placement with 42.3 ps to spare and no negative slack. The
worst register path runs inside the parity pass::

    Startpoint: u_parity_sequencer.read_context$_SDFFE_PP0P_
    Endpoint: u_back_substitution.g[203]$_DFFE_PP_
                          -32.2  627.8   library setup time
                           44.5   slack (MET)

Hold reads -7.4 ps on ideal clocks. It is repaired behind the clock tree,
which this stage does not build. SLVT cells are 6.5% of the standard
cells (3,184).

A trial global route of the placed design overflows nowhere. Its tightest
gcell, at (67.3, 102.6) um over u_gap1, asks for 119% of what detailed
routing fills with ease, and 4% of the die is above 100%. These spots lie
over the gap SRAMs, where only M5 and M6 are free.

The picture shows what the floorplan intends. The gap SRAMs' read loads
sit in the two tree channels, the output registers (u_output) and the
payload staging sit in the output channel under the out_ pins, and the
column table's loads sit beside it at the inner edge. At a density of 0.70
the placer leaves the strips under u_gap0 and u_gap3 at the west and east
ends empty.

Runtime
-------

With 4 threads the floorplan took 1.9 s, the grid 0.7 s and the placement
26 s, in 0.75 GB at most.

Not checked
-----------

The clock tree, routing, hold repair and the shift and bist modes are not
part of these stages. The placement DEF also passed the early sign-off run
and the floorplan check (``scripts/check_floorplan.py``).
