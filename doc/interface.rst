===================================
Enargite-SW interface specification
===================================

Enargite-SW has two levels. The top, ``enargite_switch``, carries the eight
ingress and eight egress links, the register ring and the scan ports. The
egress partition, ``output_port``, is placed eight times as ``u_port0`` to
``u_port7``, and ``u_portN`` drives egress N. This is what both levels show
at their ports and registers. A cycle is a ``core_clk`` cycle unless a ring
cycle is named, and every edge is a rising edge.

An input budget is the time after the launching edge at which the outside
delivers the signal. An output budget is the time that the outside needs
before the capturing edge. Max is for setup at SS and min for hold at FF.
Budgets count from the mean clock arrival at the registers of their level.
The top's budgets are the requirements'. The partition's are derived in the
Enargite-SW plan, section Timing budgets, and flat timing checks them.

Top-level ports
===============

N is 0 to 7. Bit k of ``egrN_flit`` leaves at the x of slice k of
``u_portN``.

====================  ===  =====  =====  ===================  ==================
Port                  Dir  Width  Clock  Budget, max / min    Edge
====================  ===  =====  =====  ===================  ==================
``core_clk``          in   1             937.5 ps period      west, at the spine
``ring_clk``          in   1             10 ns period         west, at the spine
``core_rst_n``        in   1      core   asynchronous         west, at the spine
``ring_rst_n``        in   1      ring   asynchronous         west, at the spine
``ingN_valid``        in   1      core   470 / 0 ps in        south, ingress N
``ingN_flit``         in   284    core   470 / 0 ps in        south, ingress N
``ingN_credit``       out  1      core   515 / 0 ps out       south, ingress N
``ingN_pressure``     out  2      core   515 / 0 ps out       south, ingress N
``egrN_valid``        out  1      core   420 / 0 ps out       north, ``u_portN``
``egrN_flit``         out  284    core   420 / 0 ps out       north, ``u_portN``
``egrN_credit``       in   1      core   515 / 0 ps in        north, ``u_portN``
``egrN_pressure``     in   2      core   515 / 0 ps in        north, ``u_portN``
``ring_in_valid``     in   1      ring   4 / 0 ns in          west
``ring_in_data``      in   48     ring   4 / 0 ns in          west
``ring_out_valid``    out  1      ring   4 / 0 ns out         east
``ring_out_data``     out  48     ring   4 / 0 ns out         east
``ring_id``           in   6      ring   4 / 0 ns in          west, strapped
``scan_en``           in   1             constant per mode    west
``test_mode``         in   1             constant per mode    west
``scan_in``           in   48     shift  4 / 0 ns in          west
``scan_out``          out  48     shift  4 / 0 ns out         east
====================  ===  =====  =====  ===================  ==================

The resets assert asynchronously in ``func`` mode, and their paths into the
synchronizers are bounded to 937.5 ps. In ``shift`` mode (``test_mode`` = 1)
they act directly as synchronous resets, and every port has a 4 ns budget.
In ``func`` mode the scan ports are held constant and carry 100 ps. Scan bits
4p+c connect to chain c of ``u_portP``, bits 32 to 46 are the top's core
chains and bit 47 is the ring chain.

Partition ports
===============

``STAGE_DEPTH`` defaults to 6 (legal 5 and 6), and the top sets no
override. The budgets are for ``func`` mode. In ``shift`` mode every port
carries 4 ns in both directions, with 40 ps minimum on the inputs.

==================  ===  =====  =====  ===================  ===================
Port                Dir  Width  Clock  Budget, max / min    Edge
==================  ===  =====  =====  ===================  ===================
``core_clk``        in   1             937.5 ps period      south, centre
``core_rst_n``      in   1      core   450 / 40 ps in       west
``head_flit``       in   2272   core   600 / 40 ps in       south, by bit
``head_valid``      in   8      core   600 / 40 ps in       south, centre
``req_allow``       in   24     core   600 / 40 ps in       south, centre
``req_urgency``     in   24     core   600 / 40 ps in       south, centre
``req_run``         in   16     core   600 / 40 ps in       south, centre
``grant``           out  8      core   600 / 0 ps out       south, centre
``egr_valid``       out  1      core   460 / 0 ps out       north
``egr_flit``        out  284    core   460 / 0 ps out       north, bit k at
                                                            slice k
