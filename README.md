# Enargite-SW

Enargite-SW is an 8x8 urgency-aware QoS packet switch for the display and camera fabric of a mobile application processor, in ASAP7 at 1.0667 GHz (937.5 ps). Eight credit-based ingress links of 284-bit flits write into 64-flit queues, each held in five 64x64 two-port SRAMs. Eight hardened output-port partitions (`output_port`, placed as `u_port0` to `u_port7`) each grant one ingress per cycle by effective urgency and then age, and send one flit per cycle. The top level (`enargite_switch`) holds the ingress controllers, the head spine, the promotion unit and the register ring node on its own 100 MHz clock.

![The routed top level](doc/img/enargite_switch.png)

*The routed top level (805.2 x 202.0 um): the eight partitions along the north edge, the head spine below them, and the ingress rows with their 40 register files along the south edge. Drawn by `make picture-enargite_switch` and scaled by `make doc-images`, layout of run T5.*

**Release 1.0 (tag `v1.0`): signed off at both levels. Both read SIGNOFF PASS in one `make signoff` from a clean checkout (runs P5 and T5) and again with the release bars (runs P5r and T5r).**


The release is tag `v1.0`. One `make signoff` from a clean checkout of e64f458 with an empty build folder rebuilt both levels and gave runs P5 and T5, with the own checks F2, I2 and S2 on the same layouts, and recorded their figures in `runs/signoff.csv`. The whole sign-off of both levels was then run again with the release bars (`make signoff-output_port signoff-enargite_switch SIGNOFF_FLAGS=--release`) from a clean checkout of 5352c33, which adds that record and two bench checks to e64f458 (runs P5r and T5r). Every stage of the flow was the same and no layout changed. From 5352c33 to `v1.0` only the README, `doc/`, `runs/`, the hand-off script and the make rules of the GDS merge and the pictures changed, none of which sign-off reads. `make handoff` builds the hand-off views from these layouts (see the Enargite-SW integration notes).

**RTL freeze** is declared again at c028430, the last change of `rtl/`. The request protocol was redesigned after three bench runs failed on the earlier one (record W3): every ingress now tells every partition how many of its leading flits it may take, and the partition holds that allowance until it is granted or withdrawn. The review of the change (rows R4 of the design review) and the top's timing (record T4) gave the later RTL changes up to c028430. A later RTL change needs a reason from a report, a review or a failing test.

## Targets and results

Figures from runs P5 and T5 (`make signoff` at e64f458) and from the own checks of the same run, unless the row names another. The release runs P5r and T5r gave the same layout, timing, power and drop figures.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Partition setup, SS, routed and extracted | >= 0 ps | +40.7 ps | P5 |
| Partition hold, FF | >= 0 ps | +10.2 ps | P5 |
| Top setup, SS, sign-off on the partition's views | >= 0 ps | +5.6 ps (func), every mode and corner met | T5 |
| Top hold, FF, sign-off on the partition's views | >= 0 ps | +6.5 ps, every mode and corner met | T5 |
| Flat setup, SS, top and eight partition netlists | >= 0 ps | +15.3 ps (func), +455.8 ps (shift) | F2 |
| Flat hold, FF, top and eight partition netlists | >= 0 ps | +9.8 ps (func and shift) | F2 |
| Partition utilization | 54% | 53.70% | P5 |
| Channels between partitions | <= 10 um | 4.320 um | T5 |
| Static IR drop at 1.25x workload, top and partition added, every instance | <= 3% | 1.895% VDD, 2.089% VSS | I2 |
| Static IR drop, top alone, 1.0x workload (sign-off) | <= 1.9% | 1.419% VDD, 1.471% VSS | T5 |
| Static IR drop, partition alone, 1.0x workload (sign-off) | <= 0.5% | 0.190% | P5 |
| Power, workload at TT (sign-off) | | 240.0 mW top with partitions, 5.106 mW each partition | T5, P5 |
| DRC beyond a stock block's rules, LVS | none, clean | none, clean at both levels | T5, P5 |
| Throughput, fixed permutation | >= 7.99 flits/cycle | 8.00 | bench workload |
| Slowest egress | >= 0.998 | 1.00 | bench workload |
| Uncontended latency | <= 8 cycles | 7 | bench workload |
| Pressure latency | <= 5 cycles | 4 | bench pressure |
| Rotating permutation, skewed starts / after a credit stall | >= 7.9 flits/cycle | 8.00 / 8.00 | bench workload |
| Lone urgent flit behind a slow backlog | <= 64 cycles | 29 | bench congestion |
| One flit in eight to a shared egress | >= 6.5 flits/cycle | 6.803 | bench destinations |
| Uniform random destinations | none set (ideal head-of-line switch 4.94) | 3.033 flits/cycle | bench destinations |
| Coverage, lines and branches, each level | >= 90% | 100% and 100% at both levels | P5r, T5r |
| Mutants caught, all and control | >= 26 of 30, >= 14 of 20 | partition 30 and 20, top 30 and 19 | P5r, T5r |
| SLVT share of cells | <= 35% | 4.5% partition, 9.1% top | S2 |
| Partition cells | about 24,000 | 7,928 synthesized, 12,479 placed | P5 |
| Top's own cells | about 17,000 | 55,241 synthesized, 118,035 placed | T5 |
| Placed cells of the switch | about 209,000 | 217,867 (118,035 and 8 x 12,479) | T5, P5 |

