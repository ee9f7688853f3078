================
Enargite-SW plan
================

Enargite-SW is the 8x8 packet switch of a media cluster's display and camera
fabric, one of two on the chip. It takes 284-bit flits on eight credit-based
ingress links, queues them per ingress in SRAM and sends each flit to the
egress named in its header. Bandwidth regulators at the initiators stamp a
3-bit urgency into every header. The switch serves the most urgent flit
first, promotes a head of queue that blocks a more urgent flit, and reports a
2-bit pressure level upstream. It is built in ASAP7 at 1.0667 GHz (937.5 ps),
one eighth of the LPDDR5X-8533 data rate.

Every flit is a complete packet, so the switch arbitrates per flit. An egress
sends one flit per cycle (256 bits x 1.0667 GHz = 34.1 GB/s), so two egress
ports carry the 68.3 GB/s of a 64-bit LPDDR5X-8533 channel. Under permutation
traffic the switch moves eight flits per cycle.

The switch never modifies a flit, and flits from one ingress to one egress
leave in the order in which they entered. Flits are lost only through a core
reset or a sender's protocol error. The ports, the link and ring protocols,
the register map and the outcome of concurrent requests are given in the
Enargite-SW interface specification.

Sizes, budgets and grid settings in this plan are planned figures, derived
from the requirements and the kit's data. No run has measured them yet, and
the first run that does corrects them here.

Flit format
===========

=======  ===========  =====================================================
Bits     Field        Use
=======  ===========  =====================================================
255:0    data         carried unchanged
258:256  ``dest``     egress number 0 to 7
261:259  ``urgency``  raw urgency from the initiator's regulator, 7 highest
283:262  ``tag``      carried unchanged, never read by the switch
=======  ===========  =====================================================

Levels, clocks and modes
========================

===========  =================================  ================================
Item         Name                               Notes
===========  =================================  ================================
Top level    ``enargite_switch``                ingress controllers, 40 SRAMs,
                                                spine, promotion, ring node
Partition    ``output_port``                    hardened once, placed as
                                                ``u_port0`` to ``u_port7``
                                                (egress 0 to 7), no override
Core clock   ``core_clk``                       937.5 ps, 28 ps setup and 8 ps
                                                hold uncertainty
Ring clock   ``ring_clk``                       10 ns, asynchronous to the core
Modes        ``func``, ``shift``                ``func`` holds ``scan_en`` and
                                                ``test_mode`` at 0, ``shift``
                                                holds both at 1 and runs both
                                                clocks at 10 ns
Resets       ``core_rst_n``, ``ring_rst_n``     active low, asserted
                                                asynchronously at the pins
===========  =================================  ================================

Timing is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold also at FF.

Units
=====

Top level (``enargite_switch``):

- ``ingress_ctrl`` x 8 (``u_ingress0`` to ``u_ingress7``). Input register
  with the urgency map lookup, queue pointers, five ``sram_2p_64x64``
  wrappers (``u_bank0`` to ``u_bank4``), a head slot and a next slot that
  hide the one-cycle SRAM read, a register copy of each queued flit's
  destination and mapped urgency, the request register and its four-entry
  history, the grant register, the send register and credit return.
- ``head_spine`` (``u_spine``). Decodes each request's destination into the
  per-partition request vectors and drives the eight head buses to all
  partitions through repeaters.
- ``promotion_unit`` (``u_promotion``), one lane per ingress. Counts the
  queued flits by mapped urgency and forms effective urgency and the lane's
  pressure.
- ``ring_node`` (``u_ring``) on ``ring_clk``. The switch's node on the chip's
  register ring, with the working configuration registers and the ring side
  of both handshakes.
- ``ring_core_regs`` (``u_ring.u_core``) on ``core_clk``. The shadows of the
  maps and thresholds, the 32 event counters, their snapshot registers and
  the core side of both handshakes.

Partition (``output_port``):

