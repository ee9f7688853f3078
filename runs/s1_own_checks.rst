=====================================
S1: scan shift, reset and Vt checks
=====================================

The project's own checks were run on the final netlists of both levels
(partition run P2's flow, top run T2) and on the top's RTL.

.. csv-table::
   :header: "Check", "Level", "Result"

   "scan shift, every chain", "output_port", "4 chains of 1,096 and 1,097 flops, 160 of 160 bits each"
   "scan shift, every chain", "enargite_switch", "48 chains (32 through the partitions, 15 core, 1 ring), 51,837 scan flops, 160 of 160 bits each"
   "four-state reset", "enargite_switch RTL", "no control output unknown after the resets, 600 core edges, 16 flits"
   "SLVT share", "output_port", "0.4% of 12,256 cells"
   "SLVT share", "enargite_switch", "7.1% of 123,073 cells"

The scan benches hold scan_en and test_mode at 1 and leave every other
input unknown, so a chain that depends on a functional input shows it.
Chains of an odd length invert, because the scan flop has an inverting
output only. The simulations have no delays, so they check connection,
order, length and inversion, not shift timing, and no capture cycle is
simulated.

Each check failed once on a bad input: a netlist copy with one scan link
cut (161 errors in 4 chains), a copy of the staging RTL without the
reset of egr_valid (464 errors), and a netlist copy with every RVT cell
renamed to SLVT (96.5%).

On layout T3
------------

The same checks were run again on the final netlists of layout T3 (top)
and P2 (partition), and on the RTL at 9c54101. All pass, in 41 s.

.. csv-table::
   :header: "Check", "Level", "Result"

   "scan shift, every chain", "output_port", "4 chains of 1,096 and 1,097 flops, 160 of 160 bits each"
   "scan shift, every chain", "enargite_switch", "48 chains, 1,257 edges, 160 of 160 bits each"
   "four-state reset", "enargite_switch RTL", "no control output unknown, 600 core edges, 16 flits"
   "SLVT share", "output_port", "0.4% of 12,256 cells"
   "SLVT share", "enargite_switch", "8.3% of 123,057 cells"

The bad-input runs were not repeated on T3; the checks' scripts are the
same as at S1.

The routed top is held to its floorplan by ``make check-enargite_switch``:
eight partitions in one row facing north, channels of 4.212 um between
them (limit 10 um), signal wires on M1 to M7 and supply straps on M8 and
M9. It failed on a copy of the layout with ``u_port7`` moved 10 um east
(``make check-enargite_switch-fault``: a 14.212 um channel, and the
partition past the die's edge). The partition's own check
(``make check-output_port``, 54% of its core, pin sides, chains and
layers) passes as in CI.
