Surviving mutants
=================

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic at each level. It passes at both levels, but it names every
mutant that no run of the testbench killed and that its own proof could not
replace. This record gives each of them the run that now kills it, a proof
that it cannot change a port, or the reason why no test that follows the
specification can see it. The partition's mutants sit in ``u_part0`` and are
tested where it stands, in ``enc_top_tb``.

Every verdict was first reached on a mutated copy of the RTL in Verilator.
The test or proof was then run on the original RTL, and the sign-off's check
was run again at both levels on commit a5eeffb.

Verdicts
--------

=====  ====  ===========================================  ==============================
Level  No.   Mutation                                     Verdict
=====  ====  ===========================================  ==============================
top    107   ``u_part7.u_intake`` starts codewords        killed by ``bist_traffic``
             while ``bist_request`` is high
part   100   stress address steps by 0                    proved equal at the ports
part   103   stress address bit 1 stuck at 1              proved equal at the ports
part   105   stress address steps while stress is off     proved equal at the ports
top    27    ``u_control_sync`` gap stress bit stuck      proved equal at the ports
             at 0
part   91    ``u_intake.column_valid`` keeps its value    proved equal at the ports
             in reset
top    22    stream 7's port reset synchronizer, first    proved equal for every
             stage stuck at 1                             ``rst_n`` of 16 cycles
top    26    ``u_part7`` context 0 clock gate,            equal outside mode shift,
             ``test_mode`` stuck at 0                     not proved
part   2     ``u_tag_queue`` count, bit 2 of              needs a fourth tag, not
             ``count + 1`` stuck at 0                     proved
top    90    ``u_part3.u_tag_queue.full`` stuck at 0      needs a fourth tag, not
                                                          proved
top    7     ``u_part5.u_tag_queue.empty`` held at 1      redundant flag, not proved
             outside reset
part   14    ``u_payload_even`` ``ce_in`` stuck at 1      not observable at a port
part   19    output entry 2 loaded while empty            changes data only while
                                                          ``out_valid`` is 0
top    108   ``u_part3.u_intake`` next context value      not observable at a port
             inverted
=====  ====  ===========================================  ==============================

Test
----

Mutant 107 lets partition 7 start codewords while ``bist_request`` is high.
The interface requires that no codeword starts after the request and that
the codewords behind it wait on the stream, so the March leaves them to be
dropped with the tables invalid. Run ``bist_traffic`` marked every codeword
that had not started at the request as optional, so the codewords that the
mutant sent were accepted. The run now queues one more codeword on every
stream 100 cycles after the request's Update-DR, when the request has
reached every partition, and expects it never to leave. After the drain it
reads STATUS and requires every partition's discard bit. The mutant fails
both checks::

    ERROR channel 15 sent a codeword that the host did not expect (payload beat 0 09d0f032742f7827)
    ERROR after BIST in traffic: discard bits 01111111, expected 11111111

The run passes on the original RTL in Verilator (0.4 s) and in the
simulator.

Proofs
------

``python3 scripts/prove_mutants.py`` runs every proof below in one to two minutes
and prints one line for each. It needs SBY, Yosys with ``read_slang`` and
ABC, and a proof that is not finished after 20 minutes fails.
``--self-test`` patches ``in_ready`` so that ``rst_n`` no longer gates it
(``tests/cases/mutant_part_bad.patch``) and passes only when the pair proof
finds the counterexample. The collar, reset and pair proofs were also seen to
fail with their assumptions weakened, and ``gap_stress_pins`` with an added
claim that stress leaves the read enables unchanged.

==========================  =====================================================
Proof                       What it shows
==========================  =====================================================
``gap_stress_pins``         For any stress level and address, the gap multiplier
                            writes exactly what it writes without stress, and
                            it reads the same word in every gap read.
``parity_shift_order``      A p1 bit enters the parity register exactly two
                            cycles after a gap read, so it comes from that read.
``collar_command_owner``    Every BIST command finds every SRAM port switched to
                            the collar, so a compare reads only data that the
                            collar read.
``gap_write_apart``         No configuration write meets a gap read, in the whole
                            partition.
``partition_reset_length``  A partition's ``rst_n`` stays low for at least two
                            cycles, whatever the block's ``rst_n`` does.
