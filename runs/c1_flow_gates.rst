===========================================
C1: flow gates and equivalence on bad inputs
===========================================

The placement stage of the partition stops on four kinds of fault, and each
gate was run once on a broken copy (``make gate-faults-output_port``, copies
under ``build/ci_faults``). The gate's own lines::

  output delays of port_pressure and ring_event removed
    FLOW-GATE unconstrained endpoints: 4
  input delays of core_rst_n removed
    FLOW-GATE inputs without an input delay: 1
  egr_credit misspelt in the SDC
    FLOW-GATE constraint matches nothing: ... port 'egr_credits' not found.
  one VDD pin taken off its net after the floorplan
    FLOW-GATE supply pin _07407_/VDD is not on a POWER net

The first version of the constraint gate counted only endpoints, and a
removed input delay passed placement. The gate now also counts inputs
without a delay, which caught the second case above. The wording of the
timer's warning is matched as ``tools/README.rst`` says.

The macro gate has nothing to judge in the partition, which has no macros.
It was run on the top's placed database with one register file unfixed and
a second moved onto it::

  macro u_ingress0.u_bank0.u_macro is PLACED, not fixed
  macro u_ingress0.u_bank1.u_macro overlaps u_ingress0.u_bank0.u_macro

The equivalence proof of the placed partition against the RTL passes in
about 7 s (scan held off, scan outputs removed). A copy with one AND3 cell
changed to an OR3 was reported not equivalent in 15 s, with the difference
at ``egr_flit[100]``. The scan path itself is not proved, because shift is
held off; the floorplan check holds the chains' structure instead.

The first CI run from a clean build folder took 8 min 12 s with no HOME.
Two runs before it failed, because the pending list's keys did not match
the names that sign-off gives bench runs.
