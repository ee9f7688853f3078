======================================================================
W5: rotating permutations from a core reset, 1,000 draws on the RTL
======================================================================

Record W4 gave, for the two rotating cases from a core reset, the worst of
64 urgency draws of the reference model, each with its traffic started at
one edge after the reset, and the plan and the README quoted those worst
figures (7.80 and 7.975) in sentences that read as floors of the cases. No
rule of the design bounds how long the ingresses take to part after the
heads collide, so such a figure holds only for the draws that it comes
from. This run measures both cases on the RTL, at the edges that the plan's
section Throughput under contention now gives, over 1,000 draws, beside the
reference model at the same draws. No design, bench, constraint or layout
changed.

What was run
============

``make reset-draws SEEDS=1-1000 DRAW_JOBS=4`` at 3ce80a7, in 24 min 28 s
with four jobs beside a sign-off run of the top. It writes
``runs/w5_reset_draws.txt`` (generated; one row a seed, then the summary).

Both cases use the default configuration. R is the first core edge that
samples ``core_rst_n`` high, and edges are counted as the top-level bench
counts them. The link partners behave as the bench's: every receiver holds
64 credits, hands them to the switch one per cycle after the start delay,
and returns each credit two cycles after it took the flit. Every ingress is
backlogged at full rate from its start and sends its k-th flit to egress
(i + k) mod 8. Each flit's raw urgency is drawn uniformly from 0 to 7 by
the bench's generator at the seed, in the bench's order of draws, so a seed
is one draw of every flit's urgency; the hold-off LFSRs restart with the
core reset.

- **Skewed.** Ingress 0's first flit is sampled at edge R+176 and ingress
  i's i edges later. The rate is taken over the 3,000 edges from R+476.
- **74-cycle credit withholding.** Every first flit is sampled at R+176.
  Egress 4's receiver drives no credit at edges R+377 to R+450, so the
  egress spends its 64 credits (it is idle from R+438) and then returns
  the credits it owes one per cycle. Egress 4's next flit comes at R+454
  at every seed; the 300 warm-up edges count from it and the rate is taken
  over the 3,000 edges after them.

Each case also gives the rate over the first 2,000 edges of its window and
over the 2,000 edges after the window.

- The RTL: ``tests/rtl/reset_rotating_tb.sv``, a harness of its own around
  the top (the locked bench starts its rotating cases only after the
  earlier cases of its workload run), in the simulator in four states, one
  run a case and seed. It checks every flit against a scoreboard in order
  per ingress and egress pair, every egress flit against a credit, and the
  credits home before the traffic starts.
- The reference model: ``model/rotating_draws.py --reset-only``, the same
  cases at the same edges and draws.
- ``scripts/reset_draws.py`` sets the RTL's figures beside the model's and
  fails on a run without its figures, on any error, and on any figure of
  the RTL that differs from the model's as printed.

The check was seen to fail on four bad inputs: one RTL figure changed in a
copy of a log (seed 554, "the RTL and the model differ", exit 1); a log
removed ("no log", exit 1); the register-file model left out of the RTL's
file list (``SRAM_MODEL=``, no RESULT line at every seed, make exits 1); and
copies of the bench model and of the harness that each skip one egress
flit at R+1000 (out-of-order errors, exit 1).

Results
=======

The RTL's figures equal the model's at all 1,000 seeds, to the four
decimals printed, and egress 4's idle and next edges are the same at every
seed.

.. csv-table::
   :header: "Case", "Window", "Worst of 1,000", "Second", "Below 7.9", "Seeds 1 to 64: worst, below 7.9", "After the window"
   :widths: 14, 16, 14, 14, 10, 18, 10

   "skewed", "3,000 after 300", "7.44 (seed 554)", "7.59 (seed 826)", "44", "7.76 (seed 29), 1", "8.00"
   "skewed", "2,000 after 300", "7.17 (seed 554)", "7.38 (seed 826)", "73", "7.63 (seed 29), 2", ""
   "withholding", "3,000 after 300", "7.49 (seed 791)", "7.57 (seed 976)", "23", "7.79 (seed 30), 2", "8.00"
   "withholding", "2,000 after 300", "7.24 (seed 791)", "7.35 (seed 976)", "27", "7.68 (seed 30), 2", ""

Over the 3,000-edge windows 862 skewed and 953 withholding draws carry
8.00; the 10th-worst draw carries 7.77 skewed and 7.82 withholding. Every
draw carries 8.00 in the 2,000 edges after its window, so the switch
sustains eight flits per cycle in steady state from a core reset too.

These are the worst figures of the draws that were run, not floors of the
cases: the worst fell from 7.76 over 64 seeds to 7.44 over 1,000 in the
skewed case, and from 7.79 to 7.49 with the withholding, and other draws
may go lower. The figures also depend on the edge at which the traffic
starts: record W4's cases from a core reset (first flits at R+102 and a
withholding at egress 5) gave 7.80 and 7.975 over the same first 64 seeds.

Not run
=======

- Draws other than the bench generator's at seeds 1 to 1,000, and urgency
  sequences chosen by hand.
- Other start edges, other withholding lengths and other egresses.
- The final netlists.