``intake_reset_pair``       Intake with mutant 91 (``tests/cases/
                            mutant_part_91.patch``) gives the original's outputs
                            outside reset, and the same column, entries and
                            shifts whenever the MAC takes them, under such a
                            reset.
``port_ready_release``      In the one cycle in which stream 7's port
                            synchronizer has released its first stage and not
                            its second, the stream's own ready is still low.
==========================  =====================================================

The stress mutants (100, 103, 105 and 27) change only what the gap SRAMs
read outside a gap multiply. The first four proofs together show that the
SRAMs hold the same words, that every gap read returns the same word and
that no other read reaches the parity or a BIST compare. The collar proof
assumes what the interface states for the BIST command bus, that commands
come only while ``bist_request`` is high. At the top the gap stress level
reaches only the partitions' ``gap_stress`` pins. BIST_CONTROL captures the
TCK-side bit, and STATUS does not carry it.

Mutant 91 holds ``column_valid`` through the first reset cycle. In reset the
flags that it drives reach only registers with a reset of their own, and the
MAC's terms, which count only with a row hit that the same reset clears.
This needs a reset of two cycles, which ``partition_reset_length`` proves
the top always gives. With a one-cycle reset the pair proof fails, which is
why the sign-off's own proof at the partition could not replace the mutant.

Mutant 22 releases stream 7's port gate one cycle early. The ingest slice
behind the port keeps its registered ready low until the reset pipeline
releases it several cycles later, so ``in7_ready`` is unchanged. The proof
holds ``rst_n`` low for the interface's minimum of 16 cycles, and it fails
with a one-cycle reset.

Not proved
----------

These proofs were tried on the whole partition with ABC's PDR and did not
finish. Each was stopped after 15 to 20 minutes with neither a proof nor a
counterexample.

=========================  ===============  ========================================
Property                   Mutants          Evidence instead
=========================  ===============  ========================================
at most two tags queued    2, 90            the specification's unsent limit allows
                                            at most two codewords in flight, and a
                                            monitor saw at most two tags in nine
                                            runs
drained implies no tag     7                the specification's drain does not
                                            name the tags, and every run passes
                                            with the mutant
idle context unchanged     26               see below
whole-partition miter      91               replaced by ``intake_reset_pair``
=========================  ===============  ========================================

Mutants 2 and 90 act only when a fourth tag is queued. Mutant 7 holds the
empty flag at 1 outside reset, and the flag feeds only the partition's
drained condition, whose other terms (intake idle, no context busy, no
unsent beat, output idle) already mean that no tag is queued. Mutant 26
differs only while ``test_mode`` is 1. That is mode shift, whose function
outputs are not defined, and you must assert ``rst_n`` after it, which
clears every context. The RTL has no scan chains. The test pin of the
routed netlist is exercised by the scan shift check.

Not observable at a port
------------------------

Mutant 14 enables the even payload SRAM in every cycle. It adds reads that
nothing uses and, during a March, repeats the last write command while the
collar holds ``we_in`` high between commands. The specification's access
rule (at most one write and one read every two cycles) applies at the SRAM
pins, which the testbench cannot see.

Mutant 19 writes the incoming beat into entry 2 of the output queue while
that entry is still empty. A filled entry is never overwritten, so every
beat with ``out_valid`` at 1 is unchanged, and only the stale
``out_data`` while ``out_valid`` is 0 differs. The channel slices load
``out_data`` in idle cycles, so ``ch<n>_data`` differs while ``ch<n>_valid``
is 0. The interface defines data only while valid is 1, so no test may
check it.

The sign-off describes mutant 108 only as the inverted value after
``if (!in_codeword)`` in the logic of ``next_context``. Both literal
readings, the flag inverted at a start and the flag loaded on payload beats
instead, put two codewords into one context and fail every run that carries
codewords. The reading that survives every run toggles the flag on each of
the 255 later payload beats of a kept codeword, which leaves it right at the
codeword's end. In the last cycle the next context's free flag is computed
from the wrong context, so the next codeword's first beat can wait one
cycle. Intake timing is not specified, and every run prints the same log
and figures as without the mutant.

Mutant check
------------

======  =======  =============  =================  ==========
Level   Commit   Caught of 30   Caught of 20       Survivors
                 (all)          (control)
