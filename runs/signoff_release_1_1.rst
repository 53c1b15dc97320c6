Whole sign-off of release 1.1 from a clean checkout
===================================================

One clean clone of commit d62aea9 ran ``make -j3 signoff`` as a single
invocation, in 4 hours 10 minutes (23:08 to 03:17 UTC). It rebuilt release 1.0 of both
levels, applied the release 1.1 patches, rebuilt the ECO'd top from release
1.0's routed top, wrote the hand-off views of both tops, and then ran the
whole sign-off of the partition with the own checks of both tops beside it,
the whole sign-offs of the top and the ECO'd top side by side, and the
checks that follow them. It exited with status 0.

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
synthesis, layout of both levels and the ECO, views    7 minutes
partition's whole run, with the own checks beside it   50 minutes
the two tops' whole runs, side by side (four jobs)     2 h 39 min
IR maps, activity, landing-load, hand-off timing,      34 minutes
SRAM markers
=====================================================  ===========

Commit d62aea9 makes ``make signoff`` run the two tops side by side. Run one
after the other, the three whole runs and the own checks take over seven
hours. The layout is the one of the earlier builds: the DEF and netlist of
the partition, the top and the ECO'd top, the ECO's patched synthesis and
the partition's views are identical to the byte to those of the clean build
of commit 77b6aa0 with the ECO's stages of commit e6d3e34, and the three
GDS files differ only in their time stamps.

Partition
---------

::

    SIGNOFF PASS enc_part: 30 passed; not applicable: frozen, antenna, levels, faults
    PASS  record       18 of 18 items passed

Setup +37.9 ps, hold +9.1 ps, 59.5 mW, the same as release 1.0's run, and
the record item holds every figure to ``runs/signoff.csv``.

Top, release 1.0
----------------

::

    SIGNOFF OPEN enc_top (not signed off): 30 passed; open: drc; not applicable: frozen, antenna, faults
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 27380 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]

Setup +16.3 ps (func and bist at SS), hold +7.2 ps (shift at FF), drop
12.8 mV on VDD and 13.3 mV on VSS against 14.7 mV, 582.7 mW, 46,739 cells,
and 27,380 markers of M4.W.3, every one on an SRAM supply bar inside a
partition. These are release 1.0's figures, and the record item held the
run to them.

ECO'd top, release 1.1
----------------------

::

    SIGNOFF OPEN enc_top_frame_clear (not signed off): 31 passed; open: drc; not applicable: antenna, faults
    PASS  frozen       7 of 7 items passed
    OPEN  drc          3 of 4 items passed
            fail rule/M4.W.3: 27003 of 'M4 vertical width may not be an even integer multiple of its minimum width' ... [open: tool: ...]
    PASS  goals        8 of 8 items passed

Setup +16.1 ps, hold +7.1 ps, drop 12.8 mV on VDD and 13.3 mV on VSS,
583.0 mW, 47,049 cells. The frozen check against release 1.0's routed top
found no change to the ports, pins, pin order, outline, placement or clock
tree beyond the listed exceptions, and the goals read 361 cells added, 51
removed, none resized or moved and 846 nets rerouted (at most 400, 60, 0, 0
and 1000). Mutants: 90% of all and 90% of control mutants caught, on the
patched bench. The record item held the run to the figures of the ECO's
run of commit e6d3e34, and every one matched.

Own checks and the checks after the sign-off
--------------------------------------------

=======================================  ===================  ===================
Check                                    Top (1.0)            ECO'd top (1.1)
=======================================  ===================  ===================
flat setup between registers, SS         +24.9 ps             +22.1 ps
flat hold between registers, FF          +14.7 ps (func),     +12.2 ps (func),
                                         +9.4 ps (shift)      +9.4 ps (shift)
hierarchy skew, SS / FF                  46.4 / 70.4 ps       46.5 / 70.5 ps
partition skew, SS / FF                  18.7 / 22.7 ps       18.7 / 22.7 ps
SLVT share                               15.57%               15.48%
scan shift                               every chain          all 16 chains
four-state reset                         RTL and netlists     patched RTL and
                                                              netlist
memory test from the TAP                 pass                 pass
M7 landings                              all on the feeds     all on the feeds
FRAME_CLEAR on the routed netlist        ---                  pass
mutant kills                             ---                  14 and 26 killed
landing-load drop, VDD / VSS             6.97 / 6.50 mV       6.97 / 6.50 mV
SRAM rule markers                        27,380 of 27,380     27,003 of 27,003
                                         on supply bars       on supply bars
hand-off timing                          within 5.9 ps of     not run
                                         the sign-off, every
                                         mode and corner
=======================================  ===================  ===================

The partition's SLVT share is 6.90%. The IR maps that ``make ir-maps``
drew from these runs are identical to the committed ones in
``doc/images``. The gap activity table was written again and not compared.
The hand-off timing check reads the top's views of release 1.0 only, and
``make handoff-eco`` wrote the ECO'd top's views without such a check.

Release runs
------------

``signoff run --release`` of the partition on the clean build of this run
(commit d62aea9, four jobs, 48 minutes)::

    SIGNOFF PASS enc_part: 30 passed; not applicable: frozen, antenna, levels, faults

A first release run of the ECO'd top, started beside ``make signoff`` on the
earlier build of the same layout, was stopped after 80 minutes, when the
three whole runs together left under 1 GB of the machine's 47 GB free. It
was started again when the top's run was ending, on the same earlier build,
from commit 9647cb6 (six jobs, 2 h 13 min)::

    SIGNOFF FAIL enc_top_frame_clear (not signed off): 31 passed; failed: drc; not applicable: antenna, faults
    FAIL  drc          3 of 4 items passed
            fail rule/M4.W.3: 27003 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  goals        8 of 8 items passed
    PASS  record       19 of 19 items passed

A release allows no open item, so the M4.W.3 item fails it. Every other
item passed, the frozen check, the goals and the record included.

Release 1.0's release run of the top (commit 8960d86,
``runs/signoff_third.rst``) stands for the top, since its configuration and
layout are unchanged. It read SIGNOFF FAIL with 30 items passed and M4.W.3
failed, since a release allows no open item.
