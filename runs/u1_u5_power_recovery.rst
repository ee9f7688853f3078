====================================================
U1 to U5: power recovery at the permutation workload
====================================================

Release 1.0 draws 240.0 mW at TT on the workload that sign-off measures
(run T5). Release 1.1 aims at 192.0 mW, a fifth less, on the same workload,
window and register-file figure, with every limit held. This record gives
the causes found in the reports, each fix, the power by group before and
after, and the timing, drop and cell figures of the layouts. The sign-off of
the result is record P6 and T6.

How power was judged
====================

Sign-off's per-instance table (``power/instances.tsv`` of the top's sign-off
folder) is summed by group with ``scripts/power_groups.py``, which fails on
an instance that fits no group. On run T5's table it gives 239.97 mW, the
figure of that run. For the flow's own layouts ``make stage-power``
simulates the stage's netlist and the partition's netlist on the bench's
workload window, reads the dump in the router with the stage's parasitics
and writes a table in sign-off's form. On T5's final layout it reads
244.33 mW, 1.8% above sign-off, most of it switching power on the flow's
SPEF; the comparisons below are made within one method. Its tables in
this record take each partition at run P5's 5.106 mW, as sign-off's table
of T5 does.

The head lanes were judged at placement as well as after the ECO round.
Hold buffers and the clock tree exist only from the clock tree on, and a
top's flow takes about 15 minutes to its ECO round, so the other decisions
were judged on the final layout of each run.

Release 1.0 by group
====================

Sign-off's table of run T5 (``make stage-power`` reads it as it stands):

.. csv-table::
   :header: "Group", "mW", "Internal", "Switching", "Instances"
   :widths: 34, 10, 10, 10, 12

   "spine repeaters (BUFx12f, one a column on each bus bit)", "102.15", "31.24", "70.82", "20,264"
   "partitions, 8 x 5.106 mW of run P5", "40.85", "", "", "8"
   "register files, the specification's 1.0 mW each", "40.00", "", "", "40"
   "ingress controllers", "20.72", "17.49", "3.22", "17,814"
   "top-level logic outside any unit", "10.60", "2.33", "8.17", "36,608"
   "clock tree", "10.85", "4.85", "5.99", "1,198"
   "hold buffers", "9.41", "6.71", "2.70", "28,745"
   "the rest (ring, port buffers, rebuffers, pins)", "5.39", "2.92", "2.44", "13,406"
   "total", "239.97", "", "", ""

Causes
======

- **Every head toggles its whole lane.** T5's activity gives every repeater
  of a head bit 5.25e8 transitions a second (0.49 a cycle) in every column,
  though only the partition that the flit is for loads it. A lane segment
  and its drop switch about 43 fF. The spine's repeaters draw 102.2 mW,
  43% of the switch.
- **Every repeater is a BUFx12f.** At a segment's 36 fF it takes about
  1.2 fJ a transition, where a BUFx6f takes 0.6 fJ and a BUFx4f 0.42 fJ.
  The repeater at a lane's source column, once the lane is gated, drives
  only its own partition's drop.
- **Hold buffers on the ingress links.** 10,381 hold buffers (4.3 mW in run
  U1) stand between the ``ing*_flit`` inputs and the input registers, chains
  of four to six BUFx2 a bit that toggle with the flits. The input delay
  counts from the mean clock arrival, and the 5% early and late derates act
  on the whole clock latency of both sides (about 39 ps at FF), so each bit
  needs some 50 ps of hold padding. The kit's hold buffers give that delay in
  one cell for a fifth of the energy, but the platform's list of cells not
  to use bars every cell of fractional drive, and with them HB1xp67 to
  HB4xp67.

A trial on copies of T5's databases (not in the table of runs, not signed
off) found more padding than the ends need: the repair also pads ends that
meet the 10 ps margin (about 8,700 buffers at T5), the register files'
early write clock arrives 0.4 ps early at SS instead of the 40 ps aimed at,
and scan neighbours on different clock leaves need hold buffers where those
on one leaf need none. These are listed as further savings under Open.

Runs
====

.. csv-table::
   :header: "Run", "Commit", "Change", "Power (mW)", "Setup SS / hold FF (ps)"
   :widths: 6, 9, 45, 18, 18

   "T5", "e64f458", "release 1.0", "240.0 sign-off, 244.3 stage", "+5.6 / +6.5 sign-off"
   "U1", "e767292, working tree", "head lanes closed on the far side; source repeater BUFx4f", "197.8 sign-off, 200.9 stage", "+20.1 / +10.4 flow"
   "U2", "c16df4f", "the review's fixes (56 side registers, enables moved once to their gates, assertions); BUFx6f on sides of at most 4 columns", "200.4 stage", "+15.0 / +12.2 flow"
   "U3", "72c2b3c", "hold repair may use HB1xp67 to HB4xp67", "188.5 sign-off, 191.5 stage", "-3.5 / +12.7 sign-off"
   "U4", "a2d91ea", "scan inputs of the partitions on lanes of repeaters", "", "-2.0 / +7.9 sign-off"
   "U5", "f53f99f", "SLVT repeaters on the lanes without side gates", "181.6 sign-off (T6)", "+12.9 / +12.6 sign-off"

