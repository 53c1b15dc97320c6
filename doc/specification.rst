=========================
Karaka-ENC specification
=========================

Karaka-ENC is the write-path encoder of an SSD controller. It encodes each
2 KiB payload with a rate-8/9 quasi-cyclic LDPC code, adds 256 B of parity
and sends the 2304-byte codeword to one of sixteen flash channels. Payload
arrives on eight 64-bit ingest streams. Each stream feeds one of eight copies
of the hardened partition ``enc_part``, and each partition serves two
channels. The top level ``enc_top`` holds the ingest retiming, one frame
decoder per stream, the output steering, a 320-bit read-return pipe that
carries the decoder array's data across the block, the test access port and
the memory BIST sequencer. The block is built in ASAP7 at 1.47 GHz, with
about 330,000 cells and 56 SRAM macros.

The ports, frame formats, registers and the outcome of every collision are
given in the Karaka-ENC interface document. This document describes the
design behind them, its budgets, floorplan, clocking and power.

Targets
=======

These are the specification's limits. Timing, IR drop, skew and the SLVT
share are checked at each level, and throughput and latency by the testbench.

=====================  ======================================================
Target                 Limit
=====================  ======================================================
clk                    680 ps (1.47 GHz), setup and hold met in every mode
                       at SS (0.63 V, 100 C), hold also at FF, with OCV
Throughput             one codeword per 288 cycles at each partition's output
                       with no stall
Parity latency         at most 101 cycles after the last payload beat
Static IR drop         3% of 0.7 V per rail at 1.25 times virus power in
                       total, shared as below
Clock skew             60 ps within a partition, 120 ps across the hierarchy
SLVT share             at most 25% of standard cells at each level, fill and
                       tap cells excluded
Cells                  at most 76,000 in the partition and 50,000 in the top
=====================  ======================================================

Code
====

The parity-check matrix H is a 16 by 144 array of 128 x 128 circulant blocks,
in approximate lower-triangular form::

    H = [ A  B  T ]     block rows 0 to 13
        [ C  D  E ]     block rows 14 and 15 (the gap)

Block columns 0 to 127 carry the payload s, columns 128 and 129 carry p1 and
columns 130 to 143 carry p2. The codeword is s, p1, p2 in that order.

A circulant P^k shifts its input by k. Its row j has its single 1 in column
(j + k) mod 128, so P^k applied to a 128-bit block x gives::

    rot(x, k)[j] = x[(j + k) mod 128]        (x >> k) | (x << (128 - k))

The second form is the SystemVerilog expression for a 128-bit x. A circulant
P^k in block (r, c) adds rot(x_c, k) to block row r.

Block column c of s is payload column c, made of payload beats 2c (bits 63:0
of the column) and 2c+1. The hardware relies on the following structure, and
every table that you load must meet it.

=====  ==================================================================
Part   Structure
=====  ==================================================================
A, C   at most four circulants in each payload block column, in distinct
       rows
T      identity on the diagonal and T(i, i-1) = P^t(i) for i = 1 to 13,
       always present, zero elsewhere
E      nonzero only in p2 block column 13, where gap row j holds P^e(j) or
       nothing
B      p1 column 0 free (each row i holds P^b0(i) or nothing), p1 column 1
       nonzero only in row 13 (P^b1 or nothing)
D      2 x 2 blocks, each a circulant or zero, such that
       phi = D + E T^-1 B is invertible over GF(2)
=====  ==================================================================

D enters the encoder only through phi^-1, which is loaded already inverted,
so the hardware holds no D. The reference model keeps D for the syndrome
check.

Parity follows Richardson and Urbanke over GF(2), in four steps. Here acc(r)
is the accumulated block row r and every sum is an XOR::

    1. acc(r) = sum of rot(s_c, k) over the column-table entries (r, k)
                of every payload column c, for r = 0 to 15

    2. y(0)   = acc(0)
       y(i)   = acc(i) + rot(y(i-1), t(i))                   i = 1 to 13
       g(j)   = acc(14+j) + rot(y(13), e(j)) if e(j) is valid  j = 0, 1

    3. p1[r]  = XOR over k of phi_inv[r][k] AND g[k]          r = 0 to 255

    4. bp(i)  = rot(p1(0), b0(i)) if b0(i) is valid
                + rot(p1(1), b1)   if i = 13 and b1 is valid
       p2(0)  = acc(0) + bp(0)
       p2(i)  = acc(i) + bp(i) + rot(p2(i-1), t(i))          i = 1 to 13

Rows 0 to 13 of acc hold A s and rows 14 and 15 hold C s. Step 2 solves
T y = A s and forms g = C s + E y. In step 3, g bits 0 to 127 are g(0) and bits
128 to 255 are g(1), and p1 bits 0 to 127 form block p1(0) and bits 128 to
255 block p1(1). Step 4 solves T p2 = A s + B p1.

Partition
=========

The partition takes payload beats on ``in_``, accumulates A s and C s while
the payload arrives, computes the parity once the last beat is in, and sends
payload then parity on ``out_``. Its units are:

==================  ==========================================================
Unit                Function
==================  ==========================================================
intake              accepts payload beats, pairs them into 128-bit columns,
                    allocates a context and writes every beat to the payload
                    buffer
column table        128 x 64 SRAM with one word per payload column, holding
                    up to four (valid, row, shift) entries
MAC array           two rotate-and-XOR units, each rotating a column by one
                    entry's shift and adding it into the addressed row
contexts            ``CONTEXTS`` sets of 16 accumulator rows of 128 bits
back-substitution   one 128-bit rotator in a single-cycle loop, with a side
                    rotator that prepares each row's term outside the loop
