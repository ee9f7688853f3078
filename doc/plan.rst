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

Sizes, budgets and grid settings were first derived from the requirements
and the kit's data. The runs P1 and P2 (partition), T1 (top) and G1 (grid
drop) have since measured them, and every figure below that a run made names
that run.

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
  destination and mapped urgency, per-urgency counts of the flits behind
  position 4, the depth, suspension and hold-off registers with the LFSR,
  the allowance, urgency and run registers for every egress, the grant
  register, the send register with its two side registers, and credit
  return.
- ``head_spine`` (``u_spine``). Routes each ingress's allowance, urgency and
  run for egress J to partition J, and drives each ingress's head to the
  partitions on lanes of repeaters, through a gate at the start of each
  side's lanes (section Head lanes).
- ``promotion_unit`` (``u_promotion``), one lane per ingress. Forms the
  lane's pressure from the blocked urgency, the head's egress and the lane's
  floor in use, and marks the flits sent promoted.
- ``ring_node`` (``u_ring``) on ``ring_clk``. The switch's node on the chip's
  register ring, with the working configuration registers (maps, thresholds
  and PRESS_FLOOR) and the ring side of both handshakes.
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
E5    send register drives the head lanes, side registers their   ``ingress_ctrl``
      gates
E6    registered ingress head in the partition                    ``output_port``
E7    egress output register, staging bypassed when empty         ``output_port``
====  ==========================================================  ================

A flit that enters an empty queue and finds its egress free with a credit
appears on ``egrN_valid`` after E7, 7 cycles after E0 against the limit of 8.
This zero-load latency is what the bench reports. The grant-to-landing window
is W = 4 (grant at E3, egress register at E7). The grant register at the
ingress (E4) is there from the start, because a grant crosses up to about
810 um of top wire and then selects the head's destination and enables the
send register's clock gate.

Requests, grants and sends
==========================

Flits leave each ingress strictly in queue order. Instead of naming one
flit per cycle, every ingress tells every partition, at every edge, how many
of its leading flits that partition may take. The partition holds this
allowance in registers and grants against it, so a request stays in place
until it is granted or the ingress withdraws it.

Allowance
---------

The window is the first four flits that the ingress holds after the edge
(input register, slots and SRAM), oldest first, and position 0 is the head.
A depth register D (0 to 4) says how many positions of the window are
allowed. At each edge the ingress drives, for each egress d:

- ``allow[d]``, the number of flits bound for d among positions 0 to D-1
  (0 to 4);
- ``urgency[d]``, the effective urgency of the first of them;
- ``run[d]``, the number of later ones among them whose effective urgency
  equals ``urgency[d]`` (0 to 3).

A held flit's effective urgency is taken over the flits held before the
edge. A flit arriving at that edge is counted at its own mapped urgency, so
a flit that enters an empty queue is allowed at E1, as before. An egress
with no allowed flit gets 0 on all three. Among held flits effective urgency
never rises with position. Only the arriving flit can be more urgent than
the held flits ahead of it, for that one edge, and ``run[d]`` counts equal
urgencies only, so it ends there. A grant therefore never sends a flit less
urgent than ``urgency[d]`` while the flits it answers stay within
``run[d]``.

Depth and speculation
---------------------

Positions beyond the head group (the flits from the head onwards bound for
the head's egress without a break) are allowed speculatively, because their
grants may come before the head's and can then not be used. With G the
size of the head group and N the number of flits held, both after the edge
and both capped at 4, D follows these rules at each edge:

- With no flit held, D is 0.
- While the ingress is suspended or holds off, D is G.
- Otherwise, with D' = D minus one if the edge sends the head, D becomes 1
  if D' is 0, else min(D' + 1, N), and never less than G.

So a speculating ingress allows one more position per edge, and a send
keeps D where it was.

A grant that the ingress cannot use suspends it. The suspension ends at the
edge that sends the head. At that edge the ingress loads a hold-off count
h from the low three bits of its LFSR, XORed with the ingress number, and
then keeps D at G for h edges, that edge included, before it speculates
again. A draw of 0 lets it speculate at once. The LFSR is 5 bits,
``s <= {s[3:0], s[4] ^ s[2]}`` (x^5 + x^3 + 1), seeded with the ingress
number + 1 at core reset and advanced at every working edge. The draw uses
its state before that edge's advance. The seeds of ingresses 0, 1 and 3 lie
one step apart on its cycle, and the XOR keeps such neighbours from drawing
alike. The draw keeps ingresses that were suspended together from widening
in step. A grant that is wasted in the edge that sends the head wins, and
the suspension goes on. A waste during a hold-off suspends the ingress, and
the count drawn at the end of that suspension replaces the one left. A core
reset clears D, the suspension and the hold-off count.

Grants and sends
----------------

A request is registered in the partition at E2, granted at E3, registered at
the ingress at E4 and used at the send edge E5. At the send edge the ingress
looks at its grant register:

- **Send.** The bit of the head's egress is set. The head loads into the
  send register and leaves the queue.
- **Waste.** Any other bit is set. Nothing is sent for it, and the
  partition frees the reserved slot when no flit lands three edges after
  its grant. A waste suspends the ingress.

Two partitions can grant one ingress in the same cycle. At most one of
their grants sends. The ingress never sends a flit out of queue order.

Partition request state
-----------------------

Each partition takes ``allow``, ``urgency`` and ``run`` of every ingress at
every edge (E2). Grants made at the last three edges (the grant register
and the two stages of the grant delay line behind it) are not yet reflected
in a registered allowance. With ``unseen[i]`` the number of those grants to
ingress i (0 to 3):

- ingress i is eligible when ``allow[i] > unseen[i]``;
- its level is ``urgency[i]`` when ``unseen[i] <= run[i]``, else 0.

