# Placed-design checks for CI: unconstrained endpoints, constraints that match
# nothing, illegal macros and unconnected supply pins
set checkpoint $::env(CHECK_DB)
source flow/scripts/open.tcl

set failures 0
proc fail {message} {
  global failures
  puts "FAIL  $message"
  incr failures
}

# timing setup, functional mode as open.tcl read it
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set messages [string trim [sta::redirect_string_end]]
if {$messages ne ""} {
  foreach line [lrange [split $messages "\n"] 0 19] {
    fail "check_setup: $line"
  }
}

# constraints that match nothing, every mode
# Each SDC is read again with its messages captured, since open.tcl reads the
# functional one before we can listen. This comes after check_setup because a
# later read keeps the earlier mode's case analysis.
foreach sdc [lsort [glob constraints/$level.*.sdc]] {
  sta::redirect_string_begin
  read_sdc $sdc
  set messages [sta::redirect_string_end]
  foreach line [split $messages "\n"] {
    if {[string match {*WARNING STA-*} $line] || [string match {*ERROR*} $line]} {
      fail "$sdc: $line"
    }
  }
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED}} {
    fail "macro $name is not placed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fail "macro $name lies outside the die"
  }
  if {[$inst getOrient] ni {R0 MX MY R180}} {
    fail "macro $name has orientation [$inst getOrient]"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      if {$unconnected < 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
      incr unconnected
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more unconnected supply pins"
}

puts "macros checked: [llength $macros]"
if {$failures > 0} {
  puts "CHECK FAIL: $failures problems"
  exit 1
}
puts "CHECK PASS"
