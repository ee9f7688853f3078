=============================
Enargite-SW integration notes
=============================

Enargite-SW (``enargite_switch``) is the 8x8 switch of one media cluster's
display and camera fabric, and the chip carries two of them. Each is a
hardened block of 805.248 x 201.960 um in ASAP7 that holds its eight
``output_port`` partitions and its 40 register files, and is fed from its
own bumps. These notes are for placing the two copies on the chip and for
wiring their links, clocks, resets, ring and scan. The ports and their
protocols are specified in the Enargite-SW interface specification, and the
power grid in the Enargite-SW power grid.

Every figure here names the run that made it. The figures are those of
release 1.3's release run at d81d14a: the top rebuilt from the RTL that
holds the pressure floor (run T12, the same layout and figures as T11),
with release 1.1's floorplan, outline, pins, grid and spine, and release
1.1's partition, signed off again unchanged in run P10 (the same layout
and figures as P6 and P9). The own checks of these layouts are runs F9
(flat timing), I15 and I16 (drop of both levels added, at the workload's
permutation and at seed 70's) and S9 (scan shift, reset, SLVT share and
floorplans), and the hand-off read-back is run H6.

Hand-off
========

``make handoff`` gathers each level in ``build/handoff/LEVEL`` and writes
``MD5SUMS`` over the folder. ``make handoff-check`` reads the constraints
back, and ``make handoff-reports`` writes the drop map and flat timing that
go with them into ``build/handoff/reports``.