A request beyond the run therefore competes at level 0, because the flit it
would send may be less urgent than ``urgency[i]``, and it ties with an
urgency-0 request, which age then decides. Where an ingress's stream steps
down in urgency, its next flit competes at level 0 until the allowance shows
it first, and a less urgent stream can take up to three grants meanwhile.
We accept that bounded inversion. Carrying the urgency of the last allowed
flit as well would close it for 192 more spine wires. A single stream to
one egress needs an allowance of 4, since three of its grants are always
unseen at full rate.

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

Head lanes
----------

Each head bit of ingress i runs on one lane of the spine, from the tap of
column i to both ends, with a repeater at each column's tap and a drop from
it to that column's partition. Every partition is reached, but only the one
that the flit is bound for loads it (section Landing). In release 1.0 every
lane therefore toggled along the whole spine under the permutation workload,
and the spine's repeaters drew 102.2 of the switch's 240.0 mW (run T5).

The lanes are now closed on the side away from the flit's partition. With
the send register, ingress i loads two side registers: east, set when the
flit is for a partition of higher number than i, and west, set when it is
for one of lower number. A core reset clears both, and both hold while
nothing is sent, as the send register does. At the tap of column i each head
bit goes three ways: the drop to ``u_portI``, which always sees the send
register; the first gate of its east lane, a kit AND cell enabled by the
east register; and the first gate of its west lane, enabled by the west
register. Ingress 0 has no west lane and ingress 7 no east lane, and
neither has the side register that would serve it, so the ingresses hold 56
side registers in all. A flit for ``u_portI`` itself closes both sides. A
closed lane holds 0 and toggles neither its repeaters nor the partition pins
that it reaches. Assertions in ``ingress_ctrl`` check that the side
registers follow the flit in the send register, hold while nothing is sent
and clear with the reset: the bench sees a lane that fails to open, as a
corrupted flit, but not one that fails to close, which costs only power.

The gates are named cells of the RTL, ``u_spine.ingress[i].east.bit_lane[b].u_gate``
and ``u_spine.ingress[i].west.bit_lane[b].u_gate``, so that layout places
each on its bit's lane at the tap of column i. The RTL instantiates the kit's
``AND2x2_ASAP7_75t_R``, whose model the bench reads; layout sizes each gate
to ``AND2x6_ASAP7_75t_L``, the same function with the drive of a lane
segment, which takes about 68 ps at SS into a segment's 45 fF where the
``BUFx12f_ASAP7_75t_L`` repeater that it replaces takes about 44 ps. A bit keeps one lane: its
west lane, its drop in column i and its east lane share one height, and the
lane builder follows the bit through its gates, so the spine's wire count
does not change (section Top). Each side register has four copies, each
enabling the gates of 71 bits. Layout moves each copy and its polarity
inverter to the middle of its 71 gates before repair buffers the enable, so
the enable reaches the gates through a short tree of its own. The gate
stands where the source column's repeater stood, and the enable must reach
the gate no later than the bit does, about 120 ps after E5 at SS in the
placed release 1.0 layout; where it comes later, the difference is the
hop's cost of the gate. No register is added between the send register
(E5) and the partition's head register (E6), and the zero-load latency stays
at 7 cycles.

Function is unchanged: a partition loads ingress i's head only with
``head_valid[i]``, which is set only for the flit's own partition, and that
partition lies in column i or on the open side. At the workload's
permutation (bench seed 1, ingresses 0 to 7 to egresses 2, 6, 4, 1, 0, 5, 3
and 7) closing the far sides silences 25 of the 56 lane segments of each bit
position.

With the lanes closed, the spine's power depends on the permutation, and
the workload's own is no longer the peak. The worst permutation sends every
ingress to the side with its longer lane and silences only the sum of
min(i, 7 - i), 12 segments. Of the bench's seeds 1 to 200, five give it;
seed 70 (ingresses 0 to 7 to egresses 7, 5, 6, 4, 2, 1, 3 and 0) is one of
them and also has the longest lanes to the flits' own columns (32 segments).
Sign-off's power is taken on the workload as before (seed 1), and the power
figure and the drop at 1.25 times are also taken at seed 70's permutation,
the peak for the drop (section Bench figures). Stopping every lane at the flit's own column would silence 38, but
it needs an enable at every tap, 56 more spine wires against the 28 that the
spine's height leaves, and a gate in series at every column of the longest
hop.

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
cycle.

Egress send
-----------

At each edge the egress register loads a flit when the credit counter held
before the edge is above zero and a flit is available. It takes the oldest
staging entry, or the landing flit when staging is empty, and ``egr_valid``
is high for that one cycle. A landing flit that is not sent goes into
staging. Staging is a FIFO, grants are issued one per cycle, and each
ingress sends in queue order, so flits from one ingress leave each egress in
queue order.

Arbitration
===========

Among the eligible ingresses the arbiter picks the highest level, then the
oldest by an 8x8 age matrix. The granted ingress becomes the youngest at the
grant edge. After a core reset ingress 0 is the oldest and ingress 7 the
youngest. The arbiter takes one cycle, from the registered requests (E2) and
the grant delay line to the registered grant and the updated age matrix
(E3). When the staging rule forbids a grant, nobody is granted and the
matrix keeps its state. A grant that is later wasted still made its ingress
the youngest.

The loop runs from the grant register back to itself through ``unseen``.
At the edge that takes an allowance, two of the three grants that count as
unseen in the next cycle are already known, since they are the grant
register and the first delay stage before that edge. So the partition
registers, for each ingress, eligibility and level for both values of the
grant register's bit that this edge loads, and only a 2:1 select per ingress
is in the loop. The
staging space counts the grant register the same way. A slot freed by a
grant that sent nothing is free from the arbitration after its landing
edge, so ``head_valid`` stays out of the loop.

Throughput under contention
===========================

