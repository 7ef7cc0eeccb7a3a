# The kit's LVT and SLVT Liberty at one corner, for the hand-off SDC and its check

# OpenSTA passes no rising edge through an ICG whose ENA or SE is held at 1, because of the
# when condition on its clock arc, so in shift mode the flops behind every clock gate would
# go untimed. Sign-off times them, so each flop library is read from a copy in COPIES
# without that condition. Extra arguments (-corner NAME) go to every read_liberty.
proc read_kit_liberty {corner copies args} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  file mkdir $copies
  foreach flavour {LVT SLVT} {
    foreach {part release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      read_liberty {*}$args $lib_dir/asap7sc7p5t_${part}_${flavour}_${corner}_nldm_$release.lib.gz
    }
    set source $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
    set handle [open $source]
    set text [read $handle]
    close $handle
    set gates [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$gates == 0} {
      error "no ICG clock arc with the when condition in $source"
    }
    # written aside and renamed, so that a session reading the copy never sees it half written
    set copy $copies/[file tail $source]
    set handle [open $copy.[pid] w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $copy.[pid] $copy
    read_liberty {*}$args $copy
  }
}