=====================================  ==================================================
File                                   Contents
=====================================  ==================================================
``enargite_switch.gds``                the top, with the partitions' GDS merged in
``enargite_switch.lef``                outline, pins, supply straps and obstructions
``enargite_switch_{ss,tt,ff}.lib``     timing views, one corner each
``enargite_switch.v``                  final netlist, partitions as instances
``enargite_switch.spef``               the top's parasitics, one set for every corner
``{func,shift}_{ss,tt,ff}.sdc``        stand-alone constraints of each mode and corner
``output_port/*``                      the same for the partition
=====================================  ==================================================

The constraints are generated (``scripts/handoff_sdc.tcl``) from the mode
constraints in ``constraints/``, which sign-off reads. Those count every
port budget from the mean clock arrival at the switch's own registers and
ask a helper of the sign-off tool for that arrival. The hand-off files carry
numbers instead. The arrival moves with the corner, so there is one file
per mode and corner, and each states the register it was measured at and
the early and late figures that it folded into the budgets. ASAP7 has one
set of extraction rules, so one SPEF per level serves every corner. Both
SPEF files come from OpenROAD's extraction with the platform's rules, the
extraction that sign-off runs; release 1.2's came from the router's own,
which read about 6% more capacitance.

Outline and pins
================

The LEF is the reference for every pin shape, and the figures below are
read from it. Pins are 0.024 x 0.100 um rectangles on the die edge, 0.1 um
deep. Ingress N and egress N lie in the column of partition ``u_portN``,
whose pitch is 100.656 um, so the x ranges below move by 100.656 um from
one N to the next.

=====  ====================================================  =========  ===================  ===========
Edge   Ports                                                 Layer      Span (um), N = 0     Least pitch
=====  ====================================================  =========  ===================  ===========
south  ``ingN_valid``, ``ingN_flit``, ``ingN_credit``,       M3 and M5  x 2.421 to 97.980    0.249 um
       ``ingN_pressure``, 288 pins an ingress                by turns
north  ``egrN_valid``, ``egrN_flit``, ``egrN_credit``,       M5         x 2.700 to 96.204    0.048 um
       ``egrN_pressure``, 288 pins an egress
west   ``scan_in``, ``scan_en``, ``test_mode``,              M4         y 67.356 to 119.196  0.480 um
       ``core_rst_n``, ``core_clk``, ``ring_clk``,
       ``ring_rst_n``, ``ring_in_valid``, ``ring_in_data``,
       ``ring_id``
east   ``scan_out``, ``ring_out_valid``, ``ring_out_data``   M4         y 68.796 to 114.876  0.480 um
=====  ====================================================  =========  ===================  ===========

Bit k of ``egrN_flit`` leaves above slice k of ``u_portN``, and
``egrN_valid`` and ``egrN_credit`` follow the last bit at the east end of
the column, on adjacent M5 tracks. Each ingress's flit bits are ordered
bank by bank under its register files. The
order along each edge is fixed by the LEF, and the fabric's buses should
follow it.

Placement
---------

- Place each copy in R0 or R180. R180 keeps every bump site on its net,
  while a mirrored copy (MX or MY) swaps VDD and VSS at every site and would
  need its own bump map.
- The bump array sits at fixed offsets from the origin (below), so each
  copy's origin must fall where the array lands on the chip's 50 um bump
  grid.
- ``ring_id`` is strapped at the chip and must differ between the two
  copies.

Keep-outs
---------

The abstract obstructs M1 to M9 over the whole outline. The block routes its
own signals on M2 to M7 and uses M8 and M9 for its supply mesh from edge to
edge, so nothing of the chip may cross it on any metal, M8 and M9 included.
The switch keeps 2.16 um between its core and its outline on every side.

Power
=====

The switch has one supply, VDD at 0.70 V, with VSS. Its grid was designed
from the bumps down and assumes a bump array over the whole block:

- 16 x 4 sites at a 50 um pitch, centred on the die, the first at
  (27.624, 25.980) and the last at (777.624, 175.980) from the origin;
- VDD and VSS in a checkerboard, VDD at the first site, 32 bumps per net;
- a 16 um square pad at each site, which lands on the three or four M9
  straps of its net beneath it.

The M9 straps are 1.6 um wide at a 5.2 um pitch per net, with VDD centred at
x = 5.76 + 5.2 k um and VSS at x = 3.16 + 5.2 k um. These are the straps that
the chip's pads must meet. The M8 straps run across them at y = 5.76 + 5.2 k
(VDD) and 3.16 + 5.2 k (VSS). The switch needs nothing from the chip's own
grid. A chip mesh that stops at the outline with the same pitch and offsets
may be joined to it edge to edge, but the drop figures below assume the
bumps alone.

Current
-------

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Load, TT, each switch
     - Power
     - Current per rail
     - Run
   * - Workload, as sign-off measured it
     - 180.7 mW; each partition 4.252 mW
     - 258 mA
     - T12
   * - Workload, as the drop map took it
     - 182.1 mW
     - 260 mA
     - I15
   * - Seed 70's permutation, as the drop map took it
     - 208.5 mW
     - 298 mA
     - I16
   * - 1.25 x seed 70's permutation, the peak drop map's load
     - 260.6 mW
     - 372 mA
     - I16
   * - Average per bump at 1.25 x seed 70
     -
     - 11.6 mA
     - I16

The two switches draw twice this. The workload is the bench's fixed
permutation with every ingress streaming at full rate. Each ingress's head
now toggles only the lanes towards its flit's partition, so the power
depends on the permutation: seed 70's, which sends every ingress to the
side with its longer lanes, draws the most of the bench's seeds and is the
peak for the drop. Of its 208.5 mW, the top's cells take 130.1 mW (most of
it the head-lane repeaters), the 40 register files 40.0 mW at the
specification's 1.0 mW each, and the eight partitions 38.4 mW (run I16).
The pressure floor's 48 flops and their logic draw 0.02 mW at seed 70's
permutation, whose floors are all 0 (run I16). Release 1.2 drew 181.7 mW
on the workload (run T10), release 1.1 181.6 mW (run T6) and release 1.0
240.0 mW (run T5).

Drop
----

The limit is 3% of the supply per rail at 1.25 times the workload. The
levels share it as 2.375% for the top, from the bump to the partition pin
and the top's cells, and 0.625% for the partition, from its pins to its
cells. These are the levels' own limits of 1.9% and 0.5% at the workload's
power, which sign-off holds. The plan gives the whole 3% to the die and
keeps no share for the bumps and package. What the measured drop leaves is
theirs:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Drop
     - VDD
     - VSS
     - Run
   * - Top and partition added, worst instance, 1.25 x seed 70
     - 1.857% (13.0 mV)
     - 1.813% (12.7 mV)
     - I16
   * - Left to bumps and package, 1.25 x seed 70
     - 1.143% (8.0 mV)
     - 1.187% (8.3 mV)
     - I16
   * - Top and partition added, worst instance, 1.25 x workload
     - 1.837% (12.9 mV)
     - 1.679% (11.8 mV)
     - I15
   * - Top alone, 1.0 x, sign-off
     - 1.436%
     - 1.347%
     - T12
   * - Partition alone, 1.0 x, sign-off
     - 0.177%
     - 0.149%
     - P10

If the current divided evenly over the bumps, 8.0 mV at 11.6 mA would allow
about 0.69 ohm from a VDD pad to the package plane, and 8.3 mV about 0.72
ohm on VSS.
The analysis takes the pads as ideal sources and gives no current per bump,
so a bump beside the hottest places (the register-file clock buffers in the
ingress rows and the head-lane repeaters across the spine) may carry more
than the average. That was not measured.

Clocks
======

``core_clk`` enters on the west edge at y = 91.836 um (M4), at the middle of
the head spine, where its trunk starts. ``ring_clk`` enters beside it at
y = 92.316 um and serves only the ring node. The two clocks are
asynchronous. In ``shift`` mode the tester drives both at 10 ns.

The constraints put the clock's edge at the pin with no source latency, and
drive every input, the clocks included, from a BUFx4 cell. Port budgets
count from the mean arrival of the clock at the switch's own registers,
which lies one insertion delay after the pin. The chip's timing through the
Liberty views takes that delay from the arcs. A link partner meets the
budgets below when its registers are clocked at the switch's pin arrival
plus the mean insertion delay, within the uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Mean clock arrival after the pin, ps
     - SS
     - TT
     - FF
     - Run
   * - ``core_clk``, 3,264 port registers, sign-off
     - 604.0
     - 485.5
     - 415.0
     - T12
   * - ``core_clk``, farthest port register from that mean
     - 20.0
     - 14.1
     - 11.1
     - T12
   * - ``ring_clk``, 319 port registers, sign-off
     - 404.4
     - 322.7
     - 275.7
     - T12
   * - ``core_clk`` in the hand-off SDC, early and late
     - 565.1, 642.5
     - 453.1, 517.5
     - 388.3, 441.5
     - H6
   * - ``ring_clk`` in the hand-off SDC, early and late
     - 382.5, 431.3
     - 301.2, 346.7
     - 256.2, 295.4
     - H6

Sign-off holds the port registers within 46.9 ps (5% of the period) of the
mean. The partitions' clock pins sit on the trunk, and a partition adds 141.4 to
150.9 ps at SS from its pin to its registers (run F3). The uncertainty held
back on both clocks is the specification's 28 ps for setup and 8 ps for
hold. The chip's jitter and its skew between the switch and its partners
must fit in it.

Port timing
===========

An input budget is the time after the launching edge by which the fabric
delivers the signal at the pin. An output budget is the time that the
fabric needs before the capturing edge. Both edges are the mean arrival at
the switch's registers. Max is for setup at SS and min for hold at FF.

=====================  ===============================================  =========  =========  ============================
Interface              Ports                                            Max (ps)   Min (ps)   Fabric side
=====================  ===============================================  =========  =========  ============================
Ingress data           ``ingN_valid``, ``ingN_flit``                    470 in     0 in       upstream sender, one hop
Ingress sideband       ``ingN_credit``, ``ingN_pressure``               515 out    0 out      crosses the fabric
Egress data            ``egrN_valid``, ``egrN_flit``                    420 out    0 out      downstream receiver
Egress sideband        ``egrN_credit``, ``egrN_pressure``               515 in     0 in       crosses the fabric
Register ring          ``ring_in_*``, ``ring_id``, ``ring_out_*``       4,000      0          ring neighbours, 10 ns
Scan, ``func``         ``scan_in``, ``scan_out``                        100        0          held still
Scan and all, shift    every port                                       4,000      0          tester, 10 ns
Resets, ``func``       ``core_rst_n``, ``ring_rst_n``                   937.5 max  none       asynchronous
=====================  ===============================================  =========  =========  ============================

The hand-off SDC gives the same budgets from the edge at the pin: at SS an
ingress input may arrive 1,112.5 ps after the pin's edge (470 + 642.5), and
at FF it must hold until 388.3 ps after it (run H6). In ``func`` mode the
reset pins carry no input delay. Their paths to the synchronizers' first
stages are bounded to one core period and have no hold check, and in
``shift`` mode they are bounded to 10 ns.

With these budgets the switch met every mode and corner in sign-off:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Worst slack
     - Top (T12)
     - Partition (P10)
     - Flat (F9)
   * - Setup, ``func``, SS
     - +8.8 ps
     - +40.7 ps
     - +10.2 ps
   * - Setup, ``shift``, SS
     - +425.4 ps
     - +5,669.8 ps
     - +424.4 ps
   * - Hold, both modes, FF
     - +9.9 ps
     - +10.2 ps
     - +5.5 ps

The worst setup path of the top starts at a port, ``ing3_valid`` into
``u_ingress3.req_run[14]`` (run T12), so the switch's side of the ingress
hop keeps +8.8 ps. Flat timing reads the top's own worst path at +12.6 ps
and the hops between the top and the partitions at +10.2 ps, from
``u_ingress0.head_east[0]`` to ``u_port7``'s head register, and the worst
hold at +5.5 ps on the ingress input ``ing4_valid`` (run F9). In ``shift``
mode the worst path runs from the ring's snapshot to ``ring_out_data``. The
clock arrivals above are those of release 1.3's tree, built with the
rebuilt top (run T12).

Resets
======

``core_rst_n`` and ``ring_rst_n`` are active low and asserted
asynchronously. Each enters a two-flop synchronizer followed by two flops,
and behaves alike on its own clock. Let A be the first edge after the pin
falls and R the first edge that samples it high.

=================  ==================================================  ==================================================
Phase              Core reset alone                                    Ring reset alone
=================  ==================================================  ==================================================
Assertion          logic works at A and A+1, in reset from A+2         the same on ``ring_clk``
Release            in reset through R+3, R+4 is the first working      the same on ``ring_clk``
                   edge and the first at which a port accepts
Ports              ``ingN_credit``, ``ingN_pressure``,                 ``ring_out_valid`` held low, ``ring_in_*``
                   ``egrN_valid`` held low, link inputs ignored,       ignored, link traffic goes on
                   the ring goes on serving
State              flits dropped, counters cleared, shadows to         working registers to defaults, configuration in
                   defaults and a reload asked, last snapshot kept     use, counters and traffic kept
=================  ==================================================  ==================================================

After a core reset ``ingN_credit`` stays low through R+35 at least and until
config ready, then returns the queue's 64 credits one per cycle. Config
ready needs ``ring_clk`` running, because the core learns of the ring's
state only through the ring's own synchronizer. In ``shift`` mode
(``test_mode`` = 1) both pins bypass the synchronizers and act as
synchronous resets.

Credits are initialized by return, so the switch must share the fabric's
core reset with its link partners. Every partner keeps three rules:

- it returns no credit earlier than 32 cycles after its own reset ends, and
  then by the same rule as an ingress of the switch;
- it releases its core reset at most 31 cycles (29.1 ns) before or after
  the switch, which is the largest release skew;
- it enters reset before any end leaves it, so that all reset windows
  overlap.

A core reset of the switch without its partners cannot be recovered. The
bench checks each reset alone in mid-traffic, an access in the first cycle
after each, and partners whose first credits come from 32 cycles early to
31 cycles late (test=core_reset, test=ring_reset, test=ring_reset_write,
test=reset_skew). All four pass on the RTL and on the final netlists (runs
T12 and P10).

Scan
====

The switch has 48 chains, with ``scan_in`` on the west edge and
``scan_out`` on the east edge. Chains whose length is odd invert, because
the scan flop has an inverting output only.

========  ======================  ==============  ========  ===
Bits      Through                 Flops           Clock     Run
========  ======================  ==============  ========  ===
0 to 31   chain c of ``u_portP``  1,104 or 1,105  core_clk  P6
          for bit 4P+c
32 to 46  the top's core logic    1,106 or 1,107  core_clk  T12
47        the ring node           544             ring_clk  T12
========  ======================  ==============  ========  ===

- ``func`` holds ``scan_en`` and ``test_mode`` at 0. ``shift`` holds both at
  1, which opens every clock gate and bypasses both reset synchronizers.
- In ``shift`` both clocks run at 10 ns (100 MHz) and every port has 4 ns
  each way. The longest chain takes 1,107 shifts, 11.07 us a load.
- The tester holds both resets still while it shifts.
- The eight synchronizer flops are the only flops outside the chains. The
  register files are in no chain, and there is no memory test.

Shift mode must be timed with the clock gates' condition taken off. The
kit's view lets an ICG cell pass a clock edge only under a condition on ENA
and SE, and OpenSTA passes none where case analysis holds SE at 1. Read as
it comes, the view leaves every register behind a clock gate untimed in
shift mode, and the top's shift setup at SS reads +745.1 ps against
sign-off's +456.4 ps (hand-off check on the layout of T3b). Sign-off and
``make handoff-check`` both read copies of the sequential views without that
condition.

A shift simulation of the final netlists passes every chain (run S9, on the
layout of T12). The floor's 48 flops sit on the chains of their own
clocks: the 32 of the ring node on the ring chain and the 16 lane floors
on the top's core chains, which the flow stitches again leaf by leaf after
the clock tree (plan, section Scan and test). Capture was not simulated and no pattern was generated, and
only the two signed-off modes were timed, so capture at speed is untimed.

Register ring
=============

The ring node runs on ``ring_clk`` at 100 MHz and has no back-pressure. A
message sampled at ring edge r leaves at r+1, and a read or write whose id
equals ``ring_id`` comes back at r+1 as a response. Software sees the
working registers, which take a write at once. Every write to a map or the
thresholds starts a transfer to the core's shadows under a four-phase
handshake, and STATUS bit 1 reads 1 until the core holds a configuration
that contains the write. Flits that arrive after a STATUS read with bit 1
clear use the new values. Counters are read as a snapshot, started by CTRL
bit 0 and finished when STATUS bit 0 clears.

===========================  ==========================================  ==========================================
What software reads          After a core reset                          After a ring reset
===========================  ==========================================  ==========================================
MAP_N, THRESH, PRESS_FLOOR   the values it wrote, which the ring copies  the defaults, while the core keeps using
                             to the core again                           the last configuration
Counters                     the last snapshot, until a new one          0, until the next snapshot
STATUS                       bit 1 set until the reload completes        0, but bit 1 while the core asks for a
                                                                         reload
Configuration in use         the ring's working registers, once copied   the old one, until software rewrites all
===========================  ==========================================  ==========================================

After a ring reset software must rewrite the whole configuration, because
the next transfer carries every register.

Release 1.2 adds PRESS_FLOOR at 0x0C, which release 1.1 leaves unmapped.
Bits 2N+1:2N set a floor under the pressure level that ingress N reports on
``ingN_pressure``, so software can hold an initiator's regulator at a level
whatever the traffic. The floor is configuration: a write starts a transfer
like a map or threshold write, and ``ingN_pressure`` shows the floor from
two core cycles after the core's copy, also while the ingress is empty. A
core reset clears the floors in use until the reload, and a ring reset
clears the register, so the floors must be written again with the rest of
the configuration. With every floor at 0 the switch behaves as release 1.1.
A level at or below the floor does not reach the pin, so a link partner
that measures the pressure latency must do so with the floor at 0.

Estimates and what was run
==========================

The register files have a typical-only view, so these figures are
estimates:

- timing into and out of the 40 banks, which carries a 10% derate in place
  of 5%;
- their power, taken at the specification's 1.0 mW each at full rate;
- the drop in the ingress rows, where the worst places lie.

The top's sign-off also takes each partition at the 4.252 mW of the
partition's own run (P10, as in P6), because the partition's timing views carry no
power. The partition's run takes its activity from the top-level bench's
partition instances.

Run:

- sign-off of the top, SIGNOFF OPEN (T12): every check passes, with the
  bench on the RTL and the final netlists, gatesim, coverage, mutants,
  equivalence and every layout, timing, power, drop, DRC and LVS check,
  but the power goal (180.7 mW against 180.0 mW) and the partition's
  verdict stay open; sign-off of the partition, SIGNOFF OPEN (P10), whose
  gate simulation of the bench's pressure run fails in the command's own
  simulation by one edge (listed in ``tb/pending`` as a fault of the
  command's simulation; the same run on the partition's netlist passes in
  the event-driven simulator, ``make pressure-netlist``);
- flat timing of the top with the eight partition netlists, both modes at
  SS and FF (F9);
- the drop map of both levels added at 1.25 times the workload (I15) and
  at 1.25 times seed 70's permutation (I16), and the power at seed 70's
  permutation, 212.0 mW with each partition at release 1.0's 5.106 mW
  (I16);
- scan shift through every chain, the four-state reset check, the SLVT
  share and the floorplan checks (S9);
- the read-back of every hand-off SDC against sign-off (``make
  handoff-check``, run H6 on the layouts of T12 and P10): 24 of 24
  comparisons within 18.75 ps. The widest is the partition's shift setup
  at SS, +5,651.6 ps against sign-off's +5,669.8 ps, 18.2 ps apart, on the
  path from the ``core_rst_n`` port; the top's widest is 2.7 ps (hold at
  TT). Release 1.2's read-back, on the router's SPEF, had missed on four
  comparisons (run H4). The same check fails, as it must, on constraints
  with one input delay moved by 50 ps.

Not run, or open:

- the bumps and the package: no resistance and no current per bump;
- current density, for which the kit gives no limits;
- capture mode, pattern generation and any memory test;
- timing of the chip with both switches, their partners and the chip's
  clock tree;
- bench seeds other than 1 on the RTL, but for the workload run at seeds 1
  to 64 (record W4), where the skewed and stalled rotating permutations
  miss 7.9 flits per cycle within the bench's window at 8 of 64 seeds
  (worst 6.99 and 7.72) and carry 8.0 after it, and for the two rotating
  cases from a core reset at seeds 1 to 1,000 (record W5, the same figures
  as the reference model), whose worst draws carry 7.44 and 7.49 over
  3,000 cycles after 300 and every draw 8.0 after the window.
