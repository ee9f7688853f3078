=================================================
T4: top layout on the allowance request protocol
=================================================

The new request protocol (record W3) changes the top in two ways. Every
ingress drives an allowance, urgency and run to every partition, 512 wires
in place of 88, so the spine grows from 2,947 to 3,371 wires and from 92.88
to 105.84 um. And every ingress forms those 64 bits from its window at every
edge, partly from the port, so its logic is deeper. The first layouts on
the new RTL did not route. This record follows the runs to the one that
did, each fixed at its cause.

Runs
====

.. csv-table::
   :header: "Run", "Change", "Placement WNS (ps)", "GRT overflow (gcells)", "Repair inverters"
   :widths: 6, 48, 12, 12, 12

   "T4a", "new RTL, partition P4a", "", "741, vertical", ""
   "T4b", "partition arbiter pins spread among the head pins (P4b)", "", "388, vertical", ""
   "T4c", "port urgency only selects the run compare", "-67.0", "3,608, vertical", "25,178"
   "T4d", "effective urgency compares made once, tail mask registered", "-23.7", "298, vertical", "24,295"
   "T4e", "placer kept off the spine's bus nets", "+37.1", "routed", "4,970"

- **T4a.** Global routing left 741 gcells over capacity, all vertical, in
  the spine below the middles of the partitions. The partition's 80 arbiter
  pins stood side by side at the middle of its south edge, so their drops
  crowded the vertical tracks there. With two head pins between every two
  arbiter pins (T4b), 388 remained.
- **T4c.** The worst paths ran from the ingress port's urgency and valid
  bits through the map lookup and the run compare into ``req_run`` and
  ``req_allow`` (-61.5 ps after the clock tree). The compare is now made for
  every map entry ahead of the port, so the port only selects. Placement
  then missed by 67 ps on a path of 26 gates from the queue count through
  the effective urgency into ``req_run``.
- **T4d.** Each egress now only selects level compares made once per
  position pair and per map entry, and the zero test of the tail counts is
  registered (placement -23.7 ps). Overflow stayed at 298.
- **T4e.** The layout held 24,295 repair inverters, 15,457 of them in the
  upper spine, where T3 had 873. They came from the timing-driven placer,
  which now buffered the head buses with inverter trees before the lanes
  were built. The lane script strips the placer's buffers but not its
  inverters, so one head bit of ``u_ingress3`` got four lanes, fed by a
  chain of inverters across half the die. The placer now leaves the spine's
  bus nets alone until the lanes exist, and the lane script fails when a
  head bit reaches the partitions from two roots. Every bus bit took one
  lane (2,848), and the layout routed.

In every run the bench's figures stayed those of record W3, and all 12
bench runs passed on the RTL of each commit.

Result of T4e
=============

Flow timer after the ECO: setup +0.2 ps at SS, hold +10.5 ps at FF, no
failing endpoint. A sign-off run of slack and electrical checks alone on
this layout (``--only slack,electrical``) passed all 42 slack and 13
electrical items, with setup +0.055 ps and hold +10.5 ps. The worst setup
paths run from the ingress ports' valid, urgency and egress bits into the
queue count and the allowance registers, through hold buffers that the
same nets need for the late-clocked registers beside them.

The ECO repaired setup to a margin of 0 ps while the earlier stages keep
10 ps, so nothing was left for flat timing across the partitions, which
reads a few ps worse than the views. The ECO now keeps the same 10 ps (run
T4g).
