# M4 straps of the grid over the banks' supply pins.
#
# The grid's M4-M5 vias over the banks land on the banks' M4 supply pins.
# Each landing is 0.216 x 0.096 um, and the kit's deck reads a lone M4
# shape of that height as M4.W.3 (a vertical width that is an even
# multiple of the minimum). The bank's pin completes it, but the kit's
# banks have no layout, so in the GDS only the slice's own metal is there.
# This draws a strap of the grid on each supply pin, on the pin's own
# rectangle, so that every landing sits on a wire of the grid at any level
# that reads the slice's GDS. A strap stays 0.1 um inside the bank's edge
# (the inner edge of the bank's M4 obstruction), clear of the routed wires
# on the signal pins there, and a landing that the straps do not cover
# stops the stage.
#
# A strap that is already there (the same rectangle on the same layer of
# the same special wire) is not drawn again, so the ECO's final stage, which
# reruns the final script on a database that holds them, adds none.
#
# bank_pin_straps MASTER_PATTERN: returns the number of straps drawn.

proc bank_pin_straps {pattern} {
  set block [ord::get_db_block]
  set inset [expr {round(0.1 * [$block getDbUnitsPerMicron])}]

  # bank footprints and the strap on each supply pin rectangle
  set banks {}
  set straps {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} continue
    set bbox [$inst getBBox]
    lappend banks [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    set x0 [$bbox xMin]
    set y0 [$bbox yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      set net [[$inst getITerm $mterm] getNet]
      if {$net eq "NULL"} {
        error "bank_pin_straps: [$inst getName]/[$mterm getName] has no net"
      }
      set swires [$net getSWires]
      if {[llength $swires] == 0} {
        error "bank_pin_straps: net [$net getName] has no special wire"
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL"} continue
          set lx [expr {max([$box xMin], $inset)}]
          set ux [expr {min([$box xMax], $width - $inset)}]
          set ly [$box yMin]
          set uy [$box yMax]
          if {$ux <= $lx} continue
          switch -- $orient {
            R0 { set x1 [expr {$x0 + $lx}]; set x2 [expr {$x0 + $ux}]
                 set y1 [expr {$y0 + $ly}]; set y2 [expr {$y0 + $uy}] }
            MY { set x1 [expr {$x0 + $width - $ux}]; set x2 [expr {$x0 + $width - $lx}]
                 set y1 [expr {$y0 + $ly}]; set y2 [expr {$y0 + $uy}] }
            MX { set x1 [expr {$x0 + $lx}]; set x2 [expr {$x0 + $ux}]
                 set y1 [expr {$y0 + $height - $uy}]; set y2 [expr {$y0 + $height - $ly}] }
            R180 { set x1 [expr {$x0 + $width - $ux}]; set x2 [expr {$x0 + $width - $lx}]
                   set y1 [expr {$y0 + $height - $uy}]; set y2 [expr {$y0 + $height - $ly}] }
            default { error "bank_pin_straps: [$inst getName] has orientation $orient" }
          }
          lappend straps [list [lindex $swires 0] $layer [$net getName] $x1 $y1 $x2 $y2]
        }
      }
    }
  }

  # one pass over the grid inside the banks: wires already there, and the
  # M4 landings of its vias
  set present [dict create]
  set landings {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set name [$net getName]
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          lassign [$sbox getViaXY] vx vy
          set near 0
          foreach bank $banks {
            lassign $bank bx1 by1 bx2 by2
            if {$vx > $bx1 && $vx < $bx2 && $vy > $by1 && $vy < $by2} {
              set near 1
              break
            }
          }
          if {!$near} continue
          set via [$sbox getBlockVia]
          if {$via eq "NULL"} {
            set via [$sbox getTechVia]
          }
          foreach shape [$via getBoxes] {
            set layer [$shape getTechLayer]
            if {$layer eq "NULL" || [$layer getName] ne "M4"} continue
            lappend landings [list [expr {$vx + [$shape xMin]}] [expr {$vy + [$shape yMin]}] \
              [expr {$vx + [$shape xMax]}] [expr {$vy + [$shape yMax]}]]
          }
        } else {
          set layer [$sbox getTechLayer]
          if {$layer eq "NULL"} continue
          dict set present [list $name [$layer getName] \
            [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 1
        }
      }
    }
  }

  # draw the straps not there yet
  set count 0
  set kept 0
  foreach strap $straps {
    lassign $strap swire layer name x1 y1 x2 y2
    set key [list $name [$layer getName] $x1 $y1 $x2 $y2]
    if {[dict exists $present $key]} {
      incr kept
      continue
    }
    odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 STRIPE
    dict set present $key 1
    incr count
  }

  # every M4 landing inside a bank must lie on a strap
  set inside 0
  set uncovered 0
  foreach landing $landings {
    lassign $landing lx ly ux uy
    set inside_bank 0
    foreach bank $banks {
      lassign $bank bx1 by1 bx2 by2
      if {$lx >= $bx1 && $ux <= $bx2 && $ly >= $by1 && $uy <= $by2} {
        set inside_bank 1
        break
      }
    }
    if {!$inside_bank} continue
    incr inside
    set covered 0
    foreach strap $straps {
      lassign $strap swire layer name sx1 sy1 sx2 sy2
      if {[$layer getName] eq "M4" && $lx >= $sx1 && $ux <= $sx2 && $ly >= $sy1 && $uy <= $sy2} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      puts "bank strap: landing at ($lx $ly) ($ux $uy) lies on no strap"
      incr uncovered
    }
  }
  puts "bank straps: $count drawn, $kept already there; $inside M4 via landings inside banks, $uncovered on no strap"
  if {$uncovered > 0} {
    error "bank_pin_straps: $uncovered landings lie on no strap"
  }
  return $count
}
