=========================================
T1: first placement of the top level
=========================================

The top was synthesized with the partition as a block and placed on the
partition's placed views.

Synthesis gave 48,066 cells (16,593 registers, 546 clock gates), over the
plan's 17,000 and over the 34,000 of the specification's limit file, which
the sign-off size check multiplies by 1.5. Without buffers, inverters and
ties the count is 33,976. The excess is structural: four 284-bit registers
per ingress (9,088 flops), the descriptor copies (3,072 flops), counters
and snapshots (2,048 flops), and 13,120 inverters that restore polarity
behind the scan flops' inverting outputs.

The floorplan came out at 798.4 x 173.3 um. The partitions stand at a
99.8 um pitch with 4.2 um channels, the spine is 77.8 um high (2,947 wires
on M2, M4 and M6 at 60% use), and each ingress row is 36.7 um high.

Before placement a grid-only drop run (G1) loaded the ingress rows with the
40 register files at 1.0 mW each, the ingress and spine logic from the timer
at 0.2 toggles per cycle, and 18.5 mW per partition as an estimate
(250.6 mW in all, TT). The worst drop was 1.07% on VDD and 1.02% on VSS,
both in the ingress rows, against the top's 1.9% share. This run is at
1.0 times the workload's power and before the repeaters were placed.

Placement gave 102,676 cells and 17,373 taps at 46.9% with the macros.
About 49,400 of the cells are repeaters on the head buses, far above the
plan's 15,000.

Worst setup slack at SS was -5.9 ps on one endpoint::

  send register of u_ingress3 -> u_port7/head_flit[267]   11 repeaters, -5.9 ps
  ingN_flit[259..261] -> map lookup -> req_urgency          +2.2 ps
  ingN_valid -> queue_count and outstanding                +39.5 ps

The first placement missed by about 200 ps on ingress 0's inputs, because
the placer pulled its logic 250 um east. Each ingress controller's cells
were then held to its own column, which gave the figures above.
