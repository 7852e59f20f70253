set stage_input 1_synth.v
source flow/common/load.tcl

# outline
source flow/$::env(FLOW_LEVEL)/floorplan.tcl
lassign $outline die_width die_height
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# macros and pins
source flow/$::env(FLOW_LEVEL)/macros.tcl
source flow/$::env(FLOW_LEVEL)/pins.tcl

# macro legality
# Every macro must be fixed, inside the core, off its neighbours, and have its
# origin on the site grid in x and every signal pin on a track of its layer.
set block [ord::get_db_block]
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# A pin's centre must lie on a track of its own layer: in y on a horizontal layer (the SRAMs' M4
# pins), in x on a vertical one (the partitions' M5 pins at the top).
proc pin_on_track {block layer box} {
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    return 0
  }
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
    set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  } else {
    set tracks [$grid getGridX]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  return [expr {($centre - $origin) % $pitch == 0}]
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    puts "macro $name is not fixed"
    incr macro_faults
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "macro $name lies outside the core"
    incr macro_faults
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    puts "macro $name is off the site grid at [ord::dbu_to_microns [$box xMin]] um"
    incr macro_faults
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
    if {![pin_on_track $block $layer [$iterm getBBox]]} {
      puts "macro $name has [[$iterm getMTerm] getName] off the [$layer getName] tracks"
      incr macro_faults
      break
    }
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst
        && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "macro $name overlaps [$other getName]"
      incr macro_faults
    }
  }
}
if {$macro_faults > 0} {
  error "$macro_faults macro placement faults"
}

# rows and taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# scan flops
source flow/common/scan_swap.tcl

set stage_name 2_floorplan
source flow/common/report.tcl
write_db $build_dir/2_floorplan.odb
