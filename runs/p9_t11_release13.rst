=================================================
Release 1.3: runs V1 to V5, R1 to R4, P9 and T11
=================================================

Release 1.3 folds release 1.2's pressure floor into ``rtl/`` and builds
the top from it with release 1.1's floorplan, outline, pins, grid, spine
and lane gates. The partition's RTL and layout do not change. Hold repair
takes three fixes: buffers only at ends that miss the margin after
extraction, a clock lead for the register files, and scan neighbours on
one clock leaf. The top's last repair and every SPEF that leaves the flow
now use sign-off's extraction (OpenROAD's, with the platform's rules).

Hold buffers of release 1.2
===========================

Release 1.2's top (run T10) holds 20,841 hold buffers. Counted by what
their chains feed (``scripts/hold_causes.py`` on the final netlist) and
priced by ``make stage-power`` on sign-off's extraction of T10's layout:

.. csv-table::
   :header: "Chains into", "Buffers", "mW"
   :widths: 30, 10, 10

   "ingress and other input ports", "6,427", "1.322"
   "register file inputs", "2,479", "1.733"
   "scan inputs (shift paths)", "7,848", "0.543"
   "output ports", "373", "0.125"
   "other logic", "3,714", "0.402"
   "total", "20,841", "4.125"

The same stage power puts T10's top at 182.45 mW, against sign-off's
181.7 mW for the same layout.

Trial on copies of release 1.2's top
====================================

Before the rebuild each fix was tried on a copy of T10's final database
(``make hold-trial``, runs V1 to V5). A trial takes out every hold buffer,
makes the fixes named, routes the copy globally and repairs hold once with
the flow's margins, only at ends that miss. Its power is ``make
stage-power`` at the routed stage, which reads the global routes' wire
estimates, so the figures compare the trials with each other and with V1,
the untouched copy timed the same way, and not with sign-off. Setup cannot
be judged on these estimates: every trial, V1 included, reads -250 ps at
SS on the spine's lanes, which global routing draws differently from the
detailed routes that they stand for.

.. csv-table::
   :header: "Run", "Fixes", "Hold buffers", "Hold buffers (mW)", "Stage power (mW)", "Hold FF (ps)"
   :widths: 6, 30, 12, 12, 12, 10

   "V1", "none (T10 as routed)", "20,841", "4.19", "182.90", "+10.1"
   "V2", "hold once, on routed wires, ends that miss only", "10,439", "3.07", "181.92", "+3.7"
   "V3", "V2 and the register files' clock lead", "9,523", "1.45", "181.48", "+2.5"
   "V4", "V2 and scan neighbours on one leaf", "8,510", "2.90", "181.91", "+4.1"
   "V5", "all three", "7,335", "1.29", "181.48", "+6.0"

- **Hold only where it misses** (V2 against V1) removes 10,402 buffers,
  1.12 mW of them and 0.98 mW of the total. Release 1.2's repair padded
  ends at the clock tree and at global routing on estimated wires, and kept
  those buffers when the routed wires met the margin without them.
- **Clock lead** (V3 against V2) removes every register file buffer (2,327)
  and 1.62 mW of hold buffers, but only 0.44 mW of the total: the
  register files' input capacitance, which the hold buffers switched, is
  now switched by their drivers, and the group of top-level inverters rises
  by 1.24 mW. 683 more buffers go on input ports.
- **Scan by leaf** (V4 against V2) removes 2,051 of 2,557 buffers on shift
  paths, 0.16 mW, and saves nothing in all: the longer scan wires between
  leaves add 0.17 mW to the ingress controllers' flops that drive them.

The trial saves 1.42 mW at most, against the 1.7 mW that the goal of
180.0 mW needs from release 1.2's 181.7 mW. The rebuild went ahead with
all three fixes, because the plan asks for them and the trial could not
show the whole top's power on routed wires.

Rebuild
=======

The flow now repairs setup alone at the clock tree and at global
routing, hangs the register files' clock buffers again on the global
routes' arrivals (``flow/enargite_switch/clock_lead.tcl``), restitches
the top's chains leaf by leaf after the tree, and repairs hold in the ECO
round on sign-off's extraction of the routed layout. A final stage times
the top on sign-off's extraction of its final layout at SS and FF, one
corner a session (``flow/enargite_switch/final.tcl``).

