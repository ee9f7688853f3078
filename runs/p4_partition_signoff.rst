=============================================
P4: partition on the allowance request protocol
=============================================

The partition now takes ``req_allow``, ``req_urgency`` and ``req_run`` from
each ingress, 64 request pins in place of 32, and its arbiter registers each
ingress's eligibility and level for both values of the grant bit. Its south
edge carries 2,353 pins. The 80 arbiter pins first stood side by side at the
middle of that edge, and the top's drops to them overflowed the spine below
(record T4, run T4a). They now stand among the head pins next to the middle,
two head pins apart.

Sign-off
========

The whole run of ``make signoff`` at commit 52b3423 (``-j 8``,
``--record``) gave **SIGNOFF PASS** for ``output_port``, with 26 checks
passed and frozen, macros, antenna, rebuilt, levels, goals, faults and
record not applicable::

    SIGNOFF PASS output_port: 26 passed; not applicable: frozen, macros,
    antenna, rebuilt, levels, goals, faults, record

.. csv-table::
   :header: "Figure", "P3 (old protocol)", "P4"
   :widths: 40, 20, 20

   "setup, func, SS (ps)", "+29.8", "+34.0"
   "hold, FF (ps)", "+10.1", "+9.7"
   "shift setup, SS (ps)", "+5,670.2", "+5,664.3"
   "power at TT (mW)", "5.061", "5.076"
   "static drop (%)", "0.197", "0.206"
   "placed cells", "12,256", "12,629"
   "utilization (%)", "53.96", "53.82"
   "synthesized cells", "7,700", "7,928"
   "bench, gatesim, coverage, mutants", "open", "pass (coverage 100% of lines and branches, mutants 30 of 30 and 20 of 20)"

The outline is 96.336 x 50.760 um.

Egress pins after the run
=========================

The project's own floorplan check, run by CI after the sign-off run had
started, failed on this layout::

    FAIL egress pins above their slice: largest offset 0.266 um against a
    slot pitch of 0.040 um

Bit 142's egress pin stood at 48.732 um, beyond its slice's head pins
(48.285 to 48.645 um). The spread arbiter pins widened the two middle
slices, so ``egr_credit``, still placed 0.5 um east of the clock pin, fell
onto slice 142 and pushed its egress pin aside. The valid and the credit
now take the gap between the two middle slices (commit after 52b3423). With
that the check gives a largest offset of 0.047 um, and the flow's ECO timer
+35.4 ps setup and +10.8 ps hold. That layout has not been through sign-off;
the signed-off one is the one above.