gap multiplier      four 64 x 256 SRAMs holding phi^-1, with AND and
                    XOR-reduction trees giving four p1 bits a cycle
parity register     2048 bits, loaded by pass 2 with p1 and p2
parity sequencer    runs pass 1, the gap multiply and pass 2 for one codeword
                    at a time, in order of acceptance
payload buffer      two 256 x 64 SRAMs as one 512-beat circular buffer
channel tags        a queue of channel bits, one per codeword in flight
output              sends each codeword whole, 256 payload beats from the
                    buffer then 32 parity beats
configuration       writes the column table, the gap matrix and the shift
                    registers, and keeps configuration-valid
BIST collar         muxes on every SRAM port, local compare and a sticky fail
gap-read stress     keeps the four gap SRAMs read every cycle when asked
==================  ==========================================================

Data flow
---------

Intake writes every beat into the payload buffer as it arrives. When the
first beat of column c (beat 2c) is accepted, intake reads column c's word
from the column table, never earlier, so that a configuration write just
before a codeword is always seen. When the second beat completes the column,
the two MAC units each take one entry per cycle, rotate the column by the
entry's shift and XOR it into the entry's row of the codeword's context. The
four entries of a column take the column's two beat times.

After the last beat, the parity sequencer runs the back-substitution unit
over rows 0 to 13 (pass 1), and the side rotator folds E y(13) into the gap
rows to give g. The gap multiplier then reads the four gap SRAMs at one
address a cycle, row 4a+m from SRAM m, ANDs each 256-bit row with g and
reduces it to one bit. The trees are registered a few gate levels after the
SRAM outputs, because the SRAM's clock-to-output time takes about a third of
the cycle. Pass 2 runs the back-substitution unit again, with the side
rotator adding (B p1)(i), and loads p1 and p2 into the parity register. The
context is free once pass 2 ends.

The output starts a codeword's payload as soon as its first beat has been
written, and sends the parity from the parity register after the last
payload beat. Each beat carries the channel bit from the head of the tag
queue.

Contexts
--------

The parameter ``CONTEXTS`` (1 or 2, default 2) sets the number of
accumulator sets. Each context has its own clock gate behind the
``enc_clock_gate`` wrapper. The gate is enabled while the context is busy and
while reset is asserted, and ``test_mode`` opens it. A context's rows are
cleared when it is allocated, so they never rely on a reset for their value.
With two contexts, one codeword accumulates while the previous one is in its
parity phase.

Schedule and parity latency
---------------------------

L is the cycle in which a codeword's last payload beat is accepted. The parity
phase of one codeword runs as follows.

==================================================  ======
Step                                                Cycles
==================================================  ======
L to the last accumulation                          4
pass 1, rows 0 to 13                                14
E y(13) folded, g final                             2
64 gap reads, then the AND and tree stages          66
pass 2 row 13, parity register loaded               2
first parity beat valid at the output               2
total                                               90
==================================================  ======

The first gap read is issued one cycle before g is final, so that the reads
and the tree stages take 66 cycles in all. Pass 2 rows 0 to 12 need only
p1(0), which the first 32 gap reads give, so
they run during reads 32 to 63 and cost no cycles of their own. Row 13 needs
p1(1) and follows the last read. The parity register is loaded 88 cycles after
L, which leaves 11 cycles to the limit of 101.

Parity latency is measured at the partition's ports on every codeword, from L
to the first parity beat with ``out_valid`` high, while ``out_ready`` is high.
A stall on the output adds its cycles to the figure.

Throughput
----------

A codeword needs 257 input cycles (the header and 256 payload beats) and 288
output cycles. Left free, intake would run ahead of the output, pass 2 would
wait for the single parity register, and latency would grow with every
codeword. Intake therefore accepts a payload beat only while fewer than 92
payload beats are written but not yet sent (``UNSENT_LIMIT`` = 92). In steady
state the count stays at 92. Intake takes one beat for each payload beat that
leaves and none while parity beats leave, so the output, not the buffer size,
paces the intake.

At L at most 92 payload beats are unsent, and they take at least 92 cycles to
leave. The parity is ready 90 cycles after L, so it follows the last payload
beat directly, 92 to 96 cycles after L. The limit sets both margins. Below 89
the parity is not ready when the payload has left, the output idles and the
interval grows past 288 cycles. Each beat above 92 adds a cycle of latency
and takes it from the 101-cycle limit. At 92 both margins are three cycles
or more. Meanwhile the next codeword's payload
has been entering the buffer since L, so it follows the parity directly. The
output has no idle cycle and sends one codeword every 288 cycles. Because the
next codeword's L comes only after at least 160 of its beats have left, the
previous parity has always left the parity register before pass 2 needs it.

With ``CONTEXTS`` = 1, intake waits from L until pass 2 ends, about 88
cycles, and then takes the next header and payload in 257 cycles. That gives
about 345 cycles a codeword.

Storage
-------

The payload buffer interleaves beats over its two SRAMs, even beats in one and
odd beats in the other, so that each single-port SRAM sees at most one write
and one read every two cycles. When a write and a read meet on one SRAM, the
write waits one cycle in a staging register. Because both streams alternate
between the SRAMs, the staged write always finds its SRAM free in the next
cycle. A payload SRAM is enabled only in a cycle with a write or with the
read of a beat that the output sends, so no word is read twice without a
write between the reads. A March keeps this order, because March C- reads
each word once after each of its writes. The 512 beats hold two codewords' payload, well above the 92 that the
unsent limit allows, so intake never overwrites a beat that has not been sent.

The parity register holds one codeword's 2048 parity bits. The output reads
it as 32 beats in the order p1(0), p1(1), p2(0) to p2(13), low half first.

