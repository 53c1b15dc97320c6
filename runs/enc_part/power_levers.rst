Partition power levers of release 1.2
=====================================

Release 1.2 takes power out of ``enc_part`` at the virus workload by a
base-layer spin. The RTL, the workload and its window, mode func, corner TT
and the SRAMs' fixed figures stay as they are, so only the layout scripts
and settings can move the power. Release 1.1's partition is priced at
59.463 mW against the specification's target of 57.5 mW. This record gives
the levers that were tried on the partition, what each did to the routed
and extracted layout, and which are kept.

Every figure comes from a clone of commit 31df3e5 with its own build
folder, and the trials are that commit with the changes below. Each layout
was built with ``make build/enc_part/final.odb PNR_THREADS=4
PNR_ROUTE_THREADS=4`` and priced by the sign-off's slack and power
items::

    signoff run signoff/enc_part.toml --only slack,power -j 4 --out build/signoff/enc_part-<trial>

The power by kind comes from the partition's step of ``make
power-breakdown`` (``scripts/power_breakdown.py`` on the trial's sign-off
folder, ``final.def``, ``final.v`` and ``final.spef``). The top's step was
not run, because no top was built. The baseline is the unchanged partition
of commit 31df3e5, whose run repeats release 1.1's 59.463 mW, +37.9 ps and
+9.1 ps exactly. Its sign-off took 19 minutes.

Levers were screened on the clock tree and global route stages before any
was routed. The screening session priced the standard cells at TT with
the baseline's workload activity on the flow's own extraction. It read
the tree 0.17 mW high, from the flow's larger wire capacitance, and
followed the sign-off's change in the tree within 0.02 mW. It missed the
hold and repeater changes, because new cells have no activity row.

Clock tree
----------

The tree was built for a 45 ps leaf slew at SS, which the builder reported
as the bound on its leaves::

    [INFO LPN-0154] Where the rows have room, leaves of the tree aim at a slew of 45.0 ps at the registers (-max_slew and -load_ratio) and drive 64 pin(s) at most (the most that a leaf drives).
    [INFO CTS-0100]  Leaf buffers 241
    [INFO CTS-0901]  Latency 262.8 - 271.5 ps, skew 8.7 ps, largest slew at a register 45.2 ps, wire 11928 um

So 240 BUFx10 leaves drove 26 to 46 registers each, and they took 4.67 of
the tree's 5.64 mW. Most of the tree's 2.8 mW of switching on pins charges
the registers' clock pins and is fixed. The SDFHx1 clock pin's internal
power in the kit's Liberty varies by under 1% between 20 and 80 ps of
input slew, so a slower leaf edge costs the registers almost nothing. The
slew limit that counts is the sign-off's 60 ps at the registers' clock
pins at TT, and the kit's buffers give about 1.5 times the output slew at
SS that they give at TT.

The leaf aim was raised to 60 ps at SS (``clock_max_slew``), with an
estimate of 0.4 mW from fewer and fuller leaves. The tree then has 179 to
187 leaves of BUFx8 and BUFx16f, and the sign-off measured the tree at
5.219 to 5.265 mW, 0.37 to 0.42 mW lower. The worst register clock pin is
at 52.3 ps at TT on the flow's extraction, against 35.2 ps before. The
insertion did not fall. In trial 2 the builder's latency is 261.6 to
278.6 ps, and the partition's SS timing view gives a maximum clock tree
path of 266.6 ps against 255.5 ps (150.5 against 147.5 ps at FF).

Three other tree settings were screened at the tree stage and dropped. A
75 ps aim saved 0.04 mW more and added about 120 hold cells. A BUFx24 root
without inverters cut the leaves to 144 but saved no more and raised the
latency by 11 ps. ``-distance_between_buffers 120`` gave the same tree as
before.

With the slower leaves alone (trial 1), the routed layout missed hold at
FF by 0.3 ps on two input ports::

    fail hold/func/FF: -0.000338 ns (at least 0), in_data[54] to u_intake.beat_data[54]$_DFF_P_/D; 2 of 18455 endpoints miss, by 0.000378 ns in all

Setup fell to +18.8 ps.

Repeaters and port buffers
--------------------------

The timing-driven global placement adds 4,579 cells (44,594 before it,
49,173 after it), most of them buffers that stay to the end among the
5,468 flow repeaters. The specification's lever is sizing down and removal
after routing, and the first screen of it was ``repair_timing
-recover_power 100 -setup_margin 10`` after the setup repair on the global
routes. It swapped 2,651 cells to another threshold and sized 1,286 down,
but the repeaters' power did not move at the screen (4.88 mW), and the
flow's routed setup fell to +7.9 ps. It was dropped.

The placer was then told to leave the netlist as it is
(``-keep_resize_below_overflow 0``), with an estimate of 0.4 mW at the
screen. ``repair_design`` and ``repair_timing`` buffer what the placement
needs, and the routed partition has 3,938 flow repeaters and 821 fewer
cells than the baseline. The sign-off of trial 2, which also has the 60 ps
leaves, priced the repeaters 1.60 mW lower, but the combinational logic
1.59 mW higher. The placer otherwise takes out the buffers that synthesis
put in and buffers afresh. Left alone, it keeps them, and they count as
logic under their synthesis names. Taken together the two kinds are 9.342
against 9.349 mW. The register data part fell by 0.13 mW and the logic
that the flow restructures by 0.09 mW, so trial 2 is 0.11 mW below
trial 1. That is within what a different placement can move, so this change is
not counted as a power lever. It is kept because trial 2 is the only
layout that meets every slack target.

