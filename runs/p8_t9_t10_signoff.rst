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

The first try at 24ae394's predecessor ran the two tops' ``make`` calls as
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

The two tops' runs started side by side at 17:38 UTC. When this record was
first committed, 95 minutes in, neither had a verdict yet: release 1.1's
top (T9) had passed 22 checks and the changed top (T10) 24, none had
failed, and both still ran their DRC and constraint audit. Memory and swap
in use peaked at 45.5 GB and 14.7 GB.

CI
==

``.ci/run`` on a clean clone of cf15b1d, under ``env -i`` and beside P8:
9 of 9 steps passed in 957 seconds.
