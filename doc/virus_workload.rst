===========================
Karaka-ENC virus workload
===========================

The virus workload is the testbench run ``test=virus_workload`` of
``tb/enc_top_tb.sv``. It loads the block as hard as its function allows, and
the sign-off takes the power of both levels, and from it the static drop,
from the activity of this run on the routed netlists. The same run measures
the steady-state interval at each partition's output, which must be at most
288 cycles.

What the workload drives
========================

The testbench first loads code A on all eight streams and sets the
gap-read stress bit through the TAP (BIST_CONTROL bit 1) while the tables
load. It then queues seven codewords on every stream back to back, with
the channel bit alternating, so that both channels of every partition
carry traffic. Every channel holds ready at 1 throughout.

=====================  =========================================================
Input                  Behaviour during the workload
=====================  =========================================================
``in<k>_data``         The payload of each stream is complemented on every
                       beat. Each stream has its own first beat, drawn by the
                       reference model so that the codeword's gap vector g has
                       a one in every byte. Each byte of g masks one leaf of
                       the gap reduction trees, so no leaf stays idle.
``in<k>_valid``        Held at 1 from the first header to the last beat. The
                       partition's unsent limit paces intake through
                       ``in<k>_ready``.
gap-read stress        Set before the first codeword. Every partition reads
                       all four gap SRAMs in every cycle at cycling addresses,
                       not only in the 64 cycles of each codeword's gap
                       phase. The results are used only in a gap phase.
``rr_in_data``         Every one of the 320 bits is inverted in every cycle.
``rr_in_valid``        Held at 1, so every stage of the read-return pipe
                       loads in every cycle.
``ch<n>_ready``        Held at 1 on all sixteen channels.
=====================  =========================================================

The run passes only when every codeword and read-return word matches the
reference model, and it fails when the interval exceeds 288 cycles.

Steady-state window
===================

The run prints three figures after the last codeword has left::

    FIGURE cycles_per_codeword 288
    FIGURE virus_start_ns 1357
    FIGURE virus_end_ns 2138

The window starts at the latest start of a third codeword over the eight
partitions and ends at the earliest start of a seventh. Before it, reset and
table loading dilute the load, and after it the streams run dry. The
sign-off configuration of each level takes its activity from this window
alone (``from_ns`` and ``to_ns`` under ``[power]``). The window above is
that of the whole sign-off runs of commit 6d06e5a (partition) and commit
b38aec3 (top), and spans 781 ns, about 1,150 clk cycles or four codeword
intervals.

Activity reached
================

The activity below is read from the sign-off's activity files, which hold
each net's transitions per second and its duty over the window. A rate is
divided by the clk frequency (1.47 GHz) to give toggles a cycle, where 1.0
is a change in every cycle.

Ports of the top, from the top's run of commit b38aec3:

=======================  =====  ===============  ===================
Ports                    Bits   Toggles a cycle  Duty
=======================  =====  ===============  ===================
``rr_in_data``           320    1.00 on every    0.50
                                bit
``rr_out_data``          320    1.00 on every    0.50
                                bit
``in<k>_data``           512    0.89 (0.891 to   0.50
                                0.892)
``ch<n>_data``           1024   0.91 (0.90 to    0.50
                                0.94)
=======================  =====  ===============  ===================

The ingest rate is about the share of payload beats in each codeword
interval (256 of 288 cycles). Every payload beat is the complement of the
one before, and the stream waits while the output paces intake.

Gap multiplier of the partition, from ``make virus-activity`` on the
partition's run of commit 6d06e5a (``u_gap0`` to ``u_gap3``):

==============================  =====  ===============  ===================
Signal or group                 Count  Toggles a cycle  Note
==============================  =====  ===============  ===================
``gap_stress``                  1      0                high for the whole
                                                        window
SRAM ``ce_in``                  4      0                enabled in every
                                                        cycle
SRAM ``we_in``                  4      0                never a write
SRAM ``addr_in``                24     0.33 (0.03 to
                                       0.99)
SRAM ``rd_out``                 1024   0.40 (0.22 to
                                       0.53)
