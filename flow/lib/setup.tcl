# Flow setup
#
# Sourced by Yosys (flow/synth/synth.tcl) and by every OpenROAD stage (flow/lib/stage.tcl).
# Nothing here runs a tool command when sourced, so both tools can read it. A block's flow/BLOCK/setup.tcl
# sets macros, clock_period, the synth_* settings (flow/synth/synth.tcl), macro_halo, scan_exempt,
# place_density and max_routing_layer, and for hardened blocks inside it block_lefs and block_libs (a dict
# of Liberty lists by corner).
#   block_settings BLOCK              source flow/BLOCK/setup.tcl into the caller's globals
#   liberty_files CORNER FLAVORS      the kit's cell Liberty, CORNER SS, TT or FF, FLAVORS from R L SL
#   macro_liberty_files               Liberty of the block's $macros (typical view only)
#   read_platform                     technology, cell and macro LEFs (OpenROAD)
#   read_libraries CORNERS            cell Liberty of every flavour, then the macros (OpenROAD); with several
#                                     corners, one timing corner each
#   read_constraints FILE             SDC in which every object query must match (OpenROAD)
#   apply_routing_layers              signal and clock layers M2 and M4 up to $max_routing_layer, with the
#                                     platform's global-route adjustment
#   apply_dont_use                    cells barred in placement, and L and SL until repair_timing
#   allow_repair_flavors              lift the L and SL bar, except on flops and clock gates
#   cut_resistances                   each cut layer's resistance in ohms, from the kit's RC table
#   apply_cut_resistances             give the loaded technology's cut layers those resistances (OpenROAD)

set flow_platform $::env(FLOW_HOME)/platforms/asap7
set flow_lib_dir $flow_platform/lib/NLDM
set flow_site asap7sc7p5t
set flow_threads [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# Kit cells
set flavor_liberty {R RVT L LVT SL SLVT}
set tie_lo_cell TIELOx1_ASAP7_75t_R
set tie_hi_cell TIEHIx1_ASAP7_75t_R
set tap_cell TAPCELL_ASAP7_75t_R
set plain_flop DFFHQNx1_ASAP7_75t_R
set scan_flop SDFHx1_ASAP7_75t_R

# Barred in every stage: the platform's congestion list and the flops without a scan twin
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL* SDFL*}

proc block_settings {block} {
    uplevel #0 [list source flow/$block/setup.tcl]
}

proc liberty_files {corner flavors} {
    global flow_lib_dir flavor_liberty
    set files {}
    foreach flavor $flavors {
        set vt [dict get $flavor_liberty $flavor]
        lappend files $flow_lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $flow_lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
        lappend files $flow_lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $flow_lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
        lappend files $flow_lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    return $files
}

proc macro_liberty_files {} {
    global flow_lib_dir macros
    set files {}
    foreach macro $macros {
        lappend files $flow_lib_dir/$macro.lib
    }
    return $files
}

proc read_platform {} {
    global flow_platform macros
    read_lef $flow_platform/lef/asap7_tech_1x_201209.lef
    foreach flavor {R L SL} {
        read_lef $flow_platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach macro $macros {
        read_lef $flow_platform/lef/$macro.lef
    }
    if {[info exists ::block_lefs]} {
        foreach lef $::block_lefs {
            read_lef $lef
        }
    }
}

proc read_libraries {corners} {
    global flow_platform
    source $flow_platform/liberty_suppressions.tcl
    set option {}
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        if {[llength $corners] > 1} {
            set option [list -corner $corner]
        }
        foreach lib [liberty_files $corner {R L SL}] {
            read_liberty {*}$option $lib
        }
        foreach lib [macro_liberty_files] {
            read_liberty {*}$option $lib
        }
        if {[info exists ::block_libs]} {
            foreach lib [dict get $::block_libs $corner] {
                read_liberty {*}$option $lib
            }
        }
    }
}

# An SDC query that matches nothing stops the stage, unless it says -quiet.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::flow_loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::flow_loose_QUERY {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                error "QUERY $args matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list source $file]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::flow_loose_$query ::$query
    }
    if {$failed} {
        error "constraints $file: $message"
    }
}

# Read the constraints that the stage driver held back until the parasitics were read
proc read_deferred_constraints {} {
    if {[info exists ::deferred_constraints]} {
        read_constraints $::deferred_constraints
        unset ::deferred_constraints
    }
}

proc apply_routing_layers {} {
    global max_routing_layer
    set_routing_layers -signal M2-$max_routing_layer -clock M4-$max_routing_layer
    set_global_routing_layer_adjustment M2-$max_routing_layer 0.25
}

proc lib_cells_matching {pattern} {
    set cells {}
    foreach cell [get_lib_cells -quiet */$pattern] {
        lappend cells $cell
    }
    return $cells
}

proc apply_dont_use {} {
    global dont_use_cells
    foreach pattern $dont_use_cells {
        set cells [lib_cells_matching $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
    foreach pattern {*_ASAP7_75t_L *_ASAP7_75t_SL} {
        set_dont_use [lib_cells_matching $pattern]
    }
}

proc allow_repair_flavors {} {
    foreach pattern {*_ASAP7_75t_L *_ASAP7_75t_SL} {
        unset_dont_use [lib_cells_matching $pattern]
    }
    # Keep flops and clock gates on RVT
    foreach pattern {*DFF*_L *DFF*_SL SDF*_L SDF*_SL ICG*_L ICG*_SL} {
        set cells [lib_cells_matching $pattern]
        if {[llength $cells]} {
            set_dont_use $cells
        }
    }
}

# Cut resistances from the kit's RC table
# The technology LEF gives the cut layers no resistance, so an extraction of the database as it stands
# counts every via as a short. Sign-off's extraction sets each cut layer from the kit's RC table; every
# stage and every script that extracts sets the same values first (apply_cut_resistances), and each
# stage's database keeps them.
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
        error "cut resistances: none in $::flow_platform/setRC.tcl"
    }
    return $cuts
}

proc apply_cut_resistances {} {
    set tech [ord::get_db_tech]
    dict for {cut ohms} [cut_resistances] {
        set layer [$tech findLayer $cut]
        if {$layer eq "NULL"} {
            error "cut resistances: no cut layer $cut in the technology"
        }
        $layer setResistance $ohms
    }
    return [dict size [cut_resistances]]
}
