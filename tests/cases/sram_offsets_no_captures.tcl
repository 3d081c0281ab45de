# ==============================================================
# sram_offsets_no_captures.tcl
# Deliberate test bug: survivor bank 1 capture registers renamed
# ==============================================================
# Sourced after the routed database is read, it renames the read data
# registers of u_surv_bank_1 from rdata to rdata_q, so that the bank
# has no capture registers by the report's naming.

set renamed 0
foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {![string match {u_surv_bank_1.rdata\\\[*} $name]} continue
    $inst rename [regsub {^u_surv_bank_1\.rdata} $name {u_surv_bank_1.rdata_q}]
    incr renamed
}
if {!$renamed} {
    error "case: u_surv_bank_1 has no rdata registers to rename"
}
puts "case: $renamed capture registers of u_surv_bank_1 renamed"
