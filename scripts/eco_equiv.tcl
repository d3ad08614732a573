# ECO netlist equivalence

# yosys -c scripts/eco_equiv.tcl, from the project root, with EQUIV_GOLD (the synthesized netlist of the
# patched RTL), EQUIV_GATE (the netlist written from the ECO database), EQUIV_RENAMED (the ECO's list
# of renamed registers) and EQUIV_OUT (a work folder) set.
yosys -import
source flow/lib/setup.tcl
block_settings gve_slice
set out $::env(EQUIV_OUT)
file mkdir $out

# Write the cell models
# Registers and macros become cut points: each one's inputs are compared and its outputs are free.
# A scan flop takes SI while SE is high, so with scan_en held low its scan wiring must drop out. A
# clock gate is taken as the AND of its clock and its enables, so that the gates that the clock tree
# stage merged into one compare with the chained pair of the synthesized netlist.
set seq_lib [lsearch -inline [liberty_files SS R] *SEQ*]
set stream [open $seq_lib]
set cells [regexp -all -inline {cell \(([A-Za-z0-9_]+)\)} [read $stream]]
close $stream
set models [open $out/models.v w]
puts $models "(* blackbox *) module REGISTER_CUT (input D, input CLK, output QN); endmodule"
foreach {match cell} $cells {
    foreach flavor {R L SL} {
        set name [regsub {_R$} $cell _$flavor]
        switch -glob $cell {
            ICG* {
                puts $models "module $name (input CLK, input ENA, input SE, output GCLK); assign GCLK = CLK & (ENA | SE); endmodule"
            }
            DFFHQN* {
                puts $models "module $name (input D, input CLK, output QN); REGISTER_CUT cut (.D(D), .CLK(CLK), .QN(QN)); endmodule"
            }
            SDFH* {
                puts $models "module $name (input D, input SI, input SE, input CLK, output QN);\
                    REGISTER_CUT cut (.D(SE ? SI : D), .CLK(CLK), .QN(QN)); endmodule"
            }
        }
    }
}
foreach cell {FILLER FILLERxp5 TAPCELL DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    foreach flavor {R L SL} {
        puts $models "module ${cell}_ASAP7_75t_$flavor (); endmodule"
    }
}
close $models

# Take the database's escapes out of the gate netlist's names
set stream [open $::env(EQUIV_GATE)]
set text [string map {"\\\[" "\[" "\\\]" "\]"} [read $stream]]
close $stream
set stream [open $out/gate.v w]
puts -nonewline $stream $text
close $stream

# Read the renamed registers
set renamed {}
set stream [open $::env(EQUIV_RENAMED)]
foreach line [split [read $stream] "\n"] {
    if {[llength $line] == 2} {
        lappend renamed $line
    }
}
close $stream

# Read and cut each netlist
foreach side {gold gate} file [list $::env(EQUIV_GOLD) $out/gate.v] {
    puts "eco_equiv: reading $side $file"
    design -reset
    foreach flavor {R L SL} {
        foreach lib [liberty_files SS $flavor] {
            if {![string match *SEQ* $lib]} {
                read_liberty -ignore_miss_func $lib
            }
        }
    }
    read_verilog $out/models.v
    foreach lib [macro_liberty_files] {
        read_liberty -lib $lib
    }
    read_verilog $file
    hierarchy -top gve_slice
    flatten -separator /
    yosys cd gve_slice
    if {$side eq "gold"} {
        foreach pair $renamed {
            yosys rename "[lindex $pair 0]/cut" "[lindex $pair 1]/cut"
        }
    }

    # Hold the test inputs low and leave the scan outputs out
    delete -port w:scan_en w:test_mode w:scan_out
    connect -set scan_en 1'b0
    connect -set test_mode 1'b0
    yosys cd ..

    # Compare by port names alone
    # Inner nets of the two netlists share names like _0123_ by chance, so they are hidden.
    expose -evert -sep . gve_slice/t:REGISTER_CUT gve_slice/t:fake*
    yosys rename -hide gve_slice/w:*
    opt_clean -purge
    design -stash $side
}

# Prove each register input, macro input and output equal
design -copy-from gold -as gold gve_slice
design -copy-from gate -as gate gve_slice
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple
tee -o $out/status.txt equiv_status
equiv_status -assert
puts "eco_equiv: PASS"
