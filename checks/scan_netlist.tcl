# Final netlist for the scan check
source [file join [file dirname [info script]] common.tcl]

set database [need_file [setting SCAN_DB build/route/rans_enc.odb]]
set netlist [setting SCAN_NETLIST build/checks/scan/rans_enc.v]
puts "scan: reading $database"
read_db $database
if {[ord::get_db_block] eq "NULL"} {
    error "$database holds no block"
}

# Write the netlist without supplies
file mkdir [file dirname $netlist]
write_verilog $netlist
puts "scan: wrote $netlist"