The channel-tag queue keeps the channel bit apart from the context, because a
context is freed when pass 2 ends while its parity beats are still leaving. A
tag is written when a codeword's first beat is accepted and removed after the
codeword's last output beat. The unsent limit allows at most two codewords to
be in flight at once.

Configuration
-------------

Configuration frames load the tables between codewords. The configuration
unit writes one column-table word per beat, stages four gap-matrix beats into
one 256-bit row and writes it to SRAM r mod 4 at word r / 4, and loads the
t, b0, b1 and e shifts into registers. It accepts a beat only while every
context is idle and no BIST is requested, and while a beat waits, intake
starts no new codeword. A codeword already in its output phase keeps leaving
while the tables change.

The configuration-valid bit guards the tables. Reset and BIST clear it, and so
does the first table write after a commit. A commit frame sets it only if its
count equals the number of table beats written since the previous commit. A
codeword that arrives while the bit is 0 is dropped and flagged, so half-loaded
or overwritten tables never produce a codeword with wrong parity. The exact
rules are given in the Karaka-ENC interface document, section
Configuration-valid and commit.

A configuration frame between two codewords costs output cycles, which is
accepted because frames fall between codeword streams, outside sustained
throughput. The frame waits until the previous codeword's pass 2 ends, 88
cycles after its L. The next codeword's intake then starts late and cannot
build up its lead of unsent beats before its own parity is due, so its
payload ends well before its parity. The output idles for about 50 cycles
plus one cycle for every configuration beat and header between the two
codewords, about 55 cycles for a one-beat table frame with its commit. A full
reload of 1168 beats idles the output for about 1,220 cycles.

BIST and gap-read stress
------------------------

Each partition has a BIST collar with a mux on every SRAM port. The collar
takes the SRAMs only after the partition has drained, with no context busy,
the buffer empty, the output idle and no configuration beat pending. It then
carries out the commands of the top's sequencer on all seven SRAMs at once,
compares read data locally one cycle after each read, and keeps a sticky fail
bit. When the March ends the collar gives the SRAMs back with
configuration-valid at 0, because the March has overwritten the tables.

The gap-read stress bit keeps the gap multiplier reading all four gap SRAMs
every cycle at cycling addresses, and the results are used only in a gap
phase. It exists for the power workload. Back-to-back codewords read the gap
SRAMs in only 64 cycles of 288, so without it the reduction trees, one of the
block's hot spots, would switch at under a quarter of the rate that the IR
sign-off needs. A configuration write to a gap SRAM takes the port in its
cycle and the stress read is skipped.

Top level
=========

==================  ==========================================================
Unit                Function
==================  ==========================================================
ingest              a register slice at the west edge for each stream, then
                    skid stages along the spine to the partition, with ready
                    registered at every stage
frame decoder       one per stream, beside its partition, checks and parses the
                    header and passes codeword beats to ``in_`` and
                    configuration beats to ``cfg_``
output steering     one per partition, in the edge strip, sends each beat to
                    channel 2p or 2p+1 through a register slice at the die
                    edge
read-return pipe    exactly three register stages, near the west edge, at the
                    spine's middle and near the east edge
TAP                 IEEE 1149.1 controller with IDCODE, BIST_CONTROL, STATUS
                    and BYPASS
BIST sequencer      runs a March C- test at clk on all 56 SRAMs
reset               a synchronizer for ``rst_n`` and a register pipeline to
                    every partition and unit
==================  ==========================================================

Ingest
------

The ingest path has a register at least every 250 um of spine, which keeps
each stage's wire and its skid logic within one cycle. The partition centres
lie about 135, 360, 590 and 815 um from the west edge, so a stream whose
partition is in column c (0 to 3, c = k mod 4) passes the west slice and c
spine stages. The frame decoder adds an input stage and an output stage
beside the partition. Every stage is a skid buffer with registered ready, so
every ready path stays within one stage. With no stall a beat reaches the
partition c + 3 cycles after ``in<k>_`` accepts it, and a partition's beat
reaches its channel port one cycle after ``out_`` sends it.

Frame decoder
-------------

The decoder expects a header as the first beat after ``rst_n`` and after
every frame. It checks the marker, the parity, the kind, the reserved bits,
the count against the kind, and the address range and alignment against the
target, as the Karaka-ENC interface document lists in section Header checks.
A failed header is discarded with every beat through ``in<k>_last``, and the
stream's sticky frame-error bit is set. Because the marker, the parity and 18
reserved bits must all match, a random payload beat that reaches the decoder
after a reset in mid-frame passes as a header with a probability below
2^-35.

The decoder then counts the beats of a good frame against its header and
keeps the stream in step when ``in<k>_last`` disagrees:

* An early last on a codeword frame stops intake from the stream, and the
  decoder pads the codeword with zero beats to 256, so the partition always
  receives whole codewords and the channel receives a valid codeword.
* A late last on a codeword frame cuts the codeword at 256 beats. The
  partition gets ``in_last`` on beat 255, and the rest of the stream frame is
  discarded through ``in<k>_last``.
* An early last on a configuration frame keeps the beats that arrived. The
  commit count then disagrees, so the tables stay invalid.
* A late last on a configuration frame discards the extra beats.

Each case sets the frame-error bit.

Output steering and read-return pipe
------------------------------------

The steering unit of partition p sends each beat to channel 2p or 2p+1 by its
tag. Each channel has a two-beat register slice at its port. The partition's
output stalls while the slice that the current beat addresses is full, and in
the first cycle in which it offers the first beat of a codeword, or a beat
after an idle cycle, also while the other slice is full. The steering unit
lies in the edge strip beside its partition, and its slices sit at the die
edge beside the channel pins.