======  =======  =============  =================  ==========
part    19c0173  27             16                 7
part    a5eeffb  27             16                 7
top     19c0173  26             17                 8
top     a5eeffb  26             18                 7
======  =======  =============  =================  ==========

The bars are 26 of 30 and 14 of 20. The top's first draw sits exactly on
its bar. The check drew the same mutants on both commits, because the RTL
did not change. A mutant that a proof here covers stays on the check's
list, because the check runs only its own proofs. It took 334 s at the
partition and 1,260 s at the top with ``-j 3``.

Release 1.1
-----------

Release 1.1 settles the seven survivors above without changing the RTL or
the draw. Two are killed, three are proved equal where their neighbours
read them, and two are kept, each with a proof of what it changes. The
bench's new check is carried in ``eco/frame_clear/tb_mutants.patch``, which
applies to ``tb/`` after the release's RTL and bench patches. It touches only
the payload SRAM model, not ``tb/enc_top_tb.sv``.

=====  ====  ======================================  ==================================  =======
Level  No.   Mutation                                Verdict                             Commit
=====  ====  ======================================  ==================================  =======
part   14    ``u_payload_even`` ``ce_in`` stuck at   killed by all 12 bench runs         a7fe3bd
             1
top    26    ``u_part7`` context 0 clock gate,       killed by ``gate_shift_part_tb``    a71b813
             ``test_mode`` stuck at 0
part   2     tag count, bit 2 of ``count + 1``       proved equal, ``tag_queue_count``   761b1b2
             stuck at 0                              and ``tag_life``
top    90    ``u_part3.u_tag_queue.full`` stuck      proved equal, ``tag_queue_full``    761b1b2
             at 0                                    and ``tag_life``
top    7     ``u_part5.u_tag_queue.empty`` held at   grant proved equal,                 761b1b2
             1 outside reset                         ``tag_queue_drain``, ``tag_life``
                                                     and ``partition_request_release``
part   19    output entry 2 loaded while empty       kept, ``out_data`` differs only     35d8ca5
                                                     while ``out_valid`` is 0
top    108   ``u_part3.u_intake`` next context       kept, ``in_ready`` one cycle late,  e556b99
             value inverted                          ``intake_start_pair``
=====  ====  ======================================  ==================================  =======

Payload SRAM access
~~~~~~~~~~~~~~~~~~~

The payload buffer enables an SRAM only to write a beat or to read the next
beat to be sent, and the March C- of a memory test reads each word once
between two writes. A word of a payload SRAM is therefore never read twice
without a write between the reads. The model of the 256 x 64 SRAM, which the
sign-off also uses as the macro's model, now keeps a state for each word and
raises ``$error`` on such a second read. A word that has never been written
is not judged, because a gate-level run starts from random states and can
read before reset has acted.

With mutant 14 the even SRAM is read in every idle cycle at the read
pointer's word, which the output has already read, and every run fails::

    ERROR: .../tb/models/fakeram_256x64.sv:53: enc_top_tb.dut.u_part6.u_payload_even.u_sram: word 0 read again with no write since its last read

The specification gives the SRAMs' rate (at most one write and one read
every two cycles, section Storage) but not this order, which the model
checks.

Mode shift
~~~~~~~~~~

``tests/gate_shift_part_tb.sv`` resets the partition in mode func with the
contexts idle, stops the clock, raises ``scan_en`` and ``test_mode``, and
counts each context's gated clock edges over 32 shift cycles. It then
returns to mode func. It expects no gated edge in func and 32 in shift, so
it sees ``test_mode`` open every gate. With mutant 26 context 0 stays
closed::

    GATE_SHIFT shift context 0 busy 0: 0 gated edges in 32 cycles
    GATE_SHIFT ERROR context 0: gated clock stopped in mode shift

The bench looks inside the partition, which the sign-off's bench may not,
so the sign-off's check still lists mutant 26 at the top. The patch in
``tests/cases/mutant_top_26.patch`` mutes ``test_mode`` at context 0 of
every partition, which is the same mutation as seen from one partition.

Kills on mutated copies
~~~~~~~~~~~~~~~~~~~~~~~

