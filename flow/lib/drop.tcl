# A routed database at the typical corner, with its constraints and the
# parasitics that the timer needs for the activity's power
proc read_drop_design {database sdc spef} {
    read_corner TT
    read_db $database
    read_sdc $sdc
    read_spef $spef
}

# The platform gives M8 and M9 no resistance, which stops the analysis. They
# take the values of the kit's extraction rules.
proc set_supply_layer_rc {} {
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# Static drop of one rail, into NET.voltage.csv in folder out. The sources
# are given as analyze_power_grid options. A shape that is not joined to
# the rail stops the analysis.
proc analyze_rail {net_name volts out args} {
    set_pdnsim_net_voltage -net $net_name -voltage $volts
    analyze_power_grid -net $net_name {*}$args \
        -voltage_file $out/$net_name.voltage.csv -error_file $out/$net_name.errors.txt
    if {[file exists $out/$net_name.errors.txt] && [file size $out/$net_name.errors.txt] > 0} {
        error "$net_name has unconnected shapes, see $out/$net_name.errors.txt"
    }
}
