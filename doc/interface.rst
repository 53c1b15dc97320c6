=====================
Karaka-ENC interface
=====================

Karaka-ENC takes payload frames on eight 64-bit ingest streams, encodes each
2 KiB payload into a 288-beat codeword and sends it on one of sixteen 64-bit
flash channels. The 320-bit read-return bus from the decoder array passes
through the block unchanged. Inside, stream k feeds the partition
``u_part<k>``, and partition p serves channels 2p and 2p+1. The partition
(``enc_part``) is hardened once and placed eight times under the top level
(``enc_top``), so its ports are specified here as well as the top's.

This document gives what you can observe at the ports and through the test
access port. The design behind it is described in the Karaka-ENC
specification.

Conventions
===========

Bit 0 is the least significant bit of every field. A transfer on a
valid/ready interface takes place at a rising edge of ``clk`` at which valid
and ready are both 1. A source that has raised valid keeps valid high and its
data unchanged until the transfer takes place. Every source in the design
follows this rule, and so must every source driving the design, except
through a reset. Ready can rise and fall at any time.

Data, last and channel outputs are only defined while their valid is 1.
Timing budgets give the time used outside the block, counted from the mean
clock arrival at the block's port registers. The minimum delay of every
synchronous port is 0.

Top-level ports
===============

All ports below are synchronous to ``clk`` unless the clock column says
otherwise. Stream indices k run from 0 to 7 and channel indices n from 0 to
15.

=================  ===  =====  =========  ===========  ========  ===========================================
Port               Dir  Width  Clock      Reset value  Budget    Function
=================  ===  =====  =========  ===========  ========  ===========================================
clk                in   1                                        680 ps in modes func and bist, 5 ns in shift
rst_n              in   1      async                             active low, see Resets
in<k>_valid        in   1      clk                     270 ps    ingest beat valid
in<k>_ready        out  1      clk        0            340 ps    ingest beat accepted
in<k>_data         in   64     clk                     270 ps    header or data beat
in<k>_last         in   1      clk                     270 ps    final beat of the frame
ch<n>_valid        out  1      clk        0            340 ps    channel beat valid
ch<n>_ready        in   1      clk                     270 ps    channel beat accepted
ch<n>_data         out  64     clk                     340 ps    codeword beat
ch<n>_last         out  1      clk                     340 ps    beat 287 of the codeword
rr_in_valid        in   1      clk                     300 ps    read-return word valid
rr_in_data         in   320    clk                     300 ps    read-return word
rr_out_valid       out  1      clk        0            300 ps    ``rr_in_valid`` three cycles later
rr_out_data        out  320    clk        not reset    300 ps    ``rr_in_data`` three cycles later
tck                in   1                                        test clock, 40 ns, asynchronous to ``clk``
tms                in   1      tck                     20 ns     test mode select
tdi                in   1      tck                     20 ns     test data in
tdo                out  1      tck fall   0            10 ns     test data out
trst_n             in   1      async                             active low, see Resets
scan_en            in   1      static                            1 in mode shift, else 0
test_mode          in   1      static                            1 in mode shift, else 0
scan_in            in   16     scan_clk                2 ns      scan chain inputs
scan_out           out  16     scan_clk                2 ns      scan chain outputs
=================  ===  =====  =========  ===========  ========  ===========================================

The ingest and channel budgets hold in modes func and bist. ``tms`` and
``tdi`` are launched by the host on the falling edge of ``tck`` and sampled by
the block on the rising edge. ``tdo`` changes on the falling edge and must be
stable 10 ns before the next rising edge, where the host samples it. ``tdo``
has no output enable. ``scan_en`` and ``test_mode`` change only while
``clk`` is stopped, so they are not timed as signals.

Scan chains 0 to 7 run from ``scan_in[7:0]`` through the partitions in the
order ``u_part3``, ``u_part2``, ``u_part1``, ``u_part0``, ``u_part4``,
``u_part5``, ``u_part6`` and ``u_part7``, whose chains drive
``scan_out[7:0]``. Chains 8 to 15 hold the top's own flops and are stitched
by the layout flow. The TAP is not on any chain.

Partition ports
===============