.. csv-table::
   :header: "Run", "Change", "ECO cells", "Hold buffers", "Setup SS / hold FF (ps)", "Stage power (mW)"
   :widths: 6, 34, 9, 9, 16, 12

   "R1", "first form: hold in the ECO round with the stock padding", "14,962", "", "-20.2 (750 ends) / +7.5", ""
   "R2", "hold only at missed ends, setup kept and repaired again", "5,720", "5,824", "+2.7 / +9.9", "181.56"
   "R3", "R2 with register file clock sources nearer (0.5 ps a um)", "6,001", "5,859", "-16.0 (10 ends) / +10.1", "182.11"
   "R4", "R3 with a lead of 70 ps", "5,488", "5,544", "+1.1 / +7.7", "181.47"

Slack is the final stage's, on sign-off's extraction. Stage power reads
the same extraction, on which T10 gives 182.45 mW.

- **R1 failed.** Hold repair in the ECO round, as release 1.2's flow ran
  it, put 14,962 cells on the routed top and broke setup at 750 ends, the
  worst -20.2 ps on ``ing0_flit[261]`` into ``u_ingress0.req_run[12]``
  through three hold buffers. The repair had read sign-off's SPEF alone, so
  the nets that it changed had no wires at all while it worked. In R2 those
  nets take their global routes' estimates under the SPEF, hold repair
  pads only missed ends and keeps the setup margin, and setup is repaired
  once more after it. R1 also traced only 7,988 of the 17,141 scan flops,
  since its chain walk stopped at the inverter pairs that repair had put
  on scan nets.
- **R2** is the layout of release 1.3. Sign-off's slack check on it read
  +8.8 ps setup and +9.9 ps hold, and its power check 146.72 mW with the
  partitions at no power, 180.7 mW with them at 4.252 mW each.
- **R3 and R4** tried to take back the clock tree's 0.35 mW rise by
  hanging the register files nearer their sources and with less lead. The
  clock tree drew the same 11.97 mW in both, and R3 lost setup.

Power by group, sign-off's extraction, stage power at seed 1:

.. csv-table::
   :header: "Group", "T10 (mW)", "R2 (mW)", "Change"
   :widths: 30, 10, 10, 10

   "spine repeaters", "50.31", "50.41", "+0.10"
   "spine gates", "6.47", "6.26", "-0.21"
   "ingress controllers", "20.70", "20.89", "+0.19"
   "top-level logic", "9.53", "10.93", "+1.40"
   "clock tree", "11.63", "11.98", "+0.35"
   "hold buffers", "4.13", "1.06", "-3.07"
   "the rest", "5.67", "6.02", "+0.35"
   "partitions and register files", "74.02", "74.02", ""
   "total", "182.45", "181.56", "-0.89"

R2's 5,824 hold buffers feed 4,635 input port chains, 480 scan inputs and
709 other ends, and none feeds a register file.

Power goal
==========

Three rebuilds (R2 to R4) give 181.5 to 182.1 mW of stage power and
about 180.7 mW at sign-off, against the goal of 180.0 mW. Hold repair
alone cannot reach it. Of release 1.2's 4.13 mW of hold buffers, 1.7 mW
drove the register files, whose input capacitance stays, and most of the
1.06 mW left sits on the ingress inputs. Their minimum input delay is 0 ps
from the mean clock arrival, and the input registers' clock arrives about
50 ps later at FF with its late derate, so each bit needs about 50 ps of
padding there. The slowest hold cell gives about 40 ps, so most bits take
two (``ing3_flit[100]``: HB3xp67 and HB4xp67, 69 ps, hold +29.3 ps). The goal stays in ``tb/pending`` with
these figures.

The floor in the rebuilt top
============================

Synthesis of the folded RTL gives 59,109 cells against release 1.1's
58,929: 48 flops, 130 logic cells and 2 buffers more. Release 1.2's ECO
had added 344 cells to the routed top, most of them repeaters on the
transfer bits. In R2 the placer put the floor's registers as follows
(``scripts/floor_distances.py`` on the final DEF, Manhattan distances
between cell origins):

.. csv-table::
   :header: "Registers", "Flops", "Where they stand (median, least to most)"
   :widths: 26, 8, 50

   "``u_ring.floor_working``", "16", "15.7 um (8.1 to 18.7 um) from the centre of the ring's threshold registers"
   "``u_ring.transfer_floor``", "16", "44.5 um (5.5 to 116.7 um) from the same centre"
   "``u_promotion.lane_floor``", "16", "45.6 um (9.4 to 330.8 um) from the same bit's lane pressure register"