cells from SRAM data to the     2352   0.21             1246 never toggle
tree registers
tree registers (``partial``)    128    0.52             none silent
cells after the tree registers  111    0.50
==============================  =====  ===============  ===================

Every gap SRAM is read in every cycle, and every tree register switches
in every cycle. About half of the AND cells between the SRAM outputs and
the trees never toggle, because their bit of g is 0 for the whole window.

Required activity
=================

A power change must not lighten the workload, so ``make virus-activity``
fails, and does not only report, when any of the activity below falls
short, or when a file, net or register group cannot be found. It reads
both levels' sign-off outputs.

==========================  =====  ===============================================
Check                       Count  Rule
==========================  =====  ===============================================
gap SRAM reads              4      duty of ``ce_in`` less that of ``we_in`` at
                                   least 0.9995, and at least 1.999 clock pin
                                   transitions a cycle
tree registers              128    at least 0.25 toggles a cycle each, and 0.4
                                   on average
read-return bits            1,600  at least 0.99 toggles a cycle at both ports
                                   and in the three pipe stages
ingest bits                 3,072  0.98 to 1.02 toggles per accepted beat at
                                   the ports and in every retiming slice
==========================  =====  ===============================================

The window holds about 1,150 cycles, so a single cycle without a gap read
fails. New random data toggles a register about 0.5 times a cycle, and the
tree registers spread from 0.34 to 0.75, while one that is loaded only in
the 64 gap cycles of a codeword interval cannot exceed 0.22. An ingest
stream's accepted beats a cycle are taken as the duty of ``in<k>_ready``
while ``in<k>_valid`` is held at 1, and the 2% margin covers the header
beat of each codeword. On release 1.1's runs (commit d62aea9) the checks
read a read duty of 1.0000 on every gap SRAM, 0.340 toggles a cycle on the
least tree register (0.515 on average), 0.9996 on the least read-return bit
and 0.9952 to 0.9962 toggles per beat on the ingest bits.

Note that the read duty limit relies on the window's length. In a window of
over 2,000 cycles one missed read would pass, and the number of retiming
slices of each stream is not checked against the RTL.

Power
=====

The sign-off prices the workload at the TT corner in mode func, with
extracted parasitics. Each SRAM counts at the requirements' figure alone
(3 mW for each 256x64 and 128x64, 5 mW for each 64x256), and the top
counts each partition at the power of the partition's own run.

==========================  ===============  ==================================
Level                       Power            Run
==========================  ===============  ==================================
``enc_part``                59.5 mW, of      whole sign-off of commit 77b6aa0
                            which SRAMs      (release 1.0)
                            29.5 mW
``enc_top`` own cells       107.0 mW         whole sign-off of commit 8960d86
                                             on the same build
eight partitions            475.7 mW         the partition's figure, eight
                                             times
``enc_top`` in all          582.7 mW         whole sign-off of commit 8960d86
==========================  ===============  ==================================

Of the top's own 107.0 mW, the data logic takes 65 mW and the registers
35 mW, since every ingest, read-return and channel bit switches at or near
every cycle, and the clock tree 7.5 mW. Before release 1.0 the top drew
121 mW (whole sign-off of commit b38aec3); the hold repair with delay cells
of ``runs/enc_top/hold_buffers.rst`` took most of the difference. The SRAMs
have typical views only, so these figures are estimates.

Running it
==========

The workload runs on the RTL among every other testbench run with::

    make bench

Its power and drop on the routed netlist of one level come from the
sign-off's power and ir checks, for example for the partition::

    signoff run signoff/enc_part.toml --only power,ir -j 4 --out build/signoff/enc_part-virus

On the build of commit 6d06e5a this took 18 minutes and gave the partition's
59.5 mW and 1.84 mV (0.26%) of drop again.

The top's power counts each partition at the power of the partition's own
sign-off run, so run the partition's first, as ``make signoff`` does.
``make virus-activity`` then writes the gap activity table from the
partition's output, and ``make ir-maps`` the drop maps of both levels.

Power by kind
=============

