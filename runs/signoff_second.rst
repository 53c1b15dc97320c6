Second whole sign-off of both levels
====================================

Both levels were built from clean checkouts with ``make final views
handoff`` and signed off with ``signoff run ... -j 4 --record``, the
partition first. Two builds decided something: commit 7d2a199, the first
with the balanced top tree and the hold ECO, and commit 6d06e5a, with the
top's dense M8 straps, the ECO aimed at 12 ps and the SRAMs priced at the
requirements' figures. The top's run of the second build was made from
commit b38aec3, which changes only the open items and the pictures, on the
same build.

Partition
---------

Both builds give the partition the same layout (its DEF is byte for byte the
one of commit 2c7eb40, whose run also passed), and both runs read SIGNOFF
PASS::

    SIGNOFF PASS enc_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===============  ===============
Figure                         7d2a199          6d06e5a
=============================  ===============  ===============
setup, SS                      +37.9 ps         +37.9 ps
hold, FF                       +9.1 ps          +9.1 ps
virus power (steady state)     88.1 mW          59.5 mW
of which SRAMs                 58.2 mW          29.5 mW
drop, worst rail               0.32% (2.22 mV)  0.26% (1.84 mV)
=============================  ===============  ===============

The power of the first run still counted each SRAM twice, its own view's
power and the limits' figure. The virus window (``virus_start_ns`` to
``virus_end_ns``) is used in both.

Top
---

The run of commit 7d2a199 was stopped before its layout rule check ended.
It passed lvs on its trace (the merged GDS no longer shorts the rails), and
read setup +4.9 ps at SS but hold -10.5 ps at FF and -5.5 ps at TT over
384 endpoints, worst from ``rr_in_valid`` to the west read-return stage::

    fail hold/func/FF: -0.010546 ns (at least 0), rr_in_valid to u_read_return.west_data[201]$_DFFE_PP_/D; 384 of 10393 endpoints miss, by 1.125 ns in all

Its ir check passed, but only because it ran beside the partition's run and
took the partitions at no power (``"u_part0" "0.0"`` in the check's power
list), so that figure was discarded. The top's run now starts only after the
partition's has ended, as ``make signoff`` orders them.

A trial ECO aimed at 12 ps with each buffer priced at 20 ps of setup left
setup at -6.0 ps (26 endpoints) and hold at -5.1 ps (18 endpoints). Priced
at 30 ps, on the build of commit 6d06e5a, the ECO took 32 pins and the
sign-off met every timing item::

    PASS  slack        63 of 64 items passed (the 64th was the stale hold row of the open items)

=============================  ==============  ==============
Figure                         7d2a199         6d06e5a
=============================  ==============  ==============
setup, SS                      +4.9 ps         +24.2 ps
hold, worst mode and corner    -10.5 ps (FF)   +9.8 ps (shift, FF)
hold endpoints missing, FF     384             0
LVS                            pass            pass
static drop, worst rail        not valid       2.81% (19.6 mV)
=============================  ==============  ==============

The whole run of commit b38aec3 (the build of 6d06e5a) passed every
timing item, LVS, equivalence, the RTL comparison, bench, coverage, gate
simulation, crossings, grid, macros, power, electrical and mutants. It
failed only the static drop, which is listed open::

    fail drop/VDD: 2.807 % (at most 2), 19.6 mV at u_part5 (368.952, 67.143)
    fail drop/VSS: 2.6227 % (at most 2), 18.4 mV at u_part6 (602.64, 67.527)

Each partition counted with the 59.46 mW of its own run, and the top's own
cells drew 121 mW, against the plan's 72 mW. By the run's instance file,
the data logic took 73 mW and the 9,225 registers 35 mW, since the workload
switches every ingest, read-return and channel bit each cycle, while the
clock tree's buffers took 7.6 mW and the buffers named as hold buffers
5.2 mW.

The layout rule check, the first of the top to end, failed on one rule,
which is now listed open::

    FAIL  drc          3 of 4 items passed, 7078 s
            fail rule/M4.W.3: 27428 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (389.05, 121.95) in enc_top, ...
    SIGNOFF FAIL enc_top (not signed off): 28 passed; failed: drc; open: ir

The markers start at the inner edge of ``u_part5``, where the top's wires
meet the partition's M4 pins. The cause is not found yet.
