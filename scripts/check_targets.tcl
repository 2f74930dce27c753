# Block targets that sign-off does not measure, from the final databases and the flat timing report (openroad)
set slice_db $::env(TARGETS_SLICE_DB)
set synth_db $::env(TARGETS_SYNTH_DB)
set top_db $::env(TARGETS_TOP_DB)
set latency_report $::env(TARGETS_LATENCY_REPORT)

# limits
# The outline holds the synthesized cells, scan flops and banks at 54%. The
# core width is rounded to the 0.432 um track grid, which moves the figure by
# up to 0.45 points, so half a point either way is allowed.
set utilization_target 54.0
set utilization_tolerance 0.5
set channel_limit 12.0
set slvt_limit 25.0
set skew_limit 100.0
# The mean insertion delay matches the neighbours on the same clock spine,
# and any offset from theirs lands as skew on every path between the blocks.
# A quarter of the skew limit is allowed for it.
set latency_target 595.0
set latency_tolerance 25.0

set rows {}
set failures 0
proc row {target limit measured ok} {
  global rows failures
  if {$ok eq "info"} {
    set result info
  } elseif {$ok} {
    set result pass
  } else {
    set result FAIL
    incr failures
  }
  lappend rows [list $target $limit $measured $result]
}

proc open_block {path} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  return [[$db getChip] getBlock]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# cells, taps and banks over the core, fill left out
proc utilization {block} {
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} {
      continue
    }
    set used [expr {$used + [microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
  }
  set core [$block getCoreArea]
  return [expr {100.0 * $used / ([microns $block [$core dx]] * [microns $block [$core dy]])}]
}

# standard cells by threshold voltage, without fill, taps and blocks
proc vt_counts {block} {
  set counts [dict create R 0 L 0 SL 0 other 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isBlock]} {
      continue
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
      dict incr counts $flavour
    } else {
      dict incr counts other
    }
  }
  return $counts
}

proc cell_total {counts} {
  return [tcl::mathop::+ {*}[dict values $counts]]
}

proc side_of {block bterm} {
  if {[llength [$bterm getBPins]] == 0} {
    return unplaced
  }
  set die [$block getDieArea]
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

proc signal_bterms {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {SIGNAL CLOCK}} {
      lappend found $bterm
    }
  }
  return $found
}

proc bterm_name {bterm} {
  return [string map {\\ ""} [$bterm getName]]
}

# Pins matching each pattern must lie on their side. With every set, a
# pin that no pattern names other than the clock counts as misplaced.
proc pin_sides {block rules every} {
  set checked 0
  set misplaced {}
  foreach bterm [signal_bterms $block] {
    set name [bterm_name $bterm]
    set named 0
    foreach {pattern side} $rules {
      if {[string match $pattern $name]} {
        set named 1
        incr checked
        set actual [side_of $block $bterm]
        if {$actual ne $side} {
          lappend misplaced "$name ($actual)"
        }
        break
      }
    }
    if {$every && !$named && $name ne "clk"} {
      lappend misplaced "$name (in no group)"
    }
  }
  return [list $checked $misplaced]
}

proc pin_side_row {target limit block rules {every 0}} {
  lassign [pin_sides $block $rules $every] checked misplaced
  set detail "$checked pins, [llength $misplaced] misplaced"
  if {[llength $misplaced] > 0} {
    append detail ": [join [lrange $misplaced 0 3] {, }]"
  }
  row $target $limit $detail [expr {$checked > 0 && [llength $misplaced] == 0}]
}

# The pin groups of a level's flow settings, as pattern and side.
proc config_rules {level} {
  source flow/$level/config.tcl
  set rules {}
  foreach {region patterns} $pin_groups {
    set side [dict get {top north bottom south left west right east} [lindex [split $region :] 0]]
    foreach pattern $patterns {
      lappend rules $pattern $side
    }
  }
  return $rules
}

