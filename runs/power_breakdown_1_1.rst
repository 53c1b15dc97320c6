Power by kind of release 1.1
============================

``make power-breakdown`` broke the virus-workload power of release 1.1 down
by kind at both levels. It read the outputs of the single ``make signoff``
of commit d62aea9 from a clean checkout (the partition's run and the ECO'd
top's run, TT, mode func, activity from 1357 to 2138 ns) with the routed
partition and the ECO'd top's routed layout of that build. The make
variables pointed at that build, and the output went to a folder outside
it::

    make power-breakdown SIGNOFF_OUT_PART=$R/build/signoff/enc_part \
      SIGNOFF_OUT_TOP=$R/build/signoff/enc_top_frame_clear \
      PART_FINAL_DEF=$R/build/enc_part/final.def PART_FINAL_NETLIST=$R/build/enc_part/final.v \
      PART_FINAL_SPEF=$R/build/enc_part/final.spef \
      TOP_FINAL_DEF=$R/build/eco/frame_clear/layout/final.def \
      TOP_FINAL_NETLIST=$R/build/eco/frame_clear/layout/final.v \
      TOP_FINAL_SPEF=$R/build/eco/frame_clear/layout/final.spef \
      POWER_BREAKDOWN_OUT=<scratch folder>

It ran on the working tree of commit f55c3ed with the new script, session
and cases, with four threads in the timing sessions, and exited with
status 0 after about one minute. The self-test passed its good case and
failed each bad case as it must::

    ok   good run gives the table
    ok   missing power column fails on 'missing column'
    ok   malformed activity line fails on 'unparsed line'
    ok   instance figures that the session does not repeat fails on 'do not reconcile'
    ok   report total above the instances fails on 'the kinds add up to'
    ok   DEF without components fails on 'no COMPONENTS section'
    ok   missing activity table fails on 'missing activity table'
    self-test: 0 failures

Reconciliation
--------------

Every component of both routed DEFs is in the sign-off's instance table
with the same master. The own timing session repeats the sign-off's power
of the standard cells and SRAMs, and the capacitances that it reads give
the sign-off's switching power again::

    Session repeat of the standard cells and SRAMs: 30.463 mW against the sign-off's 30.463 mW (-0.001%)
    Switching recomputed from the nets' capacitance at 0.7 V: 12.334 mW against the sign-off's 12.334 mW
      kinds against the report: 59.463 against 59.463 mW (-0.000%)
    Session repeat of the standard cells and SRAMs: 107.255 mW against the sign-off's 107.257 mW (-0.002%)
    Switching recomputed from the nets' capacitance at 0.7 V: 57.831 mW against the sign-off's 57.831 mW
      kinds against the report: 582.962 against 582.962 mW (-0.000%)

The kinds also give the sign-off report's own groups again, which are
formed in another way:

=====================  =================  ====================  =================  ====================
Group of the report    ``enc_part``       kinds                 ``enc_top``        kinds
                       report (mW)        (mW)                  report (mW)        (mW)
=====================  =================  ====================  =================  ====================
clock                  5.643              5.643 (tree, ICG)     7.581              7.581 (tree)
sequential             14.205             14.205 (registers)    34.921             34.921 (registers)
combinational          10.080             10.081                64.755             64.755
macro                  29.536             29.536 (SRAMs)        475.705            475.705 (partitions)
=====================  =================  ====================  =================  ====================

Results
-------

==========================================  ==============  ==============  ===============
Kind                                        ``enc_part``    ``enc_top``     block with
                                                            own cells       8 partitions
==========================================  ==============  ==============  ===============
clock tree buffers and inverters            5.639           7.581           52.691
clock gates (ICG)                           0.004           0               0.031
register clock pins                         12.265          15.153          113.273
registers, data part                        1.940           19.768          35.287
combinational logic from synthesis          4.584           17.570          54.239
logic restructured by the layout flow       0.103           0.170           0.996
hold and delay cells                        0.629           2.226           7.254
repeaters and port buffers                  4.765           44.789          82.907
SRAMs (fixed figures and read-data nets)    29.536          0               236.285
partitions                                  ---             475.705         ---
total (mW)                                  59.463          582.962         582.962
switching on wire / on pins (mW)            4.867 / 7.467   38.285 /        77.220 /
                                                            19.546          79.280
leakage RVT / LVT / SLVT (uW)               5.8 / 7.1 /     3.7 / 7.4 /     ---
                                            48.1            84.9
==========================================  ==============  ==============  ===============

The read-return bus switches 22.110 mW at the top (18.448 mW on 52.49 pF
of wire, 0.98 toggles a cycle), and the ingest streams 18.024 mW (13.727
mW on 46.26 pF, 0.84 toggles a cycle). Their port nets add 0.298 and
0.324 mW that the top's total leaves to the driver outside.

Findings
--------

The sign-off's timer gives every partition's row at the top zero power, so
the top-level nets that the partitions drive are priced at neither level.
The session's timer prices them at 0.702 mW (0.077 to 0.095 mW a
partition). This is the one difference between the session and the
sign-off at the top, and the session repeat above leaves the partitions
out for it.

The sign-off extracts its own parasitics. Its wire capacitance is 84.511
pF in the partition and 132.303 pF at the top, where the layout flow's SPEF
has 91.000 and 142.156 pF (+7.7% and +7.4%). The tables use the sign-off's
extraction, since the total they reconcile with was priced on it.

The register clock pins are the largest kind that the design controls,
20.6% of the partition and 19.4% of the block, ahead of the clock tree.
The top's repeaters take 41.8% of its own power, most of it as wire charge
on the two buses.

Not checked
-----------

* The clock-pin split was not compared by hand with the Liberty's
  per-pin internal power tables. It rests on the timer pricing each pin by
  its own toggle rate, which the reconciliation of the register group
  supports but does not prove.
* The activity comes from a simulation without cell delays, so glitch
  power is left out, as in the sign-off.
* The SRAMs have typical views only, and their figures are the
  requirements', so every total here is an estimate.
* The bus figures have no independent check. The groups are traced from
  the ports through the pipe registers and the cells before them, and
  they include the enable and valid logic of the stages.
* The self-test's instance figures for its small case were written from a
  first session on that case, so they test the reconciliation, not the
  timer.
* The target was not run on a build of the current head, whose top is
  built by its own flow.