A grant that answers a speculative position before the head leaves is
wasted, so where ingresses contend the switch still runs below an ideal
head-of-line switch, one that serves every egress whenever some queue head
waits on it. In a fixed permutation, and in a rotating one in which the
ingresses ask different egresses in every cycle, no grant is wasted and the
switch moves eight flits per cycle. After a collision the losers fall back
behind their heads, as in a head-of-line switch, until the ingresses ask
different egresses again, and the drawn hold-off keeps them from falling
back in step.

The figures below come from the reference model, which follows the RTL
cycle by cycle, driven through the bench's own runs (``model/bench_runs.py``,
record W3). Every ingress is backlogged unless the case says otherwise. For
uniform random traffic the ideal figure is the saturation throughput of an
eight-port head-of-line switch with one-cycle feedback, measured by the same
script on the same traffic.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16

   * - Case (bench seed 1)
     - Flits per cycle
     - Ideal head-of-line switch
   * - Uniform random destinations
     - 3.03
     - 4.94
   * - Rotating permutation, ingress i starting i cycles late, so that all
       ask one egress at once
     - 8.0; worst of 64 draws 6.99, missed
     - 8.0
   * - Rotating permutation after a 4-cycle credit stall at one egress
     - 8.0; worst of 64 draws 7.72, missed
     - 8.0
   * - Two ingresses alternating over one shared egress (E0, E3, .. and
       E0, E4, ..)
     - 2.0
     - 2.0
   * - Ingresses 1 to 7 sending every eighth flit to a shared egress and
       the rest to their own, worst of three trials
     - 6.80
     - 7.0
   * - Hot spot, eight ingresses to one egress
     - 1.0
     - 1.0
   * - Single flits meeting at one egress
     - 1.0
     - 1.0

Eight single flits that reach egress 0 together in cycle 100 leave in
cycles 107 to 114, by age, because their allowances stay registered in the
partition. A lone urgency-7 flit that meets an urgency-1 backlog at an
egress draining one flit in four leaves within 29 cycles, because its
allowance is present when a staging slot frees.

