# Flat timing of the top with its four slices as netlists (OpenSTA)
#
# Sourced by the flat timing check (scripts/flat_sta.tcl) and by the top's flat ECO stage's timing
# sessions (flow/gve_top/flat_eco_sta.tcl). Both read the same cells, SRAM views, wires and derate.
#   flat_read CORNER SLICE_NETLIST TOP_NETLIST SDC SDC_TIME_UNIT PARASITICS IDEAL
#       links gve_top with u_slice0..3 as netlists; PARASITICS is {} (no wires, an estimate) or
#       {TOP_SPEF SLICE_SPEF}; SDC is read in SDC_TIME_UNIT (ns for sign-off's effective SDC, ps for
#       the flow's); IDEAL leaves the clocks ideal. Returns the number of instances; stops with an error
#       on a missing Liberty cell, an unlinked slice, a SPEF or an SDC that does not read.
#   flat_slices            the slice instances

source flow/lib/setup.tcl
set flat_slices {u_slice0 u_slice1 u_slice2 u_slice3}

proc flat_read {corner slice_netlist top_netlist sdc sdc_time_unit parasitics ideal} {
    global flat_slices

    # The kit's cells and each level's SRAMs, as the flow reads them
    foreach lib [liberty_files $corner {R L SL}] {
        read_liberty $lib
    }
    set sram_libs {}
    foreach level {gve_slice gve_top} {
        block_settings $level
        set sram_cells($level) $::macros
        foreach lib [macro_liberty_files] {
            dict set sram_libs $lib 1
        }
    }
    foreach lib [dict keys $sram_libs] {
        read_liberty $lib
    }

    # Link the top with the four slices as netlists
    foreach netlist [list $slice_netlist $top_netlist] {
        puts "flat: reading $netlist"
        read_verilog $netlist
    }
    if {[catch {link_design gve_top} linked] || !$linked} {
        error "gve_top does not link: $linked"
    }

    # Allow only taps, fill and decap without Liberty, since the flow's own netlist keeps them
    set unlinked {}
    foreach cell [get_cells -hierarchical *] {
        if {[$cell is_leaf] && [$cell liberty_cell] eq "NULL"
            && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $cell ref_name]]} {
            lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    if {[llength $unlinked]} {
        error "[llength $unlinked] cells have no Liberty or netlist, such as [join [lrange $unlinked 0 4] {, }]"
    }
    foreach slice $flat_slices {
        set cell [get_cells -quiet $slice]
        if {![llength $cell] || ![get_property $cell is_hierarchical]} {
            error "$slice is not linked to the gve_slice netlist"
        }
    }

    # Annotate each level's wires
    if {[llength $parasitics]} {
        lassign $parasitics top_spef slice_spef
        set files [list $top_spef {}]
        foreach slice $flat_slices {
            lappend files $slice_spef [list -path $slice]
        }
        foreach {file path} $files {
            puts "flat: reading $file $path"
            if {[catch {read_spef {*}$path $file} message]} {
                error "$file: $message"
            }
        }
    }

    # Constrain on the built clock tree; the session reports in the kit's ps
    if {!$ideal} {
        set ::clock_tree_built 1
    }
    set_cmd_units -time $sdc_time_unit -capacitance fF
    if {[catch {uplevel #0 [list read_sdc $sdc]} message]} {
        error "$sdc: $message"
    }
    set_cmd_units -time ps -capacitance fF
    if {!$ideal} {
        set_propagated_clock [all_clocks]
    }
    set_operating_conditions -analysis_type on_chip_variation

    # The slice's SRAMs keep the derate of the slice's own constraints, which the top's do not name.
    set slice_srams [get_lib_cells [lmap cell $sram_cells(gve_slice) {string cat */ $cell}]]
    set_timing_derate -early 0.90 -cell_delay $slice_srams
    set_timing_derate -late 1.10 -cell_delay $slice_srams
    return [llength [get_cells -hierarchical *]]
}
