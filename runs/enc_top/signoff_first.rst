Top first whole sign-off run
============================

The routed top of the clock tree and routing record (setup +7.0 ps at SS
and hold +0.1 ps at FF in the routing stage) went through
``signoff run signoff/enc_top.toml --out build/signoff/enc_top-full -j 4``.
The run was stopped by the machine's out-of-memory killer after 46 minutes
(21 GB resident, with two other sign-off runs beside it), while the layout
rule check was running, so it gave no verdict. The checks that had ended
are listed below.

Results
-------

===========  ========  ==============================================
Check        Result    Figure or first failing item
===========  ========  ==============================================
lock         pass      2 of 2
rebuilt      fail      the committed bump list differed from the
                       rebuilt one (since refreshed)
size         pass      2 of 2
design       pass      14 of 14
structure    pass      6 of 6
equiv        pass      6 of 6, with scan_en at 0
placement    pass      4 of 4
bench        pass      16 of 16
crossings    fail      8 unlisted crossings, scan_in[7:0] to u_part3
rtl          fail      6 TAP registers on another clock edge, 18
                       registers undecided
coverage     pass      3 of 3
gatesim      pass      24 of 24
grid         pass      7 of 7
===========  ========  ==============================================

Lines from the report::

    FAIL  crossings    5 of 7 items passed, 897 s
            fail unlisted/func: 8 crossings with no [[crossing]] entry:
            scan_in[7] (asynchronous) to u_part3.scan_in[7] (clk).
    FAIL  rtl          4 of 6 items passed, 924 s
            fail clocks: 6 of 9309 registers' clocks and edges differ from
            the RTL: u_tap.bist_request, u_tap.gap_stress, u_tap.instruction[0]

The timing sessions that had written their reports give the following
worst slack, against the routing stage's own figures.

==========================  =============  ===========================
Mode, corner and check      Sign-off       Routing stage
==========================  =============  ===========================
func SS setup               -13.6 ps       +7.0 ps (-18.2 ps fresh)
func SS hold                +37.6 ps       +26.5 ps
func FF hold                -8.6 ps        +0.1 ps
func TT setup, hold         +113.3, +11.4  not timed
shift SS setup, hold        +497.0, +25.6  hold only, with func
==========================  =============  ===========================

Causes
------

The setup misses end at partition inputs (``u_part1/cfg_data[47]``), where
the partition's view asks about 217 ps of setup for a 109 ps input slew,
behind a BUFx2 that drives 16.6 fF of wire. The routing stage missed them
because its last extraction priced only part of the nets. A fresh session
on the same database reads -18.2 ps. The hold misses start at the
ingest ports of stream 5. The routing stage times SS and FF in one
session, where the port budgets count from one reference pin for both
corners, while sign-off takes a pin at each corner's own mean. The
repairs on routed wires now keep 25 ps of setup and 10 ps of hold.

The rtl misses come from the netlist. The layout was built from a
synthesis that predates the RTL change that moved the TAP's instruction and
BIST control registers to the falling edge of tck. A layout of a new
synthesis of the present RTL, with the new margins, routes with no
overflow and 0 router violations. It has not been through sign-off yet.

===========================  ================  ================
New netlist                  Margins 10 and 0  Margins 25 and 10
===========================  ================  ================
Setup WNS at SS, stage       -46.8 ps (fresh)  +12.5 ps
Hold WNS at SS, stage        +20.2 ps          +22.0 ps
Hold WNS at FF, stage        +5.6 ps           +10.1 ps
Setup WNS at SS, sign-off    -52.2 ps          +17.1 ps
Hold WNS at FF, sign-off     +7.2 ps           +10.3 ps
Shift hold at FF, sign-off   +5.7 ps           +10.3 ps
===========================  ================  ================

The sign-off figures of the new netlist come from reports of
``signoff run ... --only timing`` on a configuration that names the new
layout's files. With the margins of 25 and 10 ps, every mode (func, shift,
bist) meets setup and hold at SS, TT and FF in those reports.

Not checked
-----------

Timing of mode bist and of shift at TT and FF, electrical, clocks, routing,
drc, lvs, power, ir and mutants did not run to the end. The figures above
are from the reports that the sessions wrote before the run stopped.