The read-return pipe has exactly three register stages, at the west edge, at
the middle of the spine and at the east edge. The stages are about 475 um
apart, the longest single-cycle wires of the block, and are buffered on M4
and M6. The data stages load only when valid is high. The pipe has no reset,
which saves 960 reset connections on a bus that needs none. Its valid stages
empty after
three cycles of ``rr_in_valid`` low, and ``rr_out_valid`` is gated by the
reset synchronizer.

TAP and BIST sequencer
----------------------

The TAP and its registers run on ``tck`` and are excluded from scan.
BIST_CONTROL bit 0 requests a March and bit 1 sets the gap-read stress.

The request crosses to clk as a level through a two-flop synchronizer. The clk
side starts a March only on a change from 0 to 1 of its synchronized copy,
and after ``rst_n`` alone it takes the current level as its copy without
starting and raises served, so the TCK side withdraws the request. A request
that rises while a March runs is held until that March ends, and is dropped
if its level falls first. When a March starts the clk side raises served, a
level that crosses back to ``tck``. The TCK side then clears the request, and
the clk side lowers served when the request has gone. A ``trst_n`` can
therefore only withdraw a request, never make one. Running, done, fail and
served cross back to ``tck`` as levels through two-flop synchronizers.

The sequencer raises ``bist_request`` to every partition and waits for all
eight ``bist_granted``. It then issues March C- over addresses 0 to 255 on a
pipelined command bus to the eight collars::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is ten operations per address, 2,560 commands at one per cycle, about
1.8 us at 1.47 GHz after the drain. The last command is marked. The sequencer
sets done only after every partition has raised ``bist_done``, which each
does after the compare of the last command has returned, so no fail can
arrive after done. Fail is the OR of the partitions' fail bits. The sequencer
then drops ``bist_request``. A March started while traffic runs waits for
every partition to drain, and a partition stalled by its channels delays the
first command.

Resets
======

``rst_n`` enters a reset synchronizer with asynchronous assertion and
synchronous release. Its output gates every handshake output of the top
(``in<k>_ready``, ``ch<n>_valid``, ``rr_out_valid``), so no port accepts a
transfer once ``rst_n`` has reached its synchronizer. The synchronizers stand
beside each group of ports, up to 760 um from the ``rst_n`` pin, and the
wire to them is bounded to 1.36 ns (two clk periods). Expect the last
handshake to complete at most two clk cycles after ``rst_n`` falls. A register pipeline carries the
reset to every partition and top unit, where the logic resets
synchronously. Each partition gates its own ``in_ready``, ``cfg_ready`` and
``out_valid`` with its ``rst_n``. A stage's registered ready is reset to 0 and
rises only after that stage has left reset, so on release no port accepts a
beat before the logic behind it is ready. ``trst_n`` resets the TAP
asynchronously, as IEEE 1149.1 provides.

What each reset does
--------------------

=======================  ======================================================
Case                     Effect
=======================  ======================================================
``rst_n`` alone          Every stream, partition and channel slice empties,
                         codewords in flight are lost and the decoders expect a
                         header. Configuration-valid, the frame-error and
                         discard bits and the BIST status clear, and a running
                         March stops. The SRAMs keep their contents. The TAP
                         and the gap-stress bit keep their state, and a
                         request that was not yet served is withdrawn and
                         starts nothing.
``trst_n`` alone         The TAP returns to Test-Logic-Reset with IDCODE
                         selected. BIST_CONTROL clears, which withdraws an
                         unserved request and turns the gap stress off. A
                         running March finishes and its status stays readable.
                         Codeword traffic is not affected.
both                     The block is idle with no March running or pending.
                         The tables must be reloaded and committed.
=======================  ======================================================

Minimum lengths
---------------

``rst_n`` must be low for at least 16 clk cycles. The length must cover
everything that the reset has to clear, and all units must be in reset
together for long enough. The reset pipeline delays assertion and release by
the same number of stages, so every unit sees a reset about as long as
``rst_n`` itself. Units at different depths of the pipeline are in reset
together for the length of ``rst_n`` less the difference in depth. The top's
pipeline has three stages to every unit, and the difference in depth between
any two units, partitions included, must stay at 8 stages or fewer. The
longest clearing need within the common window is 5 cycles.

=========================================================  ======
Item to clear                                              Cycles
=========================================================  ======
alignment of the asynchronous assertion to clk             1
spread of the reset pipeline between units                 8
context clock gates (latch phase, then one gated edge)     2
clk-side copy of the BIST request                          5
read-return valid stages with ``rr_in_valid`` low          3
required, 1 + 8 + 5                                        14
=========================================================  ======

The clk-side copy of the request passes two synchronizer flops at the east
edge and two stages without reset to the sequencer at the centre, then the
copy register. These carry the true level during reset, so that the copy
holds it when the sequencer leaves reset. 16 cycles leave 2 cycles of margin
over the 14 required. After ``rst_n`` rises, the synchronizer release and
the pipeline take 5 cycles at the top, so every port accepts well within 16
cycles.

``trst_n`` must be low for at least 2 tck cycles. The TAP controller,
instruction register and BIST_CONTROL reset at once. The TCK side's
synchronizers for served and the status levels have two flops, and they must
be refilled from the clk side before the TAP acts on served again, which
takes two ``tck`` edges. Hold ``tms`` at 1 while ``trst_n`` rises, so that
the controller stays in Test-Logic-Reset whichever ``tck`` edge comes first.

Modes
=====

