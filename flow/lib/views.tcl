# Timing view of one corner, at the slow corner the abstract too, and the
# clock latency and slack that the views were written at
proc write_views {design corner} {
    set build $::env(DESIGN_BUILD)
    set name [string tolower $corner]
    write_timing_model -corner $corner -library_name ${design}_$name $build/views/${design}_$name.lib
    if {$corner eq "SS"} {
        write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    }
    report_clock_latency > $build/reports/views_clock_$name.rpt
    report_corner_slack $build/reports/views_slack_$name.rpt [list $corner]
}
