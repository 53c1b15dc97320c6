Surviving mutants
=================

The sign-off's mutant check passes at both levels (CI of commit b38aec3),
but it names the mutants that no run of the testbench killed. Each one is a
weakness of the testbench until a test kills it. The reasons below come
from reading the mutated line, not from a run that shows them.

Partition (tested where it stands, in ``enc_top_tb``)
-----------------------------------------------------

=====  ==============================================  =================================================
No.    Mutation                                        Why no run sees it, and the test that would
=====  ==============================================  =================================================
2      ``u_tag_queue``: bit 2 of ``count + 1`` stuck   no run queues four channel tags in one
       at 0                                            partition; a run with short output stalls under
                                                       back-to-back intake would
14     payload SRAM ``ce_in`` stuck at 1               an extra read returns data that nothing takes;
                                                       seen only in power
19     ``u_output`` entry 2, ``first_empty`` stuck     the output's entry queue never holds three
       at 1                                            entries in the runs; a long output stall would
91     ``u_intake.column_valid`` reset stuck off       no ``rst_n`` falls between the two beats of a
                                                       column; reset_traffic can place it there
100,   gap stress address step and enable              the stress reads feed no port; seen only in
103,                                                   power (the gap activity table)
105
=====  ==============================================  =================================================

Top
---

=====  ==============================================  =================================================
No.    Mutation                                        Why no run sees it, and the test that would
=====  ==============================================  =================================================
7      ``u_part5.u_tag_queue.empty``: reset            not understood yet; the queue's empty flag may
       condition inverted                              be rebuilt from its count
22     stream 7's port reset synchronizer, first       the port's ready rises one cycle early after
       stage stuck at 1                                ``rst_n``; no run checks the exact cycle
26     ``u_part7`` context clock gate, ``test_mode``   matters only with ``test_mode`` high, which no
       stuck at 0                                      run of the bench drives
27     ``u_control_sync`` bit 1 stuck at 0             the gap-stress level never reaches clk; seen
                                                       only in power
90     ``u_part3.u_tag_queue.full`` stuck at 0         the queue never fills in the runs
107    ``u_part7.u_intake``: start allowed without a   not understood yet
       free context
108    ``u_part3.u_intake``: next context inverted     not understood yet
=====  ==============================================  =================================================

These stay open. No test was added for them in this round.