The lane floors stand in their lanes' columns (x from 99 to 703 um), but
not beside their pressure registers, as the plan asks: the flow places the
floor's registers freely, with no guide. The transfer bits, which cross to
those columns within one core period, carry 15 buffers and inverters. The
floor's paths meet timing (none is among the worst of the final stage or
of sign-off). The floor's 48 flops draw 0.02 mW in stage power.

Guided floor placement (R5 to R7, not taken)
--------------------------------------------

After the release run a guide was tried in the placement stage: after
global placement each lane floor went to the place of the same bit's
lane pressure register, and the working and transfer bits to the centre
of the ring's threshold registers, for detailed placement to legalize.
It placed them as the plan asks, the lane floors a median of 1.3 um
(0.6 to 9.2 um) from their pressure bits and the ring's bits 2.5 and
2.1 um from the thresholds' centre, but the re-placed top did not close
hold, and the flow went back to R2's:

.. csv-table::
   :header: "Run", "Change", "Final stage: setup SS / hold FF (ps)"
   :widths: 6, 50, 20

   "R5", "the guide, the flow otherwise as R2", "+11.1 / -0.4 (6 ends)"
   "R6", "R5 and a second hold round on sign-off's extraction of the repaired layout, SS and FF loaded", "+11.1 / -0.3 (4 ends)"
   "R7", "R6 with the second round at FF alone", "-84.3 (466 ends) / +7.4"

The six ends are ingress inputs (``ing5_valid`` into
``u_ingress5.queue_count[6]`` the worst). The ECO round and R6's second
round, which load SS and FF together, read them at +8.6 and +9.8 ps on
the same parasitics where the final stage, with FF alone, reads -0.4 ps.
Sign-off's SDC helper, which the constraints source, counts the port budgets from one register's
clock pin, the nearest to the mean arrival; in a session with both corners
it picks one pin for both, and sign-off and the final stage, one corner at
a time, pick the nearest at each. The ingress inputs' hold at FF thus
reads up to 10 ps apart between the flow's repair sessions and sign-off.
In R2 every such end stayed above the margin in both views, so the
difference did not show. R7's round at FF alone saw the ingress inputs'
hold 10 ps lower, padded 392 ends and resized 1,065 cells, and broke
setup at SS on the same inputs, which it could not see. A repair that
times each corner as sign-off does was not built in this release. The
placement of the floor's registers stays an open item in the README.

Release run
===========

``make signoff`` ran twice from a clean clone with an empty build folder,
with ``THREADS=8`` on 15 cores and 48 GB without swap.

- **At caa04f5** it rebuilt both levels (final DEFs bf48782, P6's, and
  3b1b2515, R2's) and signed off the partition, which failed on its gate
  simulation of the locked bench's pressure run::

      FAIL  gatesim      9 of 10 items passed, 363 s
            fail final/test=pressure: fails from seed1, seed2, seed3, ones: BENCH FAIL 15 errors
            in test pressure, after: BENCH ERROR cycle 7333: floors 5595: egress level 3 driven
            from edge 7321 over floor 2: ingress 3 shows 3 after edge 7326, expected 3 after edge 7325

  The top's sign-off waits for the partition's verdict, so it did not run,
  and the call was stopped in its own checks.
- The same bench, RTL and partition netlist run in the event-driven
  simulator give a pressure latency of 4 and pass every check, where
  sign-off's simulation, in Verilator, gives 5 (``FIGURE
  pressure_latency_cycles 5`` in its log). Sign-off's equivalence check
  proves the netlist equal to its RTL, and the top's gate simulation, on the
  top's netlist, passes the same run. Release 1.1's partition runs took the
  pressure run's older check of at most 5 cycles, which hid the extra edge.
  The item stands in ``tb/pending`` with the reason ``tool:``, ``make
  pressure-netlist`` stands in for it among the own checks, and it fails on
  a netlist with the two pressure bits crossed. A level's verdict file is
  now written on SIGNOFF OPEN too, so that the top is judged, and ``make
  signoff`` fails at its end unless both verdicts are passes.
