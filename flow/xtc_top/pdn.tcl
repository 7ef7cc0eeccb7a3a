# Power grid of xtc_top: standard-cell rails and straps, M7 straps over the lanes, an M8 and
# M9 mesh for the bumps, and a grid over each SRAM

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.16 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 0.8 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# V6 and V8 arrays at pdngen's default cut pitch break the via spacing rules above M6.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# lanes
# Each lane brings its supply out on M6 straps, which the top's M7 straps cross.
define_pdn_grid -name lanes -macro -cells xtc_lane -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid lanes -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs
# The SRAM supply pins are M4 bars across the macro. Each macro gets its own M5 straps,
# tied to the M6 straps of the core grid that pass over it.
# The grid's halo is 2 um at the sides and 1 um at the top and bottom. The cell rows stop
# 2 um above and below a macro (MACRO_ROWS_HALO_Y), and pdngen keeps the core grid's vias
# out of a band just past the halo, so with 2 um on every side the core's M5 straps ended
# one rail short and the first rail over each macro was fed from its ends alone, up to
# 20.5 um from a via. With 1 um the straps reach that rail.
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {fakeram_256x128 fakeregfile_128x64}} continue
  set name [$inst getName]

  # -instances takes a regular expression, so every other character of the name is quoted.
  regsub -all {\W} $name {\\&} pattern
  set pattern "^$pattern\$"
  define_pdn_grid -name $name -macro -instances [list $pattern] -voltage_domains CORE \
    -halo {2 1 2 1} -grid_over_boundary
  add_pdn_stripe -grid $name -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
}
