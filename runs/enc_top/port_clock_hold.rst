Top port timing: clock tree, constraints and hold ECO
=====================================================

The first whole sign-off of the top (layout of commit feb9ae2) failed
setup by 7.8 ps at SS and hold by up to 36.9 ps at FF, both on the ingest
ports of stream 0, and the routing stage could not repair them::

    fail setup/func/SS: -0.007797 ns, in0_data[60] to g_stream[0].u_ingest.g_stage[0].u_slice.out_data[60]$_DFFE_PP_/D
    fail hold/func/FF: -0.03693 ns, in0_data[60] to g_stream[0].u_ingest.g_stage[0].u_slice.skid_data[60]$_DFFE_PP_/D; 303 of 10393 endpoints miss

Every trial below starts from the same placed database (the clean build of
feb9ae2) and runs the clock tree and routing stages with one change of
the scripts at a time. The arrival figures come from a timing session on
each routed database with both corners loaded, midway between the early
and the late arrival, against the mean of the top's 9,046 clk registers.

Cause
-----

Three faults added up.

* The tree builder spent skew on timing. Stream 0's west slice sat on a
  leaf driven over 86 um of wire, 18 ps early at SS and 25 ps late at FF
  against the mean, and the rest of the slice spread from -17.7 to
  +15.2 ps at SS. A port register that moves against the mean between
  corners loses setup at SS and hold at FF at once.
* The constraints were read at the clock tree stage, on the placement's
  wire estimate, and picked the port budgets' reference register there.
  After routing that register lay 11 ps from the mean at FF, so the
  routing stage repaired hold against another reference than sign-off,
  which picks its register on the extracted wires of each corner.
* A skid register's data pin shares its mux with the output register of
  the same slice. The output register's setup at SS (about 18 ps left on
  in5_data[18]) stopped the hold repair from delaying the shared port
  net, so the skid register kept missing hold at FF.

Fix
---

The tree is built with ``-no_timing`` and the port registers now keep the
same offset at both corners. The routing stage reads the constraints again
after each extraction (``read_constraints`` in ``flow/enc_top/timing.tcl``)
and extracts once more for the port loads. The hold repair keeps setup
first, and a last pass repairs the ends that still miss even where setup
gives way, after which setup is repaired by sizing with every hold buffer
kept. A hold ECO stage (``flow/enc_top/eco.tcl``) then puts SLVT buffers
at the data pins that still miss, as many as each pin's own setup slack
pays for.

========================================  ===========  ===========  ===========  ==========
Trial (routing stage, extracted)          Setup SS     Hold SS      Hold FF      Ports SS/FF
========================================  ===========  ===========  ===========  ==========
feb9ae2 as built                          -13.4 ps     -20.0 ps     -28.2 ps     21.9/25.1
no hold repair at the tree, margin 20     +9.6 ps      -63.2 ps     -44.2 ps     21.8/20.0
tree built with ``-no_timing``            -3.1 ps      -46.7 ps     -50.2 ps     12.1/19.3
hold repair at the tree again, cap 60%    -10.1 ps     -27.7 ps     -50.2 ps     14.9/19.5
constraints read after each extraction    -6.2 ps      +3.9 ps      -14.6 ps     15.0/19.6
last hold pass may break setup            +5.9 ps      +12.3 ps     -4.7 ps      15.0/19.6
hold ECO at the data pins                 -0.8 ps      +15.6 ps     -4.7 ps      15.0/19.6
========================================  ===========  ===========  ===========  ==========

Ports SS/FF is the largest distance of a port register from the mean in
ps. The second and third trials stopped at the hold repair's default cap
on buffers (9,692 and 9,699 buffers, 20% of the cells), which is now 60%.
The tree stage then inserts about 6,500 hold buffers and routing about
4,400 more: the port paths share no clock path with the reference register,
so the 5% derates on 330 ps of tree at FF ask about 50 ps of hold at every
input port register.

After the ECO, FF hold TNS is -5.6 ps over two registers of the west
read-return stage behind ``rr_in_valid`` (west_data[201] at -4.7 ps and
west_data[147] at -0.7 ps), whose setup slack at SS (24 ps) leaves no room
for a buffer. Twelve pins in all were short of setup room.

Not checked here
----------------

These are the routing stage's figures. The whole sign-off of the final
layout is recorded in the sign-off records of the same commit.