- Registered ingress heads, 8 x 284 flops. Each group is clock-gated by the
  grant delay line, so only the expected ingress loads.
- Request registers, a valid bit and an urgency for each ingress.
- ``age_arbiter``, highest effective urgency then oldest, in one cycle.
- ``xbar_column``, an 8:1 one-hot select of 284 bits.
- ``output_staging``, ``STAGE_DEPTH`` flits with a bypass into the egress
  register.
- ``egress_credit``, the downstream credit counter.
- The pressure output and the two event strobes for the counters.

Wrappers: ``sram_2p_64x64`` around the platform macro
``fakeregfile_64x64``, ``clock_gate`` around ``ICGx1_ASAP7_75t_R`` with its
test enable on ``scan_en``, ``sync_bit`` and ``reset_sync``.

Pipeline
========

A flit moves by request, grant and send. Edges are named from the one at
which the sender launches the flit.

====  ==========================================================  ================
Edge  Register                                                    Unit
====  ==========================================================  ================
E0    upstream launches ``ingN_valid`` and ``ingN_flit``          upstream
E1    ingress input register with the mapped urgency, and the     ``ingress_ctrl``
      request register when this flit is the next to request
E2    request registered in the partition, flit in a slot or the  ``output_port``
      SRAM
E3    grant and age matrix registered                             ``age_arbiter``
E4    grant registered at the ingress                             ``ingress_ctrl``
E5    send register drives the head bus                           ``ingress_ctrl``
E6    registered ingress head in the partition                    ``output_port``
E7    egress output register, staging bypassed when empty         ``output_port``
====  ==========================================================  ================

A flit that enters an empty queue and finds its egress free with a credit
appears on ``egrN_valid`` after E7, 7 cycles after E0 against the limit of 8.
This zero-load latency is what the bench reports. The grant-to-landing window
is W = 4 (grant at E3, egress register at E7). The grant register at the
ingress (E4) is there from the start, because a grant crosses up to 860 um of
top wire and then selects the head's destination and enables the send
register's clock gate.

Requests, grants and sends
==========================

Requests
--------

Each ingress loads its request register at every edge, and the request names
exactly one flit. Positions count the flits that the ingress holds after the
edge (input register, slots and SRAM), oldest first, so position 0 is the
head, the next flit to be sent. The request is for the flit at position s,
where s is the number of valid history entries left once the edge's send has
been resolved (see below). It carries that flit's destination and its
effective urgency, taken over the flits held before the edge. A request for
the flit arriving at that edge carries the flit's own mapped urgency. When no
flit stands at position s the request is not valid.

Requests therefore go out in queue order, one per cycle, whatever the
destinations. An ingress can ask egress A for flit 0, egress B for flit 1
and egress A for flit 2 in three consecutive cycles. The flit at position s
may be the one arriving at that edge, and the request is then formed from
the port input through the map lookup. A flit that enters an empty queue is
requested this way at E1.

The spine sets ``req_valid[i]`` at partition j when the request of ingress i
is valid and its destination is j. The urgency ``req_urgency[3i+2:3i]`` goes
to all partitions, and the partition registers both at the next edge.

Request history and resolution
------------------------------

A request loaded at edge c is registered in the partition at c+1, granted at
c+2, registered at the ingress at c+3 and resolved at the send edge c+4. At
most four requests are outstanding, and the ingress keeps a four-entry
history of them, each entry a valid bit and a destination.

At every send edge the ingress resolves the oldest entry, the one loaded four
edges earlier:

- **Granted.** The entry is valid and ``grant_reg[dest]`` is set. The head
  flit loads into the send register (E5) and leaves the queue. Its
  destination equals the entry's (asserted). Grant bits from the other
  partitions are ignored, and at most one is set (asserted one-hot) because
  a request goes to one partition only.
- **Refused.** The entry is valid and its grant bit is clear. The head stays,
  and the newer entries are cut back by the prefix-keep rule below.
