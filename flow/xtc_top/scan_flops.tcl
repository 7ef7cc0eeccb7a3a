# Swap every flop of the synthesized netlist for its scan twin and join SE to scan_en
#
# OpenROAD's scan_replace crashes on this kit, so the swap is done here on the mapped
# netlist. The chains are stitched by location after placement, so SI is tied low for now.

yosys -import

foreach liberty $::env(SCAN_LIBERTY) {
  read_liberty -lib $liberty
}
read_verilog $::env(SCAN_NETLIST_IN)
hierarchy -top $::env(DESIGN_NAME)

# Only the top module has scan_en, so the kept hierarchy is flattened here. Cell names keep
# their full instance path, which is what floorplan.tcl queries.
setattr -mod -unset keep_hierarchy
flatten
hierarchy -top $::env(DESIGN_NAME)

set plain [llength [split [string trim [tee -q -s result.string select -list t:DFF*QN*]] "\n"]]
techmap -map [file join [file dirname [info script]] scan_flops.v]

set scan_flops [split [string trim [tee -q -s result.string select -list t:SDF*]] "\n"]
foreach flop $scan_flops {
  connect -port [lindex [split $flop /] 1] SE scan_en
}

hilomap -singleton -locell {*}$::env(TIELO_CELL_AND_PORT)
opt_clean -purge

set left [string trim [tee -q -s result.string select -list t:DFF*]]
if {$left ne ""} { error "flops without a scan twin: $left" }
log "scan flops: [llength $scan_flops] of $plain flops swapped"

write_verilog -nohex -nodec -noattr $::env(SCAN_NETLIST_OUT)