``egr_credit``      in   1      core   555 / 40 ps in       north
``egr_pressure``    in   2      core   555 / 40 ps in       west
``port_pressure``   out  2      core   600 / 0 ps out       east
``ring_event``      out  2      core   600 / 0 ps out       east
``scan_en``         in   1             constant per mode    west
``test_mode``       in   1             constant per mode    west
``scan_in``         in   4      core   600 / 40 ps in       west
``scan_out``        out  4      core   600 / 0 ps out       east
==================  ===  =====  =====  ===================  ===================

Ingress i occupies ``head_flit[284i+283:284i]``, ``req_allow[3i+2:3i]``,
``req_urgency[3i+2:3i]``, ``req_run[2i+1:2i]`` and bit i of ``head_valid`` and
``grant``. ``req_allow`` is 0 to 4 and ``req_run`` 0 to 3, as the plan's
section "Requests, grants and sends" defines them. ``ring_event[0]`` is high
in each cycle of ``egr_valid``, and ``ring_event[1]`` in the cycle after each
credit-stall cycle, one in which a flit has landed or waits in staging and
the credit count is 0. ``core_rst_n`` is the
top's synchronized reset, synchronous and active low. The head pins are
ordered bit by bit, bit k of ingress 0 to 7 side by side, alternating M3 and
M5.

Inside the top the spine connects the allowance, urgency and run that
ingress i drives for egress J to ``u_portJ`` as ingress i's, and drives
``head_valid[i]`` when the send register of ingress i is valid and bound
for egress J. Each ingress registers bit i of all eight ``grant`` buses.