- **Empty.** The entry is not valid. Nothing is sent, the newer entries are
  unchanged, and any grant bit is ignored.

Prefix-keep rule
----------------

A grant always sends whatever is the head at its send edge. After a refusal
the newer entries, requested for positions 1 to 3, therefore stand for
positions 0 to 2. Entry k (k = 1 to 3, oldest first) is kept only when entry
k-1 was kept and the flit at position k has the same destination as the
flit at position k-1, where the refused entry counts as kept. The first entry
that fails and every newer entry are invalidated, and grants that answer them
are ignored. The request loaded at the same edge is for position s, the
number of entries still valid.

For example, take positions 0 to 3 bound for A, A, B and A, with position 0
refused. Entry 1 (A) is kept and now stands for position 0. Entry 2 (B)
fails, so entries 2 and 3 are invalidated. One entry remains, so the new
request is for position 1 (A), and the B flit is requested again in the next
cycle. A run of flits to one egress loses one cycle per refusal and wastes no
grant.

Effective urgency never rises with position (eff(p) >= eff(p+1)). The flit
that a grant sends is therefore at least as urgent as the request that won
the grant, and a less urgent flit never rides on a grant made for a more
urgent one.

Landing
-------

The partition's grant delay line remembers which ingress it granted at E3.
At E6 the registered head of that ingress loads when ``head_valid[i]`` is
set, which the spine drives when the send register of ingress i is valid and
its destination is j. When ``head_valid[i]`` is low at E6 the ingress did
not use the grant, and the slot reserved for it is freed at that edge. A flit
never arrives at a partition without the matching grant three edges earlier
(asserted). At most one flit lands per cycle, because the partition grants at
most one ingress per cycle. At E7 the crossbar moves the landed flit into the
egress register or into staging.

Staging reservation
-------------------

Staging holds ``STAGE_DEPTH`` flits (default 6, legal 5 and 6). The arbiter
grants only when staged + in_flight + 1 <= ``STAGE_DEPTH``, where staged is
the number of entries held and in_flight the number of earlier grants whose
flits have neither reached staging or the egress register nor been freed (at
most 4). Every flit that can still land then fits with the egress stalled,
and staging never overflows (asserted).

At full rate the egress sends every cycle, staging stays empty and five
slots are reserved (four in flight and the new grant). Depth 5 is therefore
the least that sustains one flit per cycle, and of the 4 to 6 that the
requirements accept, W = 4 leaves 5 and 6. Under a permutation each partition
then grants its one source every cycle, and the switch moves eight flits per
cycle. The same holds when every ingress changes egress on every flit (a
rotating permutation), because each request stands for one flit.

Egress send
-----------

At each edge the egress register loads a flit when the credit counter held
before the edge is above zero and a flit is available. It takes the oldest
staging entry, or the landing flit when staging is empty, and ``egr_valid``
is high for that one cycle. A landing flit that is not sent goes into
staging. Staging is a FIFO and grants are issued one per cycle, so flits from
one ingress leave each egress in queue order.

Arbitration
===========

Among the ingresses with ``req_valid`` set the arbiter picks the highest
``req_urgency``, then the oldest by an 8x8 age matrix. The granted ingress
becomes the youngest. After a core reset ingress 0 is the oldest and ingress 7
the youngest. The arbiter takes one cycle, from the registered requests (E2)
to the registered grant and the updated age matrix (E3). When the staging
rule forbids a grant, nobody is granted and the matrix keeps its state.
Requests are not held in the partition. An ingress learns of a refusal at the
send edge of its request.

Urgency map, promotion and effective urgency
============================================

The urgency map gives ``mapped = map[ingress][raw urgency]`` (8 ingresses x 8
entries x 3 bits, identity by default). It is applied once, as the flit is
taken into the input register (E1), and a queued flit keeps the mapped
urgency that it got then.