The tables below break release 1.1's power at the virus workload down by
kind at each level. ``make power-breakdown`` read them from the outputs of
``make signoff`` of commit d62aea9 from a clean checkout, which priced the
routed partition and the ECO'd top's routed layout at TT in mode func,
with the activity of the steady-state window (1357 to 2138 ns). At each level the kinds add up to the sign-off's
total to within 0.001%, and the script fails beyond 0.5%.

Every figure is in mW. Switching power is split into the charge of the
wire capacitance and of the pin capacitance of the loads.

``enc_part`` (59.463 mW):

======================================  ========  ============  ===========  =======  ======  =====
Kind                                    Internal  Switching on  Switching    Leakage  Total   Share
                                                  wire          on pins
======================================  ========  ============  ===========  =======  ======  =====
clock tree buffers and inverters        1.661     1.162         2.816        0.000    5.639   9.5%
clock gates (ICG)                       0.003     0.000         0.001        0.000    0.004   0.0%
register clock pins                     12.265    0             0            0        12.265  20.6%
registers, data part                    1.104     0.292         0.541        0.003    1.940   3.3%
combinational logic from synthesis      1.778     1.388         1.392        0.025    4.584   7.7%
logic restructured by the layout flow   0.034     0.028         0.040        0.001    0.103   0.2%
hold and delay cells                    0.476     0.038         0.115        0.000    0.629   1.1%
repeaters and port buffers              0.749     1.664         2.320        0.031    4.765   8.0%
7 SRAMs (29.0 fixed)                    0         0.295         0.241        0        29.536  49.7%
total                                   18.068    4.867         7.467        0.061    59.463  100%
======================================  ========  ============  ===========  =======  ======  =====

The clock network (the first three rows) takes 17.9 mW, or 30%. Leakage is
0.0058 mW in RVT cells, 0.0071 mW in LVT cells and 0.0481 mW in SLVT
cells. Tie, tap and filler cells draw nothing.

``enc_top``, the ECO'd top of release 1.1 (582.962 mW). The top's own
cells are given with their share of the top's own 107.257 mW, and the
block adds eight times the partition's kinds, with its share of the whole:

======================================  ========  ============  ===========  =======  =======  =====  =======  =====
Kind                                    Internal  Switching on  Switching    Leakage  Own      Share  Block    Share
                                                  wire          on pins               cells           in all
======================================  ========  ============  ===========  =======  =======  =====  =======  =====
clock tree buffers and inverters        2.368     1.773         3.432        0.009    7.581    7.1%   52.691   9.0%
clock gates (ICG)                       ---       ---           ---          ---      0        0%     0.031    0.0%
register clock pins                     15.153    0             0            0        15.153   14.1%  113.273  19.4%
registers, data part                    14.443    1.644         3.660        0.020    19.768   18.4%  35.287   6.1%
combinational logic from synthesis      5.632     7.091         4.835        0.012    17.570   16.4%  54.239   9.3%
logic restructured by the layout flow   0.062     0.080         0.027        0.001    0.170    0.2%   0.996    0.2%
hold and delay cells                    1.224     0.328         0.674        0.000    2.226    2.1%   7.254    1.2%
repeaters and port buffers              10.447    27.369        6.918        0.055    44.789   41.8%  82.907   14.2%
56 SRAMs (232.0 fixed)                  ---       ---           ---          ---      0        0%     236.285  40.5%
total                                   49.330    38.285        19.546       0.096    107.257  100%   582.962  100%
======================================  ========  ============  ===========  =======  =======  =====  =======  =====

Over the whole block, internal power is 193.9 mW, switching on wire
77.2 mW, switching on pins 79.3 mW, leakage 0.59 mW and the SRAMs' fixed
figures 232.0 mW. The top's own leakage is 0.0037 mW in RVT cells,
0.0074 mW in LVT cells and 0.0849 mW in SLVT cells.

How the kinds are separated
---------------------------

Each instance keeps the power of the sign-off's instance table and is
sorted by its connections, master and name:

* The clock network is traced from the ports that carry a clock in the
  mode's constraints (``clk``, and ``tck`` at the top) through buffers,
  inverters and the ICG cells, down to the register and SRAM clock pins.