``scripts/kill_mutants.py --simulator CMD`` copies ``rtl/``, ``tb/``,
``designs/`` and ``tests/``, applies ``eco/frame_clear/rtl.patch``,
``tb.patch`` and ``tb_mutants.patch`` in that order, and runs the bench
once on the copy as it is and once with the mutation from
``tests/cases/mutant_<level>_<number>.patch``. It fails when the original
fails a run, when no run kills the mutant, and on a run that gives no
verdict. A missing ``rtl.patch`` or ``tb.patch`` is reported, and the
release's files are used in its place.

It was run in the simulator on commit a71b813 with the RTL patch alone,
before the bench patch existed, and again on commit 3a9ea76 with all three
patches (175 s), with the same result.

Case ``1.1-24`` is mutant 24 of the second draw (``--seed 2``) on the ECO's
configuration, the handshake's round-trip count loaded with 9 (see
Frame-error clear ECO on the released top, section Verification of the
change). ``make kill-mutants`` passed all three cases on commit 02a6f43
with two threads in 172 s.

======  ============================  ===============  ===============
Mutant  Bench                         Original         Mutant
======  ============================  ===============  ===============
14      ``enc_top_tb``, all 12 runs   12 pass          12 fail
26      ``gate_shift_part_tb``        pass             fail
1.1-24  ``frame_clear_handshake_tb``  pass             fail
======  ============================  ===============  ===============

The sign-off's bench and mutant checks were run again at both levels on
commit 5d573cf, with ``tb_mutants.patch`` of commit a7fe3bd applied to
``tb/`` (``signoff run signoff/enc_<level>.toml --only bench,mutants
-j 3``)::

    enc_part  PASS  bench        15 of 15 items passed, 159 s
    enc_part  PASS  mutants      2 of 2 items passed, 417 s
    enc_top   PASS  bench        16 of 16 items passed, 180 s
    enc_top   PASS  mutants      2 of 2 items passed, 1302 s

======  =============  ====================  ====================
Level   Draw           Release 1.0           Release 1.1
                       (a5eeffb)             (5d573cf)
======  =============  ====================  ====================
part    all            27 of 30              28 of 30
part    control        16 of 20              16 of 20
part    survivors      2, 14, 19, 91, 100,   2, 19, 91, 100, 103,
                       103, 105              105
top     all            26 of 30              26 of 30
top     control        18 of 20              18 of 20
top     survivors      7, 22, 26, 27, 90,    7, 22, 26, 27, 90,
                       108                   108
======  =============  ====================  ====================

The check drew the same mutants, and the bench's figures are unchanged
(parity latency 92 cycles, 288 cycles a codeword). The check counts only
its own proofs and the release bench, so 2, 7, 90, 19, 108 and 26 stay on
its lists.

The partition's gate-level check passed with the patched model on the same
commit and the release build's netlists (``--only gatesim -j 3``)::

    PASS  gatesim      24 of 24 items passed, 1180 s

Its 96 runs, from three random starts and from all ones on both netlists,
raised no read-order error. The top's gate-level check was not run.

Proofs
~~~~~~

The pair proofs run the original module beside a copy with the mutation
from ``tests/cases``, as ``intake_reset_pair`` does. ``tag_life`` and
``partition_request_release`` are bound into a whole level and prove what
the pair proofs assume of the tag queue's neighbours. In the partition the
data path, the parity sequencer, configuration and the collar are cut to
free outputs, which only widens what the proof covers. On commit 761b1b2
``python3 scripts/prove_mutants.py`` passed all fourteen proofs in 350 s on
a loaded machine (247 s on commit e556b99 without the two bound proofs), and
``--self-test`` found its three counterexamples in 9 s.

=============================  ======  =====================  ============
Proof                          Mutant  Module                 Time
=============================  ======  =====================  ============
``tag_queue_count``            2       ``enc_tag_queue``      under 1 s
``tag_queue_full``             90      ``enc_tag_queue``      under 1 s
``tag_queue_drain``            7       ``enc_tag_queue``      under 1 s
``tag_life``                   2, 90,  ``enc_part``           7 s
                               7
``partition_request_release``  7       ``enc_top``            4 s
``output_entry_pair``          19      ``enc_output``         26 s
``intake_start_pair``          108     ``enc_intake``         150 to 260 s
=============================  ======  =====================  ============

Tag queue
~~~~~~~~~

