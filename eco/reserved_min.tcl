# Reserved-minimum ECO on a copy of the base slice's routed database
set checkpoint $::env(ECO_BASE_DB)
set ::clock_tree_built 1
source flow/scripts/open.tcl

proc bit {name index} {
  return "$name\\\[$index\\\]"
}

proc find_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "register $name not found in the base slice"
  }
  return $inst
}

proc register_output {name} {
  return [[[find_register $name] findITerm QN] getNet]
}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

set net_count 0
proc new_net {} {
  incr ::net_count
  return [odb::dbNet_create $::block "eco_reserved_net$::net_count"]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# routing state for the incremental global route
set_routing_layers -signal M2-$max_routing_layer -clock $clock_bottom_layer-$max_routing_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

set base_cells [llength [$block getInsts]]

# New registers
# Register 5 sits beside the class codes and admission's copy beside the
# thresholds. Each flop takes the clock leaf and scan enable of the base
# register next to it and follows that register in its scan chain.
set flop_master [[find_register [bit u_config.class_codes 0]\$_SDFFE_PN0P_] getMaster]

proc scan_onward {iterm} {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return 0
  }
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && [scan_onward $load]} {
      return 1
    }
  }
  return 0
}

proc add_flop {name neighbour} {
  set flop [odb::dbInst_create $::block $::flop_master $name]
  foreach pin {CLK SE} {
    set net [[$neighbour findITerm $pin] getNet]
    [$flop findITerm $pin] connect $net
    touch $net
  }
  lassign [$neighbour getLocation] x y
  $flop setLocation $x $y
  $flop setPlacementStatus PLACED

  # scan: neighbour, new flop, then the neighbour's old successor
  set previous [[$neighbour findITerm QN] getNet]
  set output [new_net]
  set onward ""
  foreach load [$previous getITerms] {
    if {[$load isInputSignal] && [scan_onward $load]} {
      set onward $load
      break
    }
  }
  if {$onward ne ""} {
    $onward disconnect
    $onward connect $output
  } elseif {[llength [$previous getBTerms]] > 0} {
    set port [lindex [$previous getBTerms] 0]
    $port disconnect
    $port connect $output
  } else {
    error "no scan successor after [$neighbour getName]"
  }
  [$flop findITerm SI] connect $previous
  [$flop findITerm QN] connect $output
  touch $previous
  touch $output
  puts "[$flop getName] after [$neighbour getName] on [[[$flop findITerm CLK] getNet] getName]"
  return $flop
}

# Synthesis removed the class-code bits that never change, so register 5
# follows the first four that remain.
set code_registers {}
for {set index 0} {$index < 64 && [llength $code_registers] < 4} {incr index} {
  set inst [$block findInst [bit u_config.class_codes $index]\$_SDFFE_PN0P_]
  if {$inst ne "NULL"} {
    lappend code_registers $inst
  }
}

set new_flops {}
set port_nets {}
for {set index 0} {$index < 4} {incr index} {
  set flop [add_flop [bit u_config.reserved_min $index]\$_SDFFE_PN0P_ [lindex $code_registers $index]]
  lappend new_flops $flop
  dict set port_nets "config_n\[$index\]" [[$flop findITerm QN] getNet]
  set next [new_net]
  [$flop findITerm D] connect $next
  dict set port_nets "config_next\[$index\]" $next

  set flop [add_flop [bit u_admission.reserved $index]\$_SDFF_PN0_ \
    [find_register [bit u_admission.even_threshold $index]\$_SDFF_PP1_]]
  lappend new_flops $flop
  dict set port_nets "admission_n\[$index\]" [[$flop findITerm QN] getNet]
  set next [new_net]
  [$flop findITerm D] connect $next
  dict set port_nets "admission_next\[$index\]" $next
}

