# Lane scan chain from scan_in to scan_out through every scan flop

# Falling-edge flops come first, then the rest of the converter-clock flops,
# then the core flops, so the chain crosses from the test clock mux branch to
# the core tree once. Within each group the flops are taken in the order
# given by the key: by name before placement, along a snake of 5.4 um bands
# after it. The chain never ends on a synchronizer's first stage.
proc stitch_scan_chain {key} {
  set block [ord::get_db_block]
  set band [ord::microns_to_dbu 5.4]

  set groups {falling converter core}
  foreach group $groups {
    set members($group) {}
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} {
      continue
    }
    set clock_net [[$inst findITerm CLK] getNet]
    if {[string match SDFL* $master]} {
      set group falling
    } elseif {$clock_net ne "NULL" && [$clock_net getName] eq "converter_clock"} {
      set group converter
    } else {
      set group core
    }
    if {$key eq "name"} {
      lappend members($group) [list 0 [$inst getName] $inst]
    } else {
      lassign [$inst getLocation] x y
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend members($group) [list [expr {$row * 1000000000 + $along}] [$inst getName] $inst]
    }
  }

  set chain {}
  foreach group $groups {
    foreach entry [lsort -integer -index 0 [lsort -index 1 $members($group)]] {
      lappend chain [lindex $entry 2]
    }
  }
  if {[string match *stage_first* [[lindex $chain end] getName]]} {
    set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
  }

  # previous stitch or ties
  set ties {}
  foreach inst $chain {
    set scan_input [$inst findITerm SI]
    set net [$scan_input getNet]
    if {$net ne "NULL"} {
      $scan_input disconnect
      foreach driver [$net getITerms] {
        if {[[$driver getInst] getMaster] ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
          lappend ties [$driver getInst]
        }
      }
    }
  }
  foreach tie [lsort -unique $ties] {
    set tie_net [[lindex [$tie getITerms] 0] getNet]
    set loads 0
    foreach iterm [$tie getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $tie
    }
  }

  # stitch
  set previous [[$block findBTerm scan_in] getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # scan_out driver
  # The RTL ties scan_out low. The port moves to a net of its own, driven by
  # a buffer from the last flop. The buffer is kept from every repair, because
  # once it was removed the last flop took over the port's net and the next
  # stitch tied the buffer's input to its own output.
  set driver [$block findInst scan_out_driver]
  if {$driver eq "NULL"} {
    set port [$block findBTerm scan_out]
    set old_net [$port getNet]
    set out_net [odb::dbNet_create $block scan_out_chain]
    $port connect $out_net
    foreach iterm [$old_net getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]] && [llength [$old_net getITerms]] == 1} {
        odb::dbInst_destroy $inst
      }
    }
    set driver [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_driver]
    [$driver findITerm Y] connect $out_net
  } else {
    $driver setDoNotTouch 0
    [$driver findITerm A] disconnect
  }
  [$driver findITerm A] connect $previous
  $driver setDoNotTouch 1
  if {[$driver isPlaced] == 0 && $key ne "name"} {
    lassign [[lindex $chain end] getLocation] x y
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
  }

  puts "scan chain by $key: [llength $chain] flops, [llength $members(falling)] falling,\
    [llength $members(converter)] rising on the converter clock, ends on [[lindex $chain end] getName]"
}

# by location once the cells are placed, by name before
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set placed [$inst isPlaced]
    break
  }
}
stitch_scan_chain [expr {$placed ? "location" : "name"}]