The rotating permutations are cases of the bench's workload run, after its
fixed permutation and an aligned rotating permutation. Each ingress is
backlogged at full rate and sends its k-th flit to egress (i + k) mod 8,
with a raw urgency drawn from 0 to 7 by the bench's generator. In the
stalled case, 300 cycles in, egress 5's receiver withholds its credits
until the egress has spent its 64, then returns them one per cycle. The
target is 7.9 flits per cycle over the 2,000 cycles that follow 300 warm-up
cycles (in the stalled case, from egress 5's next flit). The figure depends
on how fast the ingresses fall out of step after a collision, which depends
on the urgency draws and on the hold-off draws, and no rule bounds that
settling time. The bench runs seed 1. Over bench seeds 1 to 64 (record W4,
the same figures on the RTL and the model) the skewed case falls below 7.9
at 6 seeds, worst 6.99, and the stalled case at 2, worst 7.72, so the target
is missed. Every seed carries 8.0 in the 2,000 cycles after the window.

The same two cases were also run from a core reset, with the default
configuration and the bench's link partners. R is the first core edge that
samples ``core_rst_n`` high. In the skewed case ingress 0's first flit is
sampled at edge R+176 and ingress i's i edges later, and the rate is taken
over the 3,000 edges from R+476. In the withholding case every first flit
is sampled at R+176 and egress 4's receiver drives no credit at edges R+377
to R+450, so the egress spends its 64 credits; its next flit comes at R+454,
and the rate is taken over the 3,000 edges after 300 warm-up edges counted
from it. These rates have no floor, since they depend on the urgency draws
and no rule bounds the settling time. Over 1,000 draws of the bench's
generator (record W5, the same figures on the RTL and the model at every
draw) the worst are 7.44 in the skewed case and 7.49 with the withholding
over 3,000 cycles after 300 (7.17 and 7.24 over 2,000), with 44 and 23
draws below 7.9. They are the worst of the draws run, and other draws may
go lower. Every draw carries 8.0 in the 2,000 cycles after its window.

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

Each ingress controller keeps a count of its queued flits at each mapped
urgency behind position 4. Effective urgency for positions 0 to 4 follows
from these counts, the input register and the register copy of the first
five flits.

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
``ingN_pressure`` pin (E4). The blocked level is registered before the lane
register, so the blocked urgency and new thresholds reach the pin one edge
after the head's egress.

Software can put a floor under each lane's pressure through the ring
register PRESS_FLOOR at 0x0C (Enargite-SW interface specification, section
Pressure floor), which holds 2 bits per ingress, the floor of ingress N at
bits 2N+1:2N. The promotion unit keeps the 16 floors in use, two beside each
lane's pressure register. The lane register takes the higher of the level
above and the lane's floor, for an empty ingress too, so an empty ingress
reports its floor instead of 0. The maximum is taken at the lane register's
D input and adds no cycle. With every floor at 0 the switch behaves exactly
as release 1.1.

A change on ``egrN_pressure`` sampled at E1 reaches ``ingN_pressure`` after
E4, 4 cycles against the limit of 5, for every ingress whose head waits on
egress N. This holds for a level above the lane's floor. A change at or
below the floor does not show on the sideband, so the bench's pressure run
keeps every floor at 0 while it measures the pressure latency, and then
raises egress levels above a set of floors for the floor's own figure.

The floors in use load at the copy edge L of a configuration transfer (see
Configuration and counters), with the thresholds. The lane register takes
them at L+1 and the pin register at L+2, so ``ingN_pressure`` shows a new
floor two edges after the copy. The bench checks the pin at exactly that
edge, so the floor's path must not be retimed.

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
  have passed since its reset ended (``CREDIT_START_DELAY``) and config
  ready is set (see Configuration and counters). It then returns one credit
  per cycle while the counter is above zero.
- A flit that arrives while the sender holds no credit of this ingress is a
  protocol error of the sender. The ingress drops it, and an assertion fires.

Credits are initialized by return, so the switch and its link partners must
share the fabric's core reset. Two rules for link partners follow, and the
model check found the second:

- Every end releases its reset within 31 cycles of the others. The start
  delay covers that skew, because the first credit leaves one end 32 cycles
  after its reset ends, when the other end's counter is already counting.
- Every end enters reset before any end leaves it, so the reset windows
  overlap. Otherwise an upstream sender that has not yet reset can send on
  credits from before the switch's reset, or a credit returned between two
  resets can leave a sender with more credits than the queue has slots.

A core reset of the switch alone, without its partners, cannot be recovered.
The egress counters restart at 0 while the downstream partners owe nothing,
and an upstream sender that keeps its count would receive 64 credits on top
of those it holds.

Configuration and counters
==========================

The ring node holds the working registers that software sees. Configuration
reaches the core through a transfer copy and a four-phase handshake:

#. When the handshake is idle and the working registers were written since
   the last transfer (dirty), or the core asks for a reload, the ring loads
   the transfer copy with all maps, the thresholds and PRESS_FLOOR and
   raises ``cfg_req``.
#. The core copies the transfer copy into its shadows and floors in use on
   a rising synchronized ``cfg_req`` only, in one cycle (``config_load``),
   and raises ``cfg_ack``.
#. The ring drops ``cfg_req``, and the core then drops ``cfg_ack``.

A write to MAP_N, THRESH or PRESS_FLOOR sets dirty. The transfer copy is
192 map bits, 9 threshold bits and 16 floor bits.

The transfer copy has no reset and does not change while a transfer is under
way. A write during a transfer sets dirty again and causes another transfer
after it, so the core never sees part of a set. After a core reset the core
holds ``cfg_reload`` (a level, synchronized into the ring domain) until its
first copy completes.

Config ready is set by that first copy, or at once while the ring is held in
reset, because a ring in reset never answers the reload. The core sees the
ring's synchronized reset through a ``sync_bit`` into ``core_clk``. Its
shadows then hold the defaults, which equal the ring's own. ``cfg_reload``
stays raised, so the ring still copies once it is released. ``ring_clk``
must run in either case, because the ring's reset reaches the core only
through the ring's own reset synchronizer.

The 32 counters (flits accepted and flits sent promoted per ingress, flits
sent and credit-stall cycles per egress) are 32-bit core state and wrap. A
core reset clears them. Software reads them as a snapshot through a second
four-phase pair. On a rising synchronized ``snap_req`` the core copies every
counter into the snapshot registers in one cycle and raises ``snap_ack``.
The snapshot registers have no reset, are written only in that cycle, and
stay stable until the next request, so a core reset leaves the last snapshot
readable. A CTRL write while a snapshot is busy is held as pending and starts
another snapshot once the handshake is idle. The ring reads the snapshot
registers directly, but counter reads return 0 while a snapshot is busy and
before the first snapshot after a ring reset, so data crosses the domains
only while it is stable and never as unknown bits. The STATUS bits cover
every stage of both handshakes from the ring edge that performs the write
(Enargite-SW interface specification, section Register map).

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
- It clears the counters, sets the shadows to the defaults and the floors
  in use to 0, and asks for a reload. Until that transfer the pressure
  shows no floor. The snapshot registers keep the last snapshot.
- It leaves the ring's working registers as they are, and the ring keeps
  serving messages.

Traffic resumes when the ingresses return credits after the start delay and
config ready. With the ring held in reset, config ready is immediate and
traffic runs on the defaults.

Ring reset alone:

- It returns the working registers to the defaults (PRESS_FLOOR to 0),
  clears dirty and starts no transfer unless the core asks for a reload.
  The core keeps the floors in use.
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
is the scan netlist's cell area x 1.2 / 0.54. The width is rounded up to
whole sites (0.054 um) and the height to an even number of rows (0.27 um).

The scan netlist of run P4 has 1,995.5 um2, which gives a core of
94.18 x 47.52 um (1,744 sites, 176 rows). The die adds 2.16 um below the
core for the head pins and 1.08 um on the other sides, so the block is
96.34 x 50.76 um. After routing the core is at 53.8% (run P4).

Data flows south to north in bit slices:

- The south edge takes 2,321 pins (2,272 head bits, 48 request, valid and
  grant bits, and the clock) in one row, alternating M3 and M5, each pin on
  its own track. The 93.42 um edge offers 2,595 M3 tracks (36 nm) and 1,946
  M5 tracks (48 nm), so the pins take 45% of the M3 tracks and 60% of the
  M5 tracks.
- Head pins are ordered bit by bit (bit k of ingress 0 to 7 side by side).
  Each slice of the crossbar sits above its eight inputs and below its
  egress pin, which has the mean x of those inputs on the north edge. The 49
  other pins sit at the middle of the edge, between bits 141 and 142.
- No row or strap enters the 2.16 um pin band, so the partition's M3 and M5
  straps stop short of it.
- ``egr_pressure``, ``core_rst_n``, ``scan_en``, ``test_mode`` and
  ``scan_in`` are on the west edge, and ``port_pressure``, ``ring_event``
  and ``scan_out`` on the east edge, on M4.

Top
---

The eight partitions stand in one row in R0 along the north edge, ``u_port0``
at the west end. Below the row runs the head spine, and below the spine stand
the eight ingress columns, each under the partition of the same number. Data
flows south to north through the die, from the ingress pins on the south edge
through the queues, the spine and the partitions to the egress pins on the
north edge. No partition faces another across the spine.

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

Macros and the core keep to steps of 0.432 um in x and 2.16 um in y, which
put every macro pin on its track and every macro edge on a row. The
partitions stand at a pitch of 100.66 um, their 96.34 um width plus at least
4 um rounded up to the x step, which leaves 4.32 um channels.

In run T4 the spine carries 3,371 wires along its length. They are the
3,011 nets on partition pins, most of them the eight head buses and the 512
allowance, urgency and run wires, and 360 more for the promotion lanes
(8 x 17), the configuration maps (192) and the events (32). M2, M4 and M6
give 64.24 tracks per um of height. At 50% use the wires need 104.9 um,
which rounds up to 105.84 um (49 y steps). Each bus bit gets one lane at
its own height, with a repeater in every column it passes, and the placer
may not buffer these nets before their lanes are built. A head bit's two
side gates stand on its lane at the tap of its ingress's column (section
Head lanes), so its three nets count as one wire. Their enables fan out
across the spine within that column and run along no lane. The partitions'
scan inputs get lanes from the west edge too. The lanes without side gates
(requests, valid bits and scan inputs) toggle seldom and carry SLVT
repeaters, which cost them only leakage and shorten the spine's tightest
pairs; a head lane's side that ends within four columns of its ingress has
slack for BUFx6f repeaters, and the repeater that drives only the source
column's drop is a BUFx4f.

