Release 1.2 fold: the top built by its own flow with FRAME_CLEAR
================================================================

Release 1.1's frame-error clear is now part of the RTL (commit 16741f7).
The RTL patch of release 1.1 went into ``rtl/`` and both design
descriptions, and ``tb/`` equals the specification's locked bench, which
is release 1.1's bench with the FRAME_CLEAR cases and the payload SRAM's
read-order check. The top is built by its own flow again. The TAP's clear
mask is the one ``tck`` register without ``trst_n``, so the scan swap keeps
it out by name, and the rest of the TAP stays off the chains as before.

One clean clone of commit f55c3ed ran ``make signoff
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=4`` as a single invocation from 12:13
UTC. Commit f55c3ed holds the fold and the specification's text on it. The
layout of both levels and the views took 7 minutes, and the partition's
whole run with the own checks beside it 85 minutes. The top's whole run
then failed: the machine's disk ran full at 14:40, during its timing and
rule-check sessions, so nine checks ended with no output (``openroad exited
with 1: no output``, ``deck.drc stopped early``). That run was stopped and
set aside, and the top's whole run was started again alone on the same
build (``signoff run signoff/enc_top.toml -j 6 --record``), followed by
the checks that ``make signoff`` runs after it. The commits after f55c3ed
up to commit 0215c6d add the breakdown, the targets and their goals, the
own checks of the SLVT count and the hold cells, and mend the floorplan
check and the mutant proofs for the folded top. None of them changes the
RTL or a layout script. Commit eb360bf changes the top's layout scripts
(the top's power levers, ``runs/enc_top/power_levers.rst``), so the top
of the head is not the layout of this record.

Equivalence with release 1.1
----------------------------

``make equivalence-fold`` (in the own checks) takes release 1.1's RTL from
commit d62aea9, applies its RTL patch, and compares it with ``rtl/`` file by
file and with the top's design description. Every file is equal. It then
proves the top's synthesized netlist equal to release 1.1's patched RTL::

    equivalence: PASS in 15 s: EQUIVALENT (exit 0)

The partition's RTL is unchanged, and its synthesis, DEF, netlist, SPEF and
timing views are identical to the byte to those of release 1.1's clean
build.

Layout of the top
-----------------

The scan swap swapped 9,059 flops and kept the clear mask's 8 out, and 162
flops with an asynchronous set or reset stay without a scan twin. The 16
chains hold 1,132 or 1,133 flops each.

=====================================  ==================  ==================
Figure                                 Release 1.1 (ECO)   Release 1.2 fold
=====================================  ==================  ==================
top cells                              47,049              46,268
cell area                              6,524 um2           6,908 um2
SLVT cells (share)                     7,281 (15.48%)      9,438 (20.40%)
hold cells                             3,733               2,738
setup, SS, end of flow                 ---                 +22.4 ps
hold, FF, end of flow                  ---                 +12.0 ps
=====================================  ==================  ==================

Partition
---------

::

    SIGNOFF PASS enc_part: 29 passed; not applicable: frozen, antenna, levels, faults, record

Setup +37.9 ps, hold +9.1 ps, 59.463 mW, the same as release 1.1's run.
Every bench case, the workload, coverage, gate-level simulation and the
mutant check pass on the folded RTL with the locked bench. The run
recorded its figures, so the record item is not applicable.

Top
---

The second whole run of the top, alone at six jobs, took 2 hours 25
minutes (14:42 to 17:07 UTC)::

    OPEN  drc          3 of 4 items passed, 5047 s
            fail rule/M4.W.3: 27393 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  ir           2 of 2 items passed, 8691 s
    SIGNOFF OPEN enc_top (not signed off): 29 passed; open: drc; not applicable: frozen, antenna, faults, record

Every bench case, coverage, gate-level simulation, the mutant check, the
equivalence, crossings, LVS, routing, timing, clocks and the drop pass on
the folded top. The only open item is M4.W.3, with 27,393 markers, the
fault of the sign-off command that release 1.0's and 1.1's tops list (the
SRAM supply bars inside the partitions). The run recorded its figures in
``runs/signoff.csv``.

=============================  ==================  ==================
Figure                         Release 1.1 (ECO)   Release 1.2 fold
=============================  ==================  ==================
setup, SS                      +16.1 ps            +25.2 ps
hold, worst corner             +7.1 ps             +11.1 ps
drop, VDD / VSS                12.8 / 13.3 mV      12.8 / 13.3 mV
power, block                   583.0 mW            593.2 mW
M4.W.3 markers                 27,003              27,393
=============================  ==================  ==================

The fold's top draws 10.2 mW more than release 1.1's at the same workload.
Its own flow repaired setup on the global routes' estimate, which read
-76 ps where the routed wires read -13 ps, so it upsized and moved to
another threshold far more cells than release 1.0's build kept, and the
repeaters rose from 44.8 to 54.9 mW. The top's levers of release 1.2 take
that repair out (``runs/enc_top/power_levers.rst``).

The memory of the top's run was sampled every 20 s over its process tree:
26.3 GB at most. The first, failed run reached 22.4 GB before it was
stopped, and the whole machine 41.7 GB while CI and layout trials shared
it.

Own checks
----------

The own checks of commit f55c3ed ran beside the partition's run and passed:
the reset simulation on RTL and on both synthesized netlists, the SLVT
share (6.90% and 20.40%), the partition's skew, flat timing across the
hierarchy, scan shift through every chain of both levels, the memory test
from the TAP on both routed netlists, the M7 landings, FRAME_CLEAR from
the TAP on the top's own routed netlist, the mutant kills and the fold's
equivalence. The own checks that later commits add were run on the same
build afterwards:

==============================  ==================  =====================
Check                           Result              Limit
==============================  ==================  =====================
SLVT cells, partition           3,619               at most 3,619
SLVT cells, top                 9,438 (MISS)        at most 7,281
hold cells, top                 2,738               fewer than 3,733
==============================  ==================  =====================

The top's SLVT count is the miss that its power levers then mended
(``runs/enc_top/power_levers.rst``): the routing stage repaired setup on
the global routes' estimate, which read -76 ps where the routed wires read
-13 ps, and moved some 7,800 cells to another threshold.

Checks after the sign-off
-------------------------

The checks that ``make signoff`` runs after the top's run were run on the
same build side by side, and every one passed (17:07 to 17:24 UTC):

================================  ==========================================
Check                             Result
================================  ==========================================
IR maps of both levels            written, hot spots named
``make virus-activity``           both levels pass (run with the check of
                                  commit 3c5ff50 on this build's outputs):
                                  every gap SRAM read in every cycle, tree
                                  registers at least 0.340 toggles a cycle
                                  (0.515 on average), read-return bits at
                                  least 0.9996, ingest bits 0.9952 to 0.9962
                                  per beat
landing-load drop                 7.11 mV on VDD, 6.19 mV on VSS (release
                                  1.1: 6.97 and 6.50 mV)
hand-off timing                   every mode and corner within 9.6 ps of
                                  the sign-off, the bad SDC differing
SRAM rule markers                 27,393 of 27,393 on SRAM supply bars
================================  ==========================================

Not run on this build: the release run (``signoff run --release``) at
either level, and the own checks on the top's levers, which came after it.

CI on the fold
--------------

The first CI run of the folded design (commit f55c3ed) failed in the
floorplan check: the TAP's clear mask is a plain flop off the chains, and
the check allowed only flops with an asynchronous reset there. The check
now keeps the TAP's flops out of the full-scan rule by name (commit
d778ad6). The mutant proofs of the top then failed to elaborate: the TAP
stub lacked the clear ports, and the formal front end cannot read the
decoder's concurrent set-over-clear assertion (``encountered unsupported
SVA feature``). The stub gained the ports and the proofs read a copy of
the decoder without that assertion, which the bench checks (commit
6a98b60). A later CI run failed with no space left on the machine's disk,
and one collided with a stopped run that still wrote the same folder. The
first clean pass was commit 0215c6d (29.9 minutes, with a whole top
sign-off beside it), and commit f6e4010 passed in 24.8 minutes on an
otherwise idle machine.
