=========================
Enargite-SW design review
=========================

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. The first review made three
independent readings, one for ordinary operation, one for limits, errors and
mode changes, and one for the budgets. The second review read the plan again
after the first review's fixes. Each reading worked concrete cases through
the plan step by step, recomputed its budgets, and kept only the faults it
could show with a failing case. A finding that two readings reported is
listed once. The plan was fixed after each review, and the specification
holds the fixes.

A serious finding breaks a target or a rule of the requirements, and a minor
one misses no target. Rows carry the review's prefix, DR for the first and R2
for the second. A later change of the architecture is reviewed the same way
and adds its own rows.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 7, 35, 9, 28, 21

   "DR-1", "Ingress 0 takes f0 for egress 0, then f1 for egress 1. With requests only from the
   head, f1 lands 9 cycles after it entered, and an ingress that alternates destinations sends a
   flit every 3 cycles.", "serious", "Per-flit requests in queue order, one per cycle. A flit
   entering an empty queue is requested from the port.", "bench run test=alternate, grant
   pipeline model"
   "DR-2", "Egress j has a backlog at urgency 2 from ingress B, and ingress A sends a flit every
   5 cycles at urgency 5. Requests held from A's head win grants that find no flit, and egress j
   carries 0.6 flits per cycle.", "serious", "Per-flit requests. A request stands for one flit
   and lasts one cycle.", "bench run test=contention"
   "DR-3", "With staging depth 4 and W = 4 a grant needs 5 slots, so 4 grants fit in 5 cycles and
   permutation traffic carries 6.4 flits per cycle.", "serious", "The grant register at the
   ingress is planned (W = 4), and ``STAGE_DEPTH`` is 5 or 6 (default 6).", "bench run
   test=workload, staging-overflow assertion"
   "DR-4", "Ingress A holds f0 at urgency 6, then f1 and f2 at urgency 1, all for egress j.
   Ingress B's head for j has urgency 4. A request held at urgency 6 carries f1 and f2 ahead of
   B.", "minor", "Per-flit requests. A grant sends the head, whose effective urgency is at least
   that of the request that won it.", "bench run test=contention against the reference model"
   "DR-5", "The send register (E5) was said to send three cycles before landing, while it is two
   edges before the egress register (E7).", "minor", "W = 4 is stated (grant at E3, egress
   register at E7). A flit landing without its grant three edges earlier fires an
   assertion.", "landing assertion in every bench run"
   "DR-6", "Egress 5's downstream is full and ingress 2 holds 64 flits. A core reset of the
   switch alone drops them and restarts egress 5's counter at 64, so link 2 never gets its
   credits back and the downstream queue overflows.", "serious", "Credits are initialized by
   return. Egress counters start at 0, each ingress returns its 64 credits, and link partners
   share the core reset.", "bench run test=resets, protocol messages model"
   "DR-7", "Three map writes leave a toggle at 1 on both sides. A ring reset alone makes the core
   load defaults, and a core reset alone leaves defaults in use while the ring reads back
   programmed maps.", "serious", "Four-phase handshake. The core copies only on a rising request
   and asks for a full reload after its own reset.", "bench runs test=resets and test=config,
   protocol messages model"
   "DR-8", "Core-domain counters either clear on a core reset, against the rule that a core reset
   leaves ring registers alone, or read X.", "minor", "The counters are core state, cleared by a
   core reset, and the specification says so.", "bench run test=resets, four-state check after
   reset"
   "DR-9", "Two rows of partitions face each other across a 90 um spine, against the 10 um
   channel rule. A 10 um spine holds about 640 tracks for 2,800 wires.", "serious", "One row of
   partitions in R0, the spine below it and the ingress columns below the spine.", "floorplan
   check script, sign-off timing of the longest hop"
   "DR-10", "Flops, hold buffers, repeaters, port buffers and slot muxes give 31,700 to 38,900
   placed top cells against a ceiling of 34,000.", "serious", "None in the design. The ceiling
   bounds the synthesized netlist, which holds no repeater or buffer, and the placed count is
   estimated apart.", "sign-off size check, placed count in the runs table"
   "DR-11", "In the two-row plan each SRAM end drew about 1.7 W/mm2. With each rail on half of
   the 50 um array the drop reached about 2.7% against the top's 1.9%.", "serious", "The single
   row spreads the 40 SRAMs along the south side. The checkerboard stays, and the grid is checked
   before placement.", "grid-only IR run, sign-off IR check at the top"
   "DR-12", "A core sized from the scan netlist over 0.54 lands at 58 to 67% after 8 to 24%
   growth.", "minor", "The core is the scan netlist area x 1.2 / 0.54, corrected from the first
   placed run.", "floorplan check script on the routed partition"
   "R2-1", "When every flit of an ingress goes to another egress than the one before (a rotating
   permutation), requests from the head with one look-ahead cannot keep up, and the ingress runs
   at half rate.", "serious", "Per-flit speculative requests replace run counts and
   look-ahead.", "bench run test=workload with a rotating permutation, grant pipeline model"
   "R2-2", "In one stream with urgency 7 on every 100th flit, the run count ends at each drop of
   urgency and the egress idles 3 cycles each time.", "serious", "Each flit requests at its own
   effective urgency, so there is no run to end.", "bench run test=contention"
   "R2-3", "A downstream partner that leaves reset first returns credits that the egress, still
   in reset, drops.", "serious", "``CREDIT_START_DELAY`` = 32, and link partners release reset
   within 31 cycles of each other.", "bench run test=resets with partner release 1 to 31 cycles
   before and after, protocol messages model"
   "R2-4", "The reset pins assert asynchronously into synchronous reset inputs, so at some phases
   part of a configuration copy resets a cycle before the rest.", "serious", "``reset_sync``
   asserts and releases the reset synchronously, and the transfer copy has no reset.", "bench run
   test=resets with a ring reset during a configuration write, sign-off crossings check"
   "R2-5", "A run count of at most 3 against four grants in flight caps a single stream at 3
   flits in 4 cycles.", "serious", "Run counts are gone.", "bench run test=workload (slowest
   egress), grant pipeline model"
