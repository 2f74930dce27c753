# The slice with one more M4-M5 bank via, 1 um north of a landing of the grid
# on a bank's supply pin, where no pin runs; the strap check must stop on it
# (openroad; GOOD_DB set)
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match fakeregfile_* [[$inst getMaster] getName]]} {
    set bank $inst
    break
  }
}
set bbox [$bank getBBox]

set placed 0
foreach net [$block getNets] {
  if {$placed || ![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] || [$sbox getBlockVia] eq "NULL"} continue
      if {[[[$sbox getBlockVia] getBottomLayer] getName] ne "M4"} continue
      lassign [$sbox getViaXY] x y
      if {$x <= [$bbox xMin] + 2000 || $x >= [$bbox xMax] - 2000} continue
      if {$y <= [$bbox yMin] || $y >= [$bbox yMax] - 2000} continue
      odb::dbSBox_create $swire [$sbox getBlockVia] $x [expr {$y + 1000}] STRIPE
      puts "extra via [[$sbox getBlockVia] getName] on [$net getName] at $x [expr {$y + 1000}]"
      set placed 1
      break
    }
    if {$placed} break
  }
}
if {!$placed} {
  error "no bank via found to copy"
}

source flow/scripts/bank_straps.tcl
bank_pin_straps fakeregfile_*