Hold cells
----------

The hold lever was not tried. Of release 1.1's 2,529 hold cells, 1,723
lead to scan inputs (SI) and 466 to flop data inputs. The chains are
stitched by location before the tree exists, so the chain order does not
follow the leaves, and a hop between flops of different leaves is padded
for the skew between them (not measured hop by hop). Those buffers switch
with the flop's output in func too. A smaller hold margin has no room,
because trial 2 keeps +10.2 ps at FF with the margin at 10 ps and trial 1
missed. The hold cells take 0.618 mW in trial 2, as before. The sign-off
priced trial 1's 2,467 at 0.419 mW, so their power moves by about 0.2 mW with
the placement alone.

Results
-------

All power figures are in mW at the virus workload (TT, func, steady-state
window), from the sign-off's power item and the breakdown. Slack is the
sign-off's in mode func. Skew is ``make check-skew CHECK_STAGE=final``,
and the SLVT and cell counts are ``scripts/check_slvt.py`` on
``final.def``. Insertion is the flow's mean register arrival on the routed,
extracted tree.

=================================  ===============  ===============  ===============
Figure                             Baseline         Trial 1          Trial 2
                                                    (60 ps leaves)   (and placer's
                                                                     netlist kept)
=================================  ===============  ===============  ===============
power                              59.463           58.931           58.825
clock tree buffers and inverters   5.639            5.265            5.219
clock gates                        0.004            0.004            0.005
register clock pins                12.265           12.251           12.251
registers, data part               1.940            1.958            1.810
combinational logic                4.584            4.615            6.177
logic restructured by the flow     0.103            0.110            0.016
hold and delay cells               0.629            0.419            0.618
repeaters and port buffers         4.765            4.776            3.165
SRAMs (29.0 fixed)                 29.536           29.534           29.564
leakage (in the kinds above)       0.061            0.056            0.055
setup, SS                          +37.9 ps         +18.8 ps         +21.5 ps
hold, SS / TT / FF                 +29.5 / +19.2 /  +17.5 / +11.7 /  +14.9 / +14.2 /
                                   +9.1 ps          -0.3 ps          +10.2 ps
skew, SS / FF                      18.7 / 22.5 ps   not run          28.0 / 21.0 ps
SLVT cells                         3,619            3,308            3,085
cells                              52,461           52,546           51,640
hold cells / flow repeaters        2,529 / 5,468    2,467 / 5,601    2,919 / 3,938
clock leaves / levels              241 / 6          187 / 5          179 / 6
insertion, SS / FF                 254.5 / 139.6    260.5 / 142.6    259.8 / 141.8
                                   ps               ps               ps
sign-off time                      19 min           20 min           17 min
=================================  ===============  ===============  ===============

Both trials were run after the baseline, and the two trials' sign-offs
overlapped by about 14 minutes. The workload's activity of the partition is
unchanged in trial 2 (``scripts/virus_activity.py``: the gap SRAMs read in
every cycle, the tree registers at 0.515 toggles a cycle on average, as in
the baseline). The feed points that trial 2's flow writes equal
``signoff/enc_part.feeds.toml``.

Decision
--------

At the partition both changes of trial 2 would be kept. The 60 ps leaf aim
is the lever, at 0.37 to 0.42 mW. The placement change brings no
measurable power and stays for trial 2's slack. Trial 2 saves 0.64 mW
(1.1%), so the partition is 1.33 mW above the 57.5 mW target. Setup, hold,
skew and the SLVT count meet their targets.

The top was then built by its own flow on trial 2's views, in the same
clone brought to commit 6a98b60 with the two changes. The partition's
later clock cost the top what the partition saved:

=====================================  ==================  ==================
Top, end of its flow                   baseline partition  trial 2 partition
=====================================  ==================  ==================
setup, SS (router's extraction)        +22.4 ps            +6.2 ps
hold, FF                               +12.0 ps            +12.0 ps
SLVT cells (share)                     9,438 (20.4%)       11,948 (25.37%)
hold cells                             2,738               3,540
top cells                              46,268              47,089
=====================================  ==================  ==================

An SLVT share over 25% breaks a requirement, so trial 2 is held back from
the head of main. The partition's clock lever is taken up again with the
top's threshold-voltage recovery, which must come first, and with a tree
whose insertion does not rise.

Not checked
-----------

* The whole sign-off of trial 2. Only slack and power were run, so the ir
  check (drop against 1.88 mV), the clocks check (slew at TT against 60 ps)
  and the electrical, routing and layout checks are open.
* The top's sign-off on trial 2's views. Only the top's own flow was run
  (table above). The partition's insertion in its timing views rose by
  11 ps at SS and 3 ps at FF, against the top's aim of a lower one.
* The scan shift, equivalence and reset checks on trial 2's routed netlist.
* Chain order by clock leaf, which would reach the 1,723 scan hold cells,
  and the insertion delay, which none of the tree settings lowered.
