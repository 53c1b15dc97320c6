==========================
Karaka-ENC design review
==========================

The plan was reviewed before design work by three reviews that worked from the
customer's requirements and the plan alone. Each hunted one class of failure
across the whole design. The first took ordinary operation, the second limits,
errors and mode changes, and the third the budgets. A review reported a fault
only when it could show it with a worked case. The plan was fixed as the table
gives, and every fix appears in the Karaka-ENC specification. Cases 16 to 18
also hold for the plan and were fixed with the others. Bench runs are named by
their ``test`` plusarg.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Back-to-back codewords on one stream. Intake needs 257 cycles a
       codeword and the output 288, so intake ran ahead, pass 2 waited for
       the single parity register, and from the ninth codeword the first
       parity beat left at L+559.
     - serious
     - Intake accepts a payload beat only while fewer than 92 payload beats
       are unsent, which paces it by the output. Parity latency is measured
       on every codeword of every run, not only on codewords that find the
       output idle.
     - test=virus_workload (interval and latency), parity latency of every
       run
   * - 2
     - Channel pattern A, A, B. The channel bit lived in the context, which
       is freed when pass 2 ends, so parity beats still leaving were steered
       to the next codeword's channel.
     - serious
     - A channel-tag queue, written at a codeword's first beat and read
       until its last output beat.
     - test=channels
   * - 3
     - Power workload. Back-to-back codewords read the gap SRAMs 64 cycles
       in 288, so a named hot spot switched at 22% of the required rate.
     - serious
     - A gap-read stress bit, set through the TAP, keeps the four gap SRAMs
       read every cycle. The power workload sets it, and its payloads give
       every gap vector a one in every byte, so that no leaf of the
       reduction trees is masked off for the whole workload.
     - test=virus_workload, the ir check of the partition at its activity,
       and the gap activity table of ``scripts/virus_activity.py``
   * - 4
     - IR budget at about 25 mA a bump. The first split gave the top 1.6%,
       while a known top-level drop scaled to this power density came to
       2.8%.
     - serious
     - Shares of 0.4% for the partition and 2.0% for the top at 1.0 times
       virus power, dense M8 and M9 straps, M7 straps on every partition
       pin, multi-cut vias, and a drop estimate before the grid is fixed.
     - the floorplan-stage IR estimate, the ir check of each level
   * - 5
     - BIST started from the TAP in mid-traffic overwrote the payload buffer
       and the tables, sent March data as payload, and later codewords left
       with zero parity. Unloaded tables at power-up did the same.
     - serious
     - The collar takes the SRAMs only after the partition has drained. A
       configuration-valid bit, cleared by reset and BIST and set by a
       commit, makes codewords without it be dropped and flagged.
     - test=bist_traffic, test=bist
   * - 6
     - ``rst_n`` alone in mid-March left the TCK-side request set, so a new
       March started over the reloaded tables or done never rose.
       ``trst_n`` alone could abort a March and hand back half-written
       SRAMs.
     - serious
     - The clk side starts only on a new request and takes the current level
       as its copy after ``rst_n``. Status crosses as levels with served.
       A running March finishes after ``trst_n``, and a request held behind
       it follows its level, so ``trst_n`` withdraws it.
     - test=reset_tap, with a held request withdrawn by ``trst_n`` and by a
       write of 0
   * - 7
     - A registered ready stayed high after ``rst_n`` fell, and stages with
       shorter reset pipelines raised ready early on release, so ports
       accepted beats in reset.
     - serious
     - Every handshake output is gated by the reset synchronizer, which
       asserts at once. The read-return pipe empties in three cycles, a
       floor on the reset length.
     - test=reset_traffic
   * - 8
     - ``rst_n`` alone with a stream mid-frame and the host not reset. The
       next payload beat was parsed as a header and payload was written into
       a table. A column-table frame past word 127 wrapped onto column 0.
     - serious
     - The header has a marker, spare kind codes, a beat count and a parity
       bit. A failed check, unknown target, range past the end or count
       mismatch discards through last and sets a sticky error.
     - test=reset_traffic, test=malformed
   * - 9
     - BIST done rose when the last command was sent, about seven cycles
       before the last compare returned, so a fault at the last address was
       missed.
     - minor
     - Done rises after every partition's last compare has returned.
     - test=bist_fault
   * - 10
     - Reading the column table one column ahead fetched column 0 at the end
       of the previous codeword, before a configuration write to it.
     - minor
     - A column's word is read when its first beat is accepted.
     - test=config
   * - 11
     - Both contexts are idle at power-up, so their closed clock gates kept
       the rows from ever seeing the synchronous reset.
     - minor
     - The gates open while reset is asserted, and rows are cleared at
       allocation.
     - the four-state reset simulation of each netlist, test=random
   * - 12
     - The D shift registers had no reader, because D enters only phi^-1,
       which is loaded inverted.
     - minor
     - D is left out of the hardware and kept in the reference model.
     - the syndrome check H c = 0 of every run, which includes D
   * - 13
     - A configuration frame waits for the parity phase, so the output idles
       for about 55 cycles at the rated input rate.
     - minor
     - None. Configuration frames fall between codeword streams, outside
       sustained throughput, and the specification states the cost.
     - test=config (no corruption while a frame waits)
   * - 14
     - The partition size was understated. About 7,700 flops and some 6,400
       hold buffers on the SRAM inputs give about 215 x 107 um at 62%.
     - minor
     - The partition is sized from the first synthesis.
     - the utilization check of the placed partition
   * - 15
     - Edge register slices lie 130 to 600 um from the clock root, and cells
       speed up more than wire at FF, so port-register arrival had no margin
       across corners.
     - minor
     - The tree is balanced without regard to the data paths, which keeps
       every port register within 15 ps of the mean arrival at SS and 20 ps
       at FF, with offsets that differ by at most 15 ps between the
       corners. Branches padded with wire were not built.
     - the clocks check at SS and FF, the port timing record of the top
   * - 16
     - ``trst_n`` alone reset a toggle request while its clk-side copy
       stayed, so the clk side saw a change and started an unrequested March
       over the loaded tables.
     - serious
     - The request is a level. The clk side starts only on a synchronized
       0-to-1 change, and the TCK side clears the level once served, so a
       ``trst_n`` can only withdraw a request.
     - test=reset_tap
   * - 17
     - A codeword frame that ends early could not be discarded after its
       beats had left for the partition, so the stream hung or the next
       codeword was corrupted.
     - serious
     - The decoder pads an early codeword with zero beats to 256 and cuts a
       late one at 256, and sets the frame-error bit.
     - test=malformed
   * - 18
     - A commit validated tables that were only partly loaded, for example
       after the decoder dropped the gap-matrix frame.
     - serious
     - The first table write clears configuration-valid, and a commit sets it
       only when its count equals the beats written since the previous
       commit.
     - test=config