Each ingress column stands under its partition at the same pitch. The five
banks stand in a row in R0 midway up the column, each flush with the east
side of a 19.1 um slot, so its pins on the west edge face the logic of its
own 64 bits. The column is 36.72 um tall, the bank height of 28 um plus four
y steps, which holds its logic and its banks at 50%.

The outline of run T4 is 7 x 100.66 + 96.34 = 800.9 um wide and 36.72 +
105.84 + 50.76 + 4.32 = 197.6 um tall for the core, where 4.32 um above the
partitions hold the egress port buffers. A 2.16 um margin on every side
gives a die of 805.2 x 202.0 um.

The longest hop joins ingress 0 and ``u_port7``. It runs about 650 um along
the spine from the east side of column 0 to the centre of ``u_port7`` and
106 um across the spine, and the farthest bit of the bit-interleaved bus adds
up to 47 um, about 810 um in all. Every 10 um of partition width adds 70 um
to it.

Signals are routed on M2 to M6 in the partition and on M2 to M7 at the top,
with M1 left to the cells' own pins, inside the M1 to M6 and M1 to M7 of the
requirements. M8 and M9 carry power.

Timing budgets
==============

A register-to-register hop has 937.5 - 28 = 909.5 ps at SS. The 5% late
derate applies to cells and wires on both sides of the boundary. The early
derate on the clock branches that launch and capture do not share comes from
the same budget, and flat timing measures it. The kit's slow Liberty gives
90 ps clock-to-output and 40 ps setup for SDFHx1 (LVT, 20 ps slew, 5.76 fF),
and 46 ps clock-to-output at FF. Port budgets count from the mean clock
arrival at the registers of their level, so neither level's clock insertion
delay is part of them.

For a hop between a top register and a partition register, the partition
keeps 309.5 ps and the top 600 ps. The partition's share holds its port
buffer, the wire between the pin band and a register anywhere in its 47 um
height, and the setup or the clock-to-output, all derated. Into a partition
the top then has 600 / 1.05 - 90 = 481 ps of repeated wire for the longest
hop of about 810 um, 59 ps per 100 um. Out of a partition it has
600 / 1.05 - 40 = 531 ps, 68 ps per 100 um. In run T1, placed, one head bit
(the send register of ``u_ingress3`` to ``u_port7``, 11 repeaters) missed by
5.9 ps and every other endpoint met. SLVT repeaters are allowed on these nets
within the 35% limit.

The side gates of the head lanes (section Head lanes) take the place of the
source column's repeater on every lane that leaves its ingress's column, so
the hop keeps its stage count. The gate's enable and its data both start at
E5, and the enable's register copies are free to stand in the spine beside
their gates. The two longest pairs, ingress 0 to ``u_port7`` and ingress 7
to ``u_port0``, are the ones to watch in placed and flat timing.

Partition budgets in ``func`` mode, in ps:

=======  =====  ================================  ==============================
Max      Min    Ports                             Derived from
=======  =====  ================================  ==============================
600 in   40 in  ``head_flit``, ``head_valid``,    top hop, FF clock-to-output of
                ``req_allow``, ``req_urgency``,   the launching top register
                ``req_run``
600 out  0 out  ``grant``, ``port_pressure``,     top hop
                ``ring_event``
460 out  0 out  ``egr_valid``, ``egr_flit``       420 at the top pin and 40 for
                                                  the top's port buffer
555 in   40 in  ``egr_credit``, ``egr_pressure``  515 at the top pin and 40 for
                                                  the top's port buffer
450 in   40 in  ``core_rst_n``                    the top's reset register in
                                                  the spine, and 459.5 ps for
                                                  the partition's reset tree
=======  =====  ================================  ==============================

In ``func`` mode the partition's scan ports carry 600 ps, held by the case
analysis on ``scan_en`` and ``test_mode``. In ``shift`` mode every port
carries 4 ns in both directions at both levels. The top's own port budgets
are the requirements' (470 ps ingress input, 420 ps egress output, 515 ps
each way on the sideband, 4 ns on the ring, 0 ps minimum).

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

The crossings are the two handshakes, ``cfg_reload`` and the ring's reset
into the core. Every control bit crosses through ``sync_bit``. The data
(transfer copy into shadows and floors, snapshot registers into the ring's
read path) is stable while it is sampled. The sign-off crossing table names
the transfer registers by pattern (``u_ring.transfer_map*``,
``u_ring.transfer_thresholds*``, ``u_ring.transfer_floor*``). The floor's
transfer bits run from the ring node to each lane of the promotion unit, up
to about 400 um, as the map bits do. Every path between the two clocks is bounded by
a maximum delay of one core period (937.5 ps) in both directions, well inside
the two cycles of a synchronizer, with no hold check.

Register file clock lead
------------------------

Each register file has one BUFx12f beside its clock pins that drives both
``wclk`` and ``rclk``. The buffer hangs on a net of its column's tree that
arrives ahead of the column's flops, so that the view's hold at the 78
inputs is met by the clock and not by hold buffers, which would toggle with
every write.