A tag is written when a codeword's first beat is accepted and removed with
its beat 287. Intake starts a codeword only while fewer than 92 payload
beats are unsent, and only after all 256 payload beats of the codeword
before it are in. At that moment at least 165 of those beats have left, and
the output sends codewords whole and in order, so every older codeword has
left with its parity and taken its tag. At most one tag is queued when a tag
is written, so at most two codewords are in flight. The two contexts give
no bound of their own, because a context is freed when pass 2 ends while its
parity can still wait behind a stalled channel.

``tag_queue_pair`` runs the queue beside a mutated copy. It starts in reset,
writes and removes no tag in reset (``in_ready`` and ``out_valid`` are gated
by ``rst_n``), removes a tag only while a codeword is in flight, and writes
one only while fewer than three are in flight, one more than the limit
allows. Every output is then equal in every cycle for mutant 2
(``tag_queue_count``) and mutant 90 (``tag_queue_full``). With four in
flight the proof fails, and ``--self-test`` requires that failure.

Mutant 7 changes ``empty``, which reaches only the BIST collar's grant and
port select, both through ``bist_request && (bist_granted || drained)``. Outside reset the mutant's
flag is 1 in every cycle but one. From a start of zeros it holds 0 through
the first reset and still reads 0 in the first cycle after it.
``tag_queue_drain`` proves the grant term equal, and the channel and full
flag equal, with two assumptions from the neighbours:

* The drain's other terms (intake idle, no context busy, sequencer idle,
  parity register empty, no unsent beat, output idle, no configuration beat
  pending) hold only with no codeword in flight. The first beat keeps intake
  busy until the last payload beat is in, each payload beat is unsent until
  it leaves, and the output is busy from the issue of the last payload beat
  until beat 287 leaves with the tag.
* ``bist_request`` is low in the first cycle after the partition's reset.
  The partition link clears its request stages on a register of
  ``rst_region_n``, and the partition's ``rst_n`` is a register of the same
  signal.

The proof fails with either assumption removed.

``tag_life`` proves the first assumption, and those of ``tag_queue_pair``,
on the partition. It counts the payload beats of the codewords in flight,
256 each, as not yet accepted, unsent or sent, and with invariants on the
order of beats in the output's queue it shows by k-induction of four steps
that at most two codewords are in flight, that a tag is removed only from a
codeword in flight, that no tag moves in reset, and that none is queued
once intake is idle, no payload beat is unsent and the output is idle. With
mutant 7 it fails at step 3 on the empty flag, and ``--self-test`` requires
that failure. ABC's PDR alone had run 30 minutes on the last claim without
finishing. ``partition_request_release`` proves the second assumption at the
top for ``u_part5``, and fails as soon as the request is required low in
every cycle. A monitor in the simulator agreed, with no cycle with the other
terms true and a tag queued and never more than two tags, in all 12 bench
runs on all eight partitions of the release RTL.

Kept
~~~~

``output_entry_pair`` proves that with mutant 19 the output gives the
original's outputs in every cycle, and the original's ``out_data`` whenever
``out_valid`` is 1. The same proof fails in three cycles when it also
requires ``out_data`` while ``out_valid`` is 0. The port can see the mutant,
but the interface defines data only while valid is 1 (section Conventions),
so no test that follows it may check the difference.

Mutant 108, as the check's netlist builds it, inverts the whole value of
the ``if (!in_codeword)`` choice on every accepted beat. A start loads the
inverse of the next context, and each later beat of the frame toggles it,
so the 255 later beats of a frame leave it right. While the frame arrives,
the registered free flag of the next context is computed from the wrong
context. After the last beat of a kept codeword that context is the
codeword's own, which is busy, so ``in_ready`` can stay low one cycle longer
than in the original. The interface lets ready fall in any cycle. The
check's own build of the mutant prints the same log as the original for
``channels`` with seed 1 in Verilator. In the simulator, with the mutation
in all eight partitions, the same run took another course through its
random stalls and read a parity latency of 96 cycles against 95, within the
limit of 101, and passed.

``intake_start_pair`` runs intake beside the mutated copy
(``tests/cases/mutant_top_108.patch``) and proves that the mutant's
``in_ready`` is never 1 where the original's is 0, never differs in two
cycles running, and that every other output is equal. It assumes what the
neighbours give:

* Every frame has an even number of beats. The frame decoder gives 256.
* A context is released only after its last column has been accumulated.
* Configuration-valid changes only while intake is idle and no context is
  busy, as a commit, a first table write and a grant do.