=====  ========  =========  ===========  ==================================================
Mode   scan_en   test_mode  clk port     Function
=====  ========  =========  ===========  ==================================================
func   0         0          clk, 680 ps  encoding, clock gates follow context activity
shift  1         1          scan_clk,    scan chains shift, every clock gate is open
                            5 ns
bist   0         0          clk, 680 ps  the sequencer drives every SRAM through the
                                         collars at speed
=====  ========  =========  ===========  ==================================================

Scan is full scan with the TAP excluded. Scan shifting overwrites every flop
of the function, so after shift you must assert ``rst_n`` and reload the
tables. The SRAMs are not on the chains and keep their contents. In mode bist
the partitions hold their traffic while the collars own the SRAMs, and the
tables must be reloaded after the March. The TAP runs on ``tck`` in every
mode.

Clocking
========

=========  ===========  =========  ==================
Clock      Source port  Period     Modes
=========  ===========  =========  ==================
clk        clk          680 ps     func, bist
scan_clk   clk          5.0 ns     shift
tck        tck          40.0 ns    func, shift, bist
=========  ===========  =========  ==================

Setup uncertainty is 20 ps and hold uncertainty 10 ps on every clock. Setup is
signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells
and nets. The SRAMs have typical views only, so their timing carries 10% OCV,
and any figure that rests on them is an estimate.

``tck`` is asynchronous to ``clk`` and ``scan_clk``. Every crossing passes
through a two-flop synchronizer (``enc_sync``). The path into each
synchronizer is bounded to 680 ps with clock latency ignored, and its hold
check is removed. The asynchronous inputs are bounded in the same way,
``rst_n`` to 1.36 ns into its synchronizers and ``trst_n`` to 4 ns (a tenth
of the tck period) into the TAP registers. No clock group is declared between
the clocks, because a group would leave these paths unbounded.

The top's ingest and channel ports are budgeted in modes func and bist from
the mean clock arrival at the port registers. The partition's input and
output budgets differ, because every input is driven by a top register beside
the pin while every output feeds top logic ahead of its register. In modes func and bist the scan
paths carry no function, because scan_en is held at 0, so the scan ports,
the partitions' scan pins and the scan inputs of the flops are timed in mode
shift only. The budgets are listed with the ports in the
Karaka-ENC interface document.

The clock tree's root is at the die centre. ``clk`` enters at the middle of
the north edge, in the channel between ``u_part1`` and ``u_part2``, and runs
down that channel to the spine. Each partition's own tree starts at its clk
pin on the inner edge. The register slices at the die edges lie 130 to 600 um
from the root. Their branches are length-matched with wire rather than delay
cells, because cells speed up more than wire at FF, and matched wire holds
the port registers' arrival at both SS and FF.

Floorplan
=========

The plan's sizes below come from the estimated cell counts. The floorplan
scripts take the core size from the synthesized area, and the sizes that
they give at RTL freeze are listed under Outline at RTL freeze.

Partition
---------

The partition is about 2:1 at 62% utilization, counting cells and macros.

===================================================  ===========
Item                                                 Area (um2)
===================================================  ===========
7,700 scan flops at 0.365 um2                        2,810
30,000 other cells at about 0.116 um2 (eight sites)  3,480
two 256x64 SRAMs (16.72 x 42.0 um)                   1,404
four 64x256 SRAMs (33.25 x 46.8 um)                  6,224
one 128x64 SRAM (16.72 x 21.6 um)                    361
total                                                14,279
core at 62%                                          23,030
===================================================  ===========

The other cells include about five hold buffers on each SRAM input. A 2:1
core of 23,030 um2 is 215 x 107 um.

The inner long edge faces the spine and carries ``in_``, ``cfg_``, ``bist_``,
``gap_stress``, ``status_``, the scan and test ports, ``clk`` and ``rst_n``.
The outer long edge carries ``out_``. The column table and the MAC array sit
at the inner edge, the accumulators in the middle, and the gap SRAMs along
the outer edge in two facing pairs. The SRAM pins are all on one side, so one
SRAM of each pair is mirrored and the pins of the pair face each other across
a channel of about 10 um that holds the two reduction trees. Along the outer
edge the two pairs take 2 x (2 x 33.25 + 10) = 153 um, and the payload SRAMs,
beside the output, take 2 x 16.72 = 33 um, which leaves about 29 um of the
215 um for halos. The gap SRAMs take 46.8 um of the 107 um height. The south
partitions are the same block mirrored about the x axis, so every inner edge
faces the spine. The partition routes on M1 to M6.

Die
---

The die holds four partitions a row in two rows about a horizontal spine.

=================================================  =======
Dimension                                          um
=================================================  =======
four partitions, 4 x 215                           860
three channels between partitions, 3 x 12          36
west and east strips, 2 x 27                       54
width                                              950
two partitions, 2 x 107                            214
spine                                              40
north and south strips, 2 x 12                     24
height                                             278
=================================================  =======

The die is 950 x 278 um, an aspect ratio of 3.4:1.

The spine carries the ingest streams, the read-return bus and the BIST bus on
M2, M4 and M6, and holds the top's logic. At its west end it carries about 900
signals (eight streams of 67, the read-return bus of 321 and the BIST,
status and reset nets). Across 40 um, M4 (48 nm pitch) and M6 (64 nm pitch)
give 1,458 tracks, so the buses take about 62% of them and leave the rest for
the power vias and the local routing of the top's cells. The streams leave
the spine at their partitions, so the load falls towards the east.