The clock lead is derived at FF, where hold binds. A flop's data reaches a
register-file input about 55 ps after its clock (SDFHx1 clock to QN about
36 ps, and the inverter that restores the polarity about 20 ps). The view
asks for 50 ps of hold, the clock for 8 ps of uncertainty and the flow for
a 10 ps margin, and a launching flop can sit up to about 30 ps later or
earlier in the column than its mean. About 40 ps at FF covers that. The tree
is 1.46 times slower at SS than at FF (a column's flops see 645 against
441 ps on average), so the flow aims at 90 ps at SS, which also leaves room
for the spread of the 40 buffers' sources.

- The clock lead is set on the arrivals of global routing, because those of the
  clock tree step ran about 35 ps late at the flops and left release 1.2
  with a median lead of 1 ps.
- The read clock takes the same lead, so the read enable and address lose
  it as setup at SS, as the write side does. Both sides have the slack, as
  the table shows, so the read clock keeps the shared buffer.
- Every figure here rests on the register file's typical-only view and is
  an estimate.

=================  ============  ============  ============  ============
Register file pin  Release 1.2   Release 1.3   Release 1.2   Release 1.3
                   setup SS      setup SS      hold FF       hold FF
=================  ============  ============  ============  ============
``wen_in``         218.0         174.9         27.7          59.1
``waddr_in``       436.4         494.4         18.6          31.6
``wdata_in``       496.9         463.6         20.6          24.6
``ren_in``         290.4         138.8         31.7          62.1
``raddr_in``       461.5         503.5         16.7          34.7
=================  ============  ============  ============  ============

Worst slack in ps over the 40 register files, on sign-off's extraction of
the final tops (release 1.2 run T10, with its 2,479 hold buffers on these
pins, and release 1.3 run T11, with none). The write lead reads a median
of 0.4 ps (least -22.1) at SS on release 1.2's top, and 86.6 ps (least
66.0) at SS and 51.4 ps (least 38.9) at FF on release 1.3's.

Hold repair
-----------

The top repairs hold once, in the ECO round on the routed layout, and only
at ends that miss the 10 ps margin. It times the layout on sign-off's
extraction, and nets that the repair changes take estimates from their
global routes. Earlier rounds on estimated wires padded ends that met the
margin once routed, and repair never removes a buffer, so release 1.2 kept
about 4,000 such buffers. Setup is repaired again after the hold buffers,
with its 10 ps margin kept by the hold repair.

Power grid and IR drop
======================

A 50 um bump array covers the whole block, VDD and VSS in a checkerboard,
centred on the die. For the 805.2 x 202.0 um die of run T4 that is 16 x 4
sites, 32 per net, so each net has a bump every 100 um along a row or a
column. Each bump is a 16 um square pad.

=======  ==========  ==========================================================
Layer    Direction   Use
=======  ==========  ==========================================================
M9       vertical    top straps 1.6 um wide at 5.2 um pitch per net, so each
                     pad spans three straps of its own net. Where they cross
                     the pad are the top's power sources.
M8       horizontal  top straps 1.6 um wide at 5.2 um pitch per net
M7       vertical    top straps 0.544 um wide at 5.4 um pitch, down from M8 to
                     the top's M6. In the partition, straps at 10.8 um pitch
                     that are its supply pins, joined from the top's M8.
M6, M5   both        straps at 5.4 um pitch at both levels (M6 0.288 um,
                     M5 0.12 um wide). At the top, M5 at 2 um pitch over each
                     bank to its M4 supply pins.
M3       vertical    partition straps 0.09 um wide at 5.4 um pitch between
                     the M5 straps, stopping short of the pin band
M2, M1   horizontal  row rails at both levels
=======  ==========  ==========================================================

The limit is 3% per rail at 1.25 times the peak workload's power. A static
drop is proportional to the current, so at the workload's own power the limit
is 3% / 1.25 = 2.4%. We share it as 1.9% for the top (bump to partition pin
and top cells) and 0.5% for the partition (pin to cell). These are the levels'
``ir_drop_pct`` limits.

The ingress columns are the densest part of the top. Their 40 SRAMs draw
40 mW in about 794 x 37 um, 1.4 W/mm2 before any logic. Before placement the
grid-only drop run G1 loaded the grid with the 40 SRAMs at 1.0 mW each, the
ingress and spine logic at 0.2 toggles per cycle from the timer, and 18.5 mW
per partition as an estimate, 250.6 mW at TT in all. The worst drop was
1.07% on VDD and 1.02% on VSS, both in the ingress rows, against the top's
1.9%. G1 is at 1.0 times the workload's power, the power at which the shares
above are stated, and before the repeaters were placed.

The project's IR map (``make ir``) takes the activity of the bench's fixed
permutation on both final netlists, draws each level at 1.25 times that
power and adds the top's and the partition's drop for every instance. On the
T3 layout the worst sums are 2.111% on VDD and 1.905% on VSS, against 3%
(record I1). The head-bus repeaters dominate the top's own power (155 mW of
236 mW), and each partition draws 5.1 mW, well below the 18.5 mW of the G1
estimate.

Scan and test
=============

Flops are swapped for SDFH scan flops after the floorplan and stitched by
location after global placement. The RTL ties ``scan_out`` to 0.

- The partition has 4 chains of about 1,100 flops.
- The top has 15 core chains of at most about 1,200 flops and one ring chain
  of 544 flops, which holds the ring node's 32 floor flops (16 working, 16
  transfer copy) beside the 512 of release 1.1. Each lane's two floors in
  use sit on the core chain of its lane register, 16 flops in all. Top scan
  bits 4p+c go straight to ``u_portP`` chain c, bits 32 to 46 are the
  top's core chains and bit 47 is the ring chain.
- ``scan_en`` gets a buffer tree, and the clock gates take it as their test
  enable.
- No chain ends on a synchronizer's first stage.
- Once the top's clock tree stands, the inside of each top chain is
  stitched again leaf by leaf. A chain keeps its flops, its head and its
  tail, and neighbours share a clock leaf where they can (14,212 of the
  17,125 pairs, against 8,284 before), because neighbours on different
  leaves see the skew between them and took most of release 1.2's 7,848
  hold buffers on shift paths.