* The host offers no beat in a cycle in which the two ready outputs differ,
  so that both copies accept the same beats.

The proof takes 150 to 260 s. Without the assumption on releases or the
one on configuration-valid it fails about 515 cycles in, two frames deep,
with the mutant's ready high where the original's is low. That start
would take a busy context. It cannot happen in the partition, because a
codeword is dropped only while configuration-valid is 0, and only a commit
sets the bit again, once intake is idle and every context is free.

Open
~~~~

* Mutant 26 stays on the sign-off's list at the top, because its test is a
  bench of the project's own.
* The top's gate-level check has not been run with the patched SRAM model.
* The specification does not yet state the order of reads and writes that
  the SRAM model checks.

Release 1.2
-----------

The fold and the BIST request repair (commit f0d9a76) changed the top's RTL,
so the top's check draws a different set of mutants. Its run on the RTL
and bench of commit f0d9a76 (``signoff run signoff/enc_top.toml --only mutants -j 4``, 1,349 s)
passed with 27 of 30 and 18 of 20 caught, one of each draw proved
equivalent by the check. Every survivor is a mutation that the tables
above already settle, under a new number:

=========  =========================================  ==========================
Survivor   Mutation                                   Settled above as
=========  =========================================  ==========================
7          ``u_part5.u_tag_queue.empty`` held at 1    7
           outside reset
24         stream 7's port reset synchronizer,        22, ``port_ready_release``
           first stage stuck at 1
27         ``u_part7`` context 0 clock gate,          26, ``gate_shift_part_tb``
           ``test_mode`` stuck at 0
90         ``u_part3.u_tag_queue.full`` stuck at 0    90
109        ``u_part3.u_intake`` next context value    108, ``intake_start_pair``
           inverted
=========  =========================================  ==========================

No survivor lies in the BIST sequencer.

March end
~~~~~~~~~

The mutation ``march_end = element_end & (element == 3'd4)`` in
``enc_bist_sequencer`` ends every March after down(r1,w0), so the last
element, up(r0), is never issued. No check in CI killed it, because no run
had a fault that only the last element finds. The bench's memory fault
(``bist_fault``) flips bit 0 of every read of word 255, which the first
read of up(r0,w1) already finds.

March C- ends with up(r0) to find coupling faults of one kind: a write of 0
over a 1 at a lower address that sets a bit at a higher one. up(r1,w0)
writes the aggressor when the victim still holds 1, and down(r1,w0) writes
it after the victim has been written to 0, so only up(r0) reads the set
bit. ``tests/bist_march_top_tb.sv`` drives ``enc_top`` from its ports and
requests two Marches through the TAP. The first runs without a fault and
must end with done and no fail. The second runs with such a coupling fault
between words 0 and 255 of partition 0's even payload SRAM, and must end
with done, fail, and only partition 0's fail bit set in STATUS. The fault
is kept as a flag beside the SRAM model's word and shown through the
model's read fault, so only the model writes its memory. The case is
``march-end`` in ``make kill-mutants``, with the mutation in
``tests/cases/mutant_top_march_end.patch``. With the mutant the second
March reads::

    BIST_MARCH march 2 result at 10780.0 ns: running 0 done 1 fail 0 partitions 00000000
    ERROR march 2: running 0 done 1 fail 0 partitions 00000000, expected done with fail 1 partitions 00000001

The original passes, with the coupling set once (in down(r1,w0)) and the
fail raised by the read of word 255 in up(r0). Both runs take about two
seconds in the simulator. ``make ci`` now runs ``make kill-mutants`` beside
the sign-off's checks, so the kills of every case above, this one
included, run on every landing.

==========  ============================  ========  ========
Mutant      Bench                         Original  Mutant
==========  ============================  ========  ========
14          ``enc_top_tb``, all 12 runs   12 pass   12 fail
26          ``gate_shift_part_tb``        pass      fail
1.1-24      ``frame_clear_handshake_tb``  pass      fail
march-end   ``bist_march_top_tb``         pass      fail
==========  ============================  ========  ========

The bench in ``tb/`` is the locked bench of the specification, so the test
is a bench of the project's own, and the sign-off's mutant check, which
runs only that bench, would still count this mutant as a survivor if it
drew it.
