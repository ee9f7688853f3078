source flow/lib/flow.tcl

set design output_port
set build $::env(DESIGN_BUILD)

# FLOORPLAN
set core_utilization 0.54
set area_growth 1.2
set core_aspect 0.5                       ;# height over width
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
# Margins from core to die: south, north, west, east. The south band holds
# the head pins, and no row or strap enters it.
set core_margins {2.16 1.08 1.08 1.08}

# PINS
set pin_sides {
    south {head_flit head_valid req_allow req_urgency req_run grant core_clk}
    north {egr_flit egr_valid egr_credit}
    west {egr_pressure core_rst_n scan_en test_mode scan_in}
    east {port_pressure ring_event scan_out}
}
set head_layers {M3 M5}
set control_spread 2                     ;# head pins between two arbiter pins
set egress_layer M5
set side_layer M4
set side_pitch 0.96
set pin_depth 0.1

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# SCAN
set plain_flop {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$}
set scan_flop {SDFH\1}
set scan_cell {^SDFHx[0-9]+_ASAP7_75t_}
set scan_output QN
set scan_chain_count 4

# LAYERS
set signal_layers M2-M6
set clock_layers M4-M6
set supply_pin_layer M7

# PLACEMENT
set place_density 0.60
set port_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
# Clock wires are estimated on M5, where the tree is routed, in place of the
# platform's 51 ohm/um average. The tree is built of LVT buffers for a short
# insertion delay, from x4 up to x12f, because the branch behind each head
# and staging clock gate fans out to 284 flops.
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 20

# TIMING REPAIR
# Hold is repaired to 10 ps at both corners: flat timing at the top reads
# hold inside the block 4 to 6 ps worse than the block alone.
set repair_corners {SS FF}
set setup_margin 10
set hold_margin 10

# ROUTING
# M1 is left to the cells' own pins, so signals are routed on M2 to M6.
set route_adjustment 0.25
set fill_cells {}                         ;# both widths in each threshold voltage, to match the neighbours' implants
foreach vt {R L SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
set extraction_rules $::env(PLATFORM_DIR)/rcx_patterns.rules

# ECO
# The routed database gets the last repairs against extracted wires, with
# no setup margin left to spend and the same hold margin as before.
set eco_setup_margin 0