* Registers are the other cells with a ``CLK`` pin.
* Hold and delay cells are the HB masters and the cells that hold repair
  names (``hold*``, ``eco_hold_*``, ``eco_fc_hold_*``).
* Repeaters and port buffers are the cells that the layout flow and the
  ECO's stages name ``rebuffer*``, ``split*``, ``eco_fc_split_*``,
  ``wire*``, ``max_length*``, ``load_slew*``, ``input*``, ``output*`` and
  ``scan_out_buffer_*``. Timing repair also remaps and clones gates
  (``remap*``, ``clone_*``), which is the restructured logic.
* Everything else carries the names that synthesis gives, and any other
  name stops the script.

A register's internal power is split in an own timing session, which the
make target runs with the layout tool's timer. The session reads the same
Liberty, the routed netlist, the sign-off's parasitics, port loads and
activity, and repeats the sign-off's power of the standard cells to within
0.002%. It then sets every register pin but ``CLK`` to zero toggles,
keeping its duty, and prices the registers again. The timer sums internal
power pin by pin, each table weighted by its own pin's toggle rate and its
conditions by the duty of the others, so the power that remains is exactly
the clock pin's share. The rest of the register, its output switching and
its leakage are the data part.

Switching power is split over each cell's output nets by toggle rate times
capacitance. The wire capacitance comes from the sign-off's own extraction,
and the pin capacitance holds the loads' input pins and the constraints'
10 fF on each output port. Recomputed from these capacitances at 0.7 V the
switching power equals the sign-off's (12.334 and 57.831 mW). Note that the
layout flow's own SPEF has 7.7% (partition) and 7.4% (top) more wire
capacitance than the sign-off's extraction, which the tables use.

The sign-off prices the SRAMs through copies of the kit's views without
power groups, so the instance table shows for each SRAM only the switching
of the nets that it drives (0.536 mW in the partition). The report adds the
requirements' figures, 29.0 mW a partition. At the top, each partition's
row in the instance table reads zero, and the report counts each partition
at its own run's 59.463 mW.

What no lever can lower
-----------------------

The SRAMs' 232 mW, 40% of the block, are the requirements' figures. The
read-return bus carries 320 bits across the 971 um of the top, and the
workload inverts every bit in every cycle. Its nets, from ``rr_in_data``
through the three pipe stages to ``rr_out_data``, switch 22.1 mW at the
top, of which 18.4 mW charge 52.5 pF of wire. The ingest streams switch
every payload bit (0.84 toggles a cycle on average over their nets), and
their nets from ``in<k>_data`` to the partitions switch 18.0 mW, of which
13.7 mW on 46.3 pF of wire. Together the two buses take 40.1 mW, or 37% of
the top's own power, and the wires must cross the block whatever the
layout.

Two charges fall outside both sign-off totals. The nets from the ports of
both buses switch another 0.62 mW, which belong to the driver outside the
block. The nets that the partitions drive at the top switch 0.70 mW in the
session, and the sign-off counts them at neither level, because the
partition's run loads each output with the constraints' 10 fF only. The activity comes
from a simulation without cell delays, so glitch power is left out at both
levels.

To repeat the tables, point the make variables at the build of commit
d62aea9 (``R`` below is that checkout) and give the output a folder of your
own::

    make power-breakdown \
      SIGNOFF_OUT_PART=$R/build/signoff/enc_part \
      SIGNOFF_OUT_TOP=$R/build/signoff/enc_top_frame_clear \
      PART_FINAL_DEF=$R/build/enc_part/final.def \
      PART_FINAL_NETLIST=$R/build/enc_part/final.v \
      PART_FINAL_SPEF=$R/build/enc_part/final.spef \
      TOP_FINAL_DEF=$R/build/eco/frame_clear/layout/final.def \
      TOP_FINAL_NETLIST=$R/build/eco/frame_clear/layout/final.v \
      TOP_FINAL_SPEF=$R/build/eco/frame_clear/layout/final.spef \
      POWER_BREAKDOWN_OUT=build/checks/power_breakdown_1_1

It runs the self-test, then both levels, in about one minute, and writes
``enc_part.txt`` and ``enc_top.txt`` with the tables, the session logs and
the bus figures.