Every partition port is synchronous to ``clk``, and ``rst_n`` at the
partition is a synchronous active-low reset from the top's reset pipeline.
Inputs have a budget of 136 ps (20% of the clk period) outside the
partition and outputs 272 ps (40%), so the top takes 20% at the partition's
inputs and 40% at its outputs.
Scan ports are timed against ``scan_clk`` in mode shift with 2 ns budgets.

====================  ===  =====  ===========  ===================================================
Port                  Dir  Width  Reset value  Function
====================  ===  =====  ===========  ===================================================
clk                   in   1                   clock
rst_n                 in   1                   synchronous reset, active low
in_valid              in   1                   payload beat valid
in_ready              out  1      0            payload beat accepted
in_data               in   64                  payload beat
in_channel            in   1                   channel bit, constant over a codeword
in_last               in   1                   payload beat 255 of the codeword
cfg_valid             in   1                   configuration beat valid
cfg_ready             out  1      0            configuration beat accepted
cfg_target            in   2                   0 column table, 1 gap matrix, 2 shift registers, 3 commit
cfg_address           in   10                  word address within the target
cfg_data              in   64                  configuration data
out_valid             out  1      0            codeword beat valid
out_ready             in   1                   codeword beat accepted
out_data              out  64                  256 payload beats, then 32 parity beats
out_channel           out  1                   the codeword's channel bit
out_last              out  1                   parity beat 31 (beat 287)
bist_request          in   1                   drain and hand the SRAMs to the collar
bist_granted          out  1      0            drained, SRAMs held by the collar
bist_command_valid    in   1                   one operation on every SRAM of the partition
bist_command_write    in   1                   1 write, 0 read and compare
bist_command_address  in   8                   word address
bist_command_data     in   1                   data background bit
bist_command_last     in   1                   last command of a March
bist_done             out  1      0            compare of the last command made
bist_fail             out  1      0            sticky, a compare failed
gap_stress            in   1                   read the four gap SRAMs every cycle
status_config_valid   out  1      0            configuration-valid bit
status_discard        out  1      0            sticky, a codeword was discarded or a commit failed
scan_en               in   1                   scan shift enable
test_mode             in   1                   opens the clock gates
scan_in               in   8                   scan chain inputs
scan_out              out  8                   scan chain outputs
====================  ===  =====  ===========  ===================================================

``in_ready``, ``cfg_ready`` and ``out_valid`` are 0 in every cycle in which
``rst_n`` is low, because each is gated by ``rst_n`` itself. ``scan_out`` is
tied to 0 in the RTL, and the layout flow connects it to the end of each
chain.

Frames
======

The host sends frames on each ingest stream. A frame is one header beat
followed by the number of beats that its count field gives, and
``in<k>_last`` marks the frame's final beat. There are two kinds of frame,
codeword frames and configuration frames, and they can follow each other in
any order on one stream.

Header
------

=======  ============  =========================================================
Bits     Field         Value
=======  ============  =========================================================
63:48    marker        16'hC5A3
47:44    kind          4'h1 codeword, 4'h2 configuration, other values invalid
43       channel       0 selects channel 2k, 1 selects channel 2k+1
42       reserved      0
41:40    target        configuration only, 0 for a codeword (see Configuration)
39:30    address       configuration start address, 0 for a codeword
29:18    count         beats after the header, 256 for a codeword
17:1     reserved      0
0        parity        XOR of bits 63:1, so that the 64 bits XOR to 0
=======  ============  =========================================================

Header checks
-------------

The frame decoder of each stream checks every header. A header passes only if
all of the following hold:

* the marker is 16'hC5A3 and the XOR of all 64 bits is 0,
* the kind is 4'h1 or 4'h2 and bits 42 and 17:1 are 0,
* the header beat does not carry ``in<k>_last``,
* for a codeword, the count is 256 and the target and address are 0,
* for a configuration frame, the count is at least 1 and the range from the
  address to address + count - 1 lies within the target (table below),
* for a gap-matrix frame, the address and the count are multiples of 4.

================  ====  ============  ================================
Target            Code  Last address  Further rule
================  ====  ============  ================================
column table      0     127
gap matrix        1     1023          address and count multiples of 4
shift registers   2     15
commit            3     0             count exactly 1
================  ====  ============  ================================

