# Floorplan and scan rules on a placed database (openroad, LEVEL and CHECK_DB set)
set level $::env(LEVEL)
source flow/$level/config.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# targets
# The outline holds the synthesized cells at 54%. Repair then adds buffers
# and upsizes cells, so the placed figure may lie up to 8 points above that.
set utilization_low 52.0
set utilization_high 62.0
set top_layer M5
set chain_limit 1200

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

proc microns {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# utilization: cells, taps and banks over the core
set used 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
verdict utilization [expr {$utilization >= $utilization_low && $utilization <= $utilization_high}] \
  [format "%.1f%% (%.0f to %.0f%%)" $utilization $utilization_low $utilization_high]

# keep-outs: no row and no cell within the halo of a bank
set halo [ord::microns_to_dbu $macro_halo]
foreach macro $macros {
  set box [$macro getBBox]
  set xlo [expr {[$box xMin] - $halo + 1}]
  set ylo [expr {[$box yMin] - $halo + 1}]
  set xhi [expr {[$box xMax] + $halo - 1}]
  set yhi [expr {[$box yMax] + $halo - 1}]
  set intruders 0
  foreach row [$block getRows] {
    set bounds [$row getBBox]
    if {[$bounds xMin] < $xhi && [$bounds xMax] > $xlo && [$bounds yMin] < $yhi && [$bounds yMax] > $ylo} {
      incr intruders
    }
  }
  verdict "keep-out [$macro getName]" [expr {$intruders == 0}] "$intruders rows inside a $macro_halo um halo"
}

# bank orientation: the pin edge faces the middle of the core
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach macro $macros {
  set box [$macro getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_x {}
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
      break
    }
  }
  set facing [expr {($pin_x - $centre) * ($core_middle - $centre) > 0}]
  verdict "orientation [$macro getName]" $facing "[$macro getOrient], pins at x [microns $pin_x] um"
}

# pins on their sides
proc side_of {bterm} {
  global die
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}
set misplaced {}
set checked 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} {enq_* north deq_* south ring_in_* west ring_out_* east clk south} {
    if {[string match $pattern $name]} {
      incr checked
      if {[side_of $bterm] ne $side} {
        lappend misplaced "$name ([side_of $bterm])"
      }
    }
  }
}
verdict "pin sides" [expr {[llength $misplaced] == 0}] "$checked pins, misplaced: [lrange $misplaced 0 9]"

set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
verdict "clock pin" [expr {[side_of [$block findBTerm clk]] eq "south" && abs($clock_x - $die_width / 2) <= 0.5}] \
  [format "x %.3f um on a %.3f um edge" $clock_x $die_width]

# routing layers: signal pins up to the top layer, supply pins above it
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" && [$bterm getSigType] ne "CLOCK"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr high_pins
      }
    }
  }
}
verdict "routing layers" [expr {$max_routing_layer eq $top_layer && $high_pins == 0}] \
  "flow routes to $max_routing_layer, $high_pins signal pins above $top_layer"

# scan: every flop a scan flop, each chain on one clock and within the limit
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

# flop driving a net, through repair buffers and inverters
proc scan_driver {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      return $inst
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    incr plain
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}
verdict "scan flops" [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain plain flops"

set stitched 0
foreach {port first count} $scan_chains {
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    set output NULL
    foreach bterm [$block getBTerms] {
      if {[string map {\\ ""} [$bterm getName]] eq "scan_out\[$bit\]"} {
        set output $bterm
      }
    }
    if {$output eq "NULL"} {
      verdict "scan chain $bit" 0 "no port scan_out\[$bit\]"
      continue
    }
    set length 0
    set clocks {}
    set last ""
    set inst [scan_driver [$output getNet]]
    while {$inst ne ""} {
      if {$last eq ""} {
        set last [$inst getName]
      }
      incr length
      lappend clocks [clock_port $inst]
      set inst [scan_driver [[$inst findITerm SI] getNet]]
      if {$length > $scan_flops} {
        break
      }
    }
    set clocks [lsort -unique $clocks]
    incr stitched $length
    set ok [expr {$length > 0 && $length <= $chain_limit && $clocks eq [list $port]}]
    set ok [expr {$ok && ![string match *stage1* $last]}]
    verdict "scan chain $bit" $ok "$length flops on [join $clocks {, }], ends on $last"
  }
}
verdict "scan coverage" [expr {$stitched == $scan_flops}] "$stitched of $scan_flops flops in chains"

if {$failures > 0} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