proc highest_pin_layer {block} {
  set highest ""
  set level 0
  foreach bterm [signal_bterms $block] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] > $level} {
          set level [$layer getRoutingLevel]
          set highest [$layer getName]
        }
      }
    }
  }
  return [list $highest $level]
}

proc clock_pin_centre {block} {
  set bterm [$block findBTerm clk]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    return {}
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [list [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]] [side_of $block $bterm]]
}

# inputs
set missing {}
foreach path [list $slice_db $synth_db $top_db] {
  if {![file readable $path]} {
    lappend missing $path
  }
}
if {[llength $missing] > 0} {
  puts "FAIL  missing input: [join $missing {, }]"
  exit 1
}

set slice [open_block $slice_db]
set synthesized [open_block $synth_db]
set top [open_block $top_db]

# slice utilization
set synthesized_utilization [utilization $synthesized]
row "slice utilization, synthesized" [format "%.1f +/- %.1f%%" $utilization_target $utilization_tolerance] \
  [format "%.1f%%" $synthesized_utilization] \
  [expr {abs($synthesized_utilization - $utilization_target) <= $utilization_tolerance}]
row "slice utilization, final" "reported" [format "%.1f%%" [utilization $slice]] info

# channels between neighbouring slices in the row
set slices {}
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq "qm_slice"} {
    set box [$inst getBBox]
    lappend slices [list [$box xMin] [$box xMax] [$box yMin] [$inst getName]]
  }
}
set slices [lsort -integer -index 0 $slices]
set widest 0.0
set narrowest ""
set widest_pair ""
set one_row 1
for {set index 1} {$index < [llength $slices]} {incr index} {
  lassign [lindex $slices [expr {$index - 1}]] -> west_edge west_y west_name
  lassign [lindex $slices $index] east_edge -> east_y east_name
  set gap [microns $top [expr {$east_edge - $west_edge}]]
  if {$gap > $widest} {
    set widest $gap
    set widest_pair "$west_name to $east_name"
  }
  if {$narrowest eq "" || $gap < $narrowest} {
    set narrowest $gap
  }
  if {$west_y != $east_y} {
    set one_row 0
  }
}
if {[llength $slices] != 8} {
  row "channels between slices" "8 slices, at most $channel_limit um" "[llength $slices] slices found" 0
} else {
  row "channels between slices" "at most $channel_limit um" \
    [format "%.2f um widest (%s), %.2f um narrowest%s" $widest $widest_pair $narrowest [expr {$one_row ? "" : ", not in one row"}]] \
    [expr {$widest <= $channel_limit && $narrowest > 0 && $one_row}]
}

# SLVT share of the standard cells
set slice_counts [vt_counts $slice]
set top_counts [vt_counts $top]
set slice_cells [cell_total $slice_counts]
set top_cells [cell_total $top_counts]
set copies [llength $slices]
set block_cells [expr {$top_cells + $copies * $slice_cells}]
set block_slvt [expr {[dict get $top_counts SL] + $copies * [dict get $slice_counts SL]}]
foreach {target count total} [list \
  "SLVT cells, slice" [dict get $slice_counts SL] $slice_cells \
  "SLVT cells, top" [dict get $top_counts SL] $top_cells \
  "SLVT cells, block" $block_slvt $block_cells] {
  if {$total == 0} {
    row $target "at most $slvt_limit%" "no cells" 0
  } else {
    set share [expr {100.0 * $count / $total}]
    row $target "at most $slvt_limit%" [format "%.1f%% (%d of %d)" $share $count $total] [expr {$share <= $slvt_limit}]
  }
}

