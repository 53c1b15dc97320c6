Top static drop: upper grid and bump pattern
============================================

The first sign-off runs of the top that reached the ir check read a worst
drop of 32.7 mV (4.67% of 0.7 V) on VDD, against the top's share of 2.0%
(14 mV). The worst nodes are the partitions' supply terminals, and among
the top's own cells the output steering in the edge strips (21.7 mV at
``g_output[5].u_steering``), all midway between two VDD bump columns.

Cause
-----

The sign-off takes 0.40 ohm a square on M7, M8 and M9 (and 0.38 on M6). A
net's bumps stand in columns 100 um apart and rows 50 um apart, and M8 is
the only layer of the top's grid that runs across the columns. With 1.6 um
M8 straps every 5.4 um a net (30% of the layer), M8 alone gives 1.35 ohm a
square across the columns. The loss per layer, summed from the check's
current file (I squared R of each segment), puts 46% in M8, 39% in M6 (the
partitions' pins and the top's spine straps), 9% in M9 and 5% in M7. Wide
straps need 0.5 to 1.0 um of spacing on M8 and M9, so the 1.6 um straps
were near the most metal that wide straps allow.

Each SRAM also counts twice: the limits' ``macro_mw`` is added to the power
that the SRAM's own Liberty view states (about 4.1 mW), so a partition
draws about 29 mW more than the requirements' SRAM figures give. The
partition's windowed virus power read 87.9 mW, of which 58.2 mW was SRAM.

Trials
------

Each trial changes the upper grid of the same layout (the sign-off's
database of the top of commit feb9ae2) and reruns the sign-off's own drop
script for VDD on it, with the same powers and bump feed points unless the
row says otherwise.

=====================================================  ============  =======
Grid                                                   VDD worst     Share
=====================================================  ============  =======
as built: M8 and M9 1.6 um every 5.4 um                32.7 mV       4.67%
M8 0.48 um straps, a pair every 1.04 um                26.4 mV       3.77%
M8 and M9 0.48 um straps, feed points as built         27.6 mV       3.94%
M8 and M9 0.48 um straps, feed points on every strap   27.5 mV       3.92%
  under each pad
M8 0.48 um, bumps alternating by row, not by column    21.4 mV       3.06%
M8 and M9 0.48 um, bumps alternating by row            20.8 mV       2.97%
=====================================================  ============  =======

Fix
---

The top's M8 now has 0.48 um straps a pair every 1.04 um. Straps under
0.5 um need only 0.04 um of spacing, so they cover 46% of the layer for
each net. Dense M9 gained under 1 mV and is not used. The SRAMs' power in
sign-off is now the limits' figure alone: ``scripts/sram_power_views.py``
writes copies of the kit's SRAM views without their power groups, and both
configurations time and price the SRAMs with them.

Open
----

Bumps alternating by row would give each net a bump every 50 um along the
direction that only M8 serves, for a further 5 mV. The plan sets them
alternating by column, so that change is left to a review of the plan.
Even with it, the trials stay above 2.0% at the partitions' windowed
power with the SRAMs counted twice. The result of the present grid is
recorded with the whole sign-off of the top.