The effective urgency of the flit at position p is the highest mapped
urgency among the flits at positions p and behind, over every flit that the
ingress holds. This is the promotion rule, by which a flit is promoted to
the most urgent flit queued behind it. A flit sent at edge c counts as
promoted (counter ``PROMOTED_N``) when the highest mapped urgency among the
flits held before edge c exceeds its own mapped urgency.

The promotion unit keeps, per ingress, a count of the queued flits at each
mapped urgency. Effective urgency for positions 0 to 3 follows from these
counts and from the register copy of the first four flits.

Pressure
========

Pressure is a level from 0 to 3. In the partition ``egr_pressure`` is
registered (E1). The starvation level is 3 when the credit counter is 0 and
staging holds a flit, else 0. ``port_pressure`` is the larger of the two,
from a register (E2).

In promotion lane i the blocked urgency is the highest mapped urgency among
the flits at positions 1 and behind, and there is none with fewer than two
flits. Its level is the number of thresholds T1, T2 and T3 (defaults 2, 4
and 6) that the blocked urgency reaches, and 0 when nothing is blocked. The
lane's pressure is the larger of that level and ``port_pressure`` of the
head's destination while the ingress holds a flit, and 0 otherwise. It is
registered in the lane (E3) and again in the output register at the
``ingN_pressure`` pin (E4).

A change on ``egrN_pressure`` sampled at E1 reaches ``ingN_pressure`` after
E4, 4 cycles against the limit of 5, for every ingress whose head waits on
egress N.

Credits
=======

Egress credit counter:

- It has 7 bits and holds 0 after a core reset.
- Each ``egr_credit`` pulse is registered at the pin and added at the next
  edge, counted from the first working edge after the core reset. The
  register keeps the late sideband input off the send decision.
- Each flit sent takes one, and an addition and a send at one edge cancel.

Ingress credit return:

- A pending-credit counter starts at 64 after a core reset. Each flit that
  leaves the queue adds one, and each pulse on ``ingN_credit`` takes one. A
  departure in the cycle of a pulse is counted, never lost.
- After a core reset the ingress returns nothing until both 32 core cycles
  have passed since its reset ended (``CREDIT_START_DELAY``) and the first
  configuration copy after that reset has completed (config ready). It then
  returns one credit per cycle while the counter is above zero.
- A flit that arrives while the sender holds no credit of this ingress is a
  protocol error of the sender. The ingress drops it, and an assertion fires.

Credits are initialized by return, which needs the switch and its link
partners to share the fabric's core reset. The rule for link partners is that
each end may release its reset up to 31 cycles after the other. The start
delay covers that skew, because the first credit leaves one end 32 cycles
after its reset ends, when the other end's counter is already counting.

Configuration and counters
==========================

The ring node holds the working registers that software sees. Configuration
reaches the core through a transfer copy and a four-phase handshake:

#. When the handshake is idle and the working registers were written since
   the last transfer (dirty), or the core asks for a reload, the ring loads
   the transfer copy with all maps and thresholds and raises ``cfg_req``.
#. The core copies the transfer copy into its shadows on a rising
   synchronized ``cfg_req`` only, in one cycle, and raises ``cfg_ack``.
#. The ring drops ``cfg_req``, and the core then drops ``cfg_ack``.

The transfer copy has no reset and does not change while a transfer is under
way. A write during a transfer sets dirty again and causes another transfer
after it, so the core never sees part of a set. After a core reset the core
holds ``cfg_reload`` (a level, synchronized into the ring domain) until its
first copy completes, and config ready is set by that copy.

The 32 counters (flits accepted and flits sent promoted per ingress, flits
sent and credit-stall cycles per egress) are 32-bit core state and wrap. A
core reset clears them. Software reads them as a snapshot through a second
four-phase pair. On a rising synchronized ``snap_req`` the core copies every
counter into the snapshot registers in one cycle and raises ``snap_ack``. The
snapshot registers have no reset and stay stable until the next request. The
ring reads them directly, but counter reads return 0 while a snapshot is busy
and before the first snapshot after a ring reset, so data crosses the domains
only while it is stable and never as unknown bits.

