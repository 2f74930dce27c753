# ECO change against the base slice: cell limit and frozen clock tree (openroad, ECO_BASE_DB and ECO_DB set)
set cell_limit 250
if {[info exists ::env(ECO_CELL_LIMIT)]} {
  set cell_limit $::env(ECO_CELL_LIMIT)
}
set listed 20
set clock_ports {clk cfg_clk}

set failures 0
proc verdict {rule ok detail} {
  global failures
  if {$ok} {
    puts "pass  $rule: $detail"
  } else {
    puts "FAIL  $rule: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  puts "check_eco: $failures failures"
  if {$failures > 0} {
    exit 1
  }
  exit 0
}

proc names {list} {
  global listed
  set shown [join [lrange [lsort -dictionary $list] 0 [expr {$listed - 1}]] ", "]
  if {[llength $list] > $listed} {
    append shown ", ..."
  }
  return $shown
}

proc report {label list} {
  if {[llength $list] == 0} {
    puts "$label: 0"
  } else {
    puts "$label: [llength $list] ([names $list])"
  }
}

# databases
# Each database goes into its own dbDatabase, so that the two blocks can be
# read side by side in one session.
proc open_block {variable} {
  if {![info exists ::env($variable)]} {
    verdict databases 0 "$variable is not set"
    return ""
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    verdict databases 0 "$variable: no file $path"
    return ""
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message] || [$db getChip] eq "NULL"} {
    verdict databases 0 "$variable: $path does not read as a database ($message)"
    return ""
  }
  return [[$db getChip] getBlock]
}

if {![string is integer -strict $cell_limit]} {
  verdict "cell limit" 0 "ECO_CELL_LIMIT is '$cell_limit', not a count"
  finish
}
set base_block [open_block ECO_BASE_DB]
set eco_block [open_block ECO_DB]
if {$base_block eq "" || $eco_block eq ""} {
  finish
}
puts "base $::env(ECO_BASE_DB)"
puts "eco  $::env(ECO_DB)"

# cells by name
proc cell_kind {inst} {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isFiller] || [string match FILLER* $name] || [string match DECAP* $name]
      || [string match FILLER_* [$inst getName]]} {
    return filler
  }
  if {[$master getType] eq "CORE_WELLTAP" || [string match ENDCAP* [$master getType]]} {
    return tap
  }
  return cell
}

proc cell_table {block} {
  set table {}
  foreach inst [$block getInsts] {
    dict set table [$inst getName] [list [cell_kind $inst] [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient]]
  }
  return $table
}

set base_cells [cell_table $base_block]
set eco_cells [cell_table $eco_block]

foreach kind {cell filler tap} {
  foreach change {added removed moved resized} {
    set changes($kind,$change) {}
  }
}
set common 0
dict for {name base} $base_cells {
  lassign $base kind master origin orient
  if {![dict exists $eco_cells $name]} {
    lappend changes($kind,removed) $name
    continue
  }
  incr common
  lassign [dict get $eco_cells $name] eco_kind eco_master eco_origin eco_orient
  if {$eco_master ne $master} {
    lappend changes($kind,resized) $name
  }
  if {$eco_origin ne $origin || $eco_orient ne $orient} {
    lappend changes($kind,moved) $name
  }
}
dict for {name eco} $eco_cells {
  if {![dict exists $base_cells $name]} {
    lappend changes([lindex $eco 0],added) $name
  }
}

foreach change {added removed moved resized} {
  report "cells $change" $changes(cell,$change)
}
foreach kind {filler tap} {
  set counts {}
  foreach change {added removed moved resized} {
    lappend counts "[llength $changes($kind,$change)] $change"
  }
  puts "${kind}s: [join $counts {, }]"
}

# same file, also through a link
file stat $::env(ECO_BASE_DB) base_stat
file stat $::env(ECO_DB) eco_stat
set same_file [expr {$base_stat(dev) == $eco_stat(dev) && $base_stat(ino) == $eco_stat(ino)}]
set detail "[dict size $base_cells] base and [dict size $eco_cells] ECO instances, $common in both, blocks [$base_block getName] and [$eco_block getName]"
if {$same_file} {
  set detail "both names lead to one file"
}
verdict comparison [expr {$common > 0 && !$same_file && [$base_block getName] eq [$eco_block getName]}] $detail

# A cell that is resized as well as moved counts once. Resized cells count
# against the limit although the rule names only added and moved ones,
# because a new master is a new cell in the rows just as a moved one is.
set changed [lsort -unique [concat $changes(cell,moved) $changes(cell,resized)]]
set counted [expr {[llength $changes(cell,added)] + [llength $changed]}]
verdict "cells added or moved" [expr {$counted <= $cell_limit}] \
  "$counted of at most $cell_limit ([llength $changes(cell,added)] added, [llength $changes(cell,moved)] moved, [llength $changes(cell,resized)] resized)"
verdict "cells removed" [expr {[llength $changes(cell,removed)] == 0}] \
  "[llength $changes(cell,removed)] removed, not counting [llength $changes(filler,removed)] fillers"

