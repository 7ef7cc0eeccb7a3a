# Units kept as modules for the size table, sourced by ORFS as SYNTH_CANONICALIZE_TCL

if {[info exists ::env(UNIT_CANONICALIZE_TCL)] && $::env(UNIT_CANONICALIZE_TCL) ne ""} {
  source $::env(UNIT_CANONICALIZE_TCL)
}

foreach unit $::env(UNIT_MODULES) {
  set found [tee -q -s result.string select -list-mod "$unit\$*"]
  if {[string trim $found] eq ""} { error "no module of unit $unit" }
  setattr -mod -set keep_hierarchy 1 "$unit\$*"
}
