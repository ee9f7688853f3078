======================================================
T3: the top rebuilt for its input paths and sign-off
======================================================

Run T2's sign-off found three things to change before the top could close:
the ingress input paths (``ingN_valid`` to the credit and queue counts,
-13.5 ps at SS and -11.5 ps hold at FF), the reset synchronizers' test
bypass, which synthesis built as an OA222 that ``test_mode = 0`` did not
close in the netlist's structure, and RTL assertions that fired from the
random starts of gate-level runs. The RTL changes are d756faa and 6e473cc.

- The counts are formed from registered state and only selected by the
  port's valid, and the port's decoded egress meets prepared request masks
  in one gate per egress. A sequential equivalence proof of the ingress
  controller against the earlier RTL passes.
- The bypass is a kit AND cell in ``reset_sync``, kept whole by synthesis.
- Assertions start after a first reset.

The first placement on the new RTL read -212.6 ps: with ``test_mode``
left free in the flow, the AND cell put ``core_rst_n`` on a path to every
synchronously reset register under the reset pins' 937.5 ps bound. Since
``test_mode`` only opens that bypass, and shift mode bounds those paths at
10 ns with no hold check, the flow now keeps it at 0 (72acf58).

.. csv-table::
   :header: "Stage (flow's timer)", "Setup SS (ps)", "Hold FF (ps)", "Failing"

   "placement", "+32.8", "", "0"
   "clock tree", "+0.3", "+10.0", "0"
   "global route", "+11.4", "+10.2", "0"
   "detailed route", "+21.4", "+3.3", "0"
   "ECO round (4,629 cells added, 661 resized)", "+21.6", "+11.4", "0"

The routed top has 120,205 cells at 45.8% (71.1% RVT, 20.5% LVT, 8.5%
SLVT). Global routing ended with one track of overflow, and the ECO round
cleared the one violation that detailed routing left.

Whole sign-off run
------------------

The whole run at c453b11 took 128 minutes with 10 jobs, most of them in
DRC (304 windows) and in the constraint audit of the SS sessions::

  PASS  slack        setup +16.8 ps func/SS, hold +12.0 ps func/FF, every mode and corner
  PASS  crossings    the reset bypass closed, every [[crossing]] found
  PASS  drc          0 violations; 466,873 markers in 14 rules that stock blocks break too
  PASS  lvs, equiv, rtl, grid, placement, macros, parasitics, corners,
        electrical, routing, exceptions, clocks, constrained, sdc, size,
        structure, design, lock, rebuilt
  OPEN  bench, gatesim, coverage, mutants, levels
  OPEN  ir           3.30% VDD, 2.82% VSS against 1.9%
  ERROR goals        no throughput figures from the failing workload run
  ERROR record       no row in runs/signoff.csv
  SIGNOFF FAIL

Slack, crossings, power and drc failed only because their rows in
``tb/pending`` no longer failed. The drop rested on 275.4 mW of register
file power: each of the 40 counted the view's placeholder 5.88 mW on top of
the specification's 1.0 mW. A run of power and ir alone, with the
run-time view that drops the placeholder and the partitions at the
5.061 mW of run P3, read 231.9 mW and 1.466% (10.3 mV), against 1.9%.

.. csv-table::
   :header: "Figure", "T2", "T3"

   "setup, func SS (ps)", "-13.5", "+16.8"
   "hold, func FF (ps)", "-11.5", "+12.0"
   "crossings", "FAIL (2,506 registers)", "PASS"
   "gatesim items passed", "none judged", "18 of 24"
   "DRC", "stopped at 66 of 304 windows", "0 violations"
   "power, TT (mW)", "no figure", "231.9"
   "drop, top (%)", "no figure", "1.466"

Earlier, DRC windows of run T2 showed markers of GCUT.AUX.1, M2 to M4
area and width, and V1.M2.EN.2. Every one lay within 0.04 um of its
window's edge, and none was left when the same layout was cut with a
margin, so they came from the window cut and not from the layout. Run T3's
DRC confirms this.

Second whole run
----------------

A second whole run (f639915, with ``--record``, 12 jobs, 125 minutes)
read the register files at the specification's 1.0 mW and each partition
at the 5.061 mW of run P3, with ``tb/pending`` brought up to date::

  PASS  slack        42 of 42   setup +16.8 ps func/SS, hold +12.0 ps func/FF
  PASS  power        4 of 4     231.9 mW at TT
  PASS  ir           2 of 2     1.466% (10.3 mV), at most 1.9%
  PASS  drc          3 of 3     0 violations in 304 windows
  PASS  lvs, crossings, equiv, rtl, grid, placement, macros, parasitics,
        corners, electrical, routing, exceptions, clocks, constrained, sdc,
        size, structure, design, lock, rebuilt
  OPEN  bench, gatesim, coverage, mutants, levels, goals
  SIGNOFF OPEN enargite_switch (not signed off): 24 passed

Every open item is behind the bench's three listed misses: the failing
runs themselves, gatesim on them, coverage and mutants, which judge only
when every run passes, the two throughput goals, whose figures the failing
workload run withholds, and levels, since the partition's own run (P3) is
OPEN for the same reason. The run's figures are in ``runs/signoff.csv``.