When a header fails, the decoder discards it and every following beat up to
and including the beat with ``in<k>_last``, and sets the stream's sticky
frame-error bit. The beats are accepted (``in<k>_ready`` behaves as for a good
frame), so the stream never stalls on a bad frame. After ``rst_n`` the first
beat of each stream is taken as a header, so a stream that was mid-frame
when the reset came loses the rest of that frame through this rule.

Count against last
------------------

When ``in<k>_last`` disagrees with the header's count, the decoder keeps the
stream in step and sets the frame-error bit:

* A codeword frame whose last comes early, after n < 256 payload beats, is
  padded with 256 - n zero beats. The decoder accepts nothing more from the
  stream while it pads, and the codeword is encoded and sent with the padded
  payload.
* A codeword frame with no last on payload beat 256 is cut there. The
  partition receives a complete codeword, and the decoder discards the
  remaining beats through ``in<k>_last``.
* A configuration frame whose last comes early keeps the beats received,
  which are written. The commit that follows will then find a count that does
  not match, as described under Commit.
* A configuration frame with no last on its final counted beat has its extra
  beats discarded through ``in<k>_last``.

Codeword frames
---------------

A codeword frame carries 256 payload beats. Payload column c (0 to 127) is
the 128-bit value {beat 2c+1, beat 2c}, so beat 2c holds bits 63:0 of the
column. On the partition's ``in_`` port the decoder presents exactly 256
beats with ``in_last`` on beat 255 and ``in_channel`` equal to the header's
channel bit.

Configuration frames
--------------------

A configuration frame writes consecutive words of one target. Data beat i of
the frame (0 for the first beat after the header) goes to address
start + i, and reaches the partition as one ``cfg_`` transfer with
``cfg_target`` and ``cfg_address`` set. Bits not listed below are written as
0 by the host and ignored by the partition.

Column table (target 0, address c = 0 to 127). The word for payload column c
holds four entries. Entry m (0 to 3) occupies bits 16m+15 to 16m:

=========  ============================================
Bits       Field
=========  ============================================
16m+15     valid
16m+11:8   block row r, 0 to 15
16m+6:0    shift k, 0 to 127
=========  ============================================

A valid entry adds rot(column c, k) into block row r. Two valid entries that
name the same row both accumulate.

Gap matrix (target 1, address 4r + q, with row r = 0 to 255 and
quarter q = 0 to 3). The beat holds bits 64q+63 to 64q of row r of the
inverse gap matrix phi^-1. A row is written into gap SRAM m = r mod 4 at word
r / 4 when its q = 3 beat is accepted, so a frame that ends before a row's
fourth beat leaves that row unwritten.

Shift registers (target 2, address i = block row 0 to 15):

==========  =======  ==========================================
Rows        Bits     Field
==========  =======  ==========================================
1 to 13     6:0      t(i), the shift of T(i, i-1)
0 to 13     15       b0 valid
0 to 13     22:16    b0(i), the shift of B(i, 0)
13          31       b1 valid
13          38:32    b1, the shift of B(13, 1)
14 and 15   15       e valid for gap row i - 14
14 and 15   22:16    e(i - 14), the shift of E in p2 block column 13
==========  =======  ==========================================

Commit (target 3, address 0, one beat). Bits 15:0 hold the sum of the
counts of every configuration frame to targets 0 to 2 sent since the
previous commit. A full load of the tables is one frame of 128 beats, one of
1024 and one of 16, so its commit carries 1168.

Configuration-valid and commit
------------------------------

Each partition keeps a configuration-valid bit (``status_config_valid``) and
a count of the configuration beats to targets 0 to 2 that it has accepted on
``cfg_``:

* ``rst_n`` and ``bist_granted`` clear the bit and zero the count.
* The first beat to targets 0 to 2 after a commit clears the bit, and every
  such beat adds 1 to the count.
* A commit whose bits 15:0 equal the count sets the bit. A commit that does
  not match clears the bit and sets ``status_discard``. Either way the
  commit zeroes the count.

A codeword whose first beat arrives while the bit is 0 is accepted at one
beat a cycle, dropped through ``in_last`` and never sent, and
``status_discard`` is set. Note that a commit with bits 15:0 equal to 0
validates the tables without any write, so after ``rst_n`` or a March you must
load all three tables before you commit. The count is 16 bits wide, so you
must commit before more than 65535 beats have been written.

