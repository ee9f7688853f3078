=====================================
Release 1.3: runs V1 to V5, R1 to R4
=====================================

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