# clock latency over every register of the block, from the flat timing
set text ""
if {[file readable $latency_report]} {
  set source [open $latency_report]
  set text [read $source]
  close $source
}
set pattern {(?n)^clk registers (\d+): mean latency (-?[\d.]+) ps, min (-?[\d.]+), max (-?[\d.]+), spread (-?[\d.]+) ps$}
if {$text eq ""} {
  row "clk skew" "at most $skew_limit ps" "missing $latency_report" 0
  row "clk mean insertion delay" "$latency_target +/- $latency_tolerance ps" "unread" 0
} elseif {![regexp {(?n)^flat timing of qm_top, func mode at SS$} $text]} {
  row "clk skew" "at most $skew_limit ps" "no functional flat timing at SS in $latency_report" 0
  row "clk mean insertion delay" "$latency_target +/- $latency_tolerance ps" "unread" 0
} elseif {![regexp $pattern $text -> registers mean minimum maximum spread]} {
  row "clk skew" "at most $skew_limit ps" "no clk latency line in $latency_report" 0
  row "clk mean insertion delay" "$latency_target +/- $latency_tolerance ps" "unread" 0
} else {
  row "clk skew" "at most $skew_limit ps" [format "%.1f ps (%.1f to %.1f, %d registers)" $spread $minimum $maximum $registers] \
    [expr {$registers > 0 && $spread <= $skew_limit}]
  row "clk mean insertion delay" "$latency_target +/- $latency_tolerance ps" [format "%.1f ps" $mean] \
    [expr {$registers > 0 && abs($mean - $latency_target) <= $latency_tolerance}]
}

# pins: sides from the plan and the interface, the rest from the flow's groups
set top_die [$top getDieArea]
pin_side_row "top pin sides" "ingress north, egress south, ring west" $top {ing* north egr* south ring_* west}
pin_side_row "top pins, flow groups" "sides of the pin groups" $top [config_rules qm_top] 1
lassign [clock_pin_centre $top] clock_x clock_y clock_side
# The southwest corner is taken as the corner square of the west and south strips.
set west_strip 20.7
set south_strip 17.3
set at_corner [expr {$clock_x ne "" && (($clock_side eq "south" && $clock_x - [microns $top [$top_die xMin]] <= $west_strip) \
  || ($clock_side eq "west" && $clock_y - [microns $top [$top_die yMin]] <= $south_strip))}]
row "top clock pin" "southwest corner" [expr {$clock_x eq "" ? "no clk pin" : [format "%s edge at %.3f, %.3f um" $clock_side $clock_x $clock_y]}] $at_corner

set slice_die [$slice getDieArea]
pin_side_row "slice pin sides" "enqueue north, dequeue south, ring west to east" $slice {enq_* north deq_* south ring_in_* west ring_out_* east}
pin_side_row "slice pins, flow groups" "sides of the pin groups" $slice [config_rules qm_slice] 1
lassign [clock_pin_centre $slice] clock_x clock_y clock_side
set middle [microns $slice [expr {([$slice_die xMin] + [$slice_die xMax]) / 2}]]
row "slice clock pin" "middle of the south edge" [expr {$clock_x eq "" ? "no clk pin" : [format "%s edge at x %.3f um, middle %.3f" $clock_side $clock_x $middle]}] \
  [expr {$clock_x ne "" && $clock_side eq "south" && abs($clock_x - $middle) <= 0.5}]

foreach {target block limit} [list "slice pin layers" $slice M5 "top pin layers" $top M7] {
  lassign [highest_pin_layer $block] highest level
  set limit_level [[[[$block getDataBase] getTech] findLayer $limit] getRoutingLevel]
  row $target "up to $limit" [expr {$highest eq "" ? "no signal pins" : "highest $highest"}] \
    [expr {$highest ne "" && $level <= $limit_level}]
}

# table
set widths {0 0 0 0}
foreach item [concat [list {target limit measured result}] $rows] {
  for {set column 0} {$column < 4} {incr column} {
    lset widths $column [expr {max([lindex $widths $column], [string length [lindex $item $column]])}]
  }
}
set format [format "%%-%ds  %%-%ds  %%-%ds  %%s" {*}[lrange $widths 0 2]]
puts [format $format target limit measured result]
foreach item $rows {
  puts [format $format {*}$item]
}
puts "inputs: $slice_db, $synth_db, $top_db, $latency_report"
if {$failures > 0} {
  puts "targets: $failures failed"
  exit 1
}
puts "targets: all passed"
