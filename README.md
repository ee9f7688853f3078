# Enargite-SW

Enargite-SW is an 8x8 urgency-aware QoS packet switch for the display and camera fabric of a mobile application processor, in ASAP7 at 1.0667 GHz (937.5 ps). Eight credit-based ingress links of 284-bit flits write into 64-flit queues, each held in five 64x64 two-port SRAMs. Eight hardened output-port partitions (`output_port`, placed as `u_port0` to `u_port7`) each grant one ingress per cycle by effective urgency and then age, and send one flit per cycle. The top level (`enargite_switch`) holds the ingress controllers, the head spine, the promotion unit and the register ring node on its own 100 MHz clock. Release 1.2 added a pressure floor that software sets through the register ring, made as an ECO on release 1.1's routed top. Release 1.3 holds the floor in the RTL and builds the top from it.

![The routed top level](doc/img/enargite_switch.png)

*The routed top level of release 1.3 (805.2 x 202.0 um): the eight partitions along the north edge, the head spine below them, and the ingress rows with their 40 register files along the south edge. Drawn by `make picture-enargite_switch` and scaled by `make doc-images`, layout of run T11 (final DEF 3b1b2515).*

## Releases

| Release | Commit | Runs | Verdict |
|---|---|---|---|
| 1.0 | e64f458 (layouts), ad9ca0f (documents, tag `v1.0`) | P5, T5 by `make signoff`; P5r, T5r with the release bars at 5352c33 | SIGNOFF PASS at both levels |
| 1.1 | f53f99f (the layouts; later commits change documents, records, run labels, the open-items list and, at 3c527d4, the lane builder's code with the same placed database) | P6, T6 by `make signoff`, own checks F3, I3, I4, S3, hand-off H3 | SIGNOFF PASS at both levels, power goal met |
| 1.2 | 24ae394 (release 1.1's layouts and the ECO as at 8dc2d7e; later commits change records, documents and the text of `tb/pending`) | P8, T9 (release 1.1's top) and T10 (the changed top) by one `make signoff` on a replaced machine, own checks F6, F7, I9 to I12, S6, S7; first release run at 8dc2d7e (P7, T8, T7 stopped), hand-off H4 | SIGNOFF PASS for the partition (P8), release 1.1's top (T9) and the changed top (T10) |
| 1.3 | d81d14a (the fold, the rebuilt top and its flow as at e241bd7, with `make signoff`'s order and the text of `tb/pending` changed after it; later commits change records, documents and a measuring script) | P10, T12 by one `make signoff` in a clean clone with an empty build folder, own checks F9, I15, I16, S9, hand-off H6; the same layouts and figures as the first release run at e241bd7 (P9, T11, F8, I13, I14, S8, hand-off H5); rebuild runs R1 to R7, hold trials V1 to V5 | SIGNOFF OPEN at both levels: the partition's gate simulation of the pressure run (a fault of the command's simulation, `tool:` row) and the top's power goal (180.7 mW against 180.0) stand in `tb/pending`; every other check passes |

**Release 1.3** folds release 1.2's pressure floor into `rtl/` and builds the top from it with release 1.1's floorplan, outline, pins, grid, spine and lane gates; the partition's RTL and layout do not change (its final DEF keeps P6's checksum, bf48782). `make fold-equiv` proves the top synthesized from `rtl/` equal to release 1.2's patched RTL. Hold repair takes three fixes: buffers only at ends that miss the margin after extraction, the register files' clock lead derived per corner (plan, section Register file clock lead) and set on global routes, and the top's scan chains restitched leaf by leaf after the clock tree. The top's last repair, its final timing and every SPEF that leaves the flow use sign-off's extraction (OpenROAD's, with the platform's rules), so the hand-off now reads the capacitances that sign-off reads. The top's hold buffers fell from 20,841 (4.13 mW) to 5,824 (1.06 mW), but the top draws 180.7 mW at sign-off against 181.7 mW in release 1.2, short of the goal of 180.0 mW: the register files' input capacitance that the removed buffers switched is now switched by their drivers, and the buffers left pad the ingress inputs' hold. The trial on copies of release 1.2's top, the three rebuilds and the figures by group are in the record of release 1.3 (runs V1 to V5, R1 to R4, P9 and T11; a guided placement of the floor's registers, runs R5 to R7, was not taken). One `make signoff` at d81d14a, from a clean clone with an empty build folder on a replaced machine with 15 cores and 48 GB without swap, rebuilt both levels to the same final DEFs (bf48782 and 3b1b2515) and ran both sign-offs and the own checks in 93 min 29 s (5,609 s), with at most 29.3 GB of memory in use on the machine; every figure of P10, T12 and their own checks repeats those of the run at e241bd7 (P9, T11, 99 min 26 s, 37.9 GB) to the last digit reported. A first call at caa04f5 had stopped after the partition's sign-off failed on its gate simulation, which held back the top's.

**Release 1.2** adds a floor under the pressure level that each ingress reports upstream, so that chip software can throttle an initiator from the switch. The ring register PRESS_FLOOR at 0x0C holds a 2-bit floor for each ingress; it travels to the core with the maps and thresholds, and `ingN_pressure` shows the higher of release 1.1's level and the floor two core edges after the core's copy (Enargite-SW interface specification, section Pressure floor). With every floor at 0 the switch behaves as release 1.1. The change was an ECO on release 1.1's final top: at 24ae394 release 1.1's RTL, scripts and layouts stay as they are, `eco/` holds the RTL and bench patches that `make` applies to copies in the build folder, and `flow/enargite_switch/floor_eco.tcl` patches release 1.1's database at the changed registers' inputs. It adds 344 cells and moves, removes or resizes none (records E1 and E2). The partition is not touched. The changed top has its own sign-off configuration there, `signoff/enargite_switch_floor.toml`, which includes the same locked limits and adds a `[frozen]` table started from release 1.1's final top and goals on the cells added, moved and removed. One `make signoff` at 24ae394, in a clean clone with an empty build folder on a replaced machine, rebuilt all three layouts to the checksums of P6, T6 and E2 and gave SIGNOFF PASS for the partition (P8, the same layout as P6), release 1.1's top (T9, its record check 37 of 37 against release 1.1's figures) and the changed top (T10, 31 checks, goals 10 of 10 met: 344 cells added and none moved or removed, 181.7 mW against the goal of 192.0), the two tops side by side, and the own checks passed on both tops (record of runs P8, T9 and T10). The first release run at 8dc2d7e had signed off the partition and the changed top (P7, T8) but not release 1.1's top, whose run was stopped for want of memory (record of runs P7, T7 and T8).

**Release 1.1** takes power out of the switch at the workload that sign-off measures: 181.6 mW at TT against release 1.0's 240.0 mW, below the goal of 192.0 mW, with every limit of the specification held. One `make signoff` from a clean checkout of f53f99f with an empty build folder rebuilt both levels and gave runs P6 and T6, with the own checks on the same layouts, and recorded their figures in `runs/signoff.csv`. After f53f99f the README, `doc/`, `runs/`, the hand-off files' run labels and seed, the stage-power default, `tb/pending` and the lane builder's code changed; the lane builder gives the same placed database, so the flow redid no later stage and the top's final DEF kept T6's checksum. The causes, the fixes and the power by group before and after are in the record of runs U1 to U5.

**Release 1.2** is rebuilt from its own commit: clone the repository, check out 24ae394 into a clean folder and run `make signoff` with an empty build folder. That rebuilds release 1.1's partition and top, applies the patches of `eco/` to copies in the build folder, makes the ECO on release 1.1's final top, and signs off the partition and both tops. Its sign-off against today's lock fails the lock check on the bench: `signoff run ... --only lock` at 24ae394 names `tb/enargite_tb.sv` as changed for the partition and both tops, because that commit's `tb/` holds release 1.1's bench and the floor's bench only as a patch in `eco/`, while the locked bench is release 1.2's with the patch applied. Its limits files match today's lock. Under the files of its own commit it passed (runs P8, T9 and T10).

**Release 1.0** is rebuilt from its own commit: check out e64f458 (or tag `v1.0`) into a clean folder and run `make signoff` with an empty build folder. Its sign-off against today's lock fails the lock check, since the specification's limits changed after it (outline goals on the die area of both levels, and the partition's cell limit of 16,000): `signoff run ... --only lock` at e64f458 names both limits files, and the bench, which gained two checks at 65236c2, before the locked copy. Under the files of its own commit it passed (runs P5 and T5, and P5r and T5r with the bench of 5352c33).

**RTL freeze** is declared again at 689ade9, which folds release 1.2's RTL patch into `rtl/` as it stands, so that main holds one design and one top: the released ECO comes back into the RTL, and the top is built from it with release 1.1's floorplan, outline and pins. `make fold-equiv` proves the top synthesized from `rtl/` equal to release 1.2's patched RTL, rebuilt from 24ae394, and `make fold-equiv-fault` proves a copy with one floor bit's reset value flipped different. The locked bench, which is release 1.2's, passes on the folded RTL at both levels (`signoff run ... --only lock,design,bench`). No other RTL change was made, and a later one needs a reason from a report, a review or a failing test.

The freeze before it was declared at c16df4f, the last change of `rtl/` in release 1.1. The power report of run T5 gave its reason: every head toggled its lane along the whole spine, and the spine's repeaters drew 102.2 of the 240.0 mW. Each ingress now closes the lanes on the side away from its flit's partition with two side registers and 3,976 kit AND gates (plan, section Head lanes). The change was reviewed by a reader who had no part in it (rows PR and GR of the design review), and the locked bench, gatesim, coverage and mutants pass at both levels (P6, T6). The request path is unchanged, so the reference model and the protocol models were not run again.

## Targets and results

Release 1.3's column gives runs P9 and T11 and their own checks, from one `make signoff` at e241bd7 in a clean clone with an empty build folder; the release run at d81d14a (P10, T12, F9, I15, I16, S9) repeated every figure of the column to the last digit reported, and the hand-off read-back was run again on it (H6). On main after the release, `make signoff` at 1c448d1 from an empty build folder on a replaced machine rebuilt the same final DEFs, and at a87c38b signed them off again after the plan's change; both repeated the column's sign-off figures and verdicts (runs P11 to T14, record of runs P11, P12, T13 and T14). The rotating permutations' figures come from records W4 (at 763c073) and W5 (at 3ce80a7). Release 1.2's column gives its changed top and partition (runs T8 and P7, repeated to the last digit reported by T10 and P8 at 24ae394). Own checks are named by their runs.

| Target | Specification | Release 1.3 | Release 1.2 | Runs (1.3 / 1.2) |
|---|---|---|---|---|
| Partition setup, SS, routed and extracted | >= 0 ps | +40.7 ps | +40.7 ps | P9 / P7 |
| Partition hold, FF | >= 0 ps | +10.2 ps | +10.2 ps | P9 / P7 |
| Top setup, SS, sign-off on the partition's views | >= 0 ps | +8.8 ps (func, `ing3_valid` to `u_ingress3.req_run[14]`), +425.4 ps (shift), every mode and corner met | +15.3 ps (func, `ing1_valid` to `u_ingress1.req_allow[12]`), +311.8 ps (shift) | T11 / T8 |
| Top hold, FF, sign-off on the partition's views | >= 0 ps | +9.9 ps, every mode and corner met | +12.6 ps, every mode and corner met | T11 / T8 |
| Flat setup, SS, top and eight partition netlists | >= 0 ps | +10.2 ps (func), +424.4 ps (shift) | +12.8 ps (func), +249.7 ps (shift) | F8 / F5 |
| Flat hold, FF, top and eight partition netlists | >= 0 ps | +5.5 ps (func and shift) | +10.8 ps (func and shift) | F8 / F5 |
| Partition outline | <= 4,891 um2 (goal) | 4,890 um2, 53.70% utilization | the same | P9 / P7 |
| Top outline | <= 162,630 um2 (goal) | 162,627.9 um2 (805.248 x 201.960 um), 41.35% utilization | 162,627.9 um2, 41.98% utilization | T11 / T8 |
| Channels between partitions | <= 10 um | 4.320 um | 4.320 um | S8 / S5 |
| Static IR drop at 1.25x workload, top and partition added, every instance | <= 3% | 1.837% VDD, 1.679% VSS | 1.678% VDD, 1.792% VSS | I13 / I7 |
| The same at seed 70's permutation, the peak since the lanes close | <= 3% | 1.857% VDD, 1.813% VSS | 1.772% VDD, 1.832% VSS | I14 / I8 |
| Static IR drop, top alone, 1.0x workload (sign-off) | <= 1.9% | 1.436% VDD, 1.347% VSS | 1.280% VDD, 1.280% VSS | T11 / T8 |
| Static IR drop, partition alone, 1.0x workload (sign-off) | <= 0.5% | 0.177% VDD, 0.149% VSS | the same | P9 / P7 |
| Power, workload at TT (sign-off) | <= 180.0 mW (goal of release 1.3; 192.0 before) | 180.7 mW, missed (`tb/pending`); each partition 4.252 mW; hold buffers 1.06 mW in stage power | 181.7 mW; hold buffers 4.13 mW in stage power | T11, R2 / T8, T10 |
| Power at seed 70's permutation, TT (own figure) | none set | 212.0 mW, partitions at 5.106 mW each | 215.3 mW, partitions at 5.106 mW each | I14 / I8 |
| Hold buffers of the top | none set | 5,824 | 20,841 | R2 / T10 |
| DRC beyond a stock block's rules, LVS | none, clean | none, clean | none, clean | T11, P9 / T8, P7 |
| Equivalence: sign-off's, and the fold's with release 1.2's patched RTL | pass | pass, and `make fold-equiv` pass (`fold-equiv-fault` fails as it must) | pass (ECO against the patched RTL's synthesis) | T11, S8 / T8 |
| Gate simulation of the locked bench | pass | top pass; partition open on the pressure run's floor checks in sign-off's simulation, pass in the event-driven simulator (`make pressure-netlist`) | pass (release 1.1's bench at the partition) | T11, P9, S8 / T8, P7 |
| Throughput, fixed permutation | >= 7.99 flits/cycle | 8.00 | 8.00 | bench workload |
| Slowest egress | >= 0.998 | 1.00 | 1.00 | bench workload |
| Uncontended latency | <= 8 cycles | 7 | 7 | bench workload |
| Pressure latency, every floor at 0 | <= 5 cycles | 4 | 4 | bench pressure |
| Pressure latency above a floor (goal) | <= 5 cycles | 4 | 4 | bench pressure |
| Rotating permutation, skewed starts / after a credit stall, over the 2,000 cycles after 300 (plan, section Throughput under contention) | >= 7.9 flits/cycle | 8.00 / 8.00 at seed 1; missed: worst 6.99 / 7.72 over seeds 1 to 64 | the same RTL: 8.00 / 8.00 at seed 1; missed | bench workload, W4 |
| Lone urgent flit behind a slow backlog | <= 64 cycles | 29 | 29 | bench congestion |
| Every eighth flit to a shared egress | >= 6.5 flits/cycle | 6.803 | 6.803 | bench destinations |
| Uniform random destinations | none set (ideal head-of-line switch 4.94) | 3.033 flits/cycle | 3.033 flits/cycle | bench destinations |
| Coverage, lines and branches, each level | >= 90% | 100% and 100% | 100% and 100% | T11, P9 / T8 |
| Mutants caught, all and control | >= 26 of 30, >= 14 of 20 | 29 of 30 and 19 of 20, the same two survivors | 29 of 30 and 19 of 20 | T11, P9 / T8 |
| SLVT share of cells | <= 35% | 12.1% top (99,155 cells), 4.5% partition | 8.4% top (114,324 cells), 4.5% partition | S8 / S5 |
| Partition cells | 16,000 (limit) | 7,928 synthesized, 12,479 placed | the same | P9 / P7 |
| Top's own cells | 96,000 (limit) | 59,109 synthesized, 99,155 placed | 59,123 synthesized, 114,324 placed | T11 / T8 |
| Placed cells of the switch | about 209,000 | 198,987 (99,155 and 8 x 12,479) | 214,156 (114,324 and 8 x 12,479) | T11, P9 / T8, P7 |
| Hand-off read-back within 2% of the period | 24 of 24 | 24 of 24, the widest 18.2 ps apart (the partition's shift setup at SS) | 20 of 24 | H5, H6 / H4 |

## Open items and known weaknesses

- **Setup margin at the top.** Sign-off reads +8.8 ps at SS in `func`, on `ing3_valid` into `u_ingress3.req_run[14]`, on release 1.3's top (run T11), against +15.3 ps on release 1.2's (run T8). The ingress ports' paths into the request registers are the tightest. The flow's final stage, on sign-off's extraction, read +2.7 ps where sign-off read +8.8 ps in its slack check of the same layout (run R2): the flow times one corner a session on the views of the partition as sign-off does, but its worst path differs, so its margin of 10 ps is not held exactly at sign-off (record of release 1.3).
- **Power goal missed.** The top draws 180.7 mW at sign-off (run T11) against the goal of 180.0 mW, from release 1.2's 181.7 mW. The three hold fixes took the top's hold buffers from 20,841 to 5,824 and from 4.13 to 1.06 mW, but about 1.4 mW of that was the register files' input capacitance, which their drivers switch now, and most of the buffers left pad the ingress inputs, whose minimum input delay of 0 ps from the mean clock arrival needs about 50 ps at FF on every bit. Three rebuilds (R2 to R4) and the trial on copies of release 1.2 (V1 to V5) found no more in hold repair. The goal stands in `tb/pending` (record of release 1.3).
- **Partition gate simulation in sign-off.** Sign-off's gate simulation of the partition runs the top's RTL around the partition's netlist in Verilator, and there reads the egress pressure one edge later at the ingress than the RTL (5 cycles against 4), so every floor check of the locked bench's pressure run fails by one edge (run P9). The same RTL, netlist and bench in the event-driven simulator read 4 cycles and pass (`make pressure-netlist`, an own check, which fails on a netlist with the two pressure bits crossed), sign-off's equivalence check proves the netlist equal to its RTL, and the top's gate simulation, with the top's netlist, passes. A traced copy of the command's own simulation build (signoff 1.6d) shows why: the bench drives the level at the falling edge and the partition's pin takes it there, but the netlist's continuous assignment behind the pin keeps the old value until the next rising edge, after the first register has sampled; the RTL partition samples the pin itself. The row stands in `tb/pending` with the reason `tool:` and this cause (record of release 1.3, section The partition's gate simulation, traced). Tried again with signoff 1.6d on a replaced machine (runs P11 and P12), it fails the same way. Release 1.1's partition runs had taken the pressure run's older check of at most 5 cycles.
- **Memory and time of `make signoff`.** The top's sign-off holds 13 to 20 GB in its power check beside timing sessions of 2 to 5 GB each, so it runs alone; only the partition's sign-off runs beside the top's flow. At d81d14a `make signoff` took 93 min 29 s (5,609 s) on 15 cores with 48 GB and no swap; the machine held at most 29.3 GB in use, with CI and a trial flow of the top beside the run for part of it, and the largest process 17.6 GB. At e241bd7 it took 99 min 26 s, with at most 37.9 GB in use (record of release 1.3).
- **Two mutants survive sign-off's bench.** Sign-off's draw at the top stuck one side gate's enable pin at 1 (`u_spine.ingress[4].east.bit_lane[226].u_gate`, pin B) and bit 29 of FLITS_IN_1's increment at 0; release 1.3's top catches 29 of 30 and 19 of 20, as release 1.2's did 29 of 30 and 19 of 20. The side-gate mutant changes no port of the switch: a partition loads ingress i's head only with its grant and `head_valid[i]`, which is set only at the flit's own partition on the open side, so only a check inside the switch sees the leaked bit. Sign-off's bench may not reach inside the design, and sign-off runs its mutants on a flattened copy in which the partitions' pins have no names. The counter mutant shows only after 2^29 accepted flits, some nine hours of simulation against the 40 s that sign-off allows all runs together, and a counter starts only at 0 and cannot be written over the ring. Two wrappers of the bench in `tb/internal/` catch both outside sign-off, as own checks: `make head-lanes head-lanes-netlist` checks the plan's rule for closed lanes at the partitions' pins at every edge, on the RTL and the final netlists, and `make counter-wrap` preloads the RTL's counters near their carries (RTL only). Both fail on their mutant and pass on the design.
- **Partition power follows the top's bench.** The partition's sign-off takes its activity from the top-level bench's partition instances, so closing the lanes also brought each partition from 5.106 to 4.252 mW (run P6). At seed 70's permutation more drops toggle; the figure at seed 70 takes each partition at release 1.0's 5.106 mW, when every drop toggled, as an upper bound.
- **Floor registers placed freely.** The plan puts the floor's working and transfer bits beside the ring node's threshold registers and the floors in use beside each lane's pressure register. The release's flow gives them no guide: in the final layout the working bits stand a median of 15.7 um from the threshold registers' centre, the transfer bits 44.5 um, and the lane floors 45.6 um (up to 330.8 um) from their pressure registers (`scripts/floor_distances.py`). Their paths meet timing. A guide in the placement stage put them within a few um (runs R5 to R7), but the re-placed top missed hold at FF by 0.3 to 0.4 ps on a few ingress inputs, and a second hold round at FF alone broke setup at SS; the flow went back to R2's (record of release 1.3, section Guided floor placement).
- **Port budgets in the flow's two-corner sessions.** The constraints count port budgets from the register clock pin nearest the mean arrival, chosen by sign-off's SDC helper. The flow's repair sessions load SS and FF together and get one pin for both, where sign-off and the flow's final stage, one corner at a time, take the nearest at each, so the ingress inputs' hold at FF can read up to 10 ps apart between the repair and sign-off (runs R5 to R7). R2, the released layout, meets the margin in both views; a repair that times each corner on its own was not built.
- **Rotating permutations missed over urgency draws.** The target of 7.9 flits per cycle over the 2,000 cycles after 300 warm-up cycles is met at seed 1, which the bench runs, and missed at other draws of the traffic's urgencies: over bench seeds 1 to 64 the skewed case falls below it at 6 seeds (worst 6.99, seed 17) and the stalled case at 2 (worst 7.72, seed 44), with the same figures on the RTL and the reference model (record W4). From a core reset, at the edges that the plan gives, over 1,000 draws on the RTL (the same figures as the model at every draw), the skewed case's worst is 7.44 over 3,000 cycles after 300 (7.17 over 2,000) and a 74-cycle credit withholding's worst is 7.49 (7.24), with 44 and 23 draws below 7.9 (record W5); these are the worst of the draws run, not floors, since other draws may go lower. Every draw carries 8.00 in the 2,000 cycles after its window, so permutation traffic sustains eight flits per cycle in steady state, as the requirements ask. How fast the ingresses part after a collision depends on the hold-off and urgency draws, and no rule bounds that settling time. Three attempts are on record (W1 to W3); meeting the target would need another redesign of the request protocol.
- **Uniform random traffic** runs at 3.03 flits per cycle, against 4.94 for an ideal head-of-line switch on the same traffic. Grants are wasted where ingresses contend. The requirements set no figure for it.
- **Estimates.** The register files have a typical-only view, so timing into and out of the 40 banks (with a 10% derate), their power (the specification's 1.0 mW each) and the drop in the ingress rows are estimates. The top's sign-off takes each partition at the 4.252 mW of the partition's own run, because the partition's timing views carry no power.
- **Size.** A partition has 7,928 synthesized cells against about 24,000 in the requirements, and the top 59,109 against about 17,000, because the request window and the allowance logic of each ingress sit in the top. The whole switch places 198,987 (99,155 and 8 x 12,479) against about 209,000.
- **Models.** The Murphi models check the protocol at two ports, with queues of one to three flits and urgency at two levels at most (specification, section Model checking).
- **Hand-off read-back.** The hand-off constraints, read with the SPEF of sign-off's extraction, read back within 18.75 ps in 24 of 24 comparisons (runs H5 and H6, layouts of T11 and P9, which T12 and P10 repeat). The widest is the partition's shift setup at SS, 18.2 ps apart (+5,651.6 against +5,669.8 ps), on the path from `core_rst_n` that missed by 19.1 ps on the router's SPEF in releases 1.0 to 1.2; sign-off's extraction took 0.9 ps of that gap, and the rest was not explained. H5 was made in a working build whose final DEFs have the checksums of T11 and P9, with those runs' reports copied in, and H6 in the release clone at d81d14a after its `make signoff` (record of release 1.3).
- **Pressure floor, what the bench leaves out.** The bench finds the core's copy edge from the ports, since it may not reach inside the design, and checks the pin at exactly two edges after it on empty ingresses. A floor and an egress level that change in one cycle are checked only by the every-cycle comparison under random traffic, not at a chosen edge. After a core reset the bench checks the pins at 0 until two edges after the reset, then only against floor sets that the reload may carry, because the reload's copy edge cannot be found from the ports. A STATUS read within two ring cycles of a core reset can read bit 1 clear before the ring has seen the reload asked (interface specification, section Pressure floor).
- **Reference model.** The model's two-clock system, which carries the configuration handshake, runs no traffic, so its reset cases with floors in traffic use the single-clock switch.
- **Not run:** capture-mode timing at speed, pattern generation and memory test; resistance and current per bump of the bumps and the package; current density, for which the kit gives no limits; timing of the chip with both switches and their partners.

## Building and testing

The flow is driven by make. Every stage saves a database and is redone only when the content of its inputs changes; `build/` may be a link to a folder elsewhere. Both levels share the procedures and the GDS merge in `flow/lib`, and each stage's inputs list the files there that it reads, so a change to one of them redoes only the stages that use it.

    make ci                     # the test command: what CI runs (.ci/run)
    make place-output_port      # synthesis, floorplan, grid, scan and placement of the partition
    make signoff-output_port    # clock tree, routing, ECO, GDS, views, then the whole sign-off run
    make place-enargite_switch  # the top on the partition's views
    make signoff-enargite_switch
    make signoff                # both levels from a clean checkout: the partition's sign-off beside the top's flow, then the top's, then the own checks
    make fold-equiv             # the top's synthesis proved equal to release 1.2's patched RTL, rebuilt from 24ae394
    make fold-equiv-fault       # the same proof must fail on a copy with one floor bit's reset value flipped
    make flat-timing clock-skew # the top with the eight partition netlists, one mode and corner a session
    make ir                     # the static drop of both levels at 1.25 times the workload
    make ir-seed70              # the same at seed 70's permutation, the peak since the head lanes close
    make stage-power            # the top's power by group at a stage (POWER_STAGE=2_place ... 5_eco, POWER_SEED=N)
    make peak-power             # the final layout's power at seed 70's permutation
    make own-checks             # scan shift, four-state reset, SLVT share, floorplans, flat timing, drop at both seeds, power at seed 70, the head-lane and counter wrappers, the fold's equivalence, the pressure run on the partition's netlist, and their bad inputs
    make hold-trial             # hold repair tried again on a copy of a final top (TRIAL_START, TRIAL_FIXES="once lead leaves")
    make handoff                # GDS, LEF, SS/TT/FF timing views, netlist, SPEF (sign-off's extraction) and constraints of both levels in build/handoff
    make handoff-check          # each hand-off SDC read back against the signed-off slacks
    make handoff-reports        # the drop map and flat timing that go with the hand-off views
    make rotating-draws         # the rotating permutations at bench seeds SEEDS=1-64, on the reference model and the RTL (record W4)
    make reset-draws            # the rotating permutations from a core reset at bench seeds SEEDS, on the reference model and the RTL, which must agree (record W5)
    make model                  # the protocol models (outside CI)

A release run adds the release bars to the whole sign-off of both levels, after a recording run: `make signoff-output_port signoff-enargite_switch SIGNOFF_FLAGS=--release`. Besides the four tools and `signoff`, the flow runs OpenROAD's extraction (`openroad`, installed with the layout tools), the hand-off script needs tcllib and `make model` needs rumur, both Debian packages.

`make ci` runs the bench, coverage and mutants through sign-off at both levels, the partition flow through placement with its gates (unconstrained endpoint, constraint matching nothing, illegal macro, unconnected supply), the equivalence proof of the placed netlist, the four-state reset check, the reference model's tests, the rotating permutations from a core reset on the RTL and the model at seeds 1 to 8 (which must agree), the early sign-off of both levels, and the proof that the top's synthesis equals release 1.2's patched RTL, with its broken copy.

The tools that synthesize, place and route, simulate and prove equivalence are named, with their versions and the step each runs, in `tools/README.rst`. Sign-off is the installed `signoff` command, configured in `signoff/`; the project needs it and writes no check that repeats it.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking testbench, scan and reset benches, simulation models of the SRAM and clock gate, `pending` |
| `model/`, `tests/cases/` | the Python reference model and its directed cases |
| `tests/rtl/` | a harness of the RTL for the rotating permutations from a core reset, beside the reference model (`make reset-draws`) |
| `proto/` | the Murphi models of the request protocol |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: shared procedures, then setup, floorplan, grid, placement, clock, routing and ECO files per level |
| `tools/` | tool commands, the synthesis script and tool notes |
| `signoff/` | sign-off configurations and the specification's limits |
| `scripts/` | analysis and check scripts |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the table of runs and a record of each run that decided something |