U1 ran the change's first form from the working tree (the RTL and lane builder before the
review's fixes). Sign-off's figures for U1 and U3 come from runs of its
power check alone, which take the partitions at no power because no
partition sign-off stood in that build folder; the figures above add the
8 x 5.106 mW of run P5 (147.66 + 40.85 = 188.5 mW for U3). Stage power is
``make stage-power`` at ``5_eco``, seed 1.

U1 and U2: head lanes closed on the far side
--------------------------------------------

Each ingress now loads two side registers with its send register, and a kit
AND gate at the ingress's column passes each head bit to the lanes on one
side only while the flit is for a partition on that side (the plan's
section Head lanes). At placement (``make stage-power POWER_STAGE=2_place``,
release against U4, which carries the same lanes):

.. csv-table::
   :header: "Group", "T5 placed", "U4 placed", "Change"
   :widths: 30, 12, 12, 12

   "spine repeaters", "94.02", "46.50", "-47.53"
   "spine gates", "0.00", "5.65", "+5.65"
   "ingress controllers", "21.40", "20.99", "-0.41"
   "top-level logic", "11.20", "11.47", "+0.27"
   "the rest", "6.02", "6.03", "+0.01"
   "total, no clock tree or hold buffers yet", "213.50", "171.49", "-42.00"

On the final layouts (stage power, seed 1):

.. csv-table::
   :header: "Group", "T5", "U1", "U2", "U3"
   :widths: 30, 10, 10, 10, 10

   "spine repeaters", "104.89", "53.78", "52.77", "51.43"
   "spine gates", "0.00", "6.56", "6.52", "6.64"
   "partitions", "40.85", "40.85", "40.85", "40.85"
   "register files", "40.00", "40.00", "40.00", "40.00"
   "ingress controllers", "21.23", "21.11", "20.80", "20.68"
   "top-level logic", "10.90", "10.73", "10.81", "9.96"
   "clock tree", "11.05", "11.29", "12.08", "12.06"
   "hold buffers", "9.52", "10.79", "10.69", "4.14"
   "the rest", "5.88", "5.77", "5.82", "5.75"
   "total", "244.33", "200.88", "200.35", "191.50"

The gates of a closed side draw nothing; those of an open side carry the
first segment's switching, which T5 gave to the source repeater. U1 added
4,008 hold buffers, which U3's hold cells more than took back.

Sign-off's slack of U3 reads the head lanes at +26.7 ps for ingress 0 to
``u_port7`` and +13.3 ps for ingress 7 to ``u_port0``, against +28.3 and
+49.1 ps in T5. The gate replaces the source column's repeater on each
side's path; ingress 7's west enable now sets its worst path.

U3: hold cells
--------------

Hold repair at the top may use HB1xp67 to HB4xp67 (RVT); no other repair
may. Hold buffers fell from 32,382 to 20,456 cells and from 10.69 to
4.14 mW. Sign-off's hold at FF read +12.7 ps, and its electrical check
passed. Sign-off's setup failed by 3.5 ps on one functional-mode path,
``scan_in[31]`` to ``u_port7/scan_in[3]``, through a chain of seven INVx2
and INVx3 driving 22 to 29 fF each at slews up to 186 ps, which the flow's
timer had passed.

U4: scan inputs on lanes
------------------------

The partitions' scan inputs now get lanes of repeaters from the west edge,
like the other nets on partition pins along the spine (2,880 lanes, 20,408
repeaters). They were already counted among the spine's wires. The flow's
timer read +12.4 ps of setup after the ECO round, but sign-off's slack check
read -2.0 ps on ``u_ingress0.head_valid[7]`` to ``u_port7/head_valid[0]``,
through eight LVT BUFx12f repeaters; the lanes had moved by the 32 new
ones. Hold read +7.9 ps.

U5: SLVT on the lanes without side gates
----------------------------------------

The lanes without side gates carry the requests, the valid bits and the
scan inputs, which toggle seldom: under the permutation a valid bit stays
high. Their repeaters are now BUFx12f in SLVT, about 7 ps a column faster
at SS, for leakage only. The flow's ECO round read +8.9 ps setup and
+12.7 ps hold, and sign-off's slack check +12.9 and +12.6 ps. SLVT stands at
8.4% of the top's cells (run S3). This is the layout of release 1.1: the
clean ``make signoff`` of the same commit gave a top DEF with the same
checksum (record P6 and T6).

Open
====

- Further hold savings found in the trial above and not taken into this
  release: hold repair that pads only the ends missing the margin, the
  register files' write clock aimed at the flops that write them, and scan
  chains stitched again by clock leaf after the tree. The trial gave 1.67 mW
  of hold buffers with all four changes, against 4.14 mW in U3.
- Power at seed 70's permutation and the drop there are in record P6 and
  T6 (runs I3 and I4).
