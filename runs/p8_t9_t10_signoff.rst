===========================================================================
P8, T9 and T10: release 1.2's sign-off with both tops, on a replaced machine
===========================================================================

Release 1.2's first release run (record of runs P7, T7 and T8) signed off
the partition and the changed top, but not release 1.1's top: run side by
side on a machine of 48 GB, the two tops ran it out of memory. These runs
make the whole release run again, with release 1.1's top in it.

Machine and build folder
========================

The machine had been replaced since the last runs, and its build folders
were gone. The runs below were made in one clean clone of the repository
with an empty build folder (``build`` linked to a new folder under
``/var/cache``) and 8 threads:

- The flow of both release 1.1 levels and release 1.2's ECO, ``make
  gds-output_port views-output_port picture-output_port gds-enargite_switch
  gds-floor views-floor`` at 10fd3f8: 17 minutes 25 seconds from
  synthesis to GDS and views at both levels. The three final DEFs came out
  with the checksums of runs P6, T6 and E2 (partition bf48782..., release
  1.1's top 58448f1..., changed top e9a9a264...): the flow repeats exactly
  on a new machine at a fixed thread count.
- **P8**, the partition's sign-off, at 8f4f4c1 with ``--record`` (``make
  signoff-output_port SIGNOFF_FLAGS=--record``), in 26 minutes beside the
  CI run below.
- ``make signoff`` at 24ae394, after the commits that change how it runs
  the tops had been pulled into the same clone. No input of the partition's
  run changed after 8f4f4c1 (its stamp holds ``rtl``, ``tb``,
  ``constraints``, ``designs``, ``design.json``, ``doc/plan.rst``, its
  configuration and its built files), so ``make signoff`` took P8's verdict
  as it stood, and found every layout up to date.

How ``make signoff`` runs the tops
==================================

Each top's run holds 13 to 20 GB in its power check. The machine has 47 GB
of memory, and a swap file of 48 GB was added to it by hand for these runs
(not part of the repository). ``make signoff`` now reads memory and swap
together: from 90 GB on it runs the two tops side by side with 6 jobs each,
below that one after the other with 10 jobs each.

The first try, at cf15b1d, ran the two tops' ``make`` calls as
two processes side by side. Both judged the same content stamps at once,
writing and comparing the same temporary files, and one of them took the
top's synthesis for changed and started it again, removing the netlist.
That try was stopped within a minute, the top's synthesis was run again
(the same netlist, checksum 47e6b0f...) and no later stage was redone.
``make signoff`` now runs both tops in one ``make`` with two jobs. A second
fault showed in a dry run: the flags of a top's run (none for release
1.1's top, ``--record`` for the changed top) were taken up by its
prerequisites, so the partition's verdict would have been redone without
its record. Under ``SIGNOFF_BY_LEVEL`` each level's run now keeps its own
flags privately, in both orders of running.

Figures
=======

**P8**, the partition: SIGNOFF PASS, 27 checks, the same figures as P6
and P7 (setup +40.7 ps func SS, hold +10.2 ps FF, shift setup
+5,669.8 ps, 4.252 mW, drop 0.177%, 12,479 placed cells, 53.70%).

The two tops' runs started side by side at 17:38 UTC, 6 jobs each, and
both passed: the changed top at 20:09 (151 minutes) and release 1.1's top
at 20:11 (153 minutes). ``make signoff`` ended at 20:22 with exit 0, 165
minutes in all. Sampled once a minute, memory in use peaked at 48.3 GB,
all of the machine's memory, with 14.8 GB in swap at most; the kernel
stopped nothing. Alone with 10 jobs the changed top had taken 156
minutes (T8), so the pair took the time of one.

**T9**, release 1.1's top, SIGNOFF PASS, 31 checks, not applicable
antenna, faults and frozen; its record check compared 37 figures with
release 1.1's recorded ones and passed::

    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS enargite_switch: 31 passed; not applicable: frozen, antenna, faults

**T10**, the changed top, SIGNOFF PASS, 31 checks, goals 10 of 10, with
T8's figures::

    PASS  frozen       7 of 7 items passed, 954 s
    PASS  sdc          21 of 21 items passed, 9047 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS enargite_switch_floor: 31 passed; not applicable: antenna, faults, record