- **At e241bd7** it rebuilt the same two DEFs and ran both sign-offs and the
  own checks in 99 min 26 s (5,966 s), exit 1 because neither verdict is a pass.
  The machine held at most 37.9 GB in use (sampled every 20 s over
  the whole machine, with a CI run beside it for 11 minutes).
- **At d81d14a**, on a replaced machine (15 cores, 48 GB, no swap), it
  rebuilt the same two DEFs (bf48782 and 3b1b2515) and ran both
  sign-offs and the own checks in 93 min 29 s (5,609 s), exit 2 from make
  because neither verdict is a pass (runs P10, T12, F9, I15, I16 and S9).
  Every figure that P9, T11 and their own checks report came out the same
  to the last digit: the partition OPEN with 26 passed and gatesim open,
  the top OPEN with 28 passed and levels and goals open, setup +8.8 ps,
  shift +425.4 ps, hold +9.9 ps, 180.74 mW, drop 1.436% and 1.347%,
  flat +10.2, +424.4 and +5.5 ps, drop at 1.25 times 1.837% and 1.679%,
  and at seed 70 1.857% and 1.813% with 212.0 mW. The machine held at
  most 29.3 GB in use (sampled every 20 s), with CI for 12 minutes and
  the trial flows of R5 to R7 beside the run for part of it; the largest
  process held 17.6 GB. The top's sign-off took about 55 minutes.

  The last lines of that ``make signoff``::

      output_port: SIGNOFF OPEN output_port (not signed off): 26 passed; open: gatesim;
        not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
      enargite_switch: SIGNOFF OPEN enargite_switch (not signed off): 28 passed; open: levels, goals;
        not applicable: frozen, antenna, faults, record

  and of the top's report, the open goal and the worst slacks::

      fail power_mw: 180.74 (at most 180)
      setup/func/SS 0.008845 ns (at least 0), ing3_valid to u_ingress3.req_run[14]$_DFF_P_/D
      hold/func/FF 0.009862 ns (at least 0), u_ring.u_core.counter[991]$_DFF_P_/QN to u_ring.u_core.snapshot[991]$_DFF_P_/D
      setup/shift/SS 0.42541 ns (at least 0), u_ring.u_core.snapshot[608]$_DFF_P_/QN to u_ring.ring_out_data[0]$_DFF_P_/D

.. csv-table::
   :header: "Run", "Level", "Verdict", "Setup SS (ps)", "Hold FF (ps)", "Power (mW)", "Drop (VDD / VSS)"
   :widths: 6, 14, 26, 12, 10, 10, 14

   "P9", "output_port", "OPEN: 26 passed, gatesim open", "+40.7", "+10.2", "4.252", "0.177% / 0.149%"
   "T11", "enargite_switch", "OPEN: 28 passed, levels and goals open", "+8.8", "+9.9", "180.7", "1.436% / 1.347%"

T11's open items are the partition's OPEN verdict (levels) and the power
goal::

    OPEN  levels       0 of 1 items passed, 0 s
            fail output_port: build/signoff/output_port/report.json says OPEN
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 180.74 (at most 180)

Every other check passed: bench, coverage (100% lines and branches),
mutants (29 of 30, 19 of 20), gate simulation, equivalence (17,149
registers), crossings, timing in both modes at SS, TT and FF, clocks (port
skew 20.0 ps against 46.9), electrical, grid, drop, DRC and LVS. Sign-off's
worst setup is ``ing3_valid`` to ``u_ingress3.req_run[14]`` at +8.8 ps, its
worst hold ``u_ring.u_core.counter[991]`` to its snapshot at +9.9 ps. The
top has 99,155 placed cells against release 1.2's 114,324.

The flow's last slack against sign-off's (RS-3)
-----------------------------------------------

.. csv-table::
   :header: "Timer", "Parasitics", "Setup SS (ps)", "Hold FF (ps)"
   :widths: 34, 30, 12, 12

   "the ECO round's report (router)", "router's extraction", "+0.6", "+9.9"
   "the flow's final stage (router)", "sign-off's extraction", "+2.7", "+9.9"
   "sign-off (T11)", "sign-off's extraction", "+8.8", "+9.9"

On the same parasitics the flow's timer reads 6.1 ps less setup than
sign-off and the same hold. Both name an ingress port's path into a
request register, ``ing2_flit[260]`` and ``ing3_valid``. The router's own
extraction reads 2.1 ps less again.

