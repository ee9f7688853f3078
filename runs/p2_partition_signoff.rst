===============================================
P2: the partition to GDS and its first sign-off
===============================================

The partition went through the clock tree, routing, an ECO round, GDS and a
whole sign-off run.

The tree uses LVT buffers from x4 to x12f with clock wires estimated on M5,
and ``-max_skew`` of 20 ps. Global routing ended with no overflow after
three extra iterations (461 tracks over capacity at first, the tightest spot
at 99% in the south pin band). Detailed routing ended with no violation
after six iterations. The ECO round added 225 hold buffers and raised hold
at FF from +8.4 to +11.3 ps.

Sign-off figures (build/signoff/output_port/report.json):

.. csv-table::
   :header: "Figure", "SS", "TT", "FF"

   "setup slack (ps)", "+29.8", "+115.2", "+156.3"
   "hold slack (ps)", "+21.3", "+20.4", "+10.1"
   "mean clock arrival (ps)", "150", "111", "89"

Skew is 8.1 ps, port skew 5.1 ps, clock slew 25.6 ps. Utilization is
53.96% of a 4,389 um2 core with 12,256 placed cells. DRC shows no rule
violation beyond the 20,195 markers in the nine rules that a stock block
also breaks, LVS is clean, and the router reports no violation.

Verdict SIGNOFF FAIL. Every layout, timing and deck check passed. These
failed::

  FAIL  bench      workload: skewed rotating permutation below 7.9 flits per cycle
  FAIL  gatesim    every random start stopped at ingress_ctrl's grant_one_hot
                   assertion before reset had acted
  ERROR coverage   needs every bench run to pass
  FAIL  mutants    10 of 30 caught, 6 of 20 control mutants
  ERROR power, ir  no activity without a passing workload run
  ERROR record     runs/signoff.csv has no row

The bench runs at the top with the partition in place, so these failures
come from the top's request protocol and the bench, not from the
partition's layout. The 0.5% IR limit of the partition is unchecked until
the workload run passes.
