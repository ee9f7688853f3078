================================================
P6 and T6: release 1.1 from a clean checkout
================================================

These are the layouts of release 1.1. ``make signoff`` ran at f53f99f from
a clean checkout with an empty build folder, eight threads for every stage
of the flow and 8 (partition) and 10 (top) jobs for sign-off. It rebuilt
both levels from their sources, ran both whole sign-off runs with
``--record`` and then the own checks. The changes since T5 and their
reasons are in the record of runs U1 to U5; the layouts of this run are
those of the last development run (U5, the same commit, whose top DEF has
the same checksum), whose slack check read +12.9 ps setup and +12.6 ps
hold.

Flow
====

.. csv-table::
   :header: "Stage", "Setup, SS (ps)", "Hold, FF (ps)", "Notes"
   :widths: 24, 14, 14, 48

   "partition ECO", "+35.4", "+10.8", "12,479 cells, the layout of P5 unchanged"
   "top placement", "+52.4", "", "ideal clocks; 2,880 lanes, 20,408 repeaters and 3,976 side gates"
   "top ECO", "+8.9", "+12.7", "after clock tree, routing and the ECO round"

Sign-off
========

Both whole runs, with ``--record``::

  SIGNOFF PASS output_port: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record
  SIGNOFF PASS enargite_switch: 30 passed; not applicable: frozen, antenna,
  faults, record

  PASS  slack    42 of 42   setup +12.9 ps func/SS (ing1_valid to u_ingress1.req_allow[12]), hold +12.6 ps FF
  PASS  ir        2 of 2    1.2786 % VDD (8.95 mV), 1.2799 % VSS, at most 1.9
  PASS  power     4 of 4    181.6 mW at TT, each output_port at the 4.252 mW of its own run
  PASS  drc       3 of 3    0 violations
  PASS  goals     6 of 6    throughput 8, slowest egress 1, uncontended latency 7, pressure latency 4,
                            die_area_um2 1.6263e+05 (at most 1.6263e+05), power_mw 181.59 (at most 192)
  PASS  mutants   2 of 2    29 of 30, 19 of 20; survivors: a side gate's enable pin stuck at 1
                            (u_spine.ingress[4].east.bit_lane[226].u_gate), bit 29 of an event counter
  PASS  levels    1 of 1    build/signoff/output_port/report.json says PASS

.. csv-table::
   :header: "Figure", "P5 / T5", "P6 / T6"
   :widths: 40, 20, 20

   "partition setup, func SS (ps)", "+40.7", "+40.7"
   "partition hold, FF (ps)", "+10.2", "+10.2"
   "partition power, TT (mW)", "5.106", "4.252"
   "partition drop (%)", "0.190", "0.177"
   "partition cells", "12,479", "12,479"
   "top setup, func SS (ps)", "+5.6", "+12.9"
   "top hold, FF (ps)", "+6.5", "+12.6"
   "top power, TT (mW)", "240.0", "181.6"
   "top drop, VDD / VSS (%)", "1.419 / 1.471", "1.279 / 1.280"
   "top cells (sign-off's count)", "118,035", "113,980"
   "top verdict", "PASS", "PASS"

The partition's run took 18 minutes with 8 jobs and the top's 137 with 10;
the constraint audit of the top's SS session, on one core, ran for 114 of
them. The top's die is 162,627.9 um2 against the goal of
162,630 um2, with the spine at the 3,371 wires of release 1.0. The
partition's layout is byte for byte that of P5; its power fell because
its sign-off takes the activity of the top-level bench's partition
instances, whose head pins now toggle only from the open side of each
lane. The top's power by group (``scripts/power_groups.py`` on sign-off's
table, partitions at 4.252 mW):

.. csv-table::
   :header: "Group", "T5 (mW)", "T6 (mW)", "Change"
   :widths: 34, 12, 12, 12

   "spine repeaters", "102.15", "50.29", "-51.86"
   "spine gates", "0.00", "6.47", "+6.47"
   "partitions", "40.85", "34.01", "-6.84"
   "register files", "40.00", "40.00", "0.00"
   "ingress controllers", "20.72", "20.32", "-0.40"
   "top-level logic", "10.60", "9.53", "-1.07"
   "clock tree", "10.85", "11.61", "+0.76"
   "hold buffers", "9.41", "4.13", "-5.28"
   "the rest", "5.39", "5.23", "-0.16"
   "total", "239.97", "181.59", "-58.38"

Own checks
==========

The own checks of the same ``make signoff`` passed on these layouts (the
flat timing and both drop runs were started in the same build folder while
the top's sign-off ran, and ``make signoff`` found them up to date): both
floorplan checks, scan shift through all 48 chains of the top and the 4 of
the partition, the four-state reset check, the SLVT share (4.5% and 8.4%),
flat timing (F3), the drop of both levels added at 1.25 times the workload
(I3) and at 1.25 times seed 70's permutation (I4), the power at seed 70's
permutation, and each check's bad input, which failed as it must::

  func_SS    setup      12.2   (top only; 14.2 top to partition, 84.5 inside)
  func_FF    hold       10.8
  seed 1:  VDD sum: worst 11.75 mV (1.678%) at u_ingress3.u_bank3.u_macro_clock, limit 3.00%: PASS
           VSS sum: worst 12.54 mV (1.791%) at u_ingress3.u_bank4.u_macro_clock, limit 3.00%: PASS
           power at 1.0x: top cells 109.3 mW, register files 40.0 mW, partitions 36.1 mW, total 185.4 mW
  seed 70: VDD sum: worst 12.40 mV (1.771%) at spine_269_4_repeater, limit 3.00%: PASS
           VSS sum: worst 12.82 mV (1.831%) at u_ingress3.u_bank4.u_macro_clock, limit 3.00%: PASS
           power at 1.0x: top cells 133.2 mW, register files 40.0 mW, partitions 38.9 mW, total 212.2 mW

The drop runs take each partition at its own analysis of the dump. The
power figure at seed 70 (``make peak-power``) takes each partition at
release 1.0's 5.106 mW, when every drop toggled, and reads 215.2 mW on the
flow's parasitics, of which the spine's repeaters take 73.0 mW and its
gates 9.0 mW.

The whole ``make signoff`` took 185 minutes. CI (``.ci/run`` on a clean
clone of 981db8e, the documents after f53f99f, with an empty HOME) passed
all 7 steps in 834 s.