The SRAMs are not in any chain, and no memory test is planned.

Memories
========

Each queue is five ``fakeregfile_64x64`` macros from the ASAP7 platform. The
macro holds 64 words of 64 bits with separate read and write clocks. It is
8.36 x 28 um with all pins on the west edge on M4 and obstruction on M1 to
M4. Five give 320 bits per word for the 284-bit flit, and 64 words hold the
64 flits that match the 64 credits. Both SRAM clocks are ``core_clk``.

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
  internal-power tables and leakage are placeholders (about 5.9 mW at full
  rate), so ``make`` writes a run-time copy without them
  (``build/kit/lib/fakeregfile_64x64_timing.lib``), which sign-off reads.

Size
====

.. list-table::
   :header-rows: 1
   :widths: 22 18 40 10

   * - Level
     - Estimate (cells)
     - Measured (cells)
     - Run
   * - ``output_port``, synthesized
     - 24,000
     - 7,700 (4,386 registers) at ``STAGE_DEPTH`` 6, 7,107 at 5
     - P1
   * - ``output_port``, placed
     -
     - 12,256, core 93.42 x 46.98 um at 53.96% after routing
     - P2
   * - ``enargite_switch`` own, synthesized
     - 17,000 and 40 SRAMs
     - 48,066 (16,593 registers), 33,976 without buffers, inverters and
       ties
     - T1
   * - ``enargite_switch`` own, placed
     -
     - 102,676 and 17,373 taps, 120,049 in all
     - T1
   * - whole switch, placed
     - about 209,000
     - about 218,000 with taps (120,049 + 8 x 12,256)
     - T1, P2

The cell limits of the levels are 16,000 for the partition, twice its
planned size since the first synthesis moved the request window to the top,
and 96,000 for the top, and the sign-off size check allows 1.5 times each.
The head lanes' side gates add 3,976 kit AND cells and 56 flops to the top
(section Head lanes), and the pressure floor 48 flops (16 working, 16
transfer copy, 16 in use) with their decode, next state and eight 2-bit
maximum stages. The partition is
far below its limit. Its crossbar column and staging map into about 3,300
logic cells where the estimate allowed up to 20,000. Depth 6 comes nearer
the estimate than depth 5, so it is kept.

The first synthesis moved function from the partition to the top, so the
top's limit is twice its measured synthesized size (48,386, run T3). It
holds four 284-bit registers per ingress (9,088 flops), the descriptor
copies (3,072 flops), the counters and snapshots (2,048 flops), and 13,120
inverters that restore polarity behind the scan flops' inverting outputs.
Without buffers, inverters and ties it has 33,976 cells. Its flops and their
inverters alone exceed the first estimate of 17,000, which the measured
figures replace.
Nothing is added or removed to reach a size.

The top's placed count exceeds its synthesized count mainly by the
repeaters on the head buses, about 49,400 cells in run T1, far above the
15,000 first allowed for repeaters, port buffers and SRAM hold buffers.

Bench figures
=============

The bench prints these lines, which the top's goals read:

- ``FIGURE throughput_flits_per_cycle`` from bench run test=workload
  (steady-state window, permutation traffic), at least 7.99.
- ``FIGURE slowest_egress_flits_per_cycle`` from the same run, at least
  0.998.
- ``FIGURE uncontended_latency_cycles`` from every run with zero-load
  flits, the largest at most 8.
- ``FIGURE pressure_latency_cycles`` from bench run test=pressure, every
  floor at 0, at most 5.
- ``FIGURE floor_pressure_latency_cycles`` from the same run, for a level
  above a floor, at most 5.

Bench run test=workload is also the workload for power. Every ingress
streams random data at full rate under permutation traffic, with the ring
idle. Since the head lanes close on the far side (section Head lanes), its
permutation at seed 1 is no longer the one that draws the most: seed 70's
does, and the drop at 1.25 times the power is taken at both.

Model checking
==============

Two Murphi models check the request protocol and its credits at two
ingresses and two egresses, the smallest switch in which requests collide at
one egress and an ingress can alternate between egresses. ``make model``
runs them outside CI with 8 threads and stops any run after 300 s, which
counts as a failure. It checks the protocol as specified in six runs and
then 23 faulty variants, each of which must fail with its named message. At
e64f458 every run and variant did, and the whole script took about 13
minutes on a shared machine, of which the longest run used 161 s.

- The message model treats the protocol as messages. An ingress drives its
  allowance to each partition as a level, and the partition takes it at any
  later step, so it may grant against an allowance that the ingress has
  since withdrawn. With the allowance the ingress reports how many of that
  partition's grants it has resolved, which stands for the fixed timing of
  ``unseen``. Grants, sends with their landing, wasted grants, suspension
  and hold-off, flits and credit pulses on the links, and the fabric reset of
  the switch core, its upstream senders and its downstream partners are steps
  of their own. Nothing in it is timed, and a message that a state does not
  expect is an error.
- The pipeline model is cycle by cycle. Every register of the grant pipeline
  (D, suspended, hold-off, the ``allow``, ``urgency`` and ``run`` registers
  at the ingress and in the partition, arbiter with its age matrix, grant
  register and delay line, ingress grant register, send register,
  registered head, staging, credit counter) updates on one edge from the
  values before it, as in the reference model. Arrivals, credit returns and
  the hold-off draw are chosen freely at every edge.

====================  =====================================================  ==========  =======
Run                   Size                                                   States      Seconds
====================  =====================================================  ==========  =======
messages              queues 2 and 1, one urgency level, staging 2, reset    10,753,905  161
pipeline              queues 2 and 1, two levels at ingress 0, hold-off 3    2,288,458   122
pipeline_queue3       queues 3 and 1, one level, hold-off 1                  1,027,942   34
pipeline_alternating  queues 2 and 2, one level, hold-off 1                  2,312,298   97
pipeline_hold7        queues 2 and 1, one level, hold-off 7                  1,405,162   53
pipeline_order        queues 2 and 1, one level, hold-off 3, order tag       2,082,933   73
====================  =====================================================  ==========  =======

