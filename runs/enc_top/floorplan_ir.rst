Top IR estimate at the floorplan
================================

The top's grid was sized from its share of the drop budget, 2.0% of 0.7 V
(14 mV) on each rail at 1.0 times the virus power, and then estimated on
the floorplan before the M5 and M6 pitch was fixed. You can repeat the
estimate by running ``flow/enc_top/ir.tcl`` with the router, as the other
stages are run, with ``LEVEL=enc_top``, ``BUILD=build/enc_top`` and
``STAGE=pdn`` (or ``placed``).

Each rail is fed only at its bumps: 20 columns by 6 rows at 50 um, VDD
and VSS alternating by column (60 bumps a net). A bump feeds its own M9
straps under a 16 um pad at points 4 um apart (720 VDD and 696 VSS
points), the same points that ``build/enc_top/bumps.toml`` gives the
sign-off. Each partition is a 76 mW load spread over the places where the
top's M7 straps cross its M6 pins. At the floorplan the top cells are
placed and buffered for the estimate alone. Their power comes from the
activity of the virus workload (every data input toggles each cycle),
50.5 mW, and the 21.5 mW that is missing to the planned 72 mW stands for
the clock tree and is shared out over the 9,169 registers.

Cause
-----

With M5 and M6 straps every 10.8 um per net in the spine, strips and edge
columns, the estimate read 31.1 mV (4.44%) on VSS, at the output stage of
stream 5's frame decoder in the spine (x 301.4 um, y 125.8 um), and
18.3 mV on VDD at the west slice of stream 4. These registers switch
every cycle under the virus load and sit in tight rows fed only by the M1
and M2 rails, so the drop lay between the rails and the M5 straps, not in
the upper grid. The partitions' own nodes read 6.5 mV.

Fix
---

M5 and M6 straps every 5.4 um per net halve the rail length between
feeds. M6 then takes about 15% of the spine's M6 tracks, which the trial
global route of the placed design absorbed with no overflow.

===============================  =================  =================
Figure                           M5, M6 at 10.8 um  M5, M6 at 5.4 um
===============================  =================  =================
VDD worst drop                   18.3 mV  2.61%     11.6 mV  1.66%
VSS worst drop                   31.1 mV  4.44%     12.8 mV  1.82%
VSS mean drop                    5.02 mV            3.51 mV
Partition nodes, worst           6.5 mV             6.5 mV
===============================  =================  =================

Lines from the report of the present grid::

    Worstcase IR drop: 1.16e-02 V
    Percentage drop  : 1.66 %
    Worstcase IR drop: 1.28e-02 V
    Percentage drop  : 1.82 %

Placed design
-------------

On the placed design the same estimate reads 14.9 mV (2.14%) on VDD and
13.4 mV (1.91%) on VSS. The twelve nodes over 13 mV all lie at the header
parity trees in front of the frame decoders of streams 1 and 6 (XOR2
cells at x 230 and 436 um, beside the last spine stages), which the
estimate loads at 30 to 50 uW each. It propagates the input activity
through each XOR level, whereas in the virus load all 64 data bits flip
together, so an XOR of two flipping bits holds still and only one path
through each tree switches. With those cells held to 5 uW, and the clock
share making up the total as before, the placed design reads 12.0 mV
(1.72%) on VDD, at a repair buffer in the spine, and 10.0 mV (1.43%) on
VSS in the west column. The sign-off drop check
takes the workload's own activity.

A first trial on a scratch partition of 215 x 107 um took 19 bump
columns, so both edge columns were VDD and the west column's VSS was fed
from bumps 70 um away. The grid now takes as many columns as fit with
every pad inside the die (20 on the present die), which puts VDD at the
west edge and VSS at the east edge.

Not checked
-----------

These figures are estimates. The partition views are the partition's
present abstract, its 76 mW and the top's 72 mW are planned figures, and
the clock tree share is spread evenly rather than taken from a built tree.
The drop inside the partitions (their own 0.4%) is not included, and the
routed top has not been run through the sign-off drop check.