The west edge carries ``in0`` to ``in7`` and ``rr_in``, 857 pins spread over
its length. They turn to run vertically into the spine on M3 (36 nm pitch)
and M5 (48 nm pitch), which needs about 18 um of strip at full use, so the
west strip is 27 um wide and used to about 65%. The east strip has the same
width, so that the channel between ``u_part1`` and ``u_part2`` lies at the
die centre, where the clock enters. It carries ``rr_out``, the TAP and the
scan ports. The north edge carries ``ch0`` to ``ch7`` in order and the south
edge ``ch8`` to ``ch15``, each channel's pins beside its partition's outer
edge. The north and south strips of 12 um hold the output steering and the
channel slices.

The top routes on M1 to M7. M7 is vertical, so the top's horizontal buses stay
in the spine and the strips. M8 and M9 carry power only.

Outline at RTL freeze
---------------------

The RTL is frozen at commit e737273. From then on an RTL change needs a
reason from a report, a review or a failing test. The synthesized partition
has 44,594 cells (6,296 um2, 8,588 flops) against the plan's 38,000, so the
partition and the die come out larger than the plan's estimate.

====================================  =====================================
Item                                  Size
====================================  =====================================
partition core, at 62% of cells       219.35 x 109.89 um
(scan flops counted) and SRAMs
partition outline                     222.05 x 112.59 um (25,000 um2), 1.97:1
channels between partitions           11.66 um, the widest step on the
                                      0.432 um site grid within 12 um
spine                                 40.5 um
north and south strips                10.8 um
west and east edge columns            24.0 um
die                                   971.24 x 287.28 um (279,019 um2), 3.38:1
====================================  =====================================

The channel is the widest whole number of sites within 12 um, because the
partitions' pins must stay on the top's tracks. The die grows from the
plan's 950 x 278 um because the partition is 3% wider and 5% taller than
the plan's 215 x 107 um.

Power
=====

Static drop scales with current, so 3% of 0.7 V at 1.25 times the virus power
is 2.4% at 1.0 times, and the drop is signed off at 1.0 times. The drops of
the two levels add, so the 2.4% is shared. The first split gave the
partition 0.4% and the top 2.0%. The partition then signed off at 0.26%
(1.84 mV), so the split is set from that figure.

==========  =========  ======
Level       Share      mV
==========  =========  ======
partition   0.3%       2.1
top         2.1%       14.7
total       2.4%       16.8
==========  =========  ======

Each share applies to each rail. The two levels meet at the landings, where
the top's M7 straps cross the partition's M6 supply pins. The partition's
share covers the drop from a landing to its cells, and the top's share the
drop from the bumps to the landings and to the top's own cells. The
partition's share covers at most a few um of M6 from a landing, so a drop
along a partition's M6 pins toward their centres is not part of either
share.

The partition's power was planned at about 76 mW at virus load. Its SRAMs
take 29 mW (3 mW for each 256x64 and the 128x64, 5 mW for each 64x256, all
active every cycle) and its cells the rest. Sign-off reads 59.5 mW over the
workload's steady state, with the SRAMs at exactly these figures. Eight
partitions and the top's own cells (about 121 mW, with the read-return bus
toggling every bit) draw about 0.6 W, 0.85 A a rail. Over 60 bumps a rail
that is about 14 mA a bump at 1.0 times and 18 mA at 1.25 times.

The partition grid has M1 and M2 rails and M5 and M6 straps, with M5 across
the SRAMs' M4 power pins. Its M6 straps, every 5.4 um a net, are its power
pins. Its feed points are the landings, not the whole pin: every 2.7 um a
net along each M6 strap, VDD first at 2.538 um from the partition's origin
and VSS 1.35 um after it.

The top's grid has these layers.

=====  ===============================================================
Layer  Straps
=====  ===============================================================
M5     0.216 um every 2.7 um a net, so that the spine's rows beside the
       partitions and the strips' output drivers reach M6 within 1.35 um
M6     0.288 um every 5.4 um a net
M7     0.544 um every 5.4 um a net outside the partitions. Over each
       partition every 2.7 um a net, laid from the partition's own
       origin, so that every instance has the landings of the
       partition's feeds (the partition pitch is not a multiple of the
       strap pitch)
M8     0.48 um straps, a VDD and VSS pair every 1.04 um
M9     as M8
=====  ===============================================================

Narrow straps need far less spacing than wide ones, so M8 and M9 are laid as
dense 0.48 um straps. The landings have six V6 cuts and the M8 to M9 joints
via arrays at 0.114 um.

Bumps lie on a 50 um grid over the whole die, 20 columns by 6 rows centred on
it, and they are the top's only feed points. VDD and VSS alternate in both
directions (a checkerboard), starting with VDD at the south-west corner. The
pattern was chosen from drop trials on one routed layout, each judged on the
worse of the sign-off's drop and the landing-load run
(``runs/enc_top/ir_trials.rst``). The checkerboard gave the lowest worse
figure, and it is the only pattern in which no band of the die is fed from
one side. By row the strips lie outside their net's outer bump rows, and by
column only M8 carries current between a net's columns 100 um apart.

The sign-off's drop check draws a partition's current at the centres of its
M6 pins, tied to one node, which puts the whole current on the partition's
centre line. So the top is also judged by the landing-load run (``make
landing-ir``), which draws each partition's current at its landings, each
landing loaded with the current that the partition's own sign-off run puts
through that feed, mirrored for the south row. The drop is estimated at the
floorplan, with the SRAM figures and estimated cell power, before the grid
is fixed.

The hot spots are the MAC's rotated buses into the accumulators and the gap
reduction trees between the SRAMs, and at the top the spine rows beside the
partitions and the strips' output drivers. They are cleared with straps,
vias and spreading of the clock buffers, never by lowering the workload's
activity. Straps over the MAC take the M5 and M6 tracks that its buses need,
so they are added only where the IR map asks for them.

Power targets of release 1.2
============================