Codeword on a channel
=====================

Each codeword leaves on one channel as 288 beats. Beats 0 to 255 are the
payload in the order received. Beats 256 to 287 are the parity as sixteen
128-bit blocks in the order p1(0), p1(1), p2(0) to p2(13), each block sent as
two beats with bits 63:0 first. ``ch<n>_last`` is 1 on beat 287 only. The
code and the parity computation are defined in the Karaka-ENC specification,
section Code.

A partition sends its codewords whole and in the order in which their first
beats were accepted, on channel 2p when the codeword's channel bit is 0 and on
channel 2p+1 when it is 1. Codewords are never interleaved on a channel.
Each channel has a two-beat register slice at its port. The partition's output
stalls while the slice that the current beat addresses is full, and in the
first cycle in which it offers the first beat of a codeword, or a beat after
an idle cycle, also while the other slice is full.

With no stall, a partition sends one codeword every 288 cycles. Parity
latency is counted at the partition's ports, from the cycle in which the last
payload beat is accepted on ``in_`` to the first cycle in which ``out_valid``
is 1 on parity beat 0, while ``out_ready`` is held at 1. It is at most 101
cycles on every codeword.

Read-return bus
===============

``rr_out_valid`` and ``rr_out_data`` repeat ``rr_in_valid`` and
``rr_in_data`` exactly three clk cycles later. The bus has no ready. The data
stages load only when their valid is 1, so ``rr_out_data`` holds the last
valid word while ``rr_out_valid`` is 0. The pipe has no reset. While the
block's reset synchronizer holds reset, ``rr_out_valid`` is 0, and words that
reach the output then are lost.

BIST command bus
================

The top's BIST sequencer drives every partition's ``bist_`` inputs. The
sequence at one partition is:

#. The sequencer raises ``bist_request``. From the first edge at which
   ``bist_request`` is 1 the partition starts no new codeword. A codeword
   that is already partly accepted finishes its intake.
#. When no context is busy, the payload buffer is empty, the output is idle
   and no configuration beat is pending, the partition raises
   ``bist_granted``. From then the collar drives every SRAM.
#. The sequencer sends at most one command a cycle. A write stores
   ``bist_command_data`` replicated over the whole word at
   ``bist_command_address``. A read reads that word and, one cycle later,
   compares every bit with ``bist_command_data``. A mismatch sets
   ``bist_fail``.
#. After the command marked with ``bist_command_last`` has been carried out,
   and compared if it is a read, the partition raises ``bist_done``.
#. The sequencer lowers ``bist_request``. The partition lowers
   ``bist_granted`` and ``bist_done`` and gives the SRAMs back to the
   function, with configuration-valid at 0. ``in_`` can take a beat from the
   first edge at which ``bist_request`` is 0, and ``cfg_`` only after
   ``bist_granted`` has fallen.

An SRAM with fewer words than the command's address ignores the command, so
the 64-word gap SRAMs take addresses 0 to 63, the 128-word column table 0 to
127 and the 256-word payload SRAMs 0 to 255. A command presented while
``bist_granted`` is 0 is ignored. ``bist_fail`` is cleared when
``bist_request`` rises and by ``rst_n``.

Status
======

The partition's ``status_config_valid`` is the configuration-valid bit.
``status_discard`` is set when a codeword is dropped because
configuration-valid was 0 and when a commit count does not match. It is
cleared only by ``rst_n``. Each frame decoder keeps a sticky frame-error bit,
set by any failed header check or count mismatch. In release 1.0 it is
cleared only by ``rst_n``. From release 1.1 the host can also clear chosen
streams' bits through the TAP instruction FRAME_CLEAR. All of these are read
through the TAP register STATUS.

Test access port
================

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. It has no boundary register. Shift-IR captures 4'b0001, and
Test-Logic-Reset selects IDCODE. Data registers shift with bit 0 leaving on
``tdo`` first.

=============  ==============  ===============  ======================================
Instruction    Code            Register length  Register
=============  ==============  ===============  ======================================
IDCODE         4'b0001         32               device identification, read only
BIST_CONTROL   4'b0010         2                BIST request and gap-read stress
STATUS         4'b0011         36               BIST, frame and configuration status
FRAME_CLEAR    4'b0100         9                frame-error clear, from release 1.1
BYPASS         4'b1111         1                bypass, captures 0
=============  ==============  ===============  ======================================