# Base signals
dict set port_nets request_sync_n [register_output {u_ring_node.u_request_sync.sync_out$_DFF_P_}]
dict set port_nets acknowledge_n [register_output {u_ring_node.acknowledge$_SDFF_PN0_}]
dict set port_nets reg_write_n [register_output {u_ring_node.reg_write$_DFFE_PP_}]
for {set index 0} {$index < 7} {incr index} {
  dict set port_nets "reg_addr_n\[$index\]" [register_output [bit u_ring_node.reg_addr $index]\$_DFFE_PP_]
}
for {set index 0} {$index < 6} {incr index} {
  dict set port_nets "even_pages_n\[$index\]" [register_output [bit lanes\\\[0\\\].u_enq.e1_pages $index]\$_DFF_P_]
  dict set port_nets "odd_pages_n\[$index\]" [register_output [bit lanes\\\[1\\\].u_enq.e1_pages $index]\$_DFF_P_]
}
for {set index 0} {$index < 4} {incr index} {
  dict set port_nets "reg_wdata_n\[$index\]" [register_output [bit u_ring_node.reg_wdata $index]\$_DFFE_PP_]

  # read data: the hold register's D input moves behind the patch
  set hold [find_register [bit u_ring_node.read_hold $index]\$_DFFE_PP_]
  set data [$hold findITerm D]
  dict set port_nets "read_hold_next\[$index\]" [$data getNet]
  touch [$data getNet]
  set patched [new_net]
  $data disconnect
  $data connect $patched
  dict set port_nets "read_hold_patched\[$index\]" $patched
}
foreach name {even_reserved even_reserved_n odd_reserved odd_reserved_n} {
  dict set port_nets $name [new_net]
}

# The core reset comes from the branch of its buffer tree whose driver is
# nearest the ring node.
set ring_node [centre [find_register {u_ring_node.acknowledge$_SDFF_PN0_}]]
set reset_net ""
set nets [list [$block findNet rst_n]]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [centre [$driver getInst]] x y
    set distance [expr {abs($x - [lindex $ring_node 0]) + abs($y - [lindex $ring_node 1])}]
    if {$reset_net eq "" || $distance < $reset_distance} {
      set reset_net $net
      set reset_distance $distance
    }
  }
  foreach load [$net getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
dict set port_nets rst_n $reset_net
puts "core reset taken from [$reset_net getName]"

# Threshold tests
# Synthesis merged each lane's compare of pages held with its threshold into
# the gates that follow it, so there is no net for the compare alone. The
# cone that reads only the twelve registers of the compare is found, its
# nets are simulated over all 4,096 values, and the fewest inputs at the
# cone's edge are chosen that, held at one value while the reserved term is
# true, give exactly what a pages count below the threshold gives.
proc evaluator {master pin} {
  set port [lindex [get_lib_pins */$master/$pin] 0]
  if {$port eq ""} {
    error "no Liberty pin $master/$pin"
  }
  set function [$port function]
  regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $function {$value(\1)} function
  return [string map {* && + ||} $function]
}

proc pure_cone {sources} {
  set pure [dict keys $sources]
  set gates {}
  set candidates {}
  set work [dict values $sources]
  while {[llength $work] > 0} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach load [$net getITerms] {
      set inst [$load getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [$master isSequential] || [dict exists $candidates [$inst getName]]} {
        continue
      }
      dict set candidates [$inst getName] $inst
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend work [$iterm getNet]
        }
      }
    }
  }
  set changed 1
  while {$changed} {
    set changed 0
    dict for {name inst} $candidates {
      if {[dict exists $gates $name]} {
        continue
      }
      set inputs_pure 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $pure [[$iterm getNet] getName]] < 0} {
          set inputs_pure 0
          break
        }
      }
      if {$inputs_pure} {
        dict set gates $name $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend pure [[$iterm getNet] getName]
          }
        }
        set changed 1
      }
    }
  }
  return [list $pure $gates]
}

