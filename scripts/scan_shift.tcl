# ==============================================================
# scan_shift.tcl
# Files of the scan shift simulation
# ==============================================================
# Usage: tclsh scripts/scan_shift.tcl NETLIST CHAIN_REPORT WORK_DIR
# Writes the chain lengths and the simulator's file list, with the
# kit's cell and SRAM models, into WORK_DIR.

lassign $argv netlist report work
foreach file [list $netlist $report] {
    if {![file readable $file]} {
        error "scan: $file cannot be read"
    }
}
file mkdir $work

# --------------------------------------------------------------
# Chain lengths
# --------------------------------------------------------------
set lengths {}
set channel [open $report]
foreach line [split [read $channel] \n] {
    if {[regexp {^\s*(\d+)\s+(\S+)\s+(\d+)\s} $line -> index clock length]} {
        if {$index != [llength $lengths]} {
            error "scan: $report lists chain $index out of order"
        }
        lappend lengths $length
    }
}
close $channel
if {![llength $lengths]} {
    error "scan: $report lists no chain"
}

set channel [open $work/scan_chains.svh w]
puts $channel "localparam int CHAINS = [llength $lengths];"
puts $channel "localparam int CHAIN_LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
close $channel

# --------------------------------------------------------------
# File list
# --------------------------------------------------------------
set models $::env(CELL_MODELS)
set files [list +define+FUNCTIONAL "-I [file normalize $work]" \
               $models/sg13g2_udp.v $models/sg13g2_stdcell.v]
foreach model $::env(SRAM_MODELS) {
    lappend files $model
}
lappend files [file normalize $netlist] [file normalize scripts/scan_shift_tb.sv]

set channel [open $work/files.f w]
puts $channel [join $files \n]
close $channel
puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"