Every other code also selects BYPASS. Release 1.0 has no FRAME_CLEAR and
reads 4'b0100 as BYPASS.

IDCODE
------

The register captures 32'h1C5A_3001.

=======  ===========================================================
Bits     Value
=======  ===========================================================
31:28    version, 4'h1
27:12    part number, 16'hC5A3
11:1     manufacturer identity, 0 until the chip integrator assigns it
0        1
=======  ===========================================================

BIST_CONTROL
------------

=====  ===============  ==========================================================================
Bit    Name             Function
=====  ===============  ==========================================================================
0      bist request     1 asks for one March, cleared by the TAP once served or withdrawn by ``rst_n``
1      gap stress       1 keeps every partition's gap SRAMs read every cycle
=====  ===============  ==========================================================================

Capture-DR loads the current values of both bits and Update-DR writes both,
so write back the bit that you do not mean to change. ``trst_n`` clears both
bits.

The request is a level in the ``tck`` domain. The clk side synchronizes it
and starts a March only on a change from 0 to 1 of its synchronized copy and
only while no March is running. When it starts, it raises the level *served*,
and the TCK side then clears bit 0. The clk side lowers served when it sees
the request at 0 again. Write bit 0 to 1 only while STATUS shows served at
0, because a write that meets the clearing of an earlier request is lost. A
request written while a March runs is held, and it starts exactly one further
March when the running one has finished. Writing bit 0 to 0, or ``trst_n``,
before it starts withdraws it.

The gap-stress bit reaches every partition's ``gap_stress`` through a
synchronizer and pipeline registers, a few clk cycles after Update-DR.

STATUS
------

STATUS is read only. Capture-DR samples levels that each cross from the clk
domain through their own two-flop synchronizer.

=======  =========================================================
Bits     Content
=======  =========================================================
0        BIST running
1        BIST done
2        BIST fail, any partition
3        request served
11:4     ``bist_fail`` of partitions 0 to 7
19:12    frame error of streams 0 to 7
27:20    ``status_discard`` of partitions 0 to 7
35:28    ``status_config_valid`` of partitions 0 to 7
=======  =========================================================

Running rises when the request is served, before the drain, and stays 1
until done rises. Done rises only
after every partition has raised ``bist_done``, and stays at 1 until the next
March starts or ``rst_n``. Fail is the OR of the partitions' ``bist_fail``,
taken with done. Because the bits cross separately, one capture taken while
they change can mix old and new values. Read STATUS again after the read that
first shows done at 1, and take the fail bits from that second read.

FRAME_CLEAR
-----------

FRAME_CLEAR is added in release 1.1. It clears the frame-error bits of the
streams that you name, without a reset and without disturbing traffic.

=====  =============  ============================  ============================
Bit    Name           Capture-DR                    Update-DR
=====  =============  ============================  ============================
7:0    streams        frame-error bits of streams   clear mask, stream k in
                      7 to 0, as STATUS bits 19:12  bit k
                      show them
8      clear pending  1 from the Update-DR that     ignored
                      starts a clear until the
                      handshake has ended
=====  =============  ============================  ============================

A clear is used as follows:

1. Capture FRAME_CLEAR and check that bit 8 is 0.
2. Shift in the mask with bit 8 at 0 and pass Update-DR. With pending at 0 and
   at least one mask bit at 1, Update-DR holds the mask and raises pending.
   An Update-DR while pending is 1, or with an all-zero mask, changes nothing.
3. Capture FRAME_CLEAR again until bit 8 reads 0. From that capture on, the
   named streams' bits 7:0 and STATUS bits 19:12 show the clear, unless a
   frame has set a bit again whose header was accepted before that capture
   (see the outcomes below).

The mask is held in the ``tck`` domain and is not reset by ``trst_n``. The
request crosses to the clk domain as a level with a four-phase handshake,
beside the BIST request at the east edge:

========  =================================================================
Phase     Action
========  =================================================================
request   Update-DR raises the request. The clk side sees its synchronized
          rising edge, takes the mask in that cycle and sends one clear to
          every named stream's frame decoder, through four pipeline stages.
return    The clk side raises the acknowledgement 12 clk cycles after it
          took the mask, three cycles after the cleared bits have come back
          through the status return to the east edge.