proc force_threshold_test {lane threshold_name pages_name reserved reserved_n} {
  # the twelve registers, by their QN nets
  set sources {}
  set bits {}
  for {set index 0} {$index < 6} {incr index} {
    set net [register_output [bit $threshold_name $index]\$_SDFF_PP1_]
    dict set sources [$net getName] $net
    dict set bits [$net getName] [list threshold $index]
    set net [register_output [bit $pages_name $index]\$_DFF_P_]
    dict set sources [$net getName] $net
    dict set bits [$net getName] [list pages $index]
  }
  lassign [pure_cone $sources] pure gates

  # edges where the cone meets other logic; scan inputs do not count
  set edges {}
  foreach net_name $pure {
    foreach load [[$::block findNet $net_name] getITerms] {
      set inst [$load getInst]
      if {[dict exists $gates [$inst getName]] || ![$load isInputSignal]} {
        continue
      }
      if {[[$inst getMaster] isSequential] && [[$load getMTerm] getName] eq "SI"} {
        continue
      }
      lappend edges [list $net_name $load]
    }
  }
  puts "$lane lane: [dict size $gates] gates read only the compare's registers, [llength $edges] edges leave them"

  # gates in order of evaluation
  set order {}
  set known [dict keys $sources]
  while {[llength $order] < [dict size $gates]} {
    dict for {name inst} $gates {
      if {[lsearch -exact $order $inst] >= 0} {
        continue
      }
      set ready 1
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $known [[$iterm getNet] getName]] < 0} {
          set ready 0
        }
      }
      if {$ready} {
        lappend order $inst
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            lappend known [[$iterm getNet] getName]
          }
        }
      }
    }
  }

  # edge values for every pages count and threshold; a QN net holds the
  # inverse of its register
  set classes {}
  set tuples {}
  for {set pages 0} {$pages < 64} {incr pages} {
    for {set threshold 0} {$threshold < 64} {incr threshold} {
      set net_value {}
      dict for {net_name entry} $bits {
        lassign $entry kind index
        set word [expr {$kind eq "pages" ? $pages : $threshold}]
        dict set net_value $net_name [expr {1 - (($word >> $index) & 1)}]
      }
      foreach inst $order {
        array unset value
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            set value([[$iterm getMTerm] getName]) [dict get $net_value [[$iterm getNet] getName]]
          }
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isOutputSignal]} {
            set key "[[$inst getMaster] getName]/[[$iterm getMTerm] getName]"
            if {![info exists ::evaluators($key)]} {
              set ::evaluators($key) [evaluator [[$inst getMaster] getName] [[$iterm getMTerm] getName]]
            }
            dict set net_value [[$iterm getNet] getName] [expr [set ::evaluators($key)] ? 1 : 0]
          }
        }
      }
      set tuple {}
      foreach edge $edges {
        lappend tuple [dict get $net_value [lindex $edge 0]]
      }
      set class [list [expr {$pages < $threshold}] [expr {$pages >> 5}]]
      dict lappend classes $tuple $class
      dict set tuples $pages,$threshold $tuple
    }
  }
  dict for {tuple seen} $classes {
    if {[llength [lsort -unique $seen]] > 1} {
      error "$lane lane: edge values {$tuple} stand for both outcomes of the compare"
    }
  }

  # The reserved term is true only below 16 pages, so the forced values
  # must turn every such case into one the base reads as below threshold.
  set edge_count [llength $edges]
  set choice ""
  for {set size 1} {$size <= $edge_count && $choice eq ""} {incr size} {
    for {set mask 1} {$mask < (1 << $edge_count) && $choice eq ""} {incr mask} {
      set chosen {}
      for {set index 0} {$index < $edge_count} {incr index} {
        if {($mask >> $index) & 1} {
          lappend chosen $index
        }
      }
      if {[llength $chosen] != $size} {
        continue
      }
      for {set values 0} {$values < (1 << $size) && $choice eq ""} {incr values} {
        set valid 1
        for {set pages 0} {$pages < 16 && $valid} {incr pages} {
          for {set threshold 0} {$threshold < 64 && $valid} {incr threshold} {
            set tuple [dict get $tuples $pages,$threshold]
            set position 0
            foreach index $chosen {
              lset tuple $index [expr {($values >> $position) & 1}]
              incr position
            }
            if {![dict exists $classes $tuple] || [lindex [dict get $classes $tuple] 0] ne {1 0}} {
              set valid 0
            }
          }
        }
        if {$valid} {
          set choice [list $chosen $values]
        }
      }
    }
  }
  if {$choice eq ""} {
    error "$lane lane: no edge values of the threshold cone stand for below threshold"
  }

  # one AND or OR gate on each chosen edge
  lassign $choice chosen values
  set position 0
  set added {}
  foreach index $chosen {
    lassign [lindex $edges $index] net_name load
    set forced [expr {($values >> $position) & 1}]
    incr position
    set net [$::block findNet $net_name]
    if {$forced} {
      set master OR2x2_ASAP7_75t_L
      set term $reserved
    } else {
      set master AND2x2_ASAP7_75t_L
      set term $reserved_n
    }
    set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "eco_reserved_${lane}_[llength $added]"]
    set output [new_net]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $term
    [$gate findITerm Y] connect $output
    $load disconnect
    $load connect $output
    touch $net
    touch $term
    touch $output
    lappend added $gate
    puts "$lane lane: [[$load getInst] getName]/[[$load getMTerm] getName] held at $forced through [$gate getName] ($master)"
  }
  return $added
}

