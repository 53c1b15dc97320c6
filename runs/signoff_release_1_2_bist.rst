Release 1.2: BIST request withdrawn by its level
================================================

A BIST request written while a March runs is held, and it starts one
further March when the running one ends. The interface lets ``trst_n`` or a
write of 0 withdraw such a request before it starts, since it has not been
served. The sequencer did not follow the withdrawal: its ``pending`` bit was
set on the rising edge of the synchronized request and cleared only by the
start or by reset, so a withdrawn request still started a second March as
the first one ended. That March rewrote all 56 SRAMs and cleared
configuration-valid on every partition, and a host that had reloaded the
tables after the withdrawal lost its commit.

Fix and test
------------

Commit f0d9a76 clears ``pending`` whenever the synchronized request is 0
and the request has not started, so the clk side holds a request exactly
as long as its level stands. The frame-error clear's clk side follows its
synchronized level through its state machine and holds no such copy. The
specification's locked bench adds the case to the ``reset_tap`` run (a
held request withdrawn once by ``trst_n`` and once by a write of 0). The
bench's top-level run on the RTL before and after the fix
(``signoff run signoff/enc_top.toml --only lock,design,bench``, both on the
locked bench)::

    before  FAIL  bench  15 of 16 items passed
            [117300.0 ns, cycle 172500] ERROR trst_n on a request held behind a March:
                running 1 done 0 after the first March, so the withdrawn request started a second one
            [124420.0 ns, cycle 182971] ERROR bit 0 written to 0 over a request held behind a March:
                running 1 done 0 after the first March, so the withdrawn request started a second one
    after   PASS  bench  16 of 16 items passed
            [117300.0 ns, cycle 172500] STATUS running 0 done 1 fail 0 served 0
            [124420.0 ns, cycle 182971] STATUS running 0 done 1 fail 0 served 0

The partition is unchanged. ``make equivalence-fold`` now applies the
repair, taken from its commit, to release 1.1's patched RTL before it
compares the files and proves the top's synthesized netlist equal to that
RTL. Without the repair the comparison fails on ``enc_bist_sequencer.sv``.

Whole sign-off
--------------

One clean clone of commit 0571c87 ran ``make signoff SIGNOFF_FLAGS=--record
SIGNOFF_JOBS=6`` as a single invocation from 02:12 UTC. Commit 0571c87
holds the repair, the documents and the equivalence check's repair list;
the later commits change records, documents and the pending list only.
Synthesis and the layout of both levels with their views took 14 minutes,
the partition's whole run with the own checks beside it about 80 minutes, and
the top's whole run 3 hours 20 minutes (03:45 to 07:05 UTC). CI of commit
0054f93 ran beside the partition's run.

