===================================================
T2: the top level through clock tree, route and GDS
===================================================

The top was rebuilt on the RTL with the refusal rules (d8c25e6) and taken
through the clock tree, routing, an ECO round and the GDS merge (flow at
51c8416). Figures are the flow's own timer with extracted parasitics.

.. csv-table::
   :header: "Stage", "Setup SS (ps)", "Failing", "Hold FF (ps)", "Failing"

   "placement", "+44.9", "0", "", ""
   "clock tree", "+6.2", "0", "-13.0", "2"
   "global route", "-37.6", "24", "-11.9", "2"
   "detailed route", "-20.1", "7", "-5.5", "1"
   "ECO round", "-20.2", "7", "-5.5", "1"

Placement gave 85,346 cells and 18,353 taps at 43.8%, after each ingress
controller was held to its column and the spine was resized to 92.9 um
(2,947 wires at 50% track use). The die is 798.4 x 188.5 um. The routed
top has 114,941 cells (69.3% RVT, 23.1% LVT, 7.7% SLVT) at 45.5%.

An earlier pass of this run, with the head buses buffered by the placer
alone, reached -214.6 ps at global route on the longest head hops (an
ingress at one end to the partition at the other, through eight
repeaters of about 90 ps). Each hop's repeaters were then placed along
the bus, which gave the figures above.

The clock tree reaches the partitions' clock pins at 360 ps and the top's
own registers at up to 611 ps at SS. The partitions' views add their own
150 ps of insertion, so the spread seen here is not the skew between the
registers at the two ends of a hop; flat timing, which is not run yet,
would show that.

The ECO round added 5,280 cells and resized 716 but did not move the
worst setup path, which is on the ingress inputs (``ingN_valid`` to the
``outstanding`` counter). With about 600 ps of clock latency at the top,
the 5% derate alone costs these paths some 30 ps, which repair cannot win
back; a faster trunk or a shorter path behind the port is needed.

The whole sign-off run of this layout was stopped after 2 h 30 min with 66
of the DRC deck's 304 windows done, so it has no verdict. Before the stop::

  FAIL  slack       setup func/SS -13.5 ps (8 endpoints), hold func/FF -11.5 ps (4)
  FAIL  crossings   core_rst_n reaches 2,506 register inputs: synthesis built the
                    synchronizer's test bypass with a term that test_mode = 0
                    does not close in the netlist
  FAIL  gatesim     as the bench, and an assertion before reset has acted
  ERROR power, ir   no passing workload run
  PASS  lock, rebuilt, size, design, structure, equiv, rtl, grid, lvs,
        placement, macros, parasitics, electrical, corners, routing

The finished DRC windows held GCUT.AUX.1 markers at cell edges and a few
M2, M3 and M4 area and width markers that a stock block does not show; the
decap fill is suspected, not proven. Every miss stands in ``tb/pending``.
The hold miss is on one endpoint at FF. Global routing ended with one
track of overflow; detailed routing left one violation, which the ECO
round cleared.

The top's functional constraints gave its scan ports no outside budget,
which sign-off's constraint check refuses. They now give 100 ps
(e718f11). The layout of this run was built before that change.
