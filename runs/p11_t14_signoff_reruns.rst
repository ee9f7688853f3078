=====================================================================
P11, P12, T13 and T14: release 1.3's layouts signed off again on main
=====================================================================

Two calls of ``make signoff`` on main after release 1.3, on a replaced
machine (15 cores, 48 GB, no swap) with the build folder empty for the
first. They changed nothing and decided nothing new: they show that main
rebuilds release 1.3's layouts from its committed files and signs them off
as release 1.3 did, after the documents that sign-off reads had changed.

- **At 1c448d1** (1 h 38 min, largest process 17.6 GB): the flow rebuilt
  both levels to the final DEFs of P10 and T12 (md5 bf48782... and
  3b1b2515...), and runs P11, T13 and the own checks F10, I17, I18 and S10
  repeated every figure of P10, T12, F9, I15, I16 and S9. The commits
  3ce80a7 to 4a24dee landed in the same work tree during the run; they add
  a make target, a harness, a CI line and documents, and no stage or
  sign-off input.
- **At a87c38b** (1 h 29 min, largest process 23.4 GB): the plan's section
  Throughput under contention had changed (record W5), so both sign-offs
  ran again on the same layouts (P12, T14) with the same figures. The own
  checks whose inputs had not changed were not redone; their bad inputs
  failed again.

The partition's gate simulation of the pressure run, tried again with
signoff 1.6d, fails as in P9 and P10 on the final netlist (the synthesized
netlist passes), and its ``tool:`` row in ``tb/pending`` stands.

Excerpts of the sign-off logs at a87c38b
========================================

Partition (``build/signoff/output_port.log``)::

    signoff 1.6d: output_port (block, asap7)
    OPEN  gatesim      9 of 10 items passed, 356 s
            fail final/test=pressure: fails from seed1, seed2, seed3, ones: BENCH FAIL 15 errors in
            test pressure, after: BENCH ERROR cycle 7333: floors 5595: egress level 3 driven from
            edge 7321 over floor 2: ingress 3 shows 3 after edge 7326, expected 3 after edge 7325
            [open: tool: ...]
    SIGNOFF OPEN output_port (not signed off): 26 passed; open: gatesim; not applicable: frozen,
    macros, antenna, rebuilt, levels, faults, record

Top (``build/signoff/enargite_switch.log``)::

    PASS  gatesim      24 of 24 items passed, 399 s
    PASS  slack        42 of 42 items passed, 548 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  drc          3 of 3 items passed, 2101 s
    OPEN  levels       0 of 1 items passed, 0 s
            fail output_port: build/signoff/output_port/report.json says OPEN
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 180.74 (at most 180) [open: 180.7 mW against the goal of 180.0 mW ...]
    figures: ... power_mw=180.74 period_ns=0.9375 setup_slack_ns=0.008845 hold_slack_ns=0.009862
    SIGNOFF OPEN enargite_switch (not signed off): 28 passed; open: levels, goals; not applicable:
    frozen, antenna, faults, record

Partition slack from its report: setup +40.7 ps (func, SS), hold +10.2 ps
(FF), 4.252 mW, 12,479 placed cells. The layout pictures in ``doc/img``
are, scaled as ``make doc-images`` scales them, pixel for pixel those of
the rebuilt layouts.