Own checks
==========

.. csv-table::
   :header: "Run", "Check", "Result"
   :widths: 6, 30, 50

   "F8", "flat timing, top and eight partition netlists", "setup +10.2 ps (func SS), +424.4 ps (shift SS); hold +5.5 ps (FF, both modes), on ``ing4_valid`` into ``u_ingress4.queue_count[0]``"
   "I13", "drop at 1.25 times the workload, seed 1", "1.837% VDD, 1.679% VSS against 3%"
   "I14", "the same at seed 70's permutation", "1.857% VDD, 1.813% VSS against 3%; power 212.0 mW with the partitions at 5.106 mW each"
   "S8", "scan, reset, SLVT, floorplans, wrappers, fold, pressure run", "scan shift on 48 chains (the ring's 544 flops), four-state reset, SLVT 12.1% top and 4.5% partition, floorplans, head-lane wrapper on RTL and netlists, counter wrapper, fold equivalence (its broken copy fails), pressure run on the partition's netlist (its crossed copy fails): all pass"
   "H5", "hand-off read-back", "24 of 24 within 18.75 ps; widest the partition's shift setup at SS, 18.2 ps"

Flat hold at FF fell from +10.8 ps (F5) to +5.5 ps: the ingress inputs now
carry only the padding that their ends miss, and the flat session, with
each partition's own netlist, reads a few ps less than sign-off's +9.9 ps.
The drop at 1.25 times rose on VDD from 1.678% to 1.837%, at the clock
buffer ``clkbuf_2_3__f__019829_`` beside the east ingress rows.

The hand-off (H5) ran in a working build whose final DEFs have the
checksums of P9 and T11, with those runs' reports and ``runs/signoff.csv``
copied in. Its SPEF is now sign-off's extraction: the partition's shift
setup at SS came from 19.1 to 18.2 ps apart, and the top's widest gap is
2.7 ps (hold at TT), against 62.1 ps in release 1.2 (H4).

The hand-off was made again in the release clone at d81d14a after its
``make signoff`` (run H6): ``make handoff handoff-check handoff-reports
handoff-check-fault`` read back 24 of 24 within 18.75 ps with the same
figures as H5. Its files name the runs P9 and T11, whose layouts and
figures P10 and T12 repeat.

The partition's gate simulation, traced
=======================================

Sign-off's command is now at version 1.6d. Its gate simulation of the
partition alone (``signoff run signoff/output_port.toml --only gatesim``
on a rebuilt partition with final DEF bf48782) still fails the pressure
run with the same error at edge 7333. To find the cause, the command's
own Verilator build line, from its ``build.log.cmd``, was run again in a
folder outside the repository with one more source file, a module bound
into ``output_port`` that prints the pin ``egr_pressure``, the
netlist's net behind it (``core_rst_n & egr_pressure[0]``, the D input
of ``pressure_in[0]``) and the two registers at each clock edge::

    bind output_port dbg_port2 dbg_port2_i(core_clk, egr_pressure, n_so3731,
        _s9626_0, _s9627_0, _s9624_0, _s9625_0, n_so3, n_so6, port_pressure);

Its output at ``u_port2``, seed 1 (times in ns)::

    t=6855.373 clk=1 egr=0 d0=0 pin=00 preg=00
    t=6855.842 clk=0 egr=1 d0=0 pin=00 preg=00
    t=6856.311 clk=1 egr=1 d0=0 pin=00 preg=00
    t=6856.311 d0 change -> 1
    t=6857.249 pin change -> 01
    t=6858.656 clk=0 egr=1 d0=1 pin=01 preg=01 port=1

The bench drives the level at the falling edge (6855.842), and the pin
shows it there, but the netlist's continuous assignment behind the pin
keeps the old value until the next rising edge and changes only after
the flop has sampled (6856.311), so ``pressure_in`` takes the level one
edge late and ``port_pressure`` follows three edges after the drive
instead of two. The same build with the RTL partition, which samples the
pin itself, shows ``port_pressure`` two edges after the drive and passes.
The netlist holds the two registers of the RTL, and the event-driven
simulator runs the same files with the level at the register after one
edge. The row in ``tb/pending`` keeps the reason ``tool:`` and now gives
this cause; ``make pressure-netlist`` stands in for the item.