Partition::

    OPEN  goals        5 of 6 items passed, 0 s
            fail power_mw: 59.463 (at most 57.5) [open: ...]
    SIGNOFF OPEN enc_part (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

The partition's figures are release 1.1's: setup +37.9 ps, hold +9.1 ps,
drop 1.877 mV, 59.463 mW. Its only open item is the power goal of release
1.2, listed with the three attempts that missed it.

Top::

    PASS  slack        63 of 63 items passed, 6160 s
    OPEN  drc          3 of 4 items passed, 8268 s
            fail rule/M4.W.3: 27549 of 'M4 vertical width may not be an even integer multiple of its minimum width' ...
    PASS  ir           2 of 2 items passed
    OPEN  levels       0 of 1 items passed, 0 s
            fail enc_part: build/signoff/enc_part/report.json says OPEN [open: listed at the block's level]
    FAIL  goals        4 of 6 items passed, 0 s
            fail setup_slack_ns: 0.003231 (at least 0.01)
            fail power_mw: 581.33 (at most 564) [open: ...]
    SIGNOFF FAIL enc_top (not signed off): 27 passed; failed: goals; open: drc, levels; not applicable: frozen, antenna, faults, record

Every bench case (the withdrawal cases included), coverage, gate-level
simulation, the mutant check, equivalence, crossings, LVS, routing, timing
in every mode and corner, clocks and the drop pass. M4.W.3 stays the
command's fault that the pending list names (27,549 markers, tried again
in this run). The levels item follows the partition's open goal. The one
item that failed is the goal of release 1.2 on setup slack, which is now
listed in ``signoff/pending``:

=============================  ===============  ==================  ==================
Figure                         Fold (f55c3ed)   Levers (eb360bf),   This run
                                                slack and power     (0571c87)
                                                items only
=============================  ===============  ==================  ==================
top cells after synthesis      30,539           30,539              31,534
top cells placed               46,268           45,520              47,454
setup, SS                      +25.2 ps         +16.2 ps            +3.2 ps
hold, worst corner             +11.1 ps         +11.3 ps            +9.5 ps
drop, VDD / VSS                12.8 / 13.3 mV   not run             12.8 / 13.3 mV
block power                    593.18 mW        579.94 mW           581.33 mW
top's own cells                117.47 mW        104.23 mW           105.62 mW
M4.W.3 markers                 27,393           not run             27,549
=============================  ===============  ==================  ==================

The worst setup paths are the read-return pipe's stage from the west edge
to the middle of the spine, about 475 um of bus::

    slack setup/func/SS pass 0.003231 ns (at least 0), u_read_return.west_data[87]$_DFFE_PP_/QN to u_read_return.middle_data[87]$_DFFE_PP_/D
    0.0069  u_read_return.west_data[53] to middle_data[53]
    0.0107  u_read_return.west_data[91] to middle_data[91]

Setup is met, but the goal of +10 ps is not. The layout scripts are the
levers' (commit eb360bf), whose layout read +16.2 ps. The one-line repair
changed synthesis by 995 cells with the same 9,229 flops (worst estimated
slack -42.4 ps against -53.0 ps, LVT cells 388 against 640), so the layout
differs throughout, and the 13 ps between the two runs is within the
12 ps or so that two runs of one input differ by (review finding 29). A
scripted ECO on the routed top that sizes the read-return stage's
repeaters would recover the margin. It was not run, because a whole top
run takes over three hours on this machine and the session ended first.
The top's own cells draw 1.4 mW more than on the levers' layout, so the
block's power goal stays open too.

The run recorded the top's figures in ``runs/signoff.csv``.
``signoff run --release`` was not run at either level, since neither is
signed off.

Own checks
----------

The own checks ran beside the partition's run, and every one passed:

===================================  =================================
Check                                Result
===================================  =================================
reset, RTL and both netlists         pass
SLVT cells, partition                3,619 (6.90%), at most 3,619
SLVT cells, top                      2,845 (6.00%), at most 7,281
hold cells, top                      2,605, fewer than 3,733
partition skew                       18.7 ps SS, 22.5 ps FF
hierarchy skew (flat)                63.8 ps SS, 39.5 ps FF
flat slack, func                     +25.0 ps setup SS, +16.0 ps hold FF
flat slack, shift                    +9.4 ps hold FF
scan shift                           8 partition chains, 16 top chains
                                     (8,584 or 8,592 and 1,132 or
                                     1,133 flops)
memory test from the TAP             pass on both routed netlists
M7 landings                          every landing a feed point
FRAME_CLEAR from the TAP             pass on the top's routed netlist
mutant kills                         14, 26 and 1.1-24 killed
fold equivalence                     pass, 33 s
===================================  =================================

Checks after the sign-off
-------------------------

``make signoff`` then ran the checks after the top's run and stopped at the
hand-off timing check, which failed. It exited with status 2 at 07:28 UTC.

================================  ==========================================
Check                             Result
================================  ==========================================
IR maps of both levels            written, hot spots named
``make virus-activity``           both levels pass: every gap SRAM read in
                                  every cycle, tree registers at least
                                  0.340 toggles a cycle (0.515 on average),
                                  read-return bits at least 0.9996, ingest
                                  bits 0.9952 to 0.9962 per beat
landing-load drop                 pass, 7.58 mV on VDD and 6.08 mV on VSS
                                  (fold: 7.11 and 6.19 mV)
hand-off timing                   FAIL, two of eight sessions differ by more
                                  than 13.6 ps (below)
SRAM rule markers                 not run by ``make signoff``, which stopped
                                  at the hand-off timing; ``make
                                  check-sram-markers`` on the same build
                                  afterwards: pass, 27,549 of 27,549 on the
                                  supply bars of 48 SRAMs, 0 elsewhere
================================  ==========================================

The hand-off timing check times the hand-off netlist, SPEF, Liberty and SDC
in one session a mode and corner, and compares each with the sign-off's
slack::

    HANDOFF func SS setup: 18.4 ps, sign-off 3.2 ps, difference 15.1 ps, tolerance 13.6: DIFFERS
    HANDOFF shift SS setup: 162.1 ps, sign-off 182.3 ps, difference 20.2 ps, tolerance 13.6: DIFFERS
    HANDOFF bist SS setup: 18.4 ps, sign-off 3.2 ps, difference 15.1 ps, tolerance 13.6: DIFFERS

Every hold figure and every TT and FF figure is within 4.9 ps. The netlist
is the same as the sign-off's (the instances and masters on the path
agree). In mode shift the worst path is ``rst_n`` into a channel port's
reset synchronizer (``max_delay`` 1.36 ns), 34 buffers long, where the
hand-off session's arrival runs 24.9 ps later than the sign-off's. The
first eight buffers agree within 1.1 ps, and the gap then grows by about
1 ps a buffer along the long middle of the path, which points at the
parasitics of the long wires rather than at the cells. In func
SS the hand-off session's worst path is ``rr_in_data`` into the read-return
west stage (18.4 ps), so it times the west-to-middle stage, the sign-off's
worst at 3.2 ps, as better than 18.4 ps. Both are long wires, where the
hand-off SPEF and the sign-off's own extraction can part, and the fold's
build agreed within 9.6 ps. The cause was not found in this session. The
miss is listed in ``signoff/pending`` under ``handoff_timing``.

CI
--

CI of commit 0054f93 (``make ci`` by ``.ci/run`` from a clean clone with an
empty HOME) passed in 2,298 s (38.3 minutes), above the 30-minute aim,
while the partition's whole run shared the machine. The commits after it
change records, documents and the pending list only.
