==================================================
W1: three attempts at the rotating-permutation miss
==================================================

The bench's workload run asks a rotating permutation to keep 7.9 flits per
cycle when the ingresses start on different cycles, and after a four-cycle
credit stall. The request protocol reaches neither. Three different
changes of the refusal path were built in RTL and run on the project bench
(all 12 runs, random with seeds 1 to 6). Only the first is in the design.

.. csv-table::
   :header: "Attempt", "Skewed rotating", "Stalled rotating", "One in eight", "Random", "Lone urgent (cycles)", "Cells (top)"

   "Per-flit requests, no refusal rule (433e0bd)", "0.89", "", "2.00", "lock-up", "over 400", "48,066"
   "1: equal-urgency prefix, recovery, LFSR backoff (d8c25e6)", "3.86", "3.70", "5.71", "2.43", "95", "48,108"
   "2: fixed retry slot for each ingress", "6.40", "", "", "", "", ""
   "3: four-flit window, grants interchangeable per egress", "4.86", "4.97", "6.07", "4.91", "57", "57,502"

Attempt 2 lost the alternating pair (0.75 flits per cycle against 1.5) and
was dropped at once; only its rotating figure was taken. Attempt 3 keeps
the first four flits of each queue in registers and sends, for a grant from
egress d, the earliest held flit for d, which keeps per-pair order. It
wastes no grant, doubles uniform random throughput and passes the lone
urgent flit, but it adds 4,600 registers (57,502 cells, over the 51,000
that the size check allows) and still leaves the rotating cases near 5.
The cause is common to all three: every ingress asks the egresses in the
same order, and losers retry together, so about 8 x (1 - (7/8)^8), or 5.3,
distinct egresses are asked in a cycle.

The rotating-permutation target therefore stays open with its best figure
in the design, 3.86 (skewed) and 3.70 (stalled), and it is listed in
``tb/pending``. Attempts 2 and 3 were run from copies outside the
repository; their RTL is not kept. The fixed permutation, the rotating
permutation with aligned starts, the slowest egress and the latency targets
are met in every attempt.
