# Enargite-SW

Enargite-SW is an 8x8 urgency-aware QoS packet switch for the display and camera fabric of a mobile application processor, in ASAP7 at 1.0667 GHz (937.5 ps). Eight credit-based ingress links of 284-bit flits write into 64-flit queues, each held in five 64x64 two-port SRAMs. Eight hardened output-port partitions (`output_port`, placed as `u_port0` to `u_port7`) each grant one ingress per cycle by effective urgency and then age, and send one flit per cycle. The top level (`enargite_switch`) holds the ingress controllers, the head spine, the promotion unit and the register ring node on its own 100 MHz clock.

![The routed top level](doc/img/enargite_switch.png)

*The routed top level (798.4 x 188.5 um): the eight partitions along the north edge, the head spine below them, and the ingress rows with their 40 register files along the south edge. Drawn by `make picture-enargite_switch` and scaled by `make doc-images`, run T2.*

**Status: not signed off.** Neither level has a SIGNOFF PASS. The partition passes every layout, timing and deck check of sign-off (run P2); what fails there is driven by the bench. The top level is routed with 20 ps of setup and 5.5 ps of hold still missing (run T2). Every open item stands in `tb/pending` with its figure. RTL freeze has not been declared.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Partition setup, SS, routed and extracted | >= 0 ps | +29.8 ps | P2, dc54ee2 |
| Partition hold, FF | >= 0 ps | +10.1 ps | P2, dc54ee2 |
| Partition placed setup, SS | >= -47 ps | +39.2 ps | P1, fd17677 |
| Top placed setup, SS, on the partition's views | >= -47 ps | +44.9 ps | T2, 51c8416 |
| Top setup, SS, routed after ECO (flow's timer) | >= 0 ps | -20.2 ps, 7 endpoints | T2, 51c8416 |
| Top hold, FF, routed after ECO (flow's timer) | >= 0 ps | -5.5 ps, 1 endpoint | T2, 51c8416 |
| Partition utilization | 54% | 53.96% | P2 |
| Channels between partitions | <= 10 um | 4.2 um | T2 |
| Static IR drop, top's share, grid only, 1.0x workload | 1.9% | 1.07% VDD, 1.02% VSS | G1 |
| Static IR drop at 1.25x peak, every instance, both levels | 3% | not run | |
| Throughput, fixed permutation | >= 7.99 flits/cycle | 8.00 | bench workload, 6da79d7 |
| Slowest egress | >= 0.998 | 1.00 | bench workload, 6da79d7 |
| Uncontended latency | <= 8 cycles | 7 | bench workload, 6da79d7 |
| Pressure latency | <= 5 cycles | 4 | bench pressure, 6da79d7 |
| Rotating permutation, skewed starts / after a credit stall | >= 7.9 flits/cycle | 3.86 / 3.70 | bench workload, W1 |
| SLVT share of cells | <= 35% | 0.4% partition, 7.1% top | S1 |
| Partition cells, synthesized | about 24,000 planned | 7,700 | P1 |
| Top's own cells, synthesized | about 17,000 planned | 48,108 | T2 |

## Open items

- The request protocol carries a rotating permutation with skewed starts at 3.86 flits per cycle and does not recover from a four-cycle credit stall (3.70), against 7.9. Three different changes of the refusal path missed this (record W1); the best figure in the design is kept. A lone urgent flit can wait 95 cycles at a slowly draining egress (limit 64), and one flit in eight to a shared egress gives 5.71 flits per cycle against 6.5.
- Sign-off's bench-driven checks (bench, gatesim, coverage, mutants, power, ir) fail at both levels while any bench run fails. Mutants in CI are not turned on, since the bench does not yet pass.
- The top level misses setup by 20.2 ps on 7 endpoints and hold by 5.5 ps on one endpoint after its ECO round.
- The top's first whole sign-off run was stopped in DRC after 2 h 30 min and has no verdict (run T2). Before the stop it read setup -13.5 ps at SS and hold -11.5 ps at FF on the ingress input paths, and crossings failed on the reset synchronizers' test bypass as synthesized.
- Flat timing across the hierarchy, and the IR map of both levels at 1.25 times the workload's power, have not been run.
- The Murphi models check recovery and the equal-urgency prefix rule, and backoff as every possible draw, at two ports and shallow depths only.
- The top's synthesized count (48,108) is above the 34,000 in the specification's limit file; the size check allows 1.5 times that figure and passes it.

## Building and testing

The flow is driven by make. Every stage saves a database and is redone only when the content of its inputs changes; `build/` may be a link to a folder elsewhere.

    make ci                     # the test command: what CI runs (.ci/run)
    make place-output_port      # synthesis, floorplan, grid, scan and placement of the partition
    make signoff-output_port    # clock tree, routing, ECO, GDS, views, then the whole sign-off run
    make place-enargite_switch  # the top on the partition's views
    make signoff-enargite_switch
    make scan-sim-output_port xcheck vt-share
    make model                  # the protocol models (outside CI)

`make ci` runs the bench through sign-off at both levels, the partition flow through placement with its gates (unconstrained endpoint, constraint matching nothing, illegal macro, unconnected supply), the equivalence proof of the placed netlist, the four-state reset check, the reference model's tests, and the early sign-off of both levels.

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
