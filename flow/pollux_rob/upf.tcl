# power intent
# OpenROAD's read_upf knows neither supply sets nor power states, so the UPF is read here by procedures
# of the same names. Supply nets and domains drive the global connections, and the isolation rule is held
# to the clamps that the RTL places on every output of the switched domain.
namespace eval upf {
  variable supply_nets {}
  variable domains {}
  variable supply_sets {}
  variable isolation {}
}

proc upf_version {version} {}
proc set_scope {scope} {}
proc create_supply_port {name} {}
proc create_supply_net {name} {
  lappend upf::supply_nets $name
}
proc connect_supply_net {net args} {}
proc create_supply_set {name args} {
  set power ""
  set ground ""
  foreach {flag value} $args {
    if {$flag ne "-function"} {
      error "create_supply_set $name: $flag is not read"
    }
    lassign $value role net
    set $role $net
  }
  dict set upf::supply_sets $name [list $power $ground]
}
proc create_power_domain {name args} {
  set elements {}
  set supply ""
  for {set index 0} {$index < [llength $args]} {incr index} {
    switch -- [lindex $args $index] {
      -include_scope { set elements {.} }
      -elements { set elements [lindex $args [incr index]] }
      -supply { set supply [lindex [lindex $args [incr index]] 1] }
      default { error "create_power_domain $name: [lindex $args $index] is not read" }
    }
  }
  dict set upf::domains $name [list $elements $supply]
}
proc add_port_state {args} {}
proc create_pst {args} {}
proc add_pst_state {args} {}
proc set_isolation {name args} {
  if {[lsearch $args -no_isolation] < 0} {
    error "set_isolation $name: only -no_isolation with clamps in the RTL is implemented"
  }
  set domain [lindex $args [expr {[lsearch $args -domain] + 1}]]
  set applies_to [lindex $args [expr {[lsearch $args -applies_to] + 1}]]
  lappend upf::isolation [list $name $domain $applies_to]
}
proc set_level_shifter {name args} {
  if {[lsearch $args -no_shift] < 0} {
    error "set_level_shifter $name: the rails have one voltage, so only -no_shift is read"
  }
}

proc read_power_intent {file} {
  namespace eval :: [list source $file]
}

# instance pattern and supply nets of a domain
proc domain_supply {domain} {
  lassign [dict get $upf::domains $domain] elements supply_set
  return [dict get $upf::supply_sets $supply_set]
}
proc domain_elements {domain} {
  return [lindex [dict get $upf::domains $domain] 0]
}

# global connections
# The elements of each domain with its own supply take its rail, and everything else, the clamps and every
# top cell in the channels between the switched partitions included, takes the scope's.
proc connect_domains {block} {
  set elements {}
  foreach domain [dict keys $upf::domains] {
    lassign [domain_supply $domain] power ground
    if {[domain_elements $domain] eq "."} {
      set scope_power $power
      set scope_ground $ground
      continue
    }
    foreach element [domain_elements $domain] {
      lappend elements $element
      add_global_connection -net $power -inst_pattern "^$element\$" -pin_pattern {^VDD$} -power
      add_global_connection -net $ground -inst_pattern "^$element\$" -pin_pattern {^VSS$} -ground
    }
  }
  set others "^(?!([join $elements |])\$).*"
  add_global_connection -net $scope_power -inst_pattern $others -pin_pattern {^VDD$} -power
  add_global_connection -net $scope_ground -inst_pattern $others -pin_pattern {^VSS$} -ground
  foreach net $upf::supply_nets {
    if {[$block findNet $net] eq "NULL"} {
      error "supply net $net of the power intent is not in the design"
    }
  }
}

# isolation
# Each output of a switched domain that has a net, as {rule element pin} with the pin's iterm.
proc switched_outputs {block} {
  set outputs {}
  foreach rule $upf::isolation {
    lassign $rule rule_name domain applies_to
    if {$applies_to ne "outputs"} {
      error "set_isolation $rule_name: only -applies_to outputs is read"
    }
    foreach element [domain_elements $domain] {
      set inst [$block findInst $element]
      if {$inst eq "NULL"} {
        error "$rule_name: $element of $domain is not in the design"
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
          lappend outputs [list $rule_name $element $iterm]
        }
      }
    }
  }
  if {[llength $outputs] == 0} {
    error "no output of a switched domain found"
  }
  return $outputs
}

# Repair may not put a cell on these nets. It would be on VDD, with its input floating while the domain
# is off.
proc keep_isolation {block} {
  set outputs [switched_outputs $block]
  foreach output $outputs {
    [[lindex $output 2] getNet] setDoNotTouch 1
  }
  puts "isolation: [llength $outputs] nets from switched outputs marked dont_touch"
}

# Every output of a switched domain must reach only clamp gates of rob_clamp (AND2 cells in u_clamp4 to
# u_clamp7), which stand as the isolation cells, and no port.
proc check_isolation {block} {
  set unclamped 0
  set outputs [switched_outputs $block]
  foreach output $outputs {
    lassign $output rule_name element iterm
    set net [$iterm getNet]
    set pin $element/[[$iterm getMTerm] getName]
    foreach load [$net getITerms] {
      if {$load eq $iterm} continue
      set inst [$load getInst]
      if {![string match u_clamp*.u_gate [$inst getName]] || ![string match AND2* [[$inst getMaster] getName]]} {
        puts "$rule_name: $pin reaches [$inst getName] ([[$inst getMaster] getName]) unclamped"
        incr unclamped
      }
    }
    foreach bterm [$net getBTerms] {
      puts "$rule_name: $pin reaches port [$bterm getName] unclamped"
      incr unclamped
    }
  }
  if {$unclamped > 0} {
    error "$unclamped loads of switched outputs are not clamp gates"
  }
  puts "isolation: [llength $outputs] switched outputs reach only clamp gates"
}
