===========================================
W3: request protocol redesign in the model
===========================================

Records W1 and W2 showed that no change of the refusal path could meet the
skewed and stalled rotating permutations, the lone urgent flit and one flit
in eight to a shared egress. We therefore redesigned the request protocol
and chose it in the reference model before any RTL. The bench's
throughput, latency and order runs were ported to Python
(``model/bench_runs.py``, commit e3aef18). On the previous model they
reproduce the RTL bench's figures and log cycles exactly, so every
candidate was judged against the bench's own thresholds on the bench's own
traffic. The candidates lived in a scratch copy of the model and are not
kept.

Candidates
==========

About 70 variants were run, in three families, each on seeds 1 to 4 of the
bench and on uniform random traffic.

- **Window claims.** Each ingress may send any of its first K flits out of
  queue order (per-egress order kept), by one claim per edge, held in the
  partition or bound to its slot. With K = 4 and held claims every case
  passed except the rotating permutations (5.0 to 5.5), and uniform random
  traffic reached 4.93, the figure of an ideal head-of-line switch. Windows
  of 6 and 8 did no better on the rotating cases. The cause is that an
  ingress losing one egress still sends to the others, so every ingress
  keeps the same backlog and their windows ask the same egresses.
- **In-order sending with held claims.** Losers fall back behind their
  heads, as in a head-of-line switch, so backlogs spread until the
  ingresses ask different egresses, and both rotating cases reached 8.0.
  Claims that could not be withdrawn were granted before the head and
  wasted again and again, and two ingresses alternating over a shared
  egress fell to 0.78 against 1.5.
- **In-order sending with withdrawable allowances** (chosen). The ingress
  drives a level per partition instead of claim pulses, and shrinks it to
  its head's run after a wasted grant. Without a draw, a suspended ingress
  refills its allowance in four edges, an even count, and the shared
  alternating case locked at 1.33. A hold-off of 0 to 7 edges drawn from the
  ingress's LFSR after each suspension breaks that lock. Draws of 0 to 1 and
  0 to 3 left it or one flit in eight below its limit, and 0 to 15 slowed
  the settling of the rotating cases. A rule that also suspends on a head
  that waits five edges passed seeds 1 to 4 but missed 4 of 16 seeds, and
  was dropped for the simpler rule.

Updating the age matrix at landing instead of at the grant was tried in
every family and was worse in the in-order ones. The requirements fix the
update at the grant, so the design keeps it there.

Before and after
================

Reference model through ``model/bench_runs.py`` at bench seed 1. The
"before" column is also the RTL bench's result at commit 6e473cc.

.. csv-table::
   :header: "Run", "Figure", "Limit", "Before", "After"
   :widths: 12, 40, 10, 10, 10

   "workload", "fixed permutation", ">= 7.99", "8.0", "8.0"
   "workload", "slowest egress", ">= 0.998", "1.0", "1.0"
   "workload", "rotating permutation", ">= 7.9", "8.0", "8.0"
   "workload", "skewed rotating permutation", ">= 7.9", "**3.8555**", "8.0"
   "workload", "rotating after a credit stall", ">= 7.9", "**3.70**", "8.0"
   "contention", "sparse urgent egress utilization", ">= 0.99", "1.0", "1.0"
   "contention", "sparse urgent latency", "<= 8", "7", "7"
   "contention", "DR-4 urgent head latency", "<= 8", "7", "7"
   "contention", "urgency burst egress", ">= 0.998", "1.0", "1.0"
   "congestion", "lone urgent flit, worst of 8", "<= 64", "**95**", "29"
   "alternating", "pair latency", "<= 8", "7", "7"
   "alternating", "one ingress alternating", ">= 0.99", "1.0", "1.0"
   "alternating", "shared alternating", ">= 1.5", "2.0", "2.0"
   "alternating", "eight alternating", ">= 7.9", "8.0", "8.0"
   "destinations", "one in eight, worst of 3", ">= 6.5", "**5.709**", "6.803"
   "destinations", "uniform random", "", "2.432", "3.033"
   "destinations", "ideal head-of-line, same traffic", "", "4.943", "4.943"
   "pressure", "pressure latency", "<= 5", "4", "4"
   "every run", "zero-load latency", "<= 8", "7", "7"

The order, race and class checks of the contention and congestion runs pass
before and after.

Seeds
=====

The design review of the change found that the seeds of ingresses 0, 1 and
3 lie one step apart on the LFSR's cycle, so two of them suspended together
one edge apart drew the same hold-off. The draw now XORs the ingress number
into the LFSR's low bits. Over bench seeds 1 to 16 the draw of the LFSR
alone missed in seeds 3 (skewed rotating 7.7375) and 12 (stalled rotating
7.765), and the draw with the XOR misses in seed 10 (skewed rotating
7.6965), against 7.9. In these the ingresses settle into distinct phases
later than the bench's 300 warm-up cycles, because how fast they part
depends on the hold-off draws and on the random urgencies of the traffic.
One flit in eight ranges from 6.712 to 7.0 and uniform random from 3.01 to
3.07. The bench runs seed 1, which passes every threshold. The other seeds
were run only in the model.

What is not met
===============

- Uniform random traffic carries 3.03 flits per cycle against 4.94 for an
  ideal head-of-line switch. Speculative grants are wasted where ingresses
  contend (about 3,300 wasted grants in the destinations run). The
  requirements set no figure for it.
- The settling time of the rotating cases is not bounded by any rule, as
  the two seeds above show.
