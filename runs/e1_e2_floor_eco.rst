==================================================
E1 and E2: the pressure floor as an ECO (release 1.2)
==================================================

Release 1.2 adds the pressure floor (plan, section Release 1.2) by an ECO
on release 1.1's final top database, the layout of run T6. The RTL patch
``eco/rtl.patch`` adds 16 working bits of PRESS_FLOOR in the ring node, 16
bits to the transfer copy, the 16 floors in use in the promotion unit and a
stage of maximum at each lane register. ``make eco-floor`` applies it to a
copy of release 1.1's RTL, synthesizes the copy as the reference, and runs
``flow/enargite_switch/floor_eco.tcl`` on release 1.1's database. This
record gives what was patched, the rounds that failed on the way, and the
figures of the result. The sign-off of the result is run T8.

What the script patches
=======================

Every new gate takes its inputs from the buffer and inverter tree of its
source in the polarity that it needs, since every register output is an
inverting QN pin. Nothing of release 1.1 is removed.

.. csv-table::
   :header: "Register input", "Old input kept", "New cells"
   :widths: 30, 30, 40

   "``u_ring.ring_out_data[15:0]``", "response of release 1.1 (0 at 0x0C)", "AO221 a bit: the write data on a write hit, the working floor on a read hit"
   "``u_ring.config_dirty``", "dirty of maps and thresholds", "AO21 with the write hit, gated by the ring reset"
   "``u_promotion.lane_pressure[2i+1:2i]``", "release 1.1's level a", "OR2 for the high bit, OR2, NAND2 and AO22 for the low bit, against the floor gated by the core reset"
   "new ``u_ring.floor_working[15:0]``", "", "AOI221 a bit: write data on a write hit, else hold, cleared by the ring reset"
   "new ``u_ring.transfer_floor[15:0]``", "", "an inverter a bit from the working floor, on the transfer clock's leaves"
   "new ``u_promotion.lane_floor[15:0]``", "", "AOI221 a bit: the transfer copy at ``config_load``, else hold, cleared by the core reset"

The write and read hits are decoded from the message's header registers:
six XOR2 cells match the node id against ``ring_id``, and AND and NOR cells
take the address 0x0C, the op and the valid bit, 15 cells in all.

Failed rounds (E1)
==================

Each round ran the whole script on release 1.1's database, in about two
minutes with 8 threads.

.. csv-table::
   :header: "Round", "Cells added", "What went wrong", "Fix"
   :widths: 8, 10, 50, 32

   "E1a", "4,581", "Repair ran before the new nets were routed, on a layout whose rows were full of fill, so hold repair saw no room and placed 4,357 hold buffers wherever it could; 47,037 fill cells were cleared around them.", "Fill removed for the round and placed again after it; the patch routed before repair, so that repair reads extracted wires."
   "E1b", "2,147", "Hold repair, free on the whole design, padded 1,880 buffers on release 1.1's own paths whose hold slack lay inside the 10 ps margin after extraction (``u_ingress1.window_level[5]`` SI at +12.7 ps was the worst left).", "Every start cell and start net set don't-touch during repair, so that only the patch is repaired."
   "E1c", "277", "The new gates loaded start nets that repair could no longer buffer: the node id match took the ``ring_id`` input nets across the die (slew up to 1,528 ps against 320) and six header registers' outputs (66.8 fF against 46.1).", "A start net whose driver lies more than 10 um from its new gate is taken through a new buffer beside its driver (a tap), and the decode sits amid the header registers."
   "E1d", "330", "Six slew misses on the transfer nets (``u_ring.transfer_floor[13]`` QN 381 ps against 320): hold cells placed after the slew repair loaded them again, and the repair's estimates read the new wires shorter than the routed ones.", "A slew repair after the hold repair, and the transfer copy taken through a tap."
   "E1e", "330", "The same six misses: the repair's placement estimates still read the wires better than extraction.", "Repair rounds on extracted wires until no slew, load or fanout violation is left, three at most."

Result (E2)
===========

Round 1 of E2 found 113 slew, load and fanout violations on the patch
before repair, round 2 none. The stage log::

    repair round 1: 113 slew, load and fanout violations
    repair round 2: 0 slew, load and fanout violations

.. csv-table::
   :header: "Cells added", "Count"
   :widths: 60, 15

   "flops (16 working, 16 transfer copy, 16 floors in use)", "48"
   "patch logic: decode, next state, OR terms, maxima, inverters", "139"
   "taps on far start nets", "89"
   "scan entry hold cells and scan enable taps", "9"
   "repair buffers on the new nets", "30"
   "hold cells on the new scan and configuration paths", "29"
   "total", "344"

The plan estimated 363 and the goal allows 600. The ring chain grew from
512 to 544 flops, and six core chains by two flops each and one by four,
16 in all (``reports/scan_chains.txt`` of the ECO's build folder).

Sign-off's ``[frozen]`` check on the result (``--only frozen``, 388 s)::

    PASS  frozen       7 of 7 items passed, 388 s
            pass ports: 0 changes
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass placement: 0 changes
            pass clock_tree: 0 changes
            note: clock_tree: frozen.except allows 48 changes
    figures: cells_added=344 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=1053

The 48 clock tree changes are the new flops, the only names under
``except``. Fill cells were cleared around the new cells and placed again;
the frozen check counts no start cell moved or removed.

Sign-off's equivalence check (``--only equiv``) proved the ECO's netlist
equal to the synthesis of the patched RTL, register by register, with
every one of the 24,600 macro inputs equal, in functional mode.

.. csv-table::
   :header: "Figure, flow's timer", "Release 1.1 (T6 layout)", "ECO (E2)"
   :widths: 40, 20, 20

   "setup, SS, func", "+8.9 ps", "+9.0 ps"
   "hold, FF, func", "+12.7 ps", "+12.7 ps"
   "worst lane register setup, SS", "+129.8 ps", "+103.2 ps"
   "detailed routing violations", "0", "0"
   "slew, load and fanout violations", "0", "0"

The worst setup path of the top is release 1.1's own (into
``u_ingress2.input_flit[115]``) and is unchanged. The maximum stage costs
the lane registers 26.6 ps of their margin.