Resets
======

Each ``reset_sync`` takes its pin into a two-flop synchronizer with
asynchronous assertion, followed by two plain flops on the same clock. The
reset that the logic sees both asserts and releases synchronously, two
cycles after the synchronizer's output. In ``test_mode`` the pin is used
directly. These four flops per synchronizer are the only unscanned flops,
and every other flop has a synchronous reset or none. The partition takes the
synchronized core reset on its ``core_rst_n`` port. The exact pin-to-logic
timing is given in the interface specification.

No port accepts a transfer while the logic behind it is in reset.

Core reset alone:

- It drops every queued, in-flight and staged flit.
- It holds ``ingN_credit``, ``ingN_pressure`` and ``egrN_valid`` at 0, and
  ignores ``ingN_valid``, ``egrN_credit`` and ``egrN_pressure``.
- It clears the counters, sets the shadows to the defaults and asks for a
  reload. The snapshot registers keep the last snapshot.
- It leaves the ring's working registers as they are, and the ring keeps
  serving messages.

Traffic resumes when the ingresses return credits after the start delay and
config ready.

Ring reset alone:

- It returns the working registers to the defaults, clears dirty and starts
  no transfer unless the core asks for a reload.
- It holds ``ring_out_valid`` low and ignores ``ring_in_valid``.
- It leaves the configuration in use, the counters and the traffic as they
  are.

After a ring reset alone the readback differs from the configuration in use
until software writes again. Because a transfer carries every register,
software must then rewrite the whole configuration. A ring reset during a
transfer leaves the core with either the whole old or the whole new
configuration, since the transfer copy keeps its contents.

Floorplan
=========

Partition
---------

The partition is a 2:1 rectangle, long edges south and north, at 54%
utilization once placed, routed and repaired. Repair, the clock tree and hold
buffers grow cell area by 8 to 24% after synthesis on ASAP7, so the core area
is the scan netlist's cell area x 1.2 / 0.54, corrected from the first placed
run.

About 4,400 scan flops of 0.36 um2 (SDFHx1) and up to 20,000 small cells give
an estimated 2,300 to 3,400 um2, which the first synthesis replaces. The rule
then gives 5,100 to 7,560 um2, a core of 101 x 51 um to 123 x 61 um. The
sides are rounded up to whole rows (0.27 um) and sites (0.054 um).

Data flows south to north in bit slices:

- Head pins on the south edge are ordered bit by bit (bit k of ingress 0 to
  7 side by side) and alternate between M3 and M5. Each slice of the
  crossbar sits above its eight inputs and below its egress pin, which has
  the same x on the north edge.
- The south edge takes 2,321 pins (2,272 head bits, 48 request, valid and
  grant bits, and the clock). A 100 um edge offers 2,777 tracks on M3 (36 nm)
  and 2,083 on M5 (48 nm), 4,860 in all. A slice is 352 nm wide and holds 9
  M3 and 7 M5 tracks for its 8 head pins. The 49 other pins sit at the
  centre of the edge.
- The partition's M3 and M5 straps stop short of the pin band.
- The head registers form a band along the south edge (830 um2, about 12 um
  at 70% local density). Staging and the egress register form a band along
  the north edge (1,989 flops, 720 um2, about 10 um). The arbiter sits at
  the centre of the crossbar.
- ``egr_pressure``, ``core_rst_n``, ``scan_en``, ``test_mode`` and
  ``scan_in`` are on the west edge, and ``port_pressure``, ``ring_event``
  and ``scan_out`` on the east edge, on M4.

Top
---

The eight partitions stand in one row in R0 along the north edge, ``u_port0``
at the west end, with 10 um channels between neighbours. Below the row runs
the head spine, and below the spine stand the eight ingress columns, each
under the partition of the same number. Data flows south to north through the
die, from the ingress pins on the south edge through the queues, the spine
and the partitions to the egress pins on the north edge. No partition faces
another across the spine.

