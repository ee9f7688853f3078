=====================================================
P5 and T5: both levels from a clean checkout
=====================================================

These are the layouts of the release. ``make signoff`` ran at e64f458 from a
clean checkout with an empty build folder, eight threads for every stage of
the flow and 8 (partition) and 10 (top) jobs for sign-off. It rebuilt both
levels from their sources and ran both whole sign-off runs with
``--record`` and then the own checks.

What changed since P4 and T4g
=============================

- **Egress pins.** The partition's floorplan check failed on the layout of
  P4 (``egress pins above their slice``, largest offset 0.266 um against a
  slot pitch of 0.040 um). ``egr_valid`` and ``egr_credit`` now take the gap
  between the two middle slices (c99c490), and the check reads 0.047 um.
- **Scan swap at the top.** With the partition's new views, synthesis gave
  ``u_ring.u_core.config_load`` a DFFHQNx3, and the top's floorplan stopped
  with one flop left without scan. The swap skipped x3 flops on purpose,
  since the reset synchronizers were sized to x3 to keep them out of the
  chains. The synchronizers are now left out by name, and every size is
  swapped (df00df5). The partition's layout stayed byte-identical through
  that change.

Flow
====

.. csv-table::
   :header: "Stage", "Setup, SS (ps)", "Hold, FF (ps)", "Notes"
   :widths: 24, 14, 14, 48

   "partition ECO", "+35.4", "+10.8", "12,479 cells, 215 added in the ECO round"
   "top placement", "+29.0", "", "ideal clocks"
   "top clock tree", "+0.4", "+9.9", ""
   "top global route", "+1.6", "+10.0", "overflow 16, 4, 1 tracks, then none"
   "top detailed route", "-1.3", "+8.8", "one failing endpoint"
   "top ECO", "+11.2", "+10.9", "3,935 cells added, 484 resized, 8,537 nets rerouted"

The routed top has 118,035 cells by sign-off's count at 42.6% (the flow's
report counts 115,183 and sets 2,852 LVT cells of other master types apart
with the taps), with 66.3% RVT, 24.7% LVT and 9.1% SLVT. The flow's timer
read 5.6 ps of setup and 4.4 ps of hold better than sign-off.

Sign-off
========

Both whole runs, with ``--record``::

  SIGNOFF PASS output_port: 26 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults, record
  SIGNOFF PASS enargite_switch: 30 passed; not applicable: frozen, antenna,
  faults, record

  PASS  slack    42 of 42   setup +5.6 ps func/SS (ing4_valid to u_ingress4.req_allow[3]), hold +6.5 ps FF
  PASS  ir        2 of 2    1.419 % VDD (9.93 mV at spine_376_5_repeater), 1.4713 % VSS, at most 1.9
  PASS  power     4 of 4    240 mW at TT, each output_port at the 5.106 mW of its own run
  PASS  drc       3 of 3    0 violations
  PASS  levels    1 of 1    build/signoff/output_port/report.json says PASS
  PASS  goals     4 of 4    throughput 8, slowest egress 1, uncontended latency 7, pressure latency 4
  PASS  mutants   2 of 2    28 of 30, 19 of 20

.. csv-table::
   :header: "Figure", "P4 / T3b", "P5 / T5"
   :widths: 40, 20, 20

   "partition setup, func SS (ps)", "+34.0", "+40.7"
   "partition hold, FF (ps)", "+9.7", "+10.2"
   "partition power, TT (mW)", "5.076", "5.106"
   "partition drop (%)", "0.206", "0.190"
   "partition cells", "12,629", "12,479"
   "top setup, func SS (ps)", "+16.8", "+5.6"
   "top hold, FF (ps)", "+12.0", "+6.5"
   "top power, TT (mW)", "231.9", "240.0"
   "top drop, VDD / VSS (%)", "1.426 / 1.466", "1.419 / 1.471"
   "top verdict", "OPEN", "PASS"

The partition's run took 17 minutes with 8 jobs and the top's 123 minutes
with 12 jobs. The constraint audit of the top's two SS sessions, on one
core each, ran for 109 of them.

Own checks
==========

The own checks of the same ``make signoff`` passed on these layouts: both
floorplan checks, scan shift through all 48 chains of the top and the 4 of
the partition, the four-state reset check, the SLVT share (4.5% and 9.1%),
flat timing (F2), the drop of both levels added at 1.25 times the workload
(I2), and each check's bad input, which failed as it must::

  func_SS    setup      15.3   (top only; 40.5 top to partition, 84.5 inside)
  func_FF    hold        9.8
  VDD sum: worst 13.26 mV (1.895%) at spine_221_5_repeater, limit 3.00%: PASS
  VSS sum: worst 14.62 mV (2.089%) at u_ingress7.u_bank1.u_macro_clock, limit 3.00%: PASS

Later bench checks
==================

After this run, two directed checks were added to the bench's contention
run (65236c2). They catch the two mutants that survived here, in the
ingress's request urgency and run for positions behind the head, and leave
bit 29 of a 32-bit event counter as the only survivor of the top. The bench
and gatesim with them passed at both levels on these layouts, and the
release runs (P5r, T5r) judge them whole.

Release runs
============

Both whole runs again with the release bars, from a clean checkout of
5352c33 (the record above and the two bench checks on e64f458), with the
flow's stages taken from this run's build folder, where no stage was
redone: ``make signoff-output_port signoff-enargite_switch
SIGNOFF_FLAGS=--release``::

  SIGNOFF PASS output_port: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, goals, faults
  SIGNOFF PASS enargite_switch: 31 passed; not applicable: frozen, antenna,
  faults

Every figure equals the record, and the top's mutants read 30 of 30 and 19
of 20. The partition's run took 18 minutes and the top's 186, beside two CI
runs and the hand-off checks.