# clock tree
# The walk starts at the clock ports and passes through every cell that is
# not a register. A cell counts as part of the tree only when a register
# clock pin lies below it. A macro is always a register. A sequential cell
# is a clock gate when its output reaches a clock pin through buffers and
# inverters alone (cells with one input and one output), as the gated
# branches here start with a buffer.
proc drives_clock_pin {net depth} {
  foreach sink [$net getITerms] {
    set mterm [$sink getMTerm]
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    if {[$mterm getSigType] eq "CLOCK"} {
      return 1
    }
    set inst [$sink getInst]
    if {$depth == 0 || [[$inst getMaster] isSequential]} {
      continue
    }
    set inputs 0
    set outputs {}
    foreach iterm [$inst getITerms] {
      switch [[$iterm getMTerm] getIoType] {
        INPUT { incr inputs }
        OUTPUT { lappend outputs $iterm }
      }
    }
    if {$inputs == 1 && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
      if {[drives_clock_pin [[lindex $outputs 0] getNet] [expr {$depth - 1}]]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_gate {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      if {[drives_clock_pin [$iterm getNet] 8]} {
        return 1
      }
    }
  }
  return 0
}

proc register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || ([$master isSequential] && ![clock_gate $inst])}]
}

proc trace_clock {net parent} {
  global tree leaves visited
  set id [$net getId]
  if {[dict exists $visited $id]} {
    return [dict get $visited $id]
  }
  dict set visited $id 0
  set reaches 0
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[register $inst]} {
      if {[$mterm getSigType] eq "CLOCK"} {
        dict lappend leaves [$net getName] "[$inst getName]/[$mterm getName]"
        set reaches 1
      }
      continue
    }
    set below 0
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        if {[trace_clock [$output getNet] [$inst getName]]} {
          set below 1
        }
      }
    }
    if {$below} {
      dict set tree [$inst getName] [list [[$inst getMaster] getName] [$inst getOrigin] [$inst getOrient] $parent]
      set reaches 1
    }
  }
  dict set visited $id $reaches
  return $reaches
}

proc clock_tree {block} {
  global tree leaves visited clock_ports
  set tree {}
  set leaves {}
  set visited {}
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      trace_clock [$bterm getNet] $port
    }
  }
  return [list $tree $leaves]
}

lassign [clock_tree $base_block] base_tree base_leaves
lassign [clock_tree $eco_block] eco_tree eco_leaves

set tree_added {}
set tree_removed {}
set tree_moved {}
set tree_resized {}
set tree_rewired {}
dict for {name base} $base_tree {
  if {![dict exists $eco_tree $name]} {
    lappend tree_removed $name
    continue
  }
  lassign $base master origin orient parent
  lassign [dict get $eco_tree $name] eco_master eco_origin eco_orient eco_parent
  if {$eco_master ne $master} {
    lappend tree_resized $name
  }
  if {$eco_origin ne $origin || $eco_orient ne $orient} {
    lappend tree_moved $name
  }
  if {$eco_parent ne $parent} {
    lappend tree_rewired $name
  }
}
foreach name [dict keys $eco_tree] {
  if {![dict exists $base_tree $name]} {
    lappend tree_added $name
  }
}

puts "clock tree: [dict size $base_tree] base and [dict size $eco_tree] ECO cells from [join $clock_ports { and }]"
foreach change {added removed moved resized rewired} {
  report "clock tree cells $change" [set tree_$change]
}
set tree_changes [expr {[llength $tree_added] + [llength $tree_removed] + [llength $tree_moved]
                        + [llength $tree_resized] + [llength $tree_rewired]}]
verdict "clock tree cells" [expr {[dict size $base_tree] > 0 && $tree_changes == 0}] \
  "[llength $tree_added] added, [llength $tree_removed] removed, [llength $tree_moved] moved, [llength $tree_resized] resized, [llength $tree_rewired] rewired of [dict size $base_tree]"

# clock sinks by leaf net
# A new flop may join an existing leaf. An existing register that appears
# on another leaf has been moved between leaves and fails.
set sinks_base 0
set sinks_new 0
set sinks_moved {}
set sinks_removed {}
foreach net [lsort -dictionary [lsort -unique [concat [dict keys $base_leaves] [dict keys $eco_leaves]]]] {
  set before {}
  set after {}
  if {[dict exists $base_leaves $net]} {
    set before [dict get $base_leaves $net]
  }
  if {[dict exists $eco_leaves $net]} {
    set after [dict get $eco_leaves $net]
  }
  incr sinks_base [llength $before]
  set added {}
  set removed {}
  foreach sink $after {
    if {$sink ni $before} {
      lappend added $sink
      if {[dict exists $base_cells [string range $sink 0 [string last / $sink]-1]]} {
        lappend sinks_moved $sink
      } else {
        incr sinks_new
      }
    }
  }
  foreach sink $before {
    if {$sink ni $after} {
      lappend removed $sink
      lappend sinks_removed $sink
    }
  }
  if {[llength $added] > 0 || [llength $removed] > 0} {
    set line "leaf $net: [llength $before] sinks"
    foreach change {added removed} {
      if {[llength [set $change]] > 0} {
        append line ", [llength [set $change]] $change ([names [set $change]])"
      }
    }
    puts $line
  }
}
puts "clock sinks: [dict size $base_leaves] base and [dict size $eco_leaves] ECO leaf nets, $sinks_base base sinks"
verdict "clock sinks" [expr {$sinks_base > 0 && [llength $sinks_moved] == 0 && [llength $sinks_removed] == 0}] \
  "$sinks_new new flops added, [llength $sinks_moved] existing cells added, [llength $sinks_removed] removed"

finish