The pipeline runs have staging 5. Hold-off is the longest draw explored.

Both models check ownership (one copy of each flit, and flits held equal
arrivals less departures), data (a flit is sent only on a grant from the
head's egress and leaves only at its own egress), order (per ingress and
egress pair, and in queue order from each ingress), urgency (the sent flit's
effective urgency is at least the level at which its grant won), grants (a
suspended ingress allows exactly the head's run, and grants on their way
never exceed the ingress's flits for that egress), landing (a flit reaches
the registered head three edges after its grant), staging (never overflows)
and credits (conserved on both links outside a reset). For deadlock, the
message model checks that a tagged flit can always still be delivered, and
the pipeline model that a draining switch, with no arrivals and every credit
returned, sends a flit at least every 24 cycles.

The models leave out:

- Six of the eight ports, and most depth. Queues hold 1 to 3 flits against
  64, so the window of four is never full, D reaches at most 3 and ``run``
  at most 2. Staging has 5 entries in the pipeline model and 2 in the message
  model, and the downstream partner buffers one flit.
- Urgency beyond two levels, and two levels anywhere but at ingress 0 of
  the pipeline model. Ingress 1 sends at the upper level. The message model
  has one level, because with two it passed 23 million states in 150 s
  without finishing, so urgency rests on the pipeline model.
- The full hold-off draw of 0 to 7 edges in all but ``pipeline_hold7``. The
  LFSR itself is replaced by a free choice, so the runs show progress for
  every draw but not how fast the draws separate ingresses, which is a rate
  that the bench measures.
- Age and urgency in the message model's arbitration. A partition may grant
  any eligible ingress at any time, which covers every outcome.
- In the pipeline model, the reset, credit start delay, pressure and ring.
- The configuration handshake, in both. The credit start after a reset
  stands for the later of the 32-cycle delay and config ready.

The models fix these choices, which the specification keeps:

- The partition learns of resolved grants with the allowance itself. In the
  RTL the fixed pipeline gives the same count, because an allowance
  registered at E2 reflects exactly the grants made more than three edges
  earlier.
- Grants that reach an ingress at one edge are resolved together. Only the
  head's egress sends, even where the next flit, bound for the other
  granting egress, becomes the head at that edge.
- A grant that its ingress did not use is freed at E6.
- The hold-off counts only edges at which the ingress holds a flit, and a
  waste cancels it.
- The egress register loads only while the credit counter is above zero
  before the edge.
- After reset the lower ingress number is the older.

The models found:

- **Reset windows must overlap.** The switch core entered and left reset,
  and then the upstream sender, still holding its credits from before, sent
  a flit that the ingress had no credit out for. With that flit dropped
  silently instead, a credit returned between two resets left the sender
  one credit more than the queue has slots. This gave the overlap rule in
  section Credits.
- **A core reset of the switch alone cannot be recovered.** With a
  downstream partner that does not take the reset, the egress counter
  restarts at 0 while the partner owes nothing, and the egress never sends
  again. The specification states it as a rule for link partners.
- **The start delay is needed.** Without it the core returned a credit while
  the upstream sender was still in reset, and the sender ended one credit
  short.
- **The allowance protocol holds at these sizes.** No run of the protocol as
  specified failed. With the suspension removed, the pipeline model still
  passed (by hand, one urgency level, 254,690 states with queues of 2 and 1
  and 1,067,924 with both at 2), and every run includes a hold-off of 0 at
  every suspension. Within these sizes progress therefore rests neither on
  the suspension nor on the hold-off, which act on the rate of wasted grants.

The reset cases are variants of the message model, and the link models of
the bench share the core reset with the switch.

Releases of the pressure floor
==============================

Release 1.2 added the pressure floor as a functional ECO on release 1.1's
routed top. Its RTL and bench changes were patches applied to copies in the
build folder, and a script placed the new cells on release 1.1's database
with every start cell locked. It added 344 cells and moved, removed or
resized none (runs E1, E2 and T8). The partition was not touched.

Release 1.3 folds that RTL patch into ``rtl/`` as it stands and rebuilds
the top from RTL with release 1.1's floorplan, outline, pins, grid, spine
and lane gates. The flow places the working and transfer copy bits beside
the ring node's threshold registers and the floors in use beside each
lane's pressure register. The bench is release 1.2's, locked. The fold is
checked by equivalence: ``make fold-equiv`` rebuilds release 1.2's patched
RTL from its commit (24ae394) and proves the top synthesized from ``rtl/``
equal to it, and ``make fold-equiv-fault`` must find a copy of ``rtl/``
with the reset value of one floor bit flipped different. Sign-off's own
equivalence check then runs on the new layout. Release 1.2 stays buildable
from its own commit.

Risks
=====

- Each partition's south edge takes 2,353 pins through the straps of a
  dense crossbar at 54%.
- Every top hop crosses up to about 810 um in one cycle at SS with 5% OCV.
  One head bit missed by 5.9 ps in run T1, and a partition wider than
  95.6 um lengthens the hop.
- The head buses take about 49,400 repeaters in run T1, and the top's placed
  count grows with them.
- The one-cycle arbiter loop at SS leaves little room, with SLVT at most 35%
  of cells.
- Speculative allowances waste grants where ingresses contend, so uniform
  random traffic runs at about 3.0 flits per cycle against 4.9 for an
  ideal head-of-line switch, and the rotating permutations settle to 8.0
  only as fast as the hold-off draws separate the ingresses (below 7.9 in
  the bench's window at 8 of 64 seeds, record W4).
- The SRAM view is typical-only and its power is an estimate, so the IR
  figures of the ingress rows are estimates too.