::

   north: egr0 .. egr7
   +------+------+------+------+------+------+------+------+
   |port0 |port1 |port2 |port3 |port4 |port5 |port6 |port7 |
   +------+------+------+------+------+------+------+------+
   |  head spine: repeaters, request decode, promotion,    |
   |  ring node, counters, configuration shadows           |
   +------+------+------+------+------+------+------+------+
   |ING0  |ING1  |ING2  |ING3  |ING4  |ING5  |ING6  |ING7  |
   |5 SRAM|5 SRAM|5 SRAM|5 SRAM|5 SRAM|5 SRAM|5 SRAM|5 SRAM|
   +------+------+------+------+------+------+------+------+
   south: ing0 .. ing7

The spine carries about 2,800 horizontal wires: the eight head buses (2,272),
decoded requests and head valids (128), urgencies (24), grants (64),
pressure and event strobes (about 50) and the configuration shadows' load
(about 200). Per micron of height M2 offers 24.1 tracks after its rails, M4
20.8 and M6 13.6 after the top's straps, 58.5 in all. At 60% use the wires
need 80 um, and we plan 90 um to hold the promotion unit, the ring node and
the counters. The long buses are timed on M4 and M6, which give 3,100
tracks in 90 um, so the 2,500 head, request and grant wires fill them to 80%.
The first global route of the top shows whether that holds. Each 10 um more
adds 344 tracks on M4 and M6 and 10 um to the longest hop.

Each ingress column is one eighth of the die wide (108.75 um) and about
60 um tall. The input register forms a band along the south edge under its
pins. The five banks stand in a row above it, all in R0, each with a 4 um
channel on its west (pin) side for its pins and hold buffers, 62 um in all.
The slots, the send register and the request logic sit north of the banks,
next to the spine, on the side of the column facing the die centre.

The first outline is 8 x 100 + 7 x 10 = 870 um wide and 50 + 90 + 60 =
200 um tall for 100 um partitions. At the upper partition estimate it grows
to 1,054 x 212 um.

The longest hop joins ingress 0 and ``u_port7``. It runs 720 um along the
spine from the east side of column 0 to the centre of ``u_port7`` and 90 um
across the spine, about 810 um, and the farthest bit of the bit-interleaved
bus adds 50 um. We budget the hop at 860 um. Every 10 um of partition width
beyond 100 um adds 70 um to it, so the partition width is held near 100 um.

Partition signals use M1 to M6, top signals M1 to M7, and M8 and M9 carry
power.

Timing budgets
==============

A register-to-register hop has 937.5 - 28 = 909.5 ps at SS. The 5% late
derate applies to cells and wires on both sides of the boundary. The early
derate on the clock branches that launch and capture do not share comes from
the same budget, and flat timing measures it. The kit's slow Liberty gives
90 ps clock-to-output and 40 ps setup for SDFHx1 (LVT, 20 ps slew, 5.76 fF),
and 46 ps clock-to-output at FF.

For a hop from a top register into a partition register, the partition keeps
the short wire from its pin band to its register band and the setup. That is
149.5 ps, an input delay of 760 ps. The top then has 760 / 1.05 - 90 = 634
ps of repeated wire for 860 um, about 74 ps per 100 um. For a hop out of a
partition register, the partition keeps the clock-to-output and up to 25 um
to its pin, 179.5 ps, an output delay of 730 ps. The top then has
730 / 1.05 - 40 = 655 ps for 860 um, about 76 ps per 100 um. The first
placed top run measures the repeated-wire rate, and SLVT repeaters are
allowed on these nets within the 35% limit.

Planned partition budgets in ``func`` mode, in ps:

