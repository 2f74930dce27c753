# Scan chains stitched by location
set checkpoint $::env(BUILD_DIR)/3_1_global_place.odb
source flow/scripts/open.tcl

# clock port behind a flop, through any clock gates
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm CLK] getNet]
  }
  return ""
}

# Flops in domains, each synchronizer's first stage tied to the stage after
# it so that no chain ends on a first stage and the first stage drives only
# its own second stage.
set flops {}
set followers {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {^(.*_sync)\.stage1} $name -> sync]} {
    dict set followers $sync first $inst
    continue
  }
  if {[regexp {^(.*_sync)\.} $name -> sync]} {
    dict set followers $sync last $inst
  }
  lappend flops $inst
}

set domains {}
foreach inst $flops {
  set port [clock_port $inst]
  if {$port eq ""} {
    error "[$inst getName] has no clock port"
  }
  dict lappend domains $port $inst
}

# Serpentine order over bands of the core, so that neighbours in a chain
# are neighbours on the die.
set band [ord::microns_to_dbu $scan_band_height]
proc serpentine {insts band} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# port by its plain name, whether the netlist kept the bus or split it
proc port_named {name} {
  global block
  foreach bterm [$block getBTerms] {
    if {[string map {\\ ""} [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  return NULL
}

set scan_out_nets {}
proc stitch {chain scan_in scan_out} {
  global block followers scan_out_nets
  set first [port_named $scan_in]
  set port [port_named $scan_out]
  if {$first eq "NULL" || $port eq "NULL"} {
    error "no port $scan_in or $scan_out"
  }
  set net [$first getNet]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      [$inst findITerm QN] connect $net
    }
  }
  lappend scan_out_nets [$port getNet]
  $port disconnect
  $port connect $net
}

# synchronizer first stages go in just ahead of their second stages
proc expand {ordered} {
  global followers
  set chain {}
  foreach inst $ordered {
    foreach sync [dict keys $followers] {
      if {[dict get $followers $sync last] eq $inst} {
        lappend chain [dict get $followers $sync first]
      }
    }
    lappend chain $inst
  }
  return $chain
}

foreach {port first count} $scan_chains {
  set ordered [expand [serpentine [dict get $domains $port] $band]]
  set size [expr {int(ceil(double([llength $ordered]) / $count))}]
  for {set index 0} {$index < $count} {incr index} {
    set chain [lrange $ordered [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set bit [expr {$first + $index}]
    stitch $chain "scan_in\[$bit\]" "scan_out\[$bit\]"
    puts "chain $bit on $port: [llength $chain] flops"
  }
  dict unset domains $port
}
if {[dict size $domains] > 0} {
  error "flops on clocks without chains: [dict keys $domains]"
}

# drop the tie cells that only held the scan outputs low
foreach net [lsort -unique $scan_out_nets] {
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set tie [[lindex [$net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
  }
}

write_db $build/3_2_scan_stitch.odb