.. csv-table::
   :header: "Figure", "T10, release 1.2", "T9, release 1.1"
   :widths: 40, 30, 30

   "setup, func, SS", "+15.3 ps", "+12.9 ps"
   "setup, shift, SS", "+311.8 ps", "+437.4 ps"
   "hold, FF", "+12.6 ps", "+12.6 ps"
   "power, workload at TT", "181.7 mW (goal 192.0)", "181.6 mW"
   "drop, top alone, 1.0x", "1.280%", "1.280%"
   "placed cells", "114,324", "113,980"
   "synthesized cells", "59,123", "58,929"
   "utilization", "41.98%", "41.95%"
   "mutants, all and control", "29 of 30, 19 of 20", "29 of 30, 19 of 20"
   "cells added, moved, removed, resized", "344, 0, 0, 0", ""
   "floor pressure latency", "4 cycles (goal 5)", ""

Both tops' figures equal those of T8 and T6 to the last digit reported.

Own checks
==========

The own checks of both tops ran first as ``make -k own-checks
own-checks-floor`` with 4 threads in the same clone at 24ae394, beside the
two tops' runs, and ended with exit 0 at 19:20. ``make signoff``'s own-check
steps then ran again those that have no content stamp and took the stamped
ones (flat timing, drop) as they stood; every step passed and every bad
input failed. The figures equal runs F4, F5, I5 to I8, S4 and S5:

- flat timing, release 1.1: setup +12.2 ps func SS, hold +10.8 ps func FF;
  changed top +12.8 ps and +10.8 ps (runs F6 and F7);
- drop of top and partition at 1.25 times the workload, seed 1: release
  1.1 1.678% VDD and 1.791% VSS, changed top 1.678% and 1.792%; seed 70:
  1.771% and 1.831%, and 1.772% and 1.832% (runs I9 to I12);
- scan shift through 48 top and 4 partition chains, the four-state reset
  check, SLVT share 8.4% (top) and 4.5% (partition), floorplan checks, the
  head-lane wrappers on the RTL and the final netlists and the counter
  wrapper pass on both tops (runs S6 and S7).

Hand-off read-back miss on the changed top
==========================================

The hand-off and flat sessions read the changed top's shift setup on the
floor transfer (``u_ring.transfer_floor[15]`` to
``u_promotion.lane_floor[15]``, a crossing bounded to 937.5 ps without
clock latency) 62.1 ps worse than sign-off at SS (run H4). Both read the
flow's SPEF, and sign-off extracts its own. On that path's three long nets
the flow's SPEF gives 21.6, 27.2 and 25.6 fF, sign-off's SS extraction
16.9, 21.1 and 24.4 fF. Over every net of 5 fF or more, the flow's
capacitance is 1.06 times sign-off's at the median (27,737 nets) and 1.14
times on the 99 nets that the ECO named (``eco_floor_*``). The gap scales
with the corner (62.1, 38.9 and 26.8 ps at SS, TT and FF), as a wire load
would. The same layout gives both sets of figures: the router's extraction
of the ECO's final database, with or without its timing option, gives the
flow's capacitances, and OpenROAD's extraction of sign-off's own database
(``layout/final.odb``, read from the same DEF) with the same rules file
gives sign-off's to the last digit. The two extractors differ on this
layout, most on the ECO's nets. This is the likely cause of the read-back
miss; it was not proved by timing the path on sign-off's parasitics, and
the row stays in ``tb/pending``.

CI
==

``.ci/run`` on a clean clone of cf15b1d, under ``env -i`` and beside P8:
9 of 9 steps passed in 957 seconds. Again on a clean clone of 79a918d,
with the records of these runs: 9 of 9 in 908 seconds.

Afterwards
==========

At 20:50, testing a change to the content stamps (the new sums now go to a
file of each shell's own), ``make signoff-output_port
signoff-enargite_switch signoff-floor`` was run in the same clone at the
later commit whose ``tb/pending`` text had changed. The stamps judged that
correctly as a new input: the partition's run was redone (SIGNOFF PASS, 27
checks, the same figures as P8) and release 1.1's top's run started again,
emptying T9's folder. It was stopped at 21:24 without a verdict. T9's
figures above were read from its report before that; its folder in that
build no longer holds them. No layout stage was redone.