set new_cells [force_threshold_test even u_admission.even_threshold lanes\\\[0\\\].u_enq.e1_pages \
  [dict get $port_nets even_reserved] [dict get $port_nets even_reserved_n]]
lappend new_cells {*}[force_threshold_test odd u_admission.odd_threshold lanes\\\[1\\\].u_enq.e1_pages \
  [dict get $port_nets odd_reserved] [dict get $port_nets odd_reserved_n]]

# Patch cells
# The patch netlist is the synthesized eco/reserved_min_cells.v, one cell a
# line group, its ports named as the keys of port_nets.
set source [open $build/reserved_min_cells.v]
set text [read $source]
close $source
foreach {match master name pins} [regexp -all -inline {\n\s*(\w+_ASAP7_75t_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  regsub -all {[^A-Za-z0-9]+} $name _ suffix
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] "eco_reserved_[string trim $suffix _]"]
  if {$inst eq "NULL"} {
    error "patch cell $name of master $master not created"
  }
  foreach {pin_match pin net_name} [regexp -all -inline {\.(\w+)\(([^()]*)\)} $pins] {
    regsub {^\\} [string trim $net_name] {} net_name
    if {![dict exists $port_nets $net_name]} {
      dict set port_nets $net_name [new_net]
    }
    set net [dict get $port_nets $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch cell $name: $master has no pin $pin"
    }
    $iterm connect $net
    touch $net
  }
  lappend new_cells $inst
}
puts "patch cells: [llength $new_cells]"
lappend new_cells {*}$new_flops

# Patch outputs that nothing reads, and the cells left driving only them
set removed 1
while {$removed} {
  set removed 0
  foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set read 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [llength [[$iterm getNet] getITerms]] > 1} {
        set read 1
      }
    }
    if {!$read} {
      set new_cells [lsearch -all -inline -not -exact $new_cells $inst]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
          dict unset touched [$net getName]
          $iterm disconnect
          odb::dbNet_destroy $net
        }
      }
      puts "unread: [$inst getName]"
      odb::dbInst_destroy $inst
      set removed 1
      break
    }
  }
}
foreach net [dict values $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched [$net getName]
    odb::dbNet_destroy $net
  }
}
global_connect

# Placement
# Logic starts at the ring node and moves, a few rounds, to the centre of
# the pins it connects. Only the new cells are then legalized, into the
# sites that the fillers held.
foreach inst $new_cells {
  if {[lsearch -exact $new_flops $inst] < 0} {
    $inst setLocation {*}$ring_node
    $inst setPlacementStatus PLACED
  }
}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_cells {
    if {[lsearch -exact $new_flops $inst] >= 0} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 40} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lassign [centre [$other getInst]] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
}

set fillers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_cells} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "fillers removed: $fillers"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "placed %s (%s) at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
puts "cells added: [llength $new_cells] ([llength $new_flops] flops), base cells [expr {$base_cells - $fillers}]"

# Routing of every net the patch touched, and of the signal nets of the
# cells that the new ones sit beside. Run 18's first route found no access
# point on a base flop's D pin in the patch's rows (DRT-1231) after two of
# its iterations, and the route that followed never cleared the spacing
# errors they had left. Those neighbours are routed again from their guides.
set neighbour_margin [ord::microns_to_dbu 1.0]
set neighbour_nets 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] >= 0 || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set near 0
  foreach new_cell $new_cells {
    set new_box [$new_cell getBBox]
    if {[$box xMax] >= [$new_box xMin] - $neighbour_margin && [$box xMin] <= [$new_box xMax] + $neighbour_margin
        && [$box yMax] >= [$new_box yMin] - $neighbour_margin && [$box yMin] <= [$new_box yMax] + $neighbour_margin} {
      set near 1
      break
    }
  }
  if {!$near} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $touched [$net getName]]} {
      continue
    }
    set clock_net 0
    foreach sink [$net getITerms] {
      if {[$sink isInputSignal] && [[$sink getMTerm] getSigType] eq "CLOCK"} {
        set clock_net 1
        break
      }
    }
    if {!$clock_net} {
      dict set touched [$net getName] $net
      incr neighbour_nets
    }
  }
}
puts "nets of neighbouring cells: $neighbour_nets"
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "wires removed from [dict size $touched] nets"
file mkdir $build/reports
global_route -end_incremental -congestion_report_file $build/reports/eco_congestion.rpt

# The detailed route and the final stage read this name in the ECO's folder.
write_db $build/5_4_hold_grt.odb
