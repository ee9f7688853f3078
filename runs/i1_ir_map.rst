============================================================
I1: static IR drop of both levels at 1.25 times the workload
============================================================

The routed top of run T3 and the routed partition of run P2 were analyzed
with ``make ir`` at TT (0.70 V). The workload's activity comes from the
bench's fixed-permutation window (``test=workload``, 491.5 to 2367.5 ns,
2,000 core cycles at 8.00 flits per cycle), simulated on both final
netlists with the cell models and dumped by the wrapper in ``tb/power``.
The dump gives the activity of every pin at both levels.

Each cell draws its own power from the timer, times 1.25. Each register
file draws the specification's 1.0 mW, times 1.25. Each partition
instance is analyzed on its own activity with its M7 pins as ideal
sources, and draws its total into its pins at the top. The top is fed at
the feed points under the 64 bump pads that the grid stage writes for
sign-off. M8 and M9 get the extraction rules' resistances (8.4e-3 and
8.9e-3), which the platform leaves out.

.. csv-table::
   :header: "Power at 1.0x (mW)", "Top cells", "Register files", "Partitions (8)", "Total"

   "TT, workload window, T3", "155.1", "40.0", "41.1", "236.2"

The sum of both levels is taken for every instance. For a cell inside a
partition it is the top's drop at that instance plus the partition's own
drop at the cell. The top reports a partition instance at its worst supply
node (with one bump and only ``u_port0`` drawing, its figure lay below
every top cell around it), so the sum is an upper bound there.

.. csv-table::
   :header: "Rail", "Worst sum", "Where", "Top alone", "Partition alone", "Limit"

   "VDD", "2.111%", "register-file clock buffer of u_ingress4.u_bank3", "2.111% (share 2.375%)", "0.347% (share 0.625%)", "3%"
   "VSS", "1.905%", "register-file clock buffer of u_ingress0.u_bank0", "1.905% (share 2.375%)", "0.288% (share 0.625%)", "3%"

The shares are the plan's 1.9% and 0.5% at the workload's own power,
scaled by 1.25. The worst partition cell sums to 0.670% on VDD
(``u_port6``, 0.323% at the top's worst pin and 0.347% of its own). From
the report::

  VDD sum: worst 14.78 mV (2.111%) at u_ingress4.u_bank3.u_macro_clock (486.92, 32.13) um, top 2.111% + partition 0.000%, limit 3.00%: PASS
  VSS sum: worst 13.33 mV (1.905%) at u_ingress0.u_bank0.u_macro_clock (11.23, 32.40) um, top 1.905% + partition 0.000%, limit 3.00%: PASS
  IR PASS run T3: worst sum against 3.00% per rail

The maps (``doc/img/ir_vdd.png``, ``doc/img/ir_vss.png``) show the bump
pads of both rails. The hottest places are the diagonal runs of head-bus
repeaters across the spine, half way between bumps, and the register-file
clock buffers in the ingress rows beside the register files' pins. The
grid drawing (``doc/img/power_grid.png``) shows the straps of each layer
and the bumps.

On the layout of run T2 the same check read 1.777% on VDD and 1.816% on
VSS. Against run G1 (grid only, before placement, 250.6 mW with 18.5 mW
per partition as an estimate) the top's own logic draws 2.5 times as much,
because of the 49,000 head-bus repeaters, and each partition draws 5.1 mW
instead of 18.5.

``make ir-fault`` shows the check failing on a bump array cut to its
southern row (VDD 4.730%, VSS 4.779% on layout T2) and on a partition
instance whose VSS voltages are missing.

Sign-off's own power at the top first read 427.9 mW, of which 275.4 mW were
the 40 register files: the kit view's placeholder internal power (5.88 mW
each) came on top of the specification's 1.0 mW. Sign-off now reads a
run-time copy of the view without that power (``make`` writes it into
``build/kit``), and takes the partitions' power from the partition's own
whole run.

Not covered:

- About 4,050 nets in each partition stay unknown through the window. They
  are the staging slots' held registers, which load only when the egress
  has no credit, so they do not switch in this workload.
- The register files' 1.0 mW is the specification's estimate, and their
  typical-only view gives no figure of its own.
- The feed points are ideal: no bump or package resistance.
- The top spreads each partition's current evenly over its supply pins.
- The simulation has no delays, so glitch power is left out.
