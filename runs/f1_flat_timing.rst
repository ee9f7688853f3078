=====================================
F1: flat timing across the hierarchy
=====================================

Flat timing reads the top's final netlist and the partition's final netlist
for each of the eight instances, with the top's SPEF and one copy of the
partition's SPEF for each instance (``make flat-timing``). Each mode and
corner is a session of its own. The same sessions give the clock arrivals
(``make clock-skew``). We ran it on two layouts.

Layout T2 (51c8416)
-------------------

.. csv-table::
   :header: "Session", "Setup (ps)", "Failing", "Hold (ps)", "Failing"

   "func SS", "-62.9", "45", "+24.0", "0"
   "func FF", "+176.2", "0", "-6.0", "1"
   "shift SS", "+390.2", "0", "+24.0", "0"
   "shift FF", "+605.7", "0", "-6.0", "1"

Three groups of paths failed:

- ``core_rst_n`` into 35 partition registers through the reset
  synchronizer's bypass, worst -61.6 ps into ``u_port2``. Timed on the
  partition's slow view, the same path reads +62.8 ps, because the view's
  setup arc on ``core_rst_n`` (155.6 ps) is about 125 ps shorter than the
  path inside the partition. Only flat timing shows this miss.
- Four partition chain ends to ``scan_out[1]``, ``[3]`` and ``[4]``, worst
  -62.9 ps against their 100 ps budget (-45.0 ps on the view).
- ``ing3_valid`` to ``u_ingress3.outstanding``: -17.1 ps setup at SS and
  -6.0 ps hold at FF, as the top's own timer had them.

Layout T3 (72acf58)
-------------------

The reset bypass is now a kit AND cell that ``test_mode = 0`` closes, the
ingress counts are selected by the port's valid, and the top was placed
and routed again with the scan ends' budget (run T3). Every session passes::

  session    check     worst   inside a partition   top <-> partition   top only
  func_SS    setup      24.7        145.0                 69.3             24.7
  func_SS    hold       36.0         38.3                 60.9             36.0
  func_FF    setup     197.4        507.7                220.3            197.4
  func_FF    hold       11.3         11.3                 16.2             11.4
  shift_SS   setup     451.6       9207.5               3321.6            451.6
  shift_FF   hold       11.3         11.3                 16.2             11.4
  FLAT PASS

Every driver with loads is annotated. The 299 output pins without a load
are unused read-data bits of the register files and unused carry outputs.
Hold inside the partitions is +11.3 ps at FF, against +10.1 ps for the
partition timed alone (P2).

Clock arrival, T3
-----------------

Arrival is taken midway between early and late, with derates, in ps. The
plan sets no skew limit of its own. Flat timing is the check.

.. csv-table::
   :header: "Group", "SS mean", "SS spread", "FF mean", "FF spread"

   "Top's own registers (16,241)", "537.4", "26.7", "366.9", "17.7"
   "Partition clock pins (8)", "389.0", "21.5", "277.5", "11.9"
   "Partition registers (35,088)", "530.8", "26.6", "362.9", "19.4"
   "Means of the eight partitions", "530.8", "19.6", "362.9", "11.7"
   "Port registers, all (5,222)", "531.9", "35.2", "364.2", "21.7"

A partition adds 139.7 to 144.4 ps from its clock pin to its registers at
SS and 84.7 to 88.5 ps at FF. The mean arrival over every register is
4.5 ps earlier at SS than over the top's own, which sign-off's port budgets
use, so flat port slacks differ from sign-off's by about that much.

Checks of the check
-------------------

``make flat-timing-faults`` breaks one input at a time, and flat timing
failed on each with its own reason on layout T3::

  fault scaled      FLAT FAIL func_SS: setup slack -52008.8 ps inside a partition, 328 endpoints failing
  fault dropped     FLAT FAIL func_SS: 160 drivers with loads have no parasitics (limit 0)
  fault period      FLAT FAIL func_SS: setup slack -92.5 ps inside a partition, 1024 endpoints failing
  fault module_pin  FLAT FAIL func_SS: build/flat/faults/module_pin.sdc names the pin u_port0/grant[0] of a module instance
  fault missing     FLAT FAIL missing input build/flat/faults/none.spef
  fault absent      FLAT FAIL func_SS: no value for hold_boundary_worst_ps

Not covered: nothing checks that the partition netlist is the one the top
was built against, and paths through the register files rest on their
typical-only view, so those figures are estimates. The timer warns that
``core_rst_n`` and ``ring_rst_n`` have no input delay; their paths carry the
constraints' maximum delay instead, and the warning is reported, not failed.
