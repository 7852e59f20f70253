set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

# clock gate of each scan flop
# The clock gate that drives a flop's clock pin, or none for a flop on the free tree.
proc clock_gate_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [[$iterm getInst] getName] }
  }
  return ""
}

# clock domain of each scan flop
# The clock pin is traced back through the clock gates to the clock port.
proc clock_port_of {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set net [[$driver findITerm CLK] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock branch and location
# Read in bands of sixteen rows from the north edge, west to east and back again in turn, so that each
# chain runs along the trunks. The flops behind one clock gate follow each other, and so do the free
# flops of one band, so that a chain steps between clock branches only once for each branch: neighbours
# on different branches differ by the tree's skew, and on the tree of r10 the scan inputs of the row
# merges missed hold by up to 142 ps before repair, 7,215 of its 11,131 hold misses. With the chains by
# branch, hold repair started from 6,246 misses instead of 18,143, and the global route's worst setup and
# hold estimates went from -413 and -216 ps to -310 and -130 ps, for 25% more scan wire and a total
# overflow of 9,724 instead of 6,779 (runs/r10). The clk flops are cut into two equal chains.
set band_height [expr {16 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set top [[$block getCoreArea] yMax]
set die_width [[$block getDieArea] dx]
set branches [dict create clk {} pclk {}]
set members [dict create]
foreach iterm [$scan_enable_net getITerms] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "SE" || ![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  set clock [clock_port_of $clock_net]
  if {![dict exists $branches $clock]} {
    error "[$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  set band [expr {($top - [$box yMin]) / $band_height}]
  set x [expr {$band % 2 ? -[$box xMin] : [$box xMin]}]
  set place [expr {$band * 2 * $die_width + $x + $die_width}]
  set branch [clock_gate_of $clock_net]
  if {$branch eq ""} {
    set branch "free $band"
  }
  dict lappend members [list $clock $branch] [list $place [$box xMin] [$box yMin] $inst]
}

# order of the branches
# Each branch is read in the serpentine order of its own flops. The chain starts with the branch that
# the serpentine meets first, and then goes on to the branch whose first or last flop lies nearest to
# the flop where it stands, read backwards if its last flop is the nearer.
proc distance {a b} {
  return [expr {abs([lindex $a 1] - [lindex $b 1]) + abs([lindex $a 2] - [lindex $b 2])}]
}
set flops [dict create]
dict for {clock unused} $branches {
  set runs {}
  dict for {key branch_members} $members {
    if {[lindex $key 0] eq $clock} {
      lappend runs [lsort -integer -index 0 $branch_members]
    }
  }
  set runs [lsort -integer -index {0 0} $runs]
  set ordered {}
  set run [lindex $runs 0]
  set runs [lrange $runs 1 end]
  set sequence 0
  while {1} {
    foreach member $run { lappend ordered [list $sequence [lindex $member 3]] }
    incr sequence
    if {[llength $runs] == 0} break
    set here [lindex $run end]
    set best -1
    set best_distance 0
    set best_reversed 0
    for {set at 0} {$at < [llength $runs]} {incr at} {
      set candidate [lindex $runs $at]
      foreach reversed {0 1} end [list [lindex $candidate 0] [lindex $candidate end]] {
        set d [distance $here $end]
        if {$best < 0 || $d < $best_distance} {
          set best $at
          set best_distance $d
          set best_reversed $reversed
        }
      }
    }
    set run [lindex $runs $best]
    if {$best_reversed} { set run [lreverse $run] }
    set runs [lreplace $runs $best $best]
  }
  dict set flops $clock $ordered
}

# stitching
# A chain ends on the net that its last flop already drives, and the tie cell that synthesis left on the
# scan output goes once nothing else uses it.
set chain_file [open $report_dir/scan_chains.txt w]
dict for {clock chains} $top_chains {
  set ordered [dict get $flops $clock]
  puts "scan ($clock): [llength $ordered] flops in [expr {[lindex $ordered end 0] + 1}] branch runs"
  set flop_count [llength $ordered]
  set chain_count [llength $chains]
  for {set index 0} {$index < $chain_count} {incr index} {
    set chain [lindex $chains $index]
    set first [expr {$index * $flop_count / $chain_count}]
    set last [expr {($index + 1) * $flop_count / $chain_count - 1}]
    set previous_net [[$block findBTerm "$scan_in_port\[$chain\]"] getNet]
    set position 0
    foreach entry [lrange $ordered $first $last] {
      set inst [lindex $entry 1]
      [$inst findITerm SI] connect $previous_net
      set output [$inst findITerm QN]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_out"]
      }
      set previous_net [$output getNet]
      puts $chain_file "$chain $position [$inst getName]"
      incr position
    }
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    set old_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous_net
    if {[llength [$old_net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$old_net getITerms] {
        if {![$iterm isOutputSignal]} { incr loads }
      }
      if {$loads == 0} {
        foreach iterm [$old_net getITerms] { odb::dbInst_destroy [$iterm getInst] }
        odb::dbNet_destroy $old_net
      }
    }
    puts "scan chain $chain ($clock): [expr {$last - $first + 1}] flops"
  }
}
close $chain_file
