# routing layers
# Signals and the tree end at M5. M6 holds only the supply straps, and the top
# crosses the partition east to west on M6 between them, since its channels
# alone lack the tracks for its trunks (runs/r08). Clock nets stay on M4 and above.
set min_layer M2
set max_layer M5
set clock_min_layer M4

# placement
# At 0.70 the east register block packed to about 0.8 and the global route detoured port and
# bank-read nets around it (42 overflow, -612.6 ps before repair); at 0.62 it ended without
# overflow at -107.8 ps (runs/r24).
set place_density 0.62
set routing_adjustment 0.25

# repair
# Every port gets a buffer, which the sign-off's electrical check asks for and
# which gives hold repair a cell at the input flops. The routed partition broke
# the slew limit on 165 pins by up to 66 ps (21%) after repair on estimated
# wires, so repair keeps 30% in hand.
set port_buffers 1
set slew_margin 30
set setup_margin 10
set repair_rounds 4

# the scan enable tree is built by repair_design
set repair_scan_enable 1

# port registers at their pins
# The port budgets take a register at every pin, but the placer puts a port register by its inside
# loads. The register of the status output st_init_done sat 124 um from its pin, whose wire took
# 37 ps, and that port missed setup at SS by 3.3 ps in runs/r26; in runs/r28, with it moved, the
# registers of ar_data[94] to [107] sat 55 um from theirs, and six of those inputs missed by up to
# 26 ps. A register that a port reaches through inverters and buffers alone, and that lies farther
# than port_register_reach from the pin, is moved below the pin together with that chain, ahead of
# repair, which then buffers the inside loads. Scan outputs have the shift budget of 4 ns and stay
# where the chain put them.
set port_register_reach 40
proc port_registers_to_pins {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set reach [ord::microns_to_dbu $::port_register_reach]
  set moved 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ni {INPUT OUTPUT} || [$bterm getSigType] eq "CLOCK"
        || [string match "$::scan_out_port*" [$bterm getName]]} continue
    set pin [[lindex [$bterm getBPins] 0] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

    # the chain from the pin to its register
    set chain {}
    set register NULL
    while {$net ne "NULL"} {
      if {[$bterm getIoType] eq "OUTPUT"} {
        set next [$net getFirstOutput]
      } else {
        set loads [$net getITerms]
        set next [expr {[llength $loads] == 1 ? [lindex $loads 0] : "NULL"}]
      }
      if {$next eq "NULL"} break
      set inst [$next getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(SDFH|DFFH|DFFL|SDFL)} $cell]} {
        if {[$bterm getIoType] eq "OUTPUT" || [[$next getMTerm] getName] eq "D"} {
          set register $inst
        }
        break
      }
      if {![regexp {^(INV|BUF)} $cell]} break
      lappend chain $inst
      set net NULL
      foreach iterm [$inst getITerms] {
        if {[$bterm getIoType] eq "OUTPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
          set net [$iterm getNet]
        }
      }
    }
    if {$register eq "NULL"} continue

    set box [$register getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance <= $reach} continue
    set x [expr {max([$core xMin], min($pin_x, [$core xMax] - [$box getDX]))}]
    set y [expr {max([$core yMin], min($pin_y, [$core yMax]) - [$box getDY])}]
    foreach inst [concat [list $register] $chain] {
      $inst setLocation $x $y
    }
    puts [format "port registers: %s of %s moved %.1f um to its pin, with %d cells" [$register getName] \
      [$bterm getName] [ord::dbu_to_microns $distance] [llength $chain]]
    incr moved
  }
  puts "port registers: $moved moved to their pins"
}