## Open items and known weaknesses

- **Thin setup margin at the top.** Sign-off reads +5.6 ps at SS in `func`, where the router's own timer read +11.2 ps after the ECO round (record of runs P5 and T5). The worst paths run from the ingress ports' valid and flit bits into the allowance, urgency and run registers of the requests (`ing4_valid` to `u_ingress4.req_allow[3]`), through four hold buffers. A change of the partition's views or of the port budgets can turn it negative, and the ECO round is where such a miss is repaired.
- **Bench seeds.** The bench runs seed 1, which meets every threshold. In the reference model, seed 10 carries the skewed rotating permutation at 7.70 flits per cycle against 7.9, because how fast the ingresses part after a collision depends on the hold-off draws and the traffic's random urgencies, and no rule bounds that settling time (record W3).
- **Uniform random traffic** runs at 3.03 flits per cycle, against 4.94 for an ideal head-of-line switch on the same traffic. Grants are wasted where ingresses contend. The requirements set no figure for it.
- **One mutant survives at the top**, on bit 29 of a 32-bit event counter of the register ring, which changes only after 2^29 events. The partition catches 30 of 30 and 20 of 20.
- **Estimates.** The register files have a typical-only view, so timing into and out of the 40 banks (with a 10% derate), their power (the specification's 1.0 mW each) and the drop in the ingress rows are estimates. The top's sign-off takes each partition at the 5.106 mW of the partition's own run, because the partition's timing views carry no power.
- **Size.** A partition has 7,928 synthesized cells against about 24,000 in the requirements, and the top 55,241 against about 17,000, because the request window and the allowance logic of each ingress sit in the top. The whole switch places 217,867 cells against about 209,000.
- **Models.** The Murphi models check the protocol at two ports, with queues of one to three flits and urgency at two levels at most (specification, section Model checking).
- **Hand-off read-back, 23 of 24.** The partition's stand-alone shift constraints at SS read setup +5,650.7 ps against sign-off's +5,669.8 ps, 19.1 ps apart against a tolerance of 18.75 ps (run H2). Both sessions time the same path from the `core_rst_n` port with the same input delay, but two gates after the reset buffer (an AO32 and an OA33) read 8.8 and 10.1 ps slower in the hand-off session, which reads the flow's SPEF where sign-off extracts its own. The flow's SPEF gives the reset buffer's net 4.68 fF against sign-off's 4.10 fF, the likely cause, which was not proved.
- **Not run:** capture-mode timing at speed, pattern generation and memory test; resistance and current per bump of the bumps and the package; current density, for which the kit gives no limits; timing of the chip with both switches and their partners.

## Building and testing

The flow is driven by make. Every stage saves a database and is redone only when the content of its inputs changes; `build/` may be a link to a folder elsewhere. Both levels share the procedures and the GDS merge in `flow/lib`, and each stage's inputs list the files there that it reads, so a change to one of them redoes only the stages that use it.

    make ci                     # the test command: what CI runs (.ci/run)
    make place-output_port      # synthesis, floorplan, grid, scan and placement of the partition
    make signoff-output_port    # clock tree, routing, ECO, GDS, views, then the whole sign-off run
    make place-enargite_switch  # the top on the partition's views
    make signoff-enargite_switch
    make signoff                # both levels from a clean checkout, both sign-off runs and the own checks
    make flat-timing clock-skew # the top with the eight partition netlists, one mode and corner a session
    make ir                     # the static drop of both levels at 1.25 times the workload
    make own-checks             # scan shift, four-state reset, SLVT share, floorplans, flat timing, drop and their bad inputs
    make handoff                # GDS, LEF, SS/TT/FF timing views, netlist, SPEF and constraints of both levels in build/handoff
    make handoff-check          # each hand-off SDC read back against the signed-off slacks
    make handoff-reports        # the drop map and flat timing that go with the hand-off views
    make model                  # the protocol models (outside CI)

A release run adds the release bars to the whole sign-off of both levels, after a recording run: `make signoff-output_port signoff-enargite_switch SIGNOFF_FLAGS=--release`. Besides the four tools and `signoff`, the hand-off script needs tcllib and `make model` needs rumur, both Debian packages.

`make ci` runs the bench, coverage and mutants through sign-off at both levels, the partition flow through placement with its gates (unconstrained endpoint, constraint matching nothing, illegal macro, unconnected supply), the equivalence proof of the placed netlist, the four-state reset check, the reference model's tests, and the early sign-off of both levels.

The tools that synthesize, place and route, simulate and prove equivalence are named, with their versions and the step each runs, in `tools/README.rst`. Sign-off is the installed `signoff` command, configured in `signoff/`; the project needs it and writes no check that repeats it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, scan and reset benches, simulation models of the SRAM and clock gate, `pending` |
| `model/`, `tests/cases/` | the Python reference model and its directed cases |
| `proto/` | the Murphi models of the request protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: shared procedures, then setup, floorplan, grid, placement, clock, routing and ECO files per level |
| `tools/` | tool commands, the synthesis script and tool notes |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | analysis and check scripts |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