Release 1.2 is a base-layer spin of both levels that recovers power at the
virus workload without lowering the workload's activity. The RTL is release
1.1's, and the workload, its window, the mode (func), the corner (TT) and
the SRAM figures of the power check stay as they were. The targets below
are set from the breakdown of release 1.1's power by kind (virus workload
document, section Power by kind), before the first layout of the spin. The
block is priced at the top as eight times the partition's power plus the
top's own cells, so 1 mW saved in the partition saves 8 mW of the block.

Partition, from 59.46 mW:

=================================  =========  =========  ============================================
Kind                               1.1 (mW)   Target     Lever and estimate
=================================  =========  =========  ============================================
clock tree buffers and inverters   5.64       4.6        fewer levels and lower insertion, leaf
                                                         clusters sized to the slew limit, smaller
                                                         leaf buffers, about a fifth of the tree
repeaters and port buffers         4.77       4.0        sizing down and removal after routing where
                                                         the routed slack allows, from +37.9 ps to
                                                         about +20 ps
hold and delay cells               0.63       0.5        hold repair after the tree on fewer ends,
                                                         with less clock insertion
register clock pins                12.27      12.27      none counted. Every flop is already the
                                                         smallest scan flop, and its clock pin power
                                                         falls only a little with a faster leaf slew
SRAMs, registers, other logic      36.16      36.16      none. The SRAM figures are fixed and the
                                                         data activity is the workload's
partition                          59.46      57.5       about 2 mW, 3.3%
=================================  =========  =========  ============================================

Top, from 107.26 mW of its own cells and 582.96 mW for the block:

=================================  =========  =========  ============================================
Kind                               1.1 (mW)   Target     Lever and estimate
=================================  =========  =========  ============================================
repeaters and port buffers         44.79      43.3       repeater spacing and sizing on the wire-bound
                                                         nets. The read-return and ingest buses'
                                                         40.1 mW of switching stays
clock tree buffers and inverters   7.58       6.8        the partition's lower insertion lets the
                                                         top's tree lose levels, about a tenth
hold and delay cells               2.23       1.3        fewer hold cells (chains ordered by clock
                                                         leaf, placement and sizing before delay
                                                         cells), from 3,733 to about 2,200
registers, logic, clock pins       52.66      52.66      none. Every bus bit switches as the
                                                         workload drives it
top's own cells                    107.26     104.0      about 3 mW
block                              582.96     564.0      8 x 57.5 + 104.0, 3.3% lower, within the
                                                         565 mW that release 1.2 must reach
=================================  =========  =========  ============================================

The other targets of the spin hold both levels to release 1.1 or better.

==================================  ==============  ==============  ============================
Figure                              Release 1.1     Release 1.2     Checked by
==================================  ==============  ==============  ============================
setup slack at SS, every mode       +37.9 / +16.1   at least +15 /  the sign-off's slack check,
                                    ps              +10 ps          and a goal
hold slack at SS, TT and FF         +9.1 / +7.1 ps  at least +5 ps  the sign-off's slack check,
                                                    at both         and a goal
power at the virus workload         59.5 / 583.0    at most 57.5 /  the sign-off's power check,
                                    mW              564.0 mW        and a goal
drop on the worse rail              1.88 / 13.3 mV  no higher       the sign-off's ir check
SLVT cells                          3,619 / 7,281   no more, and    ``make check-slvt``
                                                    the share
                                                    within 25%
hold cells at the top               3,733           fewer           ``make check-hold-cells``
skew                                18.7 ps SS,     within 60 /     ``make check-skew`` and
                                    22.5 ps FF /    120 ps          ``make check-flat-timing``
                                    70.5 ps FF
==================================  ==============  ==============  ============================

Figures are given as partition / top. The SLVT counts are those of
``make check-slvt`` on release 1.1's layouts, and the hold cells are the
cells that hold repair and the hold ECO name (``hold*`` and
``eco_hold*``), which counts 3,733 on release 1.0's and release 1.1's top.
Lower power cannot come from moving activity out of the window, so
``make virus-activity`` holds the workload's activity at both levels.

Frame-error clear
=================

The TAP instruction FRAME_CLEAR clears chosen streams' frame-error bits
without a reset. The interface document gives its register, handshake and
outcomes. It came in release 1.1 as a functional ECO on release 1.0's routed
top. From release 1.2 it is part of the RTL, and the top is built with it by
its own flow.

Design
------

