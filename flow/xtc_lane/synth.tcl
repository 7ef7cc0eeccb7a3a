# Lane synthesis: the ORFS script, then the swap to scan flops

source $::env(SCRIPTS_DIR)/synth.tcl

# scan flops
# OpenROAD's scan_replace crashes on this kit, so the mapped flops are
# swapped here for their scan twins. SE goes to scan_en at once, and SI
# stays tied low until the flow stitches the chain by location.
techmap -map $::env(SCAN_FLOP_MAP)
yosys cd $::env(DESIGN_NAME)
foreach cell [tee -q -s result.string select -list t:SDFH* t:SDFL*] {
  connect -port [lindex [split $cell /] end] SE scan_en
}
yosys cd ..
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
check -assert -mapped

# netlist and cell count
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
