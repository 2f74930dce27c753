# A final slice with one clock leaf buffer moved by a site and 251 spare
# buffers in filler gaps. check_eco must reject both changes.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# leaf buffer: the driver of the first flop's clock net
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && [$inst findITerm CLK] ne "NULL"} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![[[$driver getInst] getMaster] isSequential]} {
      break
    }
  }
}
set clock_buffer [$driver getInst]
lassign [$clock_buffer getLocation] x y
$clock_buffer setLocation [expr {$x + $site_width}] $y
puts "moved [$clock_buffer getName] ([[$clock_buffer getMaster] getName]) by $site_width"

# fillers under the moved buffer
set box [$clock_buffer getBBox]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    set filler [$inst getBBox]
    if {[$filler xMin] < [$box xMax] && [$filler xMax] > [$box xMin] && [$filler yMin] < [$box yMax] && [$filler yMax] > [$box yMin]} {
      puts "removed [$inst getName] under the moved buffer"
      odb::dbInst_destroy $inst
    }
  }
}

# filler runs by row, in site order
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}

# spare buffers
# Each buffer replaces whole fillers from the start of a gap, so it sits on
# the row's sites with the row's orientation and overlaps nothing.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set buffer_width [$buffer_master getWidth]
set count 251
set placed 0
foreach y [lsort -integer [dict keys $fillers]] {
  set run {}
  set run_end -1
  foreach filler [lsort -integer -index 0 [dict get $fillers $y]] {
    lassign $filler x width inst
    if {$x != $run_end} {
      set run {}
    }
    lappend run $inst
    set run_end [expr {$x + $width}]
    lassign [[lindex $run 0] getLocation] run_x
    if {$run_end - $run_x < $buffer_width || $placed >= $count} {
      continue
    }
    set orient [[lindex $run 0] getOrient]
    foreach filler_inst $run {
      odb::dbInst_destroy $filler_inst
    }
    set buffer [odb::dbInst_create $block $buffer_master eco_bad_buffer_$placed]
    $buffer setOrient $orient
    $buffer setLocation $run_x $y
    $buffer setPlacementStatus PLACED
    incr placed
    set run {}
    set run_end -1
  }
}
puts "placed $placed spare buffers"
write_db $::env(CHECK_DB)