=======  =====  ================================  ==============================
Max      Min    Ports                             Derived from
=======  =====  ================================  ==============================
760 in   40 in  ``head_flit``, ``head_valid``,    top hop, FF clock-to-output of
                ``req_valid``, ``req_urgency``    the launching top register
730 out  0 out  ``grant``, ``port_pressure``,     top hop
                ``ring_event``
480 out  0 out  ``egr_valid``, ``egr_flit``       420 at the top pin and 60 for
                                                  the top's port buffer
575 in   0 in   ``egr_credit``, ``egr_pressure``  515 at the top pin and 60 for
                                                  the top's buffer and wire
600 in   40 in  ``core_rst_n``                    reset register at the spine
                                                  centre, at most 450 um away
=======  =====  ================================  ==============================

In ``shift`` mode the scan ports carry 2 ns in both directions at both
levels. The top's own port budgets are the requirements' (470 ps ingress
input, 420 ps egress output, 515 ps each way on the sideband, 4 ns on the
ring, 0 ps minimum).

The arbiter loop (E2 to E3) stays inside the partition and has the whole
cycle. SLVT is at most 35% of the cells at each level, and is spent first on
the arbiter loop and the top hops.

Clocks and crossings
====================

``core_clk`` enters at the spine's west end and runs as a trunk along the
spine's centre line. Each partition's clock pin sits at the centre of its
south edge, so all eight taps lie along the trunk, and the ingress columns
tap it from below. The top balances its own registers and the SRAM clock
pins against the partition latency that the partition's timing views give,
and flat timing checks the real skew. ``ring_clk`` enters on the west edge and
serves only the ring node.

Clock gates are instantiated through ``clock_gate`` for every wide register
group: head groups, staging entries, the egress register, the ingress input
register, the slots and the send register.

