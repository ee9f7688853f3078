=======================================
P3: the partition's second whole run
=======================================

The partition's layout is that of P2: the assertion-only RTL changes of
d756faa gave a byte-identical placement, so no later stage was redone. The
whole sign-off run was repeated at 9c54101 with ``--record``, because the
bench now has a power phase and the RTL checks wait for a first reset.

::

  PASS  slack        30 of 30 items passed
  PASS  power        3 of 3 items passed          5.061 mW at TT
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed          36 of the die's 60 windows
  PASS  lvs, equiv, rtl, crossings, placement, grid, routing, parasitics,
        corners, electrical, exceptions, clocks, constrained, sdc, size,
        structure, design, lock
  OPEN  bench        6 of 8 items passed
  OPEN  gatesim      6 of 10 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed
  SIGNOFF OPEN output_port (not signed off): 22 passed; open: bench, coverage, mutants, gatesim

.. csv-table::
   :header: "Figure", "P2", "P3"

   "setup slack, SS (ps)", "+29.8", "+29.8"
   "hold slack, FF (ps)", "+10.1", "+10.1"
   "power, TT (mW)", "no figure", "5.061"
   "gatesim items passed", "0 (assertions before reset)", "6 of 10"
   "verdict", "FAIL", "OPEN"

Before, every gate-level run stopped at an RTL assertion of the top (the
partition is tested in place by the top's bench) before the synchronized
reset had acted. The checks now start after a first reset, and gatesim
fails only on the workload and congestion runs, which fail on the RTL too.
The fixed-permutation phase of the workload run (``+phase=permutation``)
gives power its activity, 491.5 to 2367.5 ns.

Everything open stands in ``tb/pending``: the two bench runs, gatesim on
them, and coverage and mutants, which sign-off judges only when every
bench run passes. The run took 32 min 36 s with 4 jobs while the top's run
was in DRC. Its figures are in ``runs/signoff.csv``.
