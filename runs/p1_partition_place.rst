=====================================
P1: first placement of the partition
=====================================

The partition was synthesized at full size and placed at 937.5 ps on the
slow corner, with scan flops swapped in after the floorplan and four chains
stitched by location after global placement.

Synthesis gave 7,700 cells (4,386 registers, 15 clock gates, 1,643 um2) at
``STAGE_DEPTH`` 6, and 7,107 at depth 5. Both are far below the plan's
estimate of 24,000, because the crossbar column and staging map into about
3,300 logic cells where the plan had allowed up to 20,000. Depth 6 comes
nearest the estimate and is kept. The planned sizes in the specification
were corrected from this run.

The core was sized from the scan netlist's 1,962.7 um2 times 1.2 over 0.54,
which gives 93.42 x 46.98 um. Placement reached 50.7% with 2,622 port
buffers.

Worst paths at SS with OCV and uncertainty, ideal clocks::

  Startpoint: head_valid[0] (input port clocked by core_clk)
  Endpoint: reserved[2]$_DFF_P_
                              39.2   slack (MET)
  Startpoint: u_staging.waiting$_DFF_P_
  Endpoint: u_credit.credits[6]$_DFF_P_
                              61.2   slack (MET)

The first placement failed the project's floorplan check: pins snapped
across one another, so neighbouring head pins shared a layer (97 pairs).
The pin placer was changed to place each pin on its own track, and the
check then passed. A damaged copy of the DEF (a cell in the pin band, two
head pins swapped, one scan link cut) failed the check on four items.

Not run here: clock tree, routing, hold at the fast corner.
