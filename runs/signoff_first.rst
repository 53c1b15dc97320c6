First whole sign-off runs
=========================

Both levels were rebuilt from clean checkouts with ``make final views
handoff`` and run through the whole sign-off command. The first build, of
commit 001fd86, gave the partition's first run. The second, of commit
feb9ae2, carries the top's M7 straps at 5.4 um over the partitions and the
partition's new feed points, and gave the runs below. The flow took 4.5
minutes a build and each whole run about 50 minutes on four threads.

Partition
---------

Every check passed on both builds but ir on the first::

    FAIL  ir           0 of 2 items passed, 2760 s
            fail drop/VDD: 0.42671 % (at most 0.4), 2.99 mV at u_column_table.u_sram (123.384, 12.192)
            fail drop/VSS: 0.45829 % (at most 0.4), 3.21 mV at u_column_table.u_sram (123.384, 11.808)

The column table's current ran 2.1 um along an M6 strap from the nearest
feed point, where the top's M7 straps landed every 10.8 um per net.
Halving that pitch gave the partition twice the feed points, and the second
run read::

    Worstcase IR drop: 2.17e-03 V   Percentage drop  : 0.31 %   (VDD)
    Worstcase IR drop: 2.21e-03 V   Percentage drop  : 0.32 %   (VSS)
    FAIL  ir           2 of 4 items passed, 2554 s
            fail pending/drop/VDD: nothing fails under the pending row enc_part:ir:drop/VDD: remove the row

Its only failures were those two open items, which had stopped failing.
They are removed. The partition has not yet had the run that would read
SIGNOFF PASS.

=====================  ==================  ==================
Figure                 commit 001fd86      commit feb9ae2
=====================  ==================  ==================
setup slack (SS)       +37.9 ps            +37.9 ps
hold slack (FF)        +9.1 ps             +9.1 ps
drop VDD / VSS         0.43% / 0.46%       0.31% / 0.32%
power at virus load    80.8 mW             80.8 mW
mutants, all, control  90%, 80%             90%, 80%
=====================  ==================  ==================

Top
---

The top's routing stage of commit feb9ae2 read -13.4 ps of setup at SS, into
the partitions' ``cfg`` inputs, and -28.2 ps of hold at FF on one port path.
The same flow with M7 straps at 10.8 um had met both (+12.5 ps and +10.1 ps in
the routing record), so the denser straps are taken to have cost the routing
tracks of those paths. The whole run passed lock, rebuilt, size, structure,
design, equivalence, rtl, bench, coverage, crossings, placement, gate
simulation, grid, macros and mutants, and failed LVS on one short::

    FAIL  lvs          6 of 7 items passed, 2111 s
            fail shorts: 1 shorts: VDD to VSS to _00004_ to _00017_ (the database has no metal on M4 at 3.780 143.610 um)

Its slack check then failed by 7.8 ps of setup at SS and by 20.2, 31.4 and
36.9 ps of hold at SS, TT and FF, worst from ``in0_data[60]`` into stream 0's
west slice. Power and electrical passed. Its drc, ir and clocks checks had
not finished when these records were written. The
flat check of the project gave a skew of 64.9 ps at SS and 48.5 ps at FF
across the hierarchy, and 18.7 ps and 22.5 ps inside each partition.
