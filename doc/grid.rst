======================
Enargite-SW power grid
======================

The switch is fed from a bump array over its whole area, and its grid was
designed from the bumps down. Each net has 32 bumps. M9 and M8 form a mesh
under the bumps, M7 takes the current down to the cell grid of the top and
to the supply pins of the eight partitions, and each partition spreads it
from its own M7 pins to its rows. There is one supply, VDD at 0.70 V, with
VSS as its ground. The grid is written by the power grid scripts of both
levels at the floorplan, and the figures below are read back from the final
layouts: the top of run T6 (805.248 x 201.960 um) and the partition of run
P6 (96.336 x 50.760 um). Positions are centre lines in um from the lower left
corner of the die of each level.

.. figure:: img/power_grid.png
   :width: 100%

   The M8 and M9 straps and the bump pads over the whole top, and every
   layer in a window that holds a corner of ``u_port0`` (run I4, layout of
   run T6).

Bumps
=====

The array has a pitch of 50 um in both directions and is centred on the
die, which gives 16 columns and 4 rows. VDD and VSS alternate in a
checkerboard, so every column and every row holds both nets, and a net has a
bump every 100 um along a row or a column. The first site, a VDD bump, is at
(27.624, 25.980), and the last at (777.624, 175.980).

Each bump is a 16 um square pad. A pad spans three or four M9 straps of its
own net, and it feeds each of them at three points, at its centre and 5 um
above and below it. The drop analysis and sign-off take these points as the
ideal sources of the grid, 294 per net. The pad itself, the bump and the
package are outside the analysis.

Top
===

=====  ==========  =====  =====================  ===============  ===================================
Layer  Direction   Width  Pitch per net          First VDD, VSS   Use
=====  ==========  =====  =====================  ===============  ===================================
M9     vertical    1.600  5.2, nets 2.6 apart    5.76, 3.16       mesh under the pads, 154 per net
M8     horizontal  1.600  5.2, nets 2.6 apart    5.76, 3.16       mesh, joins the partitions' M7 pins
M7     vertical    0.544  5.4, nets 0.992 apart  4.152, 3.160     from M8 down to the cell grid
M6     horizontal  0.288  5.4, nets 0.384 apart  3.057, 2.673     cell grid
M5     vertical    0.120  5.4, nets 0.192 apart  2.652, 2.460     cell grid
M5     vertical    0.120  2.0                    over each macro  register file pins (M4) to M6
M2     horizontal  0.018  0.54 (row rails)       2.43, 2.16       rails, doubled on M1
M1     horizontal  0.018  0.54 (row rails)       2.43, 2.16       the cells' own rails
=====  ==========  =====  =====================  ===============  ===================================

The cell grid (M5, M6 and M7) stops at the halo (0.54 um) of each partition,
whose abstract blocks M1 to M7 over its whole area. M8 and M9 run over the
whole die, the partitions included. The register files block M1 to M4 and
have their supply pins on M4 across the macro. Over each of them the cell
grid's M5 gives way to M5 straps at a 2 um pitch, which carry the pins up to
M6, while M6 and M7 pass over as elsewhere.

Partition
=========

=====  ==========  =====  ======================  ==============  ================================
Layer  Direction   Width  Pitch per net           First VDD, VSS  Use
=====  ==========  =====  ======================  ==============  ================================
M7     vertical    0.544  10.8, nets 0.992 apart  3.072, 2.080    supply pins, 9 per net
M6     horizontal  0.288  5.4, nets 0.384 apart   3.057, 2.673    cell grid
M5     vertical    0.120  5.4, nets 0.192 apart   1.572, 1.380    cell grid
M3     vertical    0.090  5.4, nets 0.198 apart   3.978, 3.780    ties the rails between M5 straps
M2     horizontal  0.018  0.54 (row rails)        2.43, 2.16      rails, doubled on M1
M1     horizontal  0.018  0.54 (row rails)        2.43, 2.16      the cells' own rails
=====  ==========  =====  ======================  ==============  ================================

The partition routes its signals on M2 to M6, and its head pins take M3 and
M5 along the south edge. Every strap stops at the core's edge (y = 2.16 um),
so that none enters the 2.16 um pin band below it. The M3 straps stand
2.4 um east of the M5 straps and tie the rails together between them.

How the levels meet
===================

A partition's supply pins are its nine M7 straps of each net, 10.8 um apart,
running the full height of its core. The top's M8 straps cross them, and
every crossing of a pin and an M8 strap of the same net holds a via array,
90 on VDD and 81 on VSS in each partition. The partition has no M8 or M9 of its own and
the top has no M7 over a partition, so a via array at each crossing is the
whole joint.

The drop adds across the joint. The specification's 3% per rail at 1.25
times the workload is shared as 2.375% for the top (bump to partition pin
and the top's cells) and 0.625% for the partition (pin to cell), which are
the levels' own limits of 1.9% and 0.5% at the workload's power. The
Enargite-SW integration notes, section Power, give the share left to the
bumps and the package.

Vias
====

The grid generator's default arrays put the cuts of V6 and V8 too close for
the kit's rules, so both are spread. A stack from M2 to M5 uses the kit's
fixed vias, one of each layer under every M5 strap that crosses a rail.

==========  ========  ===========  ==============  ==================================
Layers      Cut (nm)  Pitch (nm)   Array           Where
==========  ========  ===========  ==============  ==================================
M8 to M9    40 x 40   114          14 x 14         every VDD or VSS crossing
M7 to M8    32 x 32   78           21 x 7          every crossing, partition pins too
M6 to M7    32 x 32   80           3 x 7           every crossing
M5 to M6    24 x 288  58           1 x 2           every crossing
M4 to M5    fixed     58           1 x 2           register file pins
M2 to M5    fixed     36 to 58     3, 2, 2 cuts    V2, V3 and V4 where M5 crosses a rail
M2 to M3    fixed     36           2 cuts          partition, where M3 crosses a rail
M1 to M2    18 x 18   36           1 x n           along every rail
==========  ========  ===========  ==============  ==================================

Drop
====

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Analysis
     - VDD
     - VSS
     - Limit
     - Run
   * - Top and partition added, every instance, 1.25 x seed 70's permutation
     - 1.771%
     - 1.831%
     - 3%
     - I4
   * - Top and partition added, every instance, 1.25 x workload
     - 1.678%
     - 1.791%
     - 3%
     - I3
   * - Top alone, sign-off, 1.0 x workload
     - 1.279%
     - 1.280%
     - 1.9%
     - T6
   * - Partition alone, sign-off, 1.0 x workload
     - 0.177%
     - 0.149%
     - 0.5%
     - P6

Since the head lanes close on the far side of each flit's partition, the
spine's load depends on the permutation, and seed 70's, which opens the
longest lanes, is the peak for the drop. Its worst places on the top are a
run of head-lane repeaters across the spine (VDD, ``spine_269_4_repeater``)
and the register-file clock buffers in the ingress rows (VSS,
``u_ingress3.u_bank4.u_macro_clock``), half way between bumps (run I4). At
the workload's own permutation both worst places are register-file clock
buffers of ``u_ingress3`` (run I3).

.. figure:: img/ir_vdd.png
   :width: 100%

   Static drop on VDD at 1.25 times seed 70's permutation, top and
   partitions added, with the bump pads (run I4).

.. figure:: img/ir_vss.png
   :width: 100%

   The same for VSS (run I4).
