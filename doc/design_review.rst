=========================
Enargite-SW design review
=========================

The plan was reviewed before design work by readers who had no part in it
and had only the requirements and the plan. The first review made three
independent readings, one for ordinary operation, one for limits, errors and
mode changes, and one for the budgets. The second review read the plan again
after the first review's fixes, the third read the amended request
protocol, and the fourth read the redesign of the request protocol into
allowances held in the partition (record W3). For release 1.1 a fifth
reading took the work order for the power recovery and worked cases
through gating the head spine, and a sixth read the change that followed
(the plan's section Head lanes and its RTL) against the plan, the layout
scripts and the locked bench, running the bench, four-state and mutant
cases of its own on copies. For release 1.2 a seventh reading took the
plan's section on the pressure floor, the interface specification and the
released RTL of the ring node and promotion unit, and for release 1.3 an
eighth read the requirements, the whole plan and the project's records. Each reading worked concrete cases through the plan step by step,
recomputed its budgets, and kept only the faults it could show with a
failing case. A finding that two readings reported is listed once. The plan
was fixed after each review, and the specification holds the fixes.

Rows carry the review's prefix, DR for the first, R2 for the second, R3
for the third, R4 for the fourth, PR for the fifth, GR for the sixth, EC for the seventh and RS for the eighth. Rows M come from the model check of the protocol and from the
reference model written beside it. A serious finding breaks a target or a
rule of the requirements, and a minor one misses no target. A bench run is
named by its plusarg (test=NAME), and a run of the flow by its ID in the
runs table.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix, or reason for none", "Covered by"
   :widths: 7, 35, 9, 28, 21

   "DR-1", "Ingress 0 takes f0 for egress 0, then f1 for egress 1. With requests only from the
   head, f1 lands 9 cycles after it entered, and an ingress that alternates destinations sends a
   flit every 3 cycles.", "serious", "Per-flit requests in queue order, one per cycle. A flit
   entering an empty queue is requested from the port.", "test=alternating, pipeline model"
   "DR-2", "Egress j has a backlog at urgency 2 from ingress B, and ingress A sends a flit every
   5 cycles at urgency 5. Requests held from A's head win grants that find no flit, and egress j
   carries 0.6 flits per cycle.", "serious", "Per-flit requests. A request stands for one flit
   and lasts one cycle.", "test=contention"
   "DR-3", "With staging depth 4 and W = 4 a grant needs 5 slots, so 4 grants fit in 5 cycles and
   permutation traffic carries 6.4 flits per cycle.", "serious", "The grant register at the
   ingress is planned (W = 4), and ``STAGE_DEPTH`` is 5 or 6 (default 6).", "test=workload,
   staging-overflow assertion"
   "DR-4", "Ingress A holds f0 at urgency 6, then f1 and f2 at urgency 1, all for egress j.
   Ingress B's head for j has urgency 4. A request held at urgency 6 carries f1 and f2 ahead of
   B.", "minor", "Per-flit requests. A grant sends the head, whose effective urgency is at least
   that of the request that won it.", "test=contention, test=congestion"
   "DR-5", "The send register (E5) was said to send three cycles before landing, while it is two
   edges before the egress register (E7).", "minor", "W = 4 is stated (grant at E3, egress
   register at E7). A flit landing without its grant three edges earlier fires an
   assertion.", "landing assertion in every bench run"
   "DR-6", "Egress 5's downstream is full and ingress 2 holds 64 flits. A core reset of the
   switch alone drops them and restarts egress 5's counter at 64, so link 2 never gets its
   credits back and the downstream queue overflows.", "serious", "Credits are initialized by
   return. Egress counters start at 0, each ingress returns its 64 credits, and link partners
   share the core reset.", "test=core_reset, test=reset_skew, message model"
   "DR-7", "Three map writes leave a toggle at 1 on both sides. A ring reset alone makes the core
   load defaults, and a core reset alone leaves defaults in use while the ring reads back
   programmed maps.", "serious", "Four-phase handshake. The core copies only on a rising request
   and asks for a full reload after its own reset.", "test=core_reset, test=ring_reset,
   test=config"
   "DR-8", "Core-domain counters either clear on a core reset, against the rule that a core reset
   leaves ring registers alone, or read X.", "minor", "The counters are core state, cleared by a
   core reset, and the specification says so.", "test=core_reset, four-state check after reset"
   "DR-9", "Two rows of partitions face each other across a 90 um spine, against the 10 um
   channel rule. A 10 um spine holds about 640 tracks for 2,800 wires.", "serious", "One row of
   partitions in R0, the spine below it and the ingress columns below the spine.", "floorplan
   check script, T1"
   "DR-10", "Flops, hold buffers, repeaters, port buffers and slot muxes give 31,700 to 38,900
   placed top cells against a ceiling of 34,000.", "serious", "None in the design. The limit
   bounds the synthesized netlist, and the placed count (120,049 in T1) is recorded
   apart.", "sign-off size check, T1"
   "DR-11", "In the two-row plan each SRAM end drew about 1.7 W/mm2. With each rail on half of
   the 50 um array the drop reached about 2.7% against the top's 1.9%.", "serious", "The single
   row spreads the 40 SRAMs along the south side. The checkerboard stays, and the grid is checked
   before placement.", "G1 (1.07%), sign-off drop at the top 1.466% (T3), both levels at 1.25x
   2.111% (I1)"
   "DR-12", "A core sized from the scan netlist over 0.54 lands at 58 to 67% after 8 to 24%
   growth.", "minor", "The core is the scan netlist area x 1.2 / 0.54.", "floorplan check script,
   P2 (53.96%)"
   "R2-1", "When every flit of an ingress goes to another egress than the one before (a rotating
   permutation), requests from the head with one look-ahead cannot keep up, and the ingress runs
   at half rate.", "serious", "Per-flit speculative requests replace run counts and
   look-ahead.", "test=workload (rotating permutation), pipeline model"
   "R2-2", "In one stream with urgency 7 on every 100th flit, the run count ends at each drop of
   urgency and the egress idles 3 cycles each time.", "serious", "Each flit requests at its own
   effective urgency, so there is no run to end.", "test=contention"
   "R2-3", "A downstream partner that leaves reset first returns credits that the egress, still
   in reset, drops.", "serious", "``CREDIT_START_DELAY`` = 32, and link partners release reset
   within 31 cycles of each other.", "test=reset_skew, message model"
   "R2-4", "The reset pins assert asynchronously into synchronous reset inputs, so at some phases
   part of a configuration copy resets a cycle before the rest.", "serious", "``reset_sync``
   asserts and releases the reset synchronously, and the transfer copy has no
   reset.", "test=ring_reset_write, sign-off crossings check"
   "R2-5", "A run count of at most 3 against four grants in flight caps a single stream at 3
   flits in 4 cycles.", "serious", "Run counts are gone.", "test=workload (slowest egress),
   pipeline model"
   "R3-1", "Ingress A sends to E0, E3, E0, E3 and ingress B to E0, E4, E0, E4. Under the first
   per-flit rule E0's grants keep going to requests that a refusal has already voided, and both
   ingresses stop (livelock).", "serious", "After a refusal the ingress requests only the head's
   run until the head is sent (recovery). Two such ingresses now carry 2.0 flits per
   cycle.", "test=alternating (at least 1.5)"
   "R3-2", "After refusals the contending ingresses request again in the same phase and stay
   locked, so a rotating permutation with ingress i starting i cycles late fell to 0.89 flits per
   cycle.", "serious", "Recovery, the urgency condition of the prefix rule and a drawn backoff
   took it to 3.81, and the allowances of record W3 with a hold-off of 0 to 7 edges to 8.0 at
   bench seed 1 and in steady state at every seed. Within the bench's window the skewed and
   stalled cases miss 7.9 at 8 of 64 seeds (worst 6.99 and 7.72, record W4); the target is
   listed as missed.", "test=workload, test=destinations, test=random, W4"
   "R3-3", "A core reset while the ring is held in reset waits for a configuration copy that
   never comes, so no ingress returns credits.", "serious", "A ring in reset counts as config
   ready, seen through a synchronizer, with default shadows. The reload stays asked. ``ring_clk``
   must run.", "test=core_reset"
   "R3-4", "During a core reset the acknowledge is held low, so the core copied the counters,
   which the reset clears, into the snapshot registers in every cycle while the ring could be
   reading one. A read could return a mix of old and cleared bits.", "serious", "The snapshot
   registers have no reset and are written only in the copy cycle outside a reset. Counter reads
   return 0 before the first snapshot after a ring reset and while one is
   busy.", "test=core_reset, test=ring_reset, sign-off crossings check"
   "R3-5", "A STATUS read right behind a map write or a CTRL write read idle, because busy rose
   only with the request.", "minor", "Both STATUS bits include every stage from the write on and
   are set at the ring edge that performs it. A CTRL write during a snapshot is held as
   pending.", "test=config"
   "R3-6", "The top's estimate of 17,000 cells is below what its own flops need, about 15,900
   flops, most with an inverter behind the scan flop's inverting output.", "minor", "The estimate
   is replaced by the measured 48,066 synthesized cells (16,593 registers), above the 34,000
   limit and inside the 51,000 that the size check allows.", "T1, sign-off size check"
   "M-1", "The switch core resets and releases before an upstream sender enters reset, and the
   sender, still holding credits from before, sends a flit that the ingress gave no credit
   for.", "serious", "Every end enters reset before any end leaves it, a rule for link
   partners.", "message model (two variants), test=core_reset, test=reset_skew"
   "M-2", "After a core reset of the switch alone the egress counter restarts at 0 while the
   downstream partner owes nothing, and the egress never sends again.", "serious", "None in the
   design. The specification states that link partners share the core reset and that a reset of
   the switch alone cannot be recovered.", "message model"
   "M-3", "An urgency-6 head refused at egress 0 is carried by the kept urgency-1 requests behind
   it, and an urgency-4 stream wins every cycle for as long as it lasts.", "serious", "The prefix
   rule keeps a newer request only at the refused request's egress and urgency.", "reference
   model case urgent_head_loses_once, test=congestion"
   "R4-1", "The protocol models still checked the replaced protocol, so nothing model-checked
   allowances, suspension, hold-off or the unseen count.", "serious", "Both models rewritten for
   allowances before the RTL, with every hold-off draw chosen freely.", "make model"
   "R4-2", "Per-egress urgency and run make the request wires 512 instead of 88, so the spine
   carries 3,371 wires and needs about 11 um more height.", "moderate", "The top's floorplan
   sizes the spine from the partition nets it finds, so the outline grows with them. The longer
   hop is timed in the next layout.", "T4, flat timing"
   "R4-3", "The one-cycle arbiter loop now runs from the grant register through the unseen count
   and the compares.", "moderate", "Eligibility and level are formed for both values of the grant
   register's bit, so one 2:1 select per ingress stays in the loop, and a slot freed by an unused
   grant is free only from the next arbitration.", "T4 timing, sign-off timing"
   "R4-4", "Read as 'a send lowers D and a new head starts at 1', the depth rule allows only the
   head after each send, and the aligned rotating permutation falls to 4.56 flits per
   cycle.", "moderate", "The plan gives D as one rule: D' is D less one on a send, then 1 if D'
   is 0, else min(D' + 1, N), never below the head group.", "test=workload, reference model"
   "R4-5", "Ingress 0's stream steps down from urgency 6 to 5 while ingress 1 streams at 3. The
   urgency-5 flits beyond the run compete at level 0, and ingress 1 takes three grants
   meanwhile.", "minor", "Accepted and stated in the plan as a bounded inversion of at most three
   grants. Closing it would take 192 more spine wires.", "model test
   test_downward_urgency_step_lets_at_most_three_grants_pass"
   "R4-6", "The plan said effective urgency never rises with position, but an arriving flit can be
   more urgent than the held one ahead of it, and a maximum over the allowed flits would carry a
   less urgent flit at level 7.", "minor", "The plan states the exception. Urgency is the first
   flit's, and the run counts equal urgencies only.", "model test
   test_arriving_flit_above_the_held_ones_ends_the_run"
   "R4-7", "Units, the risks, the contention table and the incast finding still described the
   replaced protocol.", "minor", "Rewritten with the figures of record W3.", "model case
   incast_single_flits"
   "R4-8", "The seeds of ingresses 0, 1 and 3 lie one step apart on the LFSR's cycle, so two of
   them suspended together one edge apart draw the same hold-off.", "minor", "The draw XORs the
   ingress number into the LFSR's low three bits.", "model test
   test_hold_off_breaks_the_refill_parity, record W3"
   "R4-9", "The LFSR form, the moment of the draw, hold-off counting, a waste during a hold-off and
   the reset values of D, suspension and hold-off were not stated.", "minor", "All stated in the
   plan's section Depth and speculation.", "reference model, bench"
   "PR-1", "The spine has one lane a bit for all eight partitions, and every head toggles its whole
   lane. Gating the drops of the partitions that a head is not for saves about a third of the
   spine's switching, and none of the repeaters' internal power.", "serious", "The lanes are
   closed on the far side of each head's partition by side gates at the ingress's column (plan,
   section Head lanes); stopping each lane at its partition was weighed and not taken (PR-3).",
   "record of the power recovery, table by group before and after"
   "PR-2", "An enable decoded at each column from the head's valid bits drives about 284 gate
   inputs inside the tightest hop, about 100 ps late on the 810 um pairs.", "serious", "The
   enable comes from side registers loaded with the send register, four copies a side, each
   moved among its 71 gates before repair buffers it.", "placed and flat timing of ingress 0 to
   u_port7 and ingress 7 to u_port0"
   "PR-3", "A gate that gives each partition pin its own net breaks the spine's wire count and the
   outline goal (28 wires to spare).", "serious", "A bit's side gates stand on its lane at its
   ingress's column, and the floorplan and lane builder follow the bit through them, so the
   spine keeps 3,371 wires.", "floorplan report, die_area_um2 goal of the top's sign-off"
   "PR-4", "The locked bench holds zero-load latency at exactly 7 cycles, so no register may be
   added in the hop.", "serious", "No register between the send register and the partition's
   head register; the side registers load with the send register.", "test=workload and
   test=alternating (uncontended latency 7)"
   "PR-5", "Once gated, the spine's power depends on the permutation, and the workload's is no
   longer the peak.", "minor", "Sign-off's workload stays at seed 1; the power figure and the
   drop at 1.25 times are also taken at seed 70, whose permutation closes the fewest
   segments.", "stage power at seeds 1 and 70, drop run at seed 70"
   "GR-1", "The committed floorplan and lane builder could not build the gated RTL: the spine
   would count 7,347 wires, and placement would stop on a bit with two roots.", "serious", "The
   RTL landed together with the floorplan and lane builder that follow a bit through its side
   gates.", "floorplan and place logs of the record's runs (3,371 wires, 3,976 side gates)"
   "GR-2", "Seed 1's permutation silences 25 of 56 segments, seed 70's only 12, the fewest any
   permutation can; the plan still called the workload the peak.", "serious", "The plan names
   seed 70's permutation as the spine's peak; the drop run takes a seed, and the drop at 1.25
   times and a power figure are taken at seed 70 too.", "drop run and stage power at seed 70"
   "GR-3", "The locked bench sees a lane that fails to open but not one that fails to close: five
   opening mutants of the side registers pass all 12 runs.", "minor", "Three assertions in
   ingress_ctrl check that the side registers follow the send register, hold and clear with the
   reset; each opening mutant fails them.", "bench runs with the assertions, sign-off's mutants"
   "GR-4", "The enable passed up to five buffer stages and set the worst head path; the RTL's
   AND2x2 would use up the hop's margin.", "minor", "Layout moves each enable register once,
   with its inverter, to the middle of its own 71 gates, and sizes the gate to AND2x6; the plan
   names both.", "placed timing through the gates' B pins in the record"
   "GR-5", "The side registers of ingress 0's west and ingress 7's east are constant and unused,
   and synthesis dropped them: 56 flops, not the plan's 64.", "minor", "Generated only where the
   side exists; the plan says 56.", "synthesis cell report, sign-off's rtl check"
   "EC-1", "Copying the changed registers' whole fan-in cones into the routed top adds about 660
   cells before repair (the response bits sit behind the snapshot and map read-back trees, the
   lane registers behind the egress select), and removing the old cones strips the repeaters of
   the pressure hop.", "serious", "The ECO patches at the register inputs and keeps every old
   cone: an OR term into each response bit, exact since 0x0C answers 0 in release 1.1, and one
   maximum stage at each lane register; only cells that release 1.1 lacks are added (plan at
   24ae394, section Release 1.2).", "frozen check and goals of run T8: 344 cells added, none removed or
   moved (record E1 and E2)"
   "EC-2", "The flow's ECO legalization locks only cells that kept their master, so a start cell
   that repair upsizes pushes its neighbours.", "minor", "Every start cell and start net is
   don't-touch during the ECO's repair and every start cell is locked during legalization, so
   repair only buffers and sizes new cells.", "cells_moved and cells_resized of 0 in the frozen
   check (E2, T8)"
   "EC-3", "The floor reaches the pin two edges after the core's copy loads (lane register, then
   pin register), so a check that compares the pin with the copy at once fails.", "minor", "The
   interface specification gives the two edges (section Pressure floor).", "test=pressure of the
   patched bench: every empty ingress's pin changes exactly after edge L+2 (copy edge 4901,
   floors shown after 4903)"
   "EC-4", "With a floor of 2, an egress change from 0 to 1 never shows upstream, so the
   pressure latency rule reads false with a floor.", "minor", "The 4-cycle latency holds for a
   level above the floor, and the bench's pressure run keeps every floor at 0 (interface, section
   Egress link).", "test=pressure at floor 0 (FIGURE pressure_latency_cycles 4), then in the
   same run every egress level against every floor, a level above the floor shown exactly after
   e+4 (FIGURE floor_pressure_latency_cycles 4) and one at or below it never"
   "EC-5", "The top's crossing table names the transfer registers by pattern, so the new transfer
   copy would fall outside it.", "minor", "The changed top's sign-off configuration names
   u_ring.transfer_floor* with the other transfer registers, and so does the top's since the
   floor is in the RTL.", "crossings check of run T8"
   "RS-1", "The 180.0 mW goal rested on a trial of release 1.0's top (T5), which lacked the head
   lanes' 4,008 hold buffers and U4's scan-input repeaters, and whose 1.67 against 4.14 mW
   compares two layouts; a repair on the router's extraction also padded 1,880 buffers on
   release 1.1's own ends (E1b).", "minor", "The plan names T5, and the saving was measured first
   on copies of release 1.2's top by power group, before the rebuild; the goal stays.", "trial
   runs V1 to V5 (at most 1.42 mW saved), then sign-off's power check of run T11; the goal is
   missed and listed in tb/pending with its figures"
   "RS-2", "The register files' read and write clocks hang on one buffer, so a clock lead also costs
   setup at rclk on the read enable and address, and at FF the clock lead shrinks while the
   view's 50 ps hold stays.", "minor", "The plan derives the clock lead at FF and scales it to SS (section
   Register file clock lead), and lists the read side's setup beside the write side's at SS and
   its hold at FF, as estimates on the typical-only view; the read clock keeps the shared
   buffer.", "the plan's table from run T11's layout on sign-off's extraction: ren_in +138.8 ps at
   SS, wdata_in +24.6 ps hold at FF, with no hold buffer on a register file pin; sign-off's
   timing of run T11"
   "RS-3", "A full re-place closes on the router's timer and extraction, which twice passed spine
   paths that sign-off failed (U3 -3.5 ps, U4 -2.0 ps).", "minor", "The ECO round repairs on
   sign-off's extraction, and a final stage times the top on it at SS and FF.", "the flow's final
   slack beside sign-off's in the record of release 1.3 (runs R2 and T11)"
