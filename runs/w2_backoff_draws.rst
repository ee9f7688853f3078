==========================================
W2: backoff draws in the reference model
==========================================

The listed bench misses (skewed and stalled rotating permutations, one flit
in eight to a shared egress, the lone urgent flit) were suspected to come
from correlated backoff draws: every ingress runs the same 5-bit
m-sequence at another offset, stepping at every edge. We tested that in a
copy of the reference model, driven by a Python port of the four bench
runs, with every other rule unchanged. The unchanged model gives the
bench's figures exactly (3.8555, 3.70, 5.709, 95 cycles). The model copy
and its drivers were not kept in the repository.

.. csv-table::
   :header: "Backoff draw", "Skewed (7.9)", "Stalled (7.9)", "One in eight, worst trial (6.5)", "Lone urgent, 8 trials (64)"

   "design: x^5+x^3+1 at every edge", "3.85 to 3.89", "3.70 to 3.88", "5.12 to 5.71", "95"
   "Python random per ingress, 0 to 3", "3.63 to 4.17", "3.68 to 4.03", "5.08 to 6.30", "49 to 99"
   "Python random, 0 to 7", "3.95 to 4.19", "3.87 to 4.16", "4.88 to 5.04", "48 to 140"
   "another 7-bit polynomial per ingress", "3.73 to 3.94", "3.70 to 4.06", "5.08 to 6.42", "56"
   "one shared 16-bit LFSR, two bits each", "3.62 to 3.76", "3.64 to 3.79", "5.10 to 5.33", "69 to 93"
   "x^5+x^2+1, stepping only when a backoff starts", "3.73 to 3.94", "3.72 to 3.84", "5.12 to 5.17", "56"

The hypothesis does not hold for the rotating cases. An ingress leaves
recovery by winning the one request it made for its head, and its next
request follows four slots later instead of one, so its place in the
rotation (egress minus cycle, modulo 8) moves by -3 after every such win.
This was counted in 860 of 860 wins with the design's draws and in 881 of
881 with random ones. Because 3 and 8 have no common factor, the state in
which all eight ingresses ask different egresses is not reached again
after the first refusal, whatever the draws are.

The lone urgent flit does depend on the draw, because the one free staging
slot recurs every four cycles. With the LFSR stepping only when a backoff
starts, the retries cover every phase within a bounded number of tries:
the worst over 48 trials was 64 cycles with x^5+x^3+1 and 63 with
x^5+x^2+1, against the limit of 64, which leaves no margin.

A probe that leaves five more request slots empty after a win in recovery,
so that the next request keeps the ingress's place in the rotation, brought
the skewed, stalled and one-in-eight cases to 8.0, 8.0 and 7.0 in the model,
but lowered uniform random traffic from 2.43 to about 2.2 flits per cycle
and is tuned to traffic of period 8. It is not part of the design: a change
of the request protocol needs review, the protocol models and the RTL, and
the bench's other runs were not ported. The three misses stay listed in
``tb/pending``.
