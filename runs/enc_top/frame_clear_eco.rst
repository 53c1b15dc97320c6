Frame-error clear ECO on the released top
=========================================

Release 1.1 adds FRAME_CLEAR as an ECO on release 1.0's routed top. Every
run below started from the same release database, the clean build of commit
77b6aa0 (``build/enc_top/final.odb``), and ran the stage scripts under
``flow/enc_top/frame_clear`` as they stood at the time. The first runs were
made while the scripts were written, before the ECO's targets went into the
specification. The targets were written before the ECO's first sign-off
run. Slack figures are the flow's own, after extraction, at SS for setup
and FF for hold, in ps.

Netlist change
--------------

A structural comparison of the release and patched syntheses marked 6,486
register, macro and port pins as changed, because synthesis of the patched
top maps unrelated logic to other gates. The change is therefore taken from
simulation signatures: every net of both netlists is simulated under the
same random values of its cone's leaves (registers, macros, ports), and a pin
changed if its value differs. With 256 random bits the TAP's nine capture
bits read as unchanged, since their new term needs an 8-bit state and
instruction match (one pattern in 256). With 16,384 bits the change is:

=================================  =====
Item                               Count
=================================  =====
new registers                      60
release pins rejoined to new       17 (``u_tap.data_shift[8:0]`` D, the eight
cones                              decoders' ``frame_error`` D)
new gates                          about 240
gates of the old cones removed     51
=================================  =====

The netlist after the change and the chains was proved equal to the patched
RTL by the equivalence check in 23 s. A false match of the signatures would
show there.

Bring-up runs
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 8 43

   * - Run
     - Change
     - Setup
     - Hold
     - Decided
   * - 1
     - new flops on the nearest clock leaf
     - -155.5
     - -115.6
     - leaves that clock the partitions run about 100 ps early by design, so only leaves of top flops serve
   * - 2
     - leaves of top flops only
     - -123.9
     - -14.3
     - an AND3x1 drives 33 fF from the clear control to a flop half-way to stage 0
   * - 3
     - each new flop on the gate at its D pin, 30 spreading rounds
     - -251.2
     - 1.8
     - the stages sat next to the decoders, with one 260 um hop from the clear register
   * - 4
     - 600 spreading rounds
     - -265.7
     - 0.6
     - still clustered: the region's reset net pulled every stage's reset gate to its buffer
   * - 5
     - release nets that feed several new cells left out of the spreading
     - -475.9
     - 8.1
     - the stages spread 110 to 120 um apart, but their synchronous reset took a region's reset net 400 um along the spine
   * - 6
     - clear stages without reset (RTL patch)
     - -138.0
     - 7.8
     - a release INVx1 with 12 loads drove 8 new AND3 gates (564 ps slew)
   * - 7
     - a buffer for the new loads of each release net with two or more of them
     - -5.2
     - 7.9
     - 70 buffers, most beside their drivers in the TAP
   * - 8
     - buffers only for loads over 40 um away or three or more, at the loads' centre
     - -166.5
     - 7.8
     - the buffer left the old driver the long wire
   * - 9
     - the buffer at the driver
     - -72.3
     - 7.8
     - long new nets (a stage into decoder 0, 701 ps slew) and the trst_n port net (762 ps at the new tck flops)
   * - 10
     - repair of the whole design
     - not routed
     - not routed
     - 776 buffers in 761 nets, release nets included: stopped before routing
   * - 11
     - repair of the new nets alone, release cells and nets held
     - 12.9
     - 7.8
     - 504 ps slew left on the trst_n port net
   * - 12
     - port leaves taken behind their input buffers
     - 5.7
     - 7.7
     - no slew or capacitance miss, the worst path a copied decoder cone
   * - 13
     - repair margin 25 ps for the new logic
     - 12.4
     - 7.7
     - kept

The release top read setup +13.4 and hold +7.2 ps in the same flow view, so
run 13 leaves the release's margins as they were. Every run routed with no
router violation.

Frozen check
------------

The sign-off's frozen check on run 12 compared the ECO's final layout with
the release's:

==============  =====  ======
Figure          Run    Target
==============  =====  ======
cells added     361    400
cells removed   51     60
cells resized   0      0
cells moved     0      0
nets rerouted   846    1000
==============  =====  ======

Placement and the clock tree change only where the configuration's except
list allows (the 51 removed gates and the 60 new flops), and ports, pins,
pin order and outline are unchanged.

Verification of the change
--------------------------

The FRAME_CLEAR cases ride in four of the bench's twelve runs (malformed,
reset_traffic, reset_tap, bist_traffic), as the specification's run table
lists. On the patched RTL with all three patches, the sign-off's lock,
design, bench and coverage checks pass (16 of 16 bench items, 100% of lines
and branches), the twelve runs take 33 s in all on a loaded machine, and
the figures stay at 288 cycles a codeword and a worst parity latency of 92.

