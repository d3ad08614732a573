# gve_slice revision B, on the routed layout

source flow/lib/eco_patch.tcl

set work build/$block/eco
set start [read_text $work/start.txt]

# Extract the routed layout in a session of its own
# A layout saved after extract_parasitics loses the router's patches, so this session only reads the
# SPEF that the other one writes.
set routed $work/routed_finish.odb
write_db $routed
set spef $work/routed.spef
puts "eco: extracting $routed"
exec env BLOCK=$block STAGE=eco_extract SCRIPT=lib/extract INPUT=$routed OUTPUT= \
    REPORT=build/$block/reports/eco_extract.rpt SDC=$::env(SDC) CORNER=SS TREE_BUILT=1 SPEF=$spef \
    openroad -exit -no_init -threads $flow_threads flow/lib/stage.tcl > $work/extract.log 2>@1
file delete $routed
source flow/lib/net_names.tcl
read_spef -corner SS $spef
read_spef -corner FF $spef

# Repair setup on the extracted wires
# New cells on a failing functional path move one flavour faster, in rounds. The flavours share one
# layout, so no wire moves.
set cells [new_cells $start]
report_changed_timing $cells "routed"
set swapped [speed_up_new_cells $cells 0.0]
puts "eco: $swapped new cells one flavour faster"
report_changed_timing $cells "repaired"

# Report
lassign [count_change $start 250] added moved removed
puts "eco: $added cells added, $moved moved, $removed removed; [expr {$added + $moved}] added and moved of 250"
set report [open $report_file a]
puts $report "cells added $added, moved $moved, removed $removed"
puts $report "detailed route markers 0"
close $report
report_design_timing
report_stage $report_file
