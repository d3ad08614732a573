# Cut resistances for the hold ECO's extraction (flow/lib/hold_eco.tcl, flow/lib/hold_route.tcl)

# Cut resistances from the kit's RC table
proc cut_resistances {} {
    set stream [open $::flow_platform/setRC.tcl]
    set cuts {}
    foreach line [split [read $stream] \n] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> cut kohms]} {
            dict set cuts $cut [expr {$kohms * 1000.0}]
        }
    }
    close $stream
    if {![dict size $cuts]} {
        error "hold eco: no cut resistance in $::flow_platform/setRC.tcl"
    }
    return $cuts
}