The crossings are the two handshakes and ``cfg_reload``. Every control bit
crosses through ``sync_bit``. The data (transfer copy into shadows, snapshot
registers into the ring's read path) is stable while it is sampled, and its
paths are bounded by a maximum delay of one period of the capturing clock,
with no hold check.

Power grid and IR drop
======================

A 50 um bump array covers the whole block, VDD and VSS in a checkerboard.
For the 870 x 200 um outline that is 17 x 4 sites, 34 per net, so each net
has a bump every 100 um along a row or a column. Each bump is a 16 um square
pad.

=======  ==========  ==========================================================
Layer    Direction   Use
=======  ==========  ==========================================================
M9       vertical    straps 2 um wide at 8 um pitch per net (planned), so each
                     pad covers two straps of its own net. Where they cross
                     the pad are the top's power sources.
M8       horizontal  straps 2 um wide at 8 um pitch per net (planned)
M7       vertical    top straps down to the partitions' M7 supply pins and to
                     the top's M6 and M5 straps. In the partition, the straps
                     that carry its supply pins.
M6, M5   both        top straps over the spine and the ingress columns at
                     5.4 um pitch, M5 over the banks to their M4 supply pins.
                     In the partition, M6 straps and M5 straps over the
                     crossbar.
M3       vertical    partition straps over the crossbar, stopping short of the
                     pin band
M2, M1   horizontal  row rails at both levels
=======  ==========  ==========================================================

The limit is 3% per rail at 1.25 times the peak workload's power. A static
drop is proportional to the current, so at the workload's own power the limit
is 3% / 1.25 = 2.4%. We share it as 1.9% for the top (bump to partition pin
and top cells) and 0.5% for the partition (pin to cell). These are the levels'
``ir_drop_pct`` limits.

The ingress columns are the densest part of the top. Their 40 SRAMs draw
40 mW in about 870 x 60 um, 0.77 W/mm2 before any logic, so a grid-only IR
run checks them before placement and the grid is strengthened there if
needed. The project's IR map scales the sign-off voltages by 1.25 and
reports the sum over both levels for every instance.

Scan and test
=============

Flops are swapped for SDFH scan flops after the floorplan and stitched by
location after global placement. The RTL ties ``scan_out`` to 0.

- The partition has 4 chains of about 1,100 flops.
- The top has 15 core chains of at most about 1,200 flops and one ring chain.
  Top scan bits 4p+c go straight to ``u_portP`` chain c, bits 32 to 46 are
  the top's core chains and bit 47 is the ring chain.
- ``scan_en`` gets a buffer tree, and the clock gates take it as their test
  enable.
- No chain ends on a synchronizer's first stage.

The SRAMs are not in any chain, and no memory test is planned.

Memories
========

Each queue is five ``fakeregfile_64x64`` macros from the ASAP7 platform. The
macro holds 64 words of 64 bits with separate read and write clocks. It is
8.36 x 28 um with all pins on the west edge on M4 and obstruction on M1 to
M4. Five give 320 bits per word for
the 284-bit flit, and 64 words hold the 64 flits that match the 64 credits.
Both SRAM clocks are ``core_clk``.

- The macro has a typical Liberty view only. Its paths carry the 10% derate,
  and every figure that rests on the view (timing into and out of the banks,
  their power and the IR drop of the ingress columns) is an estimate.
- Its inputs need about 50 ps of hold at every corner, so the pin channels
  leave room for hold buffers.
- The platform's Verilog model has the wrong ports, so the project writes its
  own with the LEF's pins. A read and a write of one word in one cycle return
  the old word. The design never does it, because a flit that would be read
  in the cycle it is written goes from the input register straight into a
  slot (asserted in the wrapper).
- For power and IR each SRAM draws the specification's 1.0 mW. The view's
  internal-power tables are placeholders (about 5.7 mW at full rate), so the
  run-time copy given to sign-off drops them and the power report says so.

Size
====

==========================  ====================  ==========================
Level                       Estimate (cells)      Ceiling, synthesized
==========================  ====================  ==========================
``output_port``             24,000                48,000
``enargite_switch`` own     17,000 and 40 SRAMs   34,000
whole switch, placed        about 209,000
==========================  ====================  ==========================

The ceilings are the levels' ``cells`` limits. We hold the synthesized
netlist under them, which is stricter than the sign-off size check (1.5 times
the limit).

Output staging moves the partition's size the most. ``STAGE_DEPTH`` is set
by the first synthesis to the value in 5 and 6 that comes nearest 24,000. If
the count is still off, the planned size here is corrected, and nothing is
added or removed to reach it.

The top's placed count exceeds its synthesized count by the spine repeaters,
port buffers and SRAM hold buffers, about 15,000 cells (31,700 to 38,900
placed top cells). The whole will therefore place above 209,000. The first
placed run records the figure.

Bench figures
=============

The bench prints these lines, which the top's goals read:

- ``FIGURE throughput_flits_per_cycle`` from bench run test=workload
  (steady-state window, permutation traffic), at least 7.99.
- ``FIGURE slowest_egress_flits_per_cycle`` from the same run, at least
  0.998.
- ``FIGURE uncontended_latency_cycles`` from every run with zero-load
  flits, the largest at most 8.
- ``FIGURE pressure_latency_cycles`` from bench run test=pressure, at most 5.

Bench run test=workload is also the peak workload for power. Every ingress
streams random data at full rate under permutation traffic, with the ring
idle.

Model checking
==============

Two Murphi models of the protocol are kept with the design and run by
``make model``. One covers the protocol's messages and the other covers the
grant pipeline cycle by cycle. Their findings, the choices their writer had
to make and what each model leaves out are recorded in this section.

Risks
=====

- Each partition's south edge takes 2,321 pins through the straps of a
  dense crossbar at 54%.
- Every top hop crosses up to 860 um in one cycle at SS with 5% OCV, and a
  partition wider than 100 um lengthens it.
- The long spine wires fill M4 and M6 to about 80%.
- The one-cycle arbiter loop at SS leaves little room, with SLVT at most 35%
  of cells.
- The SRAM view is typical-only and its power is an estimate.
