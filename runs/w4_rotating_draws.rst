===================================================
W4: rotating permutations over 64 urgency draws
===================================================

The targets table gave the rotating permutations, skewed and after a credit
stall, at 8.00 flits per cycle against the target of 7.9, from bench seed 1
alone, which is the seed that the bench runs. Record W3 had run seeds 1 to
16 in the model when the request protocol was chosen, and seed 10 missed.
This run measures both cases over 64 urgency draws. No design, bench or
layout changed.

What was run
============

``make rotating-draws SEEDS=1-64`` at 763c073, in 1 min 43 s with eight
jobs. It writes ``runs/w4_rotating_draws.txt`` (the model's table, then the
RTL's). The bench seed selects the draws of the bench's generator, so each
seed gives each flit another raw urgency; the hold-off LFSRs restart with
every core reset.

- The reference model (``model/rotating_draws.py``) runs four cases at each
  seed:

  - **bench skewed** and **bench stalled**: the bench's workload run
    (``test=workload``) as the bench runs it. Its skewed and stalled cases
    follow the fixed permutation and an aligned rotating permutation in the
    same run. Each ingress is backlogged at full rate, ingress i sends its
    k-th flit to egress (i + k) mod 8, and in the skewed case ingress i
    starts i cycles after ingress 0, so all eight heads first ask for one
    egress. In the stalled case all start together; after 300 cycles egress
    5's receiver withholds its credits until the egress has spent its 64,
    then returns them one per cycle, and egress 5 sends nothing for 4
    cycles. The rate is taken over the 2,000 cycles that follow 300 warm-up
    cycles (in the stalled case, counted from egress 5's next flit). The
    run stops after the case, extended by 2,000 cycles.
  - **skewed** and **stalled** from a core reset, with the default
    configuration and the bench's link partners: the same traffic, with the
    rate taken over the 3,000 cycles that follow the first 300. In the
    stalled case egress 5's receiver withholds its credits for 74 cycles
    from cycle 200 of the traffic and then returns them one per cycle;
    egress 5 sends nothing for 16 cycles at every seed. The rate is taken
    over 3,000 cycles after a further 300.

  Each case also gives the rate over the 2,000 cycles after its window.
- The RTL runs the bench's workload run at each seed in the simulator (four
  states) and gives its skewed and stalled figures.

The target fails if a run ends without its figures or with any bench or
model error other than the skewed or stalled figure below 7.9. It was seen to fail on
two bad inputs: with the register-file model left out of the RTL's file
list, every seed's run stopped at compilation and the target failed; and a
copy of the reference model that drops one egress flit at its 3,000th edge
gave out-of-order errors at seeds 1 and 2, and the script exited with 1 and
no summary.

Results
=======

.. csv-table::
   :header: "Case", "Window", "Seed 1", "Worst of 64", "Seeds below 7.9", "Worst after the window"
   :widths: 16, 16, 8, 16, 22, 12

   "bench skewed", "2,000 after 300", "8.00", "6.99 (seed 17)", "6: 10, 17, 24, 33, 43, 62", "8.00"
   "bench stalled", "2,000 after 300", "8.00", "7.72 (seed 44)", "2: 30, 44", "8.00"
   "skewed from reset", "3,000 after 300", "8.00", "7.80 (seed 22)", "2: 22, 42", "8.00"
   "stalled from reset", "3,000 after 300", "8.00", "7.975 (seed 47)", "none", "8.00"

On the RTL the bench's skewed and stalled figures equal the model's bench
columns at all 64 seeds, to the four decimals printed. The cases from a
core reset ran in the model only, since the bench starts its rotating
cases after the earlier cases of its workload run and the bench was not
changed. Over seeds 1 to 32 alone the worst figures are 6.99, 7.84 (seed
30), 7.80 and 8.00.

At every seed and in every case the switch carries 8.00 flits per cycle in
the 2,000 cycles after the window, so requirement 4 of the requirements,
permutation traffic sustaining eight flits per cycle, holds in steady
state. The project's own target, 7.9 flits per cycle within the warm-up and
window above, is missed at 8 of 64 seeds of the bench's cases and 2 of 64
from a reset. How fast the ingresses part after a collision depends on the
hold-off draws and the urgencies, and no rule of the plan bounds that
settling time. Records W1 to W3 hold three attempts at the settling; a
fourth would need another redesign of the request protocol, which was not
made.

Not run
=======

- Urgency sequences chosen by hand (fixed sequences), and draws other than
  the bench generator's.
- The cases from a core reset on the RTL.

Record W5 later ran the cases from a core reset on the RTL and the model, at
the edges that the plan's section Throughput under contention then gave
(first flits at R+176, a withholding at egress 4), over 1,000 draws.
