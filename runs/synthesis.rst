First synthesis at full size
============================

Both levels were synthesized at full size from the first complete RTL, at
SS with the func constraints, LVT and RVT cells, every register kept under
its RTL name, and the partition taken as a black box at the top. The counts
below come from a clean checkout of commit cc0b4c6 (``make synth``), with
the figures that the synthesis script writes into
``build/<level>/synth_counts.txt``.

===================  =============  ============  =========================
Figure               ``enc_part``   ``enc_top``   Plan
===================  =============  ============  =========================
Standard cells       44,594         30,362        38,000 and 25,000
Flops                8,588          9,169         about 7,700 a partition
Clock gates          2              0             one a context
Macros               7 SRAMs        8 partitions
Cell area            6,296 um2      4,461 um2
SLVT cells           0              0
===================  =============  ============  =========================

The first synthesis of the partition, on the RTL of commit 0bbdc1a, gave
44,521 cells and 8,448 flops with a worst path of -121 ps. The MAC pipeline
and the shortened back-substitution selection (commits dcaef80 and cd7445f)
brought the synthesis estimate to the period with 0 ps to spare at both
levels.

Sizing parameter
----------------

``CONTEXTS`` is 2. An earlier revision synthesized with ``CONTEXTS`` = 1
gave 32,617 cells and 6,453 flops, 14% under the estimate, while 2 gives
17% over it. Only 2 meets the throughput of one codeword per 288 cycles.
With one context intake waits out the parity phase, about 345 cycles a
codeword, which the specification's limit on ``bench_cycles_per_codeword``
(288) does not allow.

The partition is 6,600 cells over the plan's estimate. About 900 of them
are flops beyond the plan's 7,700: the MAC's rotate stage, the output's
entry registers and the gap multiplier's registered partial sums, each
added to meet 680 ps. Keeping every register under its own name, so that
the sign-off comparison pairs them with the RTL, costs about 5% more
cells. The top is 5,400 cells over its estimate for the same reasons:
registered ready at every spine stage and one reset synchronizer beside
each group of handshake ports. No function was added or removed to meet a
size, and both levels lie well under the cell ceilings (76,000 and
50,000).