Second review of the power plan
===============================

After the first full pass the top's static drop read 19.6 mV (2.81%) on
VDD and 18.4 mV (2.62%) on VSS. The power plan was changed (the bump
pattern is chosen from trials, and the specification states where the two
levels' drops meet) and reviewed once more, from the requirements and the
plan alone. Cases 19 to 25 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 19
     - The split of the drop declared a miss where the requirement is met.
       At 1.0 times the virus power the block drops 16.8 mV in all, and the
       partition used 1.84 mV of its 2.8 mV. A top figure of 14.6 mV meets
       3% at 1.25 times (2.35% at 1.0 times) but misses a top share of
       14.0 mV.
     - serious
     - The shares are set from the partition's measured drop: 0.3% for the
       partition and 2.1% for the top, still 2.4% in all. Both limits
       changed together.
     - the ir check of each level
   * - 20
     - Bump pattern trials judged on the sign-off's drop alone favour bumps
       by row through its model. The check draws a partition's 85 mA on
       the partition's centre line and ties its pin shapes together, so the
       current enters at the straps nearest a bump. By row, the outer 57 um
       of one row of partitions, which holds six of its seven SRAMs, is fed
       from one side only (about 6.4 mV), which the check does not see.
     - serious
     - Each trial and the final grid are judged on the worse of the check's
       figure and the landing-load run. The trials include a checkerboard,
       in which no band of the die is fed from one side.
     - the bump pattern trials (``runs/enc_top/ir_trials.rst``), with both
       figures for each pattern
   * - 21
     - An equal split of a partition's current over its landings is
       optimistic. Six SRAMs draw 37 mA in a band 33 um deep, where an
       equal split puts 25 mA, and the one-sided band then reads 4.7 mV
       against 6.4 mV.
     - serious
     - Each landing is loaded with the current that the partition's own
       sign-off run reports through that feed, mirrored for the south row.
     - the landing-load run in ``make signoff``, seen to fail on a bad input
   * - 22
     - The project's own drop run could have been taken for sign-off,
       although the command measures static drop.
     - serious
     - The landing-load run stands in for the check only where the check's
       miss is listed with a reason that starts with 'tool:'. The miss stays
       listed with the check's figure, and the README says that the top is
       not signed off on IR.
     - the README's status and the open items
   * - 23
     - The bump current was overstated. 0.6 W at 0.7 V over 60 bumps a net
       is about 14 mA a bump at 1.0 times (18 mA at 1.25 times), not 25 mA.
     - minor
     - Corrected in the specification's power section.
     - the specification, section Power
   * - 24
     - The partitions saw different landings. The partition pitch is not a
       multiple of the 5.4 um M7 pitch, so one M7 grid landed at a
       different offset on each partition column, and the partition's own
       figure held for one of them.
     - minor
     - The top places its M7 straps over each partition from the
       partition's own origin, with the offsets of the partition's feeds.
     - ``scripts/check_landings.py`` on the top's layout, and the
       partition's ir check
   * - 25
     - The conduction along the partition's M6 straps toward their centres
       was read as a double count of the partition's own drop. It is an
       excess of the check's model, since the partition's share covers at
       most a few um of M6 from a landing.
     - minor
     - Stated so in the specification's power section.
     - the record of how the check draws a partition's current
       (``runs/enc_top/ir_partition_current.rst``)

Review of the frame-error clear
===============================

The plan's frame-error clear for release 1.1, a functional ECO on the
released top, was reviewed by one review from the requirements, the plan and
the released interface document and RTL. Cases 26 to 30 are its findings.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 26
     - ``trst_n`` could leave part of the clear mask. With mask 0x81, a
       ``trst_n`` falling 1.2 ns after Update-DR reaches the mask flops at
       different times (the port is bounded to 4 ns), while the clk side
       takes the mask about 1.7 ns after the request, so the clear takes
       0x80 and clears stream 7 alone. RTL simulation resets all bits at
       once and shows nothing.
     - serious
     - The mask has no reset and loads only at an Update-DR with pending at
       0, so it is stable whenever clk takes it. ``trst_n`` withdraws only
       the request, and a clear is issued with the whole mask or not at
       all.
     - the testbench's ``trst_n`` cases at each phase of the handshake over
       every mask bit, and the mask listed as a qualified crossing
   * - 27
     - Pending could fall before STATUS showed the clear. The
       acknowledgement rose one cycle after the strobe, while the cleared
       bit needs about eight more cycles through the link and the status
       return, so a read just after pending fell could report an error that
       never came.
     - serious
     - The acknowledgement rises 12 cycles after the mask is taken, three
       cycles after the cleared bits are back at ``status_east``, and
       pending falls only after the acknowledgement has fallen and crossed
       back.
     - the testbench case that reads FRAME_CLEAR and STATUS in the first
       ``tck`` cycles after pending falls, over a sweep of ``tck`` phase
       against clk
   * - 28
     - The priority between a set and a clear was stated at the cycle in
       which the clear reaches the decoder, which clock latency, the ingest
       stages and skid occupancy move, so one test could pass on RTL and
       fail on a netlist.
     - serious
     - The outcome is stated at the ports: an error in a frame accepted
       after pending reads 0 is kept, and for one accepted between the
       Update-DR and that read it is free. The cycle rule (a set wins) is an
       assertion in the decoder.
     - the decoder's assertion, and the port-level case on RTL and on the
       routed ECO netlist
   * - 29
     - The size left out the spine pipeline. Decoder 0 lies about 850 um
       from the east edge, so the eight clear bits need at least four
       stages, 32 registers, and the ECO adds some 200 to 250 cells, not
       100.
     - minor
     - Four clear stages a stream. The ECO's cell targets are set from the
       count of the change.
     - the ECO's goals in its sign-off configuration (cells added, removed,
       resized, moved, nets rerouted)
   * - 30
     - The ``tck`` flops cannot follow the clk flops' leaf and chain step.
       Their nearest leaf can be a clk leaf, they take ``trst_n``
       asynchronously, for which the kit has no scan flop, and the TAP is
       kept off every chain.
     - minor
     - The ``tck`` flops go on the ``tck`` tree and stay off the chains. The
       leaf and chain step applies to the clk flops only.
     - the ECO's clocks check and the scan shift check through every chain

