# Enargite-SW

Enargite-SW is an 8x8 urgency-aware QoS packet switch for the display and camera fabric of a mobile application processor, in ASAP7 at 1.0667 GHz (937.5 ps). Eight credit-based ingress links of 284-bit flits write into 64-flit queues, each held in five 64x64 two-port SRAMs. Eight hardened output-port partitions (`output_port`, placed as `u_port0` to `u_port7`) each grant one ingress per cycle by effective urgency and then age, and send one flit per cycle. The top level (`enargite_switch`) holds the ingress controllers, the head spine, the promotion unit and the register ring node on its own 100 MHz clock.

![The routed top level](doc/img/enargite_switch.png)

*The routed top level (798.4 x 188.5 um): the eight partitions along the north edge, the head spine below them, and the ingress rows with their 40 register files along the south edge. Drawn by `make picture-enargite_switch` and scaled by `make doc-images`, run T3.*

**Status: not signed off.** Both levels read SIGNOFF OPEN, not PASS: the partition in run P3 (22 checks pass) and the top in run T3b (24 pass). Every layout, timing, power, drop and deck check of sign-off passes at both levels, and flat timing of the whole switch passes in both modes at SS and FF (run F1). What is open is the request protocol under three contention cases that the bench measures (below), and the checks that wait for every bench run to pass: gatesim on those runs, coverage and mutants. Every open item stands in `tb/pending` with its figure.

**RTL freeze** is declared at 6e473cc, the last change of `rtl/`. A later RTL change needs a reason from a report, a review or a failing test. Coverage (90% of lines and branches) runs in CI from here on, and stays open while the bench has listed misses.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition setup, SS, routed and extracted | >= 0 ps | +29.8 ps | P3, 9c54101 |
| Partition hold, FF | >= 0 ps | +10.1 ps | P3, 9c54101 |
| Top setup, SS, sign-off on the partition's views | >= 0 ps | +16.8 ps (func), every mode and corner met | T3b, layout 72acf58 |
| Top hold, FF, sign-off on the partition's views | >= 0 ps | +12.0 ps, every mode and corner met | T3b, layout 72acf58 |
| Flat setup, SS, top and eight partition netlists | >= 0 ps | +24.7 ps (func), +451.6 ps (shift) | F1, 72acf58 |
| Flat hold, FF, top and eight partition netlists | >= 0 ps | +11.3 ps (func and shift) | F1, 72acf58 |
| Partition utilization | 54% | 53.96% | P3 |
| Channels between partitions | <= 10 um | 4.212 um | T3 |
| Static IR drop at 1.25x workload, top and partition added, every instance | <= 3% | 2.111% VDD, 1.905% VSS | I1, 72acf58 |
| Static IR drop, top alone, 1.0x workload (sign-off) | <= 1.9% | 1.466% | T3b |
| Static IR drop, partition alone, 1.0x workload (sign-off) | <= 0.5% | 0.197% | P3 |
| Power, workload at TT (sign-off) | | 231.9 mW top with partitions, 5.061 mW each partition | T3b, P3 |
| DRC beyond a stock block's rules, LVS | none, clean | none, clean at both levels | T3b, P3 |
| Throughput, fixed permutation | >= 7.99 flits/cycle | 8.00 | bench workload, 6e473cc |
| Slowest egress | >= 0.998 | 1.00 | bench workload, 6e473cc |
| Uncontended latency | <= 8 cycles | 7 | bench workload, 6e473cc |
| Pressure latency | <= 5 cycles | 4 | bench pressure, 6e473cc |
| Rotating permutation, skewed starts / after a credit stall | >= 7.9 flits/cycle | 3.86 / 3.70 | bench workload, W1 |
| Lone urgent flit behind a slow backlog | <= 64 cycles | 95 | bench congestion |
| One flit in eight to a shared egress | >= 6.5 flits/cycle | 5.71 | bench destinations |
| SLVT share of cells | <= 35% | 0.4% partition, 8.3% top | S1, T3 |
| Partition cells, synthesized | about 24,000 planned | 7,700 | P1 |
| Top's own cells, synthesized | about 17,000 planned | 48,386 | T3 |

## Open items

- The request protocol carries a rotating permutation with skewed starts at 3.86 flits per cycle and does not recover from a four-cycle credit stall (3.70), against 7.9. Three different changes of the refusal path missed this (record W1), and no backoff draw can reach it: an ingress that wins its head in recovery asks next four slots later and moves three places back in the rotation (record W2). The best figure in the design is kept. A lone urgent flit can wait 95 cycles at a slowly draining egress (limit 64), and one flit in eight to a shared egress gives 5.71 flits per cycle against 6.5.
- With those runs failing, sign-off's gatesim fails on them at both levels, and coverage and mutants do not judge. Mutants are not in CI for that reason.
- The partition's timing views give the top no power, so the top's sign-off takes each partition at the 5.061 mW of the partition's own run, and the register files at the specification's 1.0 mW. The register files have a typical-only view, so their timing, power and drop are estimates.
- The Murphi models check recovery and the equal-urgency prefix rule, and backoff as every possible draw, at two ports and shallow depths only.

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
    make model                  # the protocol models (outside CI)

`make ci` runs the bench and coverage through sign-off at both levels, the partition flow through placement with its gates (unconstrained endpoint, constraint matching nothing, illegal macro, unconnected supply), the equivalence proof of the placed netlist, the four-state reset check, the reference model's tests, and the early sign-off of both levels.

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