``head_flit[284i+283:284i]`` holds ingress i's send register at the edge
where ``head_valid[i]`` is set, and the partition reads it only then. At
other edges it may hold any value: the send register of an earlier flit,
or zero where the spine has closed the side of ingress i's column that the
partition lies on. ``u_portI`` always sees the send register of ingress I;
a partition of higher number sees it while that flit is bound for a
partition of higher number than I, and one of lower number while it is
bound for one of lower number (the plan's section "Head lanes").

Ingress link
============

Link N carries flits from the upstream sender into ingress N, and credits and
pressure back.

- A flit is one cycle with ``ingN_valid`` high and the flit on ``ingN_flit``.
  Valid may be high in every cycle. ``ingN_flit`` is ignored while valid is
  low.
- The sender's credit count is 0 after reset. It adds one for every cycle
  with ``ingN_credit`` high and spends one per flit, and the sender sends
  only with a credit. The ingress drops a flit sent without a credit, and an
  assertion reports the sender's protocol error.
- ``ingN_credit`` comes from a register and is high for one cycle per credit,
  at most once per cycle. After a core reset the ingress returns the 64
  credits of its queue, one per cycle, once the start delay has passed and
  config ready is set, which a ring held in reset also gives (see Reset
  timing at the pins). Afterwards it returns one credit for each flit that
  leaves the queue. The credit for a flit that leaves at send edge c can
  appear from edge c+1 on, behind any credits still pending.
- Credits returned never exceed the flits accepted by more than 64. Once
  every accepted flit has left the queue and the pending credits have gone
  out, they exceed them by exactly 64.
- ``ingN_pressure`` holds a level from 0 to 3 in every cycle. A change of
  the ingress's own state (blocked urgency, head destination, empty queue)
  shows on it within 4 cycles, each part with its own latency, so for a
  cycle the pin can combine a new head with the blocked urgency before. It
  is 0 for an ingress that has held no flit for 4 cycles. Since release 1.2
  it is never below the ingress's floor in use, and an ingress that has held
  no flit for 4 cycles shows its floor (section Pressure floor).

A flit driven from edge e that finds an empty queue and a free egress with a
credit appears on the egress named in its header after edge e+7.

Egress link
===========

- A flit is one cycle with ``egrN_valid`` high and the flit on ``egrN_flit``.
  ``egrN_flit`` is undefined while valid is low.
- The egress sends at edge c only when its credit count after edge c-1 is
  above zero. The count is 0 after a core reset, adds one for every edge that
  samples ``egrN_credit`` high from the first working edge after the reset,
  and takes one per flit sent. A credit sampled at edge c is added at edge
  c+1 and allows a send from edge c+2.
- The count has 7 bits, so the partner may hold at most 127 credits out.
- ``egrN_pressure`` is sampled at every edge. A level driven from edge e
  reaches ``ingM_pressure`` after edge e+4 for every ingress M whose head
  waits on egress N. Since release 1.2 this holds for a level above the floor
  of ingress M. A level at or below the floor does not show.

Reset timing at the pins
========================

Both resets are active low and behave alike on their own clocks. Let A be the
first ``core_clk`` edge after ``core_rst_n`` falls. The logic still works at
edges A and A+1 and is in reset from edge A+2, so the outputs take their
reset values after A+2. Let R be the first edge that samples ``core_rst_n``
high. The logic stays in reset through edge R+3, and R+4 is its first working
edge, the first at which a port accepts a transfer. ``ring_rst_n`` behaves the
same with ``ring_clk``. With ``test_mode`` = 1 the pins act directly as
synchronous resets.

After a core reset the egress counters count credits sampled from edge R+4.
``ingN_credit`` stays low through edge R+35 at least, and further until
config ready. Config ready is set by the first configuration copy after the
reset, or at any earlier edge at which the core sees the ring in reset
through the ring's reset synchronizer and a ``core_clk`` synchronizer. The
copy needs the ring out of reset, and both ways need ``ring_clk`` running.
The ingress then returns its 64 credits, one per cycle.

Link partners
=============

Credits are initialized by return, so the switch shares the fabric's core
reset with its link partners, the upstream senders and the downstream
receivers. Every partner must follow these rules:

- It returns credits by the same rule as an Enargite-SW ingress, and no
  credit earlier than 32 cycles after its own reset ends.
- It releases its core reset up to 31 cycles before or after the switch, so
  the first credit always reaches a working counter.
- It enters reset before the switch or any other partner leaves reset, so
  all reset windows overlap. Otherwise an upstream sender can send on
  credits from before the switch's reset, or a credit returned between two
  resets can leave a sender with more credits than the queue has slots.

A core reset of the switch without its partners cannot be recovered. The
egress counters restart at 0 while the downstream partners owe nothing, and
an upstream sender that keeps its count would hold 64 credits more than the
queue has slots.

Reset behaviour at the ports
============================

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Ports
     - During a core reset
     - During a ring reset
   * - ``ingN_valid``, ``ingN_flit``
     - ignored
     - as usual
   * - ``ingN_credit``, ``ingN_pressure``
     - held at 0
     - as usual
   * - ``egrN_valid``
     - held at 0
     - as usual
   * - ``egrN_credit``, ``egrN_pressure``
     - ignored
     - as usual
   * - ``ring_in_valid``, ``ring_in_data``
     - served
     - ignored, the message is lost
   * - ``ring_out_valid``
     - as usual
     - held at 0
   * - State
     - flits dropped, counters cleared, shadows to defaults and floors in
       use to 0 (since release 1.2), reload asked, working registers and last
       snapshot kept, config ready at once while the ring is in reset
     - working registers to defaults (PRESS_FLOOR to 0 since release 1.2),
       configuration and floors in use, counters and traffic kept

Ring protocol
=============

The ring runs on ``ring_clk`` with 48-bit messages and no back-pressure.

============  ==========================================================
Bits          Field
============  ==========================================================
47:42         node id
41:40         op (01 write, 10 read, 11 response, 00 other)
39:32         register address
31:0          data
============  ==========================================================

- At ring edge r the node registers ``ring_in_valid`` and ``ring_in_data``.
- A valid write or read whose id equals ``ring_id`` is performed at r+1 and
  becomes a response at r+1. The response has op 11, id ``ring_id``, the same
  address, and as data the register's value after the write, or the read
  data.
- Every other valid message, including responses and op 00, is forwarded
  unchanged at r+1.
- An invalid input gives an invalid output at r+1. ``ring_out_data`` is
  undefined while ``ring_out_valid`` is low.

A message sampled at ring edge r therefore appears on ``ring_out`` after edge
r+1. The node takes a message in every ring cycle and keeps their order.

Register map
============

Registers are 32 bits. Unused bits read 0. A write to a read-only or unmapped
address is ignored and answered with the read value. A read of an unmapped
address (0x0D to 0x0F, 0x30 to 0xFF) returns 0. PRESS_FLOOR at 0x0C is new
in release 1.2. Release 1.1 treats 0x0C as unmapped, so there it reads 0
and ignores writes.

==========  ============  ======  ============  ===================================
Address     Name          Access  Reset         Contents
==========  ============  ======  ============  ===================================
0x00..0x07  MAP_N         rw      0x00FAC688    urgency map of ingress N, mapped
                                                urgency for raw urgency k at bits
                                                3k+2:3k (identity by default)
0x08        THRESH        rw      0x000001A2    T1 at 2:0, T2 at 5:3, T3 at 8:6
                                                (2, 4 and 6 by default)
0x09        CTRL          w       reads 0       writing 1 to bit 0 takes a
                                                counter snapshot
0x0A        STATUS        ro      see below     bit 0 snapshot busy, bit 1
                                                configuration transfer busy
0x0B        ID            ro      0x454E5357    block identifier
0x0C        PRESS_FLOOR   rw      0x00000000    pressure floor of ingress N at
                                                bits 2N+1:2N, bits 31:16 read 0
                                                (since release 1.2)
0x10..0x17  FLITS_IN_N    ro      0             flits accepted by ingress N
0x18..0x1F  PROMOTED_N    ro      0             flits of ingress N sent promoted
0x20..0x27  FLITS_OUT_N   ro      0             flits sent on egress N
0x28..0x2F  STALLS_N      ro      0             cycles in which egress N had a
                                                flit to send, landed or in
                                                staging, and a credit count
                                                of 0
==========  ============  ======  ============  ===================================

MAP_N, THRESH and PRESS_FLOOR take their reset values from a ring reset. The counters take
0 from a core reset and keep counting through a ring reset. A counter address
returns the last snapshot, and 0 before the first snapshot after a ring
reset.

STATUS bit 0 is the OR of a pending CTRL write, ``snap_req`` and the
synchronized ``snap_ack``. Bit 1 is the OR of dirty, the synchronized
``cfg_reload`` (reload asked), the cycle that loads the transfer copy,
``cfg_req`` and the synchronized ``cfg_ack``. Each bit is set at the ring
edge that performs the write that asks for its work (CTRL for bit 0, MAP_N,
THRESH or PRESS_FLOOR for bit 1), so a STATUS read right behind the write reads 1. Each
clears only after the ring has seen the acknowledge fall. While both clocks
run at their rated periods and neither domain is in reset, each bit clears
within 16 ring cycles of the last write that set it. STATUS
reads 0 after a ring reset, except that bit 1 reads 1 while the core asks
for a reload.

The counters are 32-bit core state and wrap. ``FLITS_IN_N`` counts the
cycles with ``ingN_valid`` high that the ingress accepts, and ``FLITS_OUT_N``
the cycles with ``egrN_valid`` high. A flit counts in ``PROMOTED_N`` when, at
its send edge, a flit held behind it had a higher mapped urgency than its
own.

Configuration
-------------

- A write to MAP_N, THRESH or PRESS_FLOOR changes the working register at
  once, and a read returns the working value. The response to a write
  carries the register's value after it, so a PRESS_FLOOR write answers
  with bits 15:0 of its data and 0 in bits 31:16.
- Every such write marks the configuration for transfer. STATUS bit 1 reads 1
  from the write until the core has copied a configuration that contains it
  and the handshake is idle again.
- Each flit sees one whole configuration, taken as it enters the input
  register. Every flit that arrives after the response of a later STATUS
  read with bit 1 clear uses the written values. Queued flits keep their
  mapped urgency.
- After a ring reset the readback shows the defaults while the core keeps the
  configuration in use. The next transfer carries every register, so
  software must rewrite the whole configuration.

Pressure floor (since release 1.2)
----------------------------------

Software can throttle an initiator by a floor under the pressure level that
its ingress reports. Bits 2N+1:2N of PRESS_FLOOR hold the floor of ingress N.
The floor is configuration and travels with the maps and thresholds.

- A PRESS_FLOOR write marks the configuration for transfer and sets STATUS
  bit 1, as a MAP_N or THRESH write does. The transfer copy carries the
  working PRESS_FLOOR, and the core's floors in use load at the copy edge L,
  the edge that loads the thresholds.
- ``ingN_pressure`` is the higher of release 1.1's level and the floor of
  ingress N in use. The lane register takes a new floor at edge L+1 and the
  pin register at L+2, so the pin shows it after edge L+2. This holds for an
  empty ingress too, which then shows its floor instead of 0. New thresholds
  reach the pin one edge later, after L+3.
- Every ``ingN_pressure`` after the response of a STATUS read with bit 1
  clear, which follows the write, reflects the written floor. After a core
  reset this holds only once the ring has seen the reload asked, through
  its two-stage synchronizer, so a STATUS read within two ring cycles of a
  core reset can still read bit 1 clear.
- A level of the ingress's own state or of an egress reaches the pin with
  the latencies of section Ingress link only where it is above the floor.
- With every floor at 0 the switch behaves exactly as release 1.1.

Resets and the floor:

- A core reset sets the floors in use to 0 and asks for the reload, which
  carries every working register. The working PRESS_FLOOR keeps its value
  through a core reset, so the floors show again two edges after the
  reload's copy. Until that copy the pressure shows no floor, and while the
  ring is held in reset no copy comes.
- A ring reset sets the working PRESS_FLOOR, and so its readback, to 0 and
  leaves the floors in use unchanged. The next transfer, whatever write
  causes it, carries every register and so sets every floor in use to the
  working value. Software must write PRESS_FLOOR again with the rest of the
  configuration.

Snapshots
---------

- Writing 1 to CTRL bit 0 starts a snapshot. STATUS bit 0 reads 1 from that
  write until the handshake is idle again.
- A CTRL write while bit 0 reads 1 is held as pending, and another snapshot
  follows the one under way. The snapshot that software reads once bit 0 is
  clear was therefore taken after every snapshot request before that read. Several
  such writes ask for one more snapshot.
- While STATUS bit 0 reads 1, every counter read returns 0. Afterwards the
  counter addresses return the snapshot, which stays stable until the next
  one.
- Without a core reset in between, every counter in the snapshot lies
  between the count of its events (port events, promoted sends for
  PROMOTED_N and credit-stall cycles for STALLS_N) before the ring edge that
  sampled the CTRL write and the count before the ring edge that performed
  the first STATUS read with bit 0 clear.
- A core reset clears the counters but not the snapshot registers, so the
  last snapshot stays readable, and the first snapshot after a core reset
  holds the counts since that reset.

Concurrent requests
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Grants from two partitions to one ingress in one cycle
     - At most one sends: the one from the head's egress. The other is
       wasted, and the ingress is suspended (see below).
   * - A grant from an egress that is not the head's
     - Wasted. Nothing is sent, the partition sees ``head_valid[i]`` low
       three edges after the grant and frees the reserved slot, and the
       ingress allows only its head group until the head is sent, then for
       0 to 7 more edges drawn from its LFSR.
   * - Grants from two partitions to two ingresses in one cycle
     - Independent. Each ingress sends on its own head bus.
   * - Allowances of several ingresses at one egress in one cycle
     - Among the eligible ones the highest level wins, then the oldest by
       the age matrix, when staging has room. The others stay registered
       and compete again at the next edge.
   * - Ingresses waiting at one egress
     - Served by level and age as long as their allowances stand. When one
       withdraws (suspension), the others are served without it. Flits of
       one ingress leave each egress in queue order, and each ingress sends
       in queue order.
   * - Two flits landing at one partition in one cycle
     - Cannot happen, because a partition grants one ingress per cycle.
   * - ``ingN_credit`` high in the cycle a flit arrives
     - Both count, independently.
   * - A flit leaves the queue in the cycle a credit is returned
     - The pending count takes both, and no credit is lost.
   * - A credit added at the edge that sends a flit
     - Net zero. The send used a credit counted before.
   * - Staging takes and gives a flit at one edge
     - Both happen, in FIFO order.
   * - A ring write to a map or the thresholds in use
     - Takes effect at the next copy and applies to flits entering after it.
       A flit taken at the copy edge uses the old values.
   * - Writes during a configuration transfer
     - The transfer under way carries the set loaded at its start. The write
       causes another transfer after it, and the core never sees part of a
       set.
   * - A PRESS_FLOOR write during a configuration transfer (since release 1.2)
     - As for the other registers. The floors of the transfer under way
       load with its maps and thresholds at one edge, and the written
       floors follow with the next transfer. A write at the ring edge that
       loads the transfer copy misses that copy and causes the next one.
   * - A PRESS_FLOOR write and a core reset (since release 1.2)
     - The working register keeps the write. The floors in use are 0 from
       the reset until the reload's copy, which carries the written floors.
   * - A PRESS_FLOOR write and a ring reset (since release 1.2)
     - A write performed before the reset is lost from the working register,
       and one sent during it is ignored. The floors in use keep the value
       of the last completed copy until the next transfer.
   * - A floor and an egress level of one ingress change in one cycle
       (since release 1.2)
     - The pin shows the higher of the two as each reaches the lane
       register, the floor at L+2 and the level with its own latency.
   * - A counter increment in the cycle of its snapshot
     - Not in the snapshot, counted in the counter.
   * - A counter increment at the clear of a core reset
     - Lost. The counter restarts at 0.
   * - An SRAM read and write of one word in one cycle
     - The SRAM model returns the old word. The design never does it,
       because a flit that would be read in the cycle it is written goes
       straight into a slot (asserted).
   * - Two ring messages in flight
     - Served in order, one per ring cycle. Each sees the effect of every
       earlier one, so a read right behind a write returns the written
       value.
   * - A counter read while a snapshot is busy
     - Returns 0.
   * - A CTRL write while STATUS bit 0 reads 1
     - Held as pending. Another snapshot follows the one under way, and
       several such writes ask for one.
   * - A core reset during a snapshot
     - The snapshot holds either the counts copied before the reset or, when
       the copy had not been made, the counts since the reset, never a mix.
       Counter reads return 0 until the handshake completes.
   * - A ring reset during a snapshot
     - STATUS bit 0 clears, and counter reads return 0 until the next
       snapshot.
   * - A ring reset during a configuration transfer
     - The core keeps the whole old or the whole new configuration.
   * - A core reset during a configuration transfer
     - The core copies again after its reset, and config ready follows that
       copy.
   * - A core reset while the ring is held in reset
     - Config ready at once, so credits return after the start delay and
       traffic runs on the defaults. The reload stays asked, and the ring
       copies its working registers once it is released.
   * - A core reset of the switch without its link partners
     - Not recoverable (see Link partners).