Review of the base-layer spin
=============================

The plan's release 1.2, which folds the frame-error clear into the RTL and
recovers power at the virus workload by a base-layer spin, was reviewed by
one review from the requirements, the plan, and the released specification,
run records and configurations. Cases 31 to 38 are its findings. Its first
draft allowed RTL changes for power and set the top's power target 15%
lower. Both were taken out.

.. list-table::
   :header-rows: 1
   :widths: 4 30 9 35 22

   * - No.
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 31
     - An RTL change for power could lighten the workload unseen. The
       gap-read stress keeps the 128 tree registers and some 2,350 cells
       before them switching in every cycle, while their results are used
       in 64 cycles of 288. A clock gate or operand mask outside the gap
       phase changes nothing at the ports, so the bench, each netlist's
       equivalence with its own RTL and the activity table (which reported
       and exited 0) would all pass.
     - serious
     - No RTL change for power. The folded RTL is proved equal to release
       1.1's patched RTL, and ``make virus-activity`` fails when the
       workload's activity is missing at either level.
     - ``make equivalence-fold`` (the text of every RTL file, then the
       top's synthesized netlist against release 1.1's patched RTL), and
       ``make virus-activity`` with its self-test, which fails on an idle
       tree register
   * - 32
     - Levers judged before routing would be judged on noise. At one
       commit the routing stage and the hold ECO inserted 1,541 of the
       top's 2,863 hold cells, setup moved from -18.3 ps at global route to
       +7.0 ps routed, and two runs of the same inputs differed by 12 ps,
       more than the margins being traded.
     - serious
     - Levers are screened at global route and decided on the routed,
       extracted database with the sign-off's slack and power items.
       Differences under about 12 ps of slack are taken as noise.
     - the run record of the partition's levers
       (``runs/enc_part/power_levers.rst``), with routed figures
   * - 33
     - The top's power target had no source. The top's hold cells take
       about 1.4 mW, its leakage 0.17 mW and its whole clock tree 7.5 mW, so
       even all three at zero would not give 16 mW. The read-return and
       ingest buses' wire charge cannot move up a layer.
     - serious
     - Each level's target comes from the measured breakdown with the lever
       behind it, and the block must still come out at least 3% lower,
       mostly from the partitions.
     - the breakdown (virus workload document, section Power by kind;
       ``runs/power_breakdown_1_1.rst``), the specification's power
       targets and the power goals of both configurations
   * - 34
     - Fewer hold cells would break an SLVT share target. At 7,283 SLVT
       cells in 47,049, removing 2,233 hold cells (3 of them SLVT) raises
       the share from 15.48% to 16.25%.
     - serious
     - The SLVT target is a count of SLVT cells a level, no more than
       release 1.1's, beside the 25% share.
     - ``make check-slvt``, which reports and holds each level's count
       (3,619 and 7,281 at release 1.1)
   * - 35
     - Targets that the sign-off does not list cannot be goals. The run
       lists no hold-cell count or SLVT share, and its skew leaves out the
       SRAM clock pins, so goals on them could not run, and a check that
       cannot run fails.
     - serious
     - Goals only on power, setup and hold slack. Hold cells, SLVT count
       and both skews are the project's own checks, with misses listed
       under keys without a colon.
     - the goals of both configurations, and ``make check-hold-cells``,
       ``make check-slvt``, ``make check-skew`` and ``make
       check-flat-timing`` in the own checks of ``make signoff``
   * - 36
     - The lock breaks the older releases' sign-off. Release 1.0 and 1.1
       commits hold the unpatched bench in ``tb/``, so their sign-off now
       fails its lock check.
     - minor
     - The README names the commands that build each older release and
       says that their sign-off compares today's lock.
     - the README
   * - 37
     - The fold missed the partition's bench. The partition's design
       description lists the top's RTL for its bench and would lack the new
       module.
     - minor
     - The fold updates both design descriptions.
     - the partition's bench, coverage and mutant runs on the folded RTL
   * - 38
     - Baseline figures were wrong: the ECO'd top's setup is +16.1 ps, the
       partition's skew of 18.7 ps is at SS (22.5 ps at FF), and release 1.1
       added cells in free sites rather than keeping the base layers.
     - minor
     - Fixed in the plan and in the specification's targets.
     - the specification's table of release 1.2's targets