=======================  ====================================================
Part                     Function
=======================  ====================================================
TAP                      FRAME_CLEAR (4'b0100) with a 9-bit data register, a
                         clear request and an 8-bit mask. The request and
                         mask load on the falling edge of ``tck`` in
                         Update-DR. The mask has no reset.
acknowledgement          two-flop synchronizer on ``tck`` beside the status
synchronizer             synchronizer, reset by ``trst_n``
clear control            ``u_frame_clear`` on clk: a two-flop synchronizer of
                         the request without reset, a four-state handshake
                         (resume, idle, wait, done), a 4-bit count and the
                         8-bit clear register, which takes the mask in the
                         cycle after the synchronized request rises
clear stages             four registers a stream from the clear register to
                         the stream's frame decoder, without reset
frame decoder            a clear input that takes the error bit down, unless
                         a set in the same cycle keeps it
=======================  ====================================================

The clear takes five clk cycles to reach every decoder (the clear register and
four stages), the decoder one more, and the cleared bit four more to reach
``status_east`` through the partition link and the status return. The count
is loaded with 11, so the acknowledgement rises 12 cycles after the mask is
taken, three cycles after the cleared bits are back. The acknowledgement
therefore never leads the status it stands for, and pending cannot fall
before STATUS shows the clear. Decoder 0 lies about 850 um from the clear
control at the TAP, and the release spaces spine stages about 250 um apart,
so four stages carry the clear to every decoder in the same number of cycles.

The clear stages have no reset. In reset the clear register is held at 0, so
the stages empty within four cycles and no clear reaches a decoder after
``rst_n`` rises. A reset on each stage would take a region's reset net
along the spine for no gain. The clear control's handshake state resets with
the BIST sequencer's reset. In its resume state it answers a request that is
still high with the acknowledgement and no clear.

Resets
------

The clear path adds two items to the ``rst_n`` table, both inside the
common window: the clear register and the four stages empty in 5 cycles, and
the request synchronizer (without reset) carries the true level into the
resume state. 16 cycles still cover the 14 required.

After ``trst_n`` the clk side finishes a clear that it has taken within 12
cycles and lowers its acknowledgement within 3 cycles of seeing the request
at 0, about 17 clk cycles (12 ns) in all, well inside the 2 ``tck`` cycles
(80 ns) of ``trst_n``'s minimum length.

Crossings
---------

=========================  =================  ===================================
Signal                     Scheme             Why it is safe
=========================  =================  ===================================
``u_tap.clear_request``    synchronizer       a level of a four-phase handshake
``u_frame_clear.``         synchronizer       a level, falls only after the
``acknowledge``                               request has fallen
``u_tap.clear_mask``       qualified by the   loads only with pending at 0, so it
                           request's          is stable whenever the request's
                           synchronizer       synchronized edge lets clk take it
=========================  =================  ===================================

The clk to ``tck`` bounds of one clk period cover these crossings as they
cover the BIST request.

Scan
----

The ``tck`` flops stay off the chains, as the rest of the TAP does. The
clear mask is the TAP's one register without ``trst_n``, so the layout flow
keeps it out of the scan swap by name. The clk flops of the clear control and
the clear stages are scan flops on the top's chains.

Verification
============

The Python reference model builds two codes that meet the structure rules
(code A and code B), computes phi^-1, and writes the configuration frames,
the full matrices and the expected codewords as test vectors. The top-level
testbench drives ``enc_top`` from those vectors. Every run checks each
codeword leaving a channel by its syndrome H c = 0 and against the expected
codeword word for word, the order and channel of codewords, the 288 beats with
last on the final one, and that no handshake completes in reset. Every run
that carries codewords reports its worst parity latency.

=================  ============================================================
Run                Covers
=================  ============================================================
virus_workload     the power workload, with all eight streams back to back,
                   payload complemented every beat, gap stress set, the
                   read-return bus toggling every bit and every channel
                   ready. It reports the interval at a partition's output
                   and the window of its steady state (virus_start_ns and
                   virus_end_ns), whose activity gives the power for IR.
                   Each stream's payload is drawn so that its gap vector has
                   a one in every byte, so every leaf of the gap reduction
                   trees switches while the stress reads run.
channels           channel patterns A, A, B and alternating, with random input
                   and output stalls, checked per channel
config             reload with code B, a column-0 rewrite just before a
                   codeword, a commit after a partial load, a configuration
                   frame while codewords are in flight
malformed          every header check, early and late last on both frame
                   kinds, frame-error bits read through the TAP. From
                   release 1.1 also FRAME_CLEAR: one stream cleared at a
                   time beside bad frames and codewords on the others over
                   eight phases of ``tck`` against clk, with FRAME_CLEAR
                   and STATUS read from the first ``tck`` cycle after
                   pending falls, clk stopped across the acknowledgement,
                   errors sent after pending reads 0 kept, a clear of a
                   stream with no error, and a second write while pending
reset_traffic      ``rst_n`` alone in mid-traffic and in mid-frame with the
                   host not reset, and an access in the first cycle after.
                   From release 1.1 also ``rst_n`` in each phase of a clear
                   and a clear written in the first cycles after ``rst_n``
reset_tap          ``trst_n`` alone after zero, one and two requests, each
                   reset alone in each phase of a start and a status transfer,
                   both at their minimum lengths alone and together. From
                   release 1.1 also ``trst_n`` in each phase of a clear,
                   with the whole mask or none cleared over six masks, and
                   a request held behind a March withdrawn by ``trst_n``
                   and by a write of 0
bist               a passing March, IDCODE and BYPASS, codewords before and
                   after the tables are reloaded
bist_fault         a fault at address 255, fail reported and done only after
                   the last compare
bist_traffic       a March requested in mid-traffic, drain and no corrupted
                   codeword. From release 1.1 also clears during Marches
                   and a clear and a BIST request outstanding together
random             random frames, stalls and channels from a seed
=================  ============================================================

A separate bench checks that the March finds more than a stuck bit. It runs
two Marches from the TAP, the second with a coupling fault in partition 0's
even payload SRAM: a write of 0 over a 1 in word 0 sets bit 0 of word 255.
Of the six elements only the last, up(r0), reads that bit after it is set,
so the second March must end with fail and with partition 0's fail bit
alone.

The layout and sign-off checks cover the rest:

* the floorplan-stage IR estimate of each level, and the ir check of each
  level at the virus workload's activity,
* the floorplan check of utilization, keep-outs, pin sides, macro
  orientation, routing layers and scan flops on the placed design,
* setup and hold in every mode at SS and FF with OCV, and flat timing across
  the hierarchy,
* the clocks check at SS and FF, with skew within a partition and across the
  hierarchy and slew on every clock pin,
* the SLVT share of each level,
* a scan shift simulation through every chain,
* a four-state simulation of each netlist in which no control output is
  unknown after reset,
* equivalence of each netlist with the RTL, the clock-domain crossing check,
  DRC and LVS.