======================================  ==========================================
Check                                   Result
======================================  ==========================================
mutants of the ECO's configuration      27 of 30 and 18 of 20 caught, 1 proved
(CI of commit e329a44)                  equal in each draw, 1,142 s. Every new-
                                        logic mutant is caught. The survivors are
                                        release 1.0's (tag queue 7 and 90, stream
                                        7's port synchronizer, a context gate's
                                        ``test_mode``, intake's ``next_context``),
                                        settled in the mutant record
gate-level FRAME_CLEAR from the TAP     pass on the patched synthesis and on the
(``make check-frame-clear-gates``)      routed ECO netlist with the routed
                                        partition in all eight places, 98,206 clk
                                        cycles; the self-test, every mask one
                                        stream off, fails as it must
own checks on the routed ECO top        reset (RTL and netlist), SLVT 15.48%, scan
(the last bring-up run)                 shift through all 16 chains, flat timing
                                        (setup +22.1 ps SS, hold +12.2 ps FF in
                                        func, hierarchy skew 70.5 ps FF), memory
                                        test from the TAP, landings: all pass
equivalence of the routed ECO netlist   pass, 25 s
with the patched RTL
======================================  ==========================================

Two things were found that the checks above do not settle:

* A bad header accepted before the Update-DR but held in the ingest stages
  (behind a codeword that its decoder pads) reaches its decoder's checks
  after the clear, so its error survives. The interface document first
  said that a clear holds unless a later frame sets the bit again. The
  outcome of every frame whose header is accepted before the read of pending
  at 0 is now stated as free, which is what the design does. The case that
  expects the stricter rule stays in the testbench behind
  ``+frame_clear_held``, outside the twelve runs, and fails there for all
  eight streams (``frame error bits 11011111, expected 11011110``).
* With a second mutant draw (``--seed 2``), mutant 24 survives. It loads
  the handshake's round-trip count with 9 instead of 11, so the
  acknowledgement rises two clk cycles early, still one cycle after the
  status return, and no port of the top shows the difference. A value of 3
  is caught by the runs that stop clk across the acknowledgement. The unit
  testbench ``tests/frame_clear_handshake_tb.sv`` now kills it in ``make
  kill-mutants`` (case ``1.1-24``). It drives ``enc_frame_clear`` alone
  through the phases and both resets of the interface's FRAME_CLEAR
  section, and requires the acknowledgement 12 clk cycles after the clear.
  On commit 02a6f43 the original passed and the mutant failed every
  handshake with the acknowledgement 10 cycles after the clear. The
  sign-off's mutant check runs only the release bench, so its seed-2 draw
  will still list the mutant. That draw was not run again.

Sign-off runs
-------------

Both whole runs of ``signoff/enc_top_frame_clear.toml`` ran with six jobs
on the same layout: the ECO's stages of commit a21b7ff on the clean build of
release 1.0, rebuilt from commit e6d3e34 into a DEF and netlist identical
to the byte. The first ran before the FRAME_CLEAR cases joined the bench,
the second with them. The top's landing-load run (``make landing-ir-eco``)
read the second run's power.

==========================  ===================  ===================  =================
Figure                      Release 1.0 top      ECO, first run       ECO, second run
                            (8960d86)            (a21b7ff)            (e6d3e34)
==========================  ===================  ===================  =================
setup, every mode, SS       +16.3 ps             +16.1 ps             +16.1 ps
hold, SS, TT and FF         +7.2 ps              +7.1 ps              +7.1 ps
static drop VDD / VSS       12.8 / 13.3 mV       12.8 / 13.3 mV       12.8 / 13.3 mV
landing-load drop           7.0 / 6.5 mV         not run              6.97 / 6.50 mV
power at the virus load     582.7 mW             583.0 mW             583.0 mW
top cells (standard)        46,739               47,049               47,049
mutants (all / control)     26/30, 18/20         25/30 (fail)         27/30, 18/20
bench and gatesim           pass                 pass, no             pass
                                                 FRAME_CLEAR case
drc M4.W.3 markers          27,380               27,003               27,003
verdict                     OPEN                 FAIL (mutants,       OPEN (drc)
                                                 drc)
==========================  ===================  ===================  =================

The first run's mutant check caught 25 of 30, since its bench had no
FRAME_CLEAR case and the new logic's mutants survived. With the cases,
every new-logic mutant is caught. In both runs the ir check solved VSS
twice, as in release 1.0: an intermediate file read 16.1 mV, and the judged
figure is 13.3 mV. The second run took 2 h 43 min with six jobs, with CI
running beside it for its first hour. Every one of its 27,003 M4.W.3 markers
lies on an SRAM supply bar inside a partition (``make
check-sram-markers-eco``).

A third whole run came from one ``make signoff`` of commit d62aea9 from a
clean checkout, with four jobs and beside the top's own run. The ECO's
stages rebuilt the same DEF and netlist, and the run read SIGNOFF OPEN with
31 items passed, drc M4.W.3 (27,003 markers) open, and every figure as in
the second run, which its record item checked (``runs/signoff_release_1_1.rst``).
