===============================================================
P7, T7 and T8: sign-off of release 1.2 and of release 1.1 again
===============================================================

Release 1.2 is release 1.1's partition and top, unchanged, and the changed
top that the ECO of record E2 makes from release 1.1's top. The runs below
were made in one clean clone of the repository with an empty build folder
and 8 threads: the flow of both release 1.1 levels at 29d084d (11 minutes),
the partition's sign-off at dd5c95f, and ``make signoff`` at 8dc2d7e after
the commits of release 1.2 had been pulled into the same clone. The flow's
stages are stamped by content and were not redone: the partition's and
release 1.1's top's final DEF are those of runs P6 and T6 (checksums
bf48782... and 58448f1...), and the ECO's is that of E2 (e9a9a264...),
built again in the clone to the same checksum.

How the runs went
=================

- **P7**, the partition, passed in 17 minutes at dd5c95f. No file that its
  run reads changed up to 8dc2d7e (``git diff`` of ``rtl``, ``tb``,
  ``constraints``, ``designs``, ``design.json``, ``doc/plan.rst`` and its
  configuration is empty), so ``make signoff`` took its verdict as it
  stood.
- **T7 and T8a**, the two tops, started side by side with the own checks.
  21 minutes in, while both runs analysed the workload's power, the
  kernel's out-of-memory killer stopped the changed top's run::

      Out of memory: Killed process 6662 (python3) total-vm:21996104kB, anon-rss:18201364kB

  Each run's main process held 13 to 20 GB in its power check, beside five
  timing sessions of 2 to 5 GB each, on a machine of 48 GB. The own checks
  were stopped, and T7 was paused for four minutes.
- **T8b** started again beside T7, which was still in its power check, and
  was stopped the same way 11 minutes in::

      Out of memory: Killed process 15480 (python3) total-vm:16203800kB, anon-rss:12485720kB

- **T8c** started 45 minutes after T7 with 3 jobs, and either run was paused
  by hand whenever free memory fell under about 5 GB. It passed 18 checks,
  its power check among them, but with three jobs its DRC ran one window
  at a time beside the two timing audits, about 200 windows of a minute
  each, which would have ended past the session.
- At 04:00 both T7 and T8c were stopped, and **T8** was started alone with
  10 jobs. T7 had passed 22 checks by then: lock, rebuilt, coverage, design,
  size, structure, bench, placement, crossings, grid, equiv, rtl, macros,
  parasitics, electrical, slack, corners, gatesim, lvs, power, ir and
  routing, with the same figures as T6. Its DRC, mutants and constraint
  audit were not finished, so release 1.1's top was not signed off again in
  this session. It stands signed off by T6, on the same DEF, GDS, netlist,
  bench and constraints.

``make signoff`` now runs the two tops one after the other.

The own checks of release 1.1 at 8dc2d7e all passed, with the figures of
release 1.1's own checks (runs F4, I5, I6 and S4: flat timing +12.2 ps and
+10.8 ps, drop 1.678% and 1.791% at the workload and 1.771% and 1.831% at
seed 70, 215.2 mW at seed 70), and every bad input failed. The head-lane and
counter wrappers passed, 12 runs on the RTL, 12 on the final netlists and
4 on the RTL.

Figures of T8
=============

The changed top's run, alone with 10 jobs, in 156 minutes::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  drc          3 of 3 items passed, 5174 s
    PASS  sdc          21 of 21 items passed, 9350 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS enargite_switch_floor: 31 passed; not applicable: antenna, faults, record

.. csv-table::
   :header: "Figure", "T8, release 1.2", "T6, release 1.1"
   :widths: 40, 30, 30

   "setup, func, SS", "+15.3 ps (ing1_valid to u_ingress1.req_allow[12])", "+12.9 ps, the same path"
   "setup, shift, SS", "+311.8 ps (u_ring.transfer_floor[15] to u_promotion.lane_floor[15])", "+437.4 ps"
   "hold, FF", "+12.6 ps", "+12.6 ps"
   "power, workload at TT", "181.7 mW (goal 192.0)", "181.6 mW"
   "drop, top alone, 1.0x", "1.280% VDD, 1.280% VSS", "1.279%, 1.280%"
   "placed cells", "114,324", "113,980"
   "synthesized cells", "59,123 (patched RTL)", "58,929"
   "utilization", "41.98%", "41.95%"
   "mutants, all and control", "29 of 30, 19 of 20", "29 of 30, 19 of 20"
   "cells added, moved, removed, resized", "344, 0, 0, 0", ""

The same two mutants survive as in release 1.1: a side gate's enable stuck
at 1 and bit 29 of FLITS_IN_1's increment. The bench figure
``floor_pressure_latency_cycles`` is 4 against the goal of 5. The power of
the ECO's cells is 0.00 mW on the workload, whose floors are all 0; the
whole top draws 0.06 mW more than T6 (181.66 against 181.59 mW).

The hand-off read-back on T8 and P7 (run H4) passed 20 of 24 comparisons:
the partition's shift setup at SS misses by 19.1 ps as before, and the
changed top's shift setup reads 62.1, 38.9 and 26.8 ps worse than sign-off
at SS, TT and FF on the new floor transfer path. Flat timing (F5) reads
+249.7 ps there as the hand-off session does. The cause was not found, and
both misses stand in ``tb/pending``.