release   The TCK side sees the synchronized acknowledgement, withdraws the
          request on the falling edge of ``tck``, and the clk side lowers
          the acknowledgement when it sees the request at 0.
end       Pending falls when the acknowledgement has fallen and crossed
          back, so every new request gives the clk side a new rising edge.
========  =================================================================

Pending reads 0 about four ``tck`` cycles after the Update-DR, so wait a
few cycles in Run-Test/Idle before the capture.

The outcome at the ports is stated at the host's read of pending:

* An error in a frame whose header is accepted on ``in<k>_`` after the
  capture that reads pending at 0 is kept, and shows in the next capture of
  STATUS or FRAME_CLEAR that follows its way through the decoder and the
  status return.
* For a frame whose header is accepted before that capture, whether its
  error survives the clear is free. This holds for frames accepted before
  the Update-DR too. A frame waiting in the ingest stages, for example
  behind a codeword that the decoder pads or behind a configuration frame
  held by a March, reaches its decoder's checks only after it leaves them,
  and the clear takes down only an error that the decoder has set when the
  clear arrives. A count mismatch of a frame whose header came before the
  capture and whose last beat came after it is likewise free.
* A stream whose bit is 0 in the mask keeps its error bit.
* Clearing a stream with no error leaves its bit at 0.

Inside the decoder, a set and a clear in the same clk cycle leave the bit
at 1. This rule is not visible at the ports, because the cycle in which the
clear arrives moves with clock latency and the ingest stages, and it is
checked by an assertion in the decoder.

The BIST request and a clear are independent. Either can be outstanding
while the other is written, served or withdrawn. clk may stop at any point of
the handshake. The handshake waits and ends when clk runs again.

Resets
======

``rst_n`` resets the clk domain and ``trst_n`` the TCK domain. Both are
asynchronous active-low inputs.

=======  ===================  ===================================================
Reset    Minimum length low   Release
=======  ===================  ===================================================
rst_n    16 clk cycles        any time, ports accept within 16 clk cycles after
trst_n   2 tck cycles         with ``tms`` at 1
=======  ===================  ===================================================

No handshake completes at a clk edge at which ``rst_n`` is low. The top's
``in<k>_ready``, ``ch<n>_valid`` and ``rr_out_valid`` are gated by the reset
synchronizer, whose output falls as soon as ``rst_n`` falls, and stay at 0
until the logic behind each port has left reset. Every stream accepts a
pending beat no later than 16 clk cycles after ``rst_n`` rises. Holding
``tms`` at 1 while ``trst_n`` rises keeps the TAP in Test-Logic-Reset
whatever ``tck`` does.

``rst_n`` alone empties every stream, partition and channel slice and drops
the codewords in flight, clears configuration-valid, the frame-error and
discard bits and the BIST status, and aborts a running March. It does not
touch the TAP. The SRAMs keep their contents. ``rst_n`` withdraws a BIST
request that has not been served, one written while ``rst_n`` is low
included. In reset the clk side raises served without starting a March, so
the TAP clears bit 0. A request written in the 16 clk cycles after ``rst_n``
rises is either withdrawn or served. Request again once STATUS shows served
at 0.

``trst_n`` alone resets the TAP controller, selects IDCODE and clears
BIST_CONTROL, which withdraws a request that has not been served and turns
the gap stress off. A running March finishes, and its result stays readable.
Codeword traffic is not affected. A ``trst_n`` never starts a March.

From release 1.1, ``rst_n`` alone clears every frame-error bit, as before,
and also ends the FRAME_CLEAR handshake without issuing a clear:

* A clear on its way through the pipeline stages when ``rst_n`` falls is
  dropped, and no clear reaches a decoder after ``rst_n`` rises, so a new
  error after the reset is kept.
* If the request is still at 1 when the clk side leaves reset (written
  before or during the reset, or not yet withdrawn), the clk side raises the
  acknowledgement without issuing a clear. The TCK side withdraws the
  request and pending falls as in normal operation.
* An acknowledgement at 1 falls with the reset, and the handshake then ends
  the same way.

From release 1.1, ``trst_n`` alone withdraws the clear request and resets the
TCK copy of the acknowledgement, so pending reads 0 after it. The mask is not
reset and is stable whenever the clk side can sample it. A clear is then
issued with the whole mask or not at all:

* If the clk side had not yet seen the request rise, the request may or may
  not be seen, and a clear that is issued carries the whole mask.
* If it had seen it, the clear completes with the whole mask, and the clk
  side returns to idle without raising the acknowledgement.
* If the acknowledgement was at 1, it falls once the clk side sees the
  request at 0.

Every one of these ends within 40 clk cycles of ``trst_n`` falling, well
inside its minimum length of two ``tck`` cycles, so a clear never meets a
frame that the host sends after reading pending at 0.

Both resets together leave the block idle, with no March running and none
pending, and no clear pending.

Shared resources
================

The table lists every place where two requests can meet on one address or
resource, and what you will observe.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Meeting
     - Outcome
   * - payload SRAMs, intake and output
     - Beats are interleaved by index over the two SRAMs and a write staging
       register moves a write that meets a read, so both are served. A beat is
       sent only after it has been written, with the value accepted. The unsent
       limit keeps intake from overwriting any beat that has not been sent.
   * - payload SRAMs, BIST
     - The collar takes the SRAMs only after the drain, when intake and output
       are idle, so nothing meets. March data never leave on ``out_``.
   * - configuration write, codeword in flight
     - ``cfg_ready`` is 0 while any context is in the MAC or parity phase, so a
       codeword in flight finishes with the tables it started with. Intake
       starts no codeword while ``cfg_valid`` is 1. Codewords already in the
       output phase keep leaving while the configuration is written.
   * - column table, write and read
     - A column's word is read when the column's first beat is accepted, never
       earlier, and writes wait for every context to be idle, so a write always
       precedes the reads of the next codeword.
   * - gap SRAMs, write and gap reads
     - Writes wait for every context to be idle, so they never meet the reads
       of a gap multiply.
   * - gap SRAMs, write and stress read
     - The write takes that SRAM's port in its cycle and the stress read is
       skipped. Stress results are used only in a gap phase.
   * - gap SRAMs, stress and BIST
     - While ``bist_granted`` is 1 the collar owns the port and stress reads
       stop.
   * - parity register
     - Codeword N's parity has left before codeword N+1's last payload beat can
       be accepted, because intake holds at 92 unsent payload beats and the
       output sends N's parity before N+1's payload. Pass 2 never overwrites
       unsent parity.
   * - channel tags
     - A codeword's tag is queued when its first beat is accepted and removed
       after its beat 287 leaves, so every beat of a codeword, parity included,
       goes to the codeword's own channel.
   * - two channels of one partition
     - Each channel has a two-beat register slice at its port. The partition's
       output stalls while the slice that the current beat addresses is full,
       and in the first cycle in which it offers the first beat of a codeword,
       or a beat after an idle cycle, also while the other slice is full.
   * - configuration and codeword frames on one stream
     - Frames on one stream take effect in stream order. A codeword after a
       table write is dropped unless a matching commit comes between them.
   * - BIST request, traffic
     - No new codeword starts after ``bist_request``. Codewords behind it wait
       on the stream, and configuration beats wait until the March ends and
       then count towards the next commit.
   * - TAP STATUS read, running BIST
     - Each capture gives each bit's synchronized level. Running stays 1 and
       done 0 until the last compare of every partition. The order of bits
       changing in one capture is free (see STATUS).
   * - BIST request, ``rst_n``, ``trst_n``
     - See Resets. A request starts at most one March, and a reset never
       starts one.
   * - frame-error clear and a new error on one stream (release 1.1)
     - An error in a frame accepted after the host reads pending at 0 is
       kept. For a frame accepted before that read, the Update-DR's own
       earlier frames included, the outcome is free. Inside the decoder a set wins over a clear in the
       same cycle.
   * - two FRAME_CLEAR writes (release 1.1)
     - A write while pending is 1 is ignored, mask included. Read bit 8
       first, as you read served before a BIST request.
   * - frame-error clear, BIST request (release 1.1)
     - Independent. Neither handshake waits for the other.
   * - frame-error clear, ``rst_n``, ``trst_n`` (release 1.1)
     - See Resets. After ``rst_n`` the handshake ends without a clear. After
       ``trst_n`` the clear is issued with the whole mask or not at all.
