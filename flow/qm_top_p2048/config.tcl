# qm_top at 2,048 pages: the settings of qm_top, around the derivative's own slice

# design
source flow/qm_top/config.tcl
set verilog_defines {QM_PAGES=2048}
set hard_block_folders {qm_slice build/qm_slice_p2048}

# floorplan
# eight 56.376 um slices at a 65.664 um pitch (9.29 um channels) behind the
# same 20.7 um west strip, 17.3 um south strip and 22.7 um north strip
set core_width 539.352
set core_height 265.14

# macros
set slice_pitch 65.664

# grid
# The M6 pairs keep at least 1 um from the slices' south and north edges
# (17.28 and 242.46 um), as in qm_top.
set grid_straps {{M5 0.12 0.072 5.4 0.3} {M6 0.288 0.096 5.4 2.094} {M7 0.544 0.288 10.8 2.0} {M8 1.6 1.2 12.5 5.0} {M9 1.6 1.2 12.5 5.0}}
# Eleven columns of each rail fit the wider die. The pattern sits 12 um
# further west and 6.25 um further north than qm_top's, which centres it.
set bump_columns 11
set bump_origins {VDD {8.84 27.09} VSS {31.04 49.29}}

# pins
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set middle [expr {$die_width / 2}]
set pin_groups [list \
  top:[expr {$middle - 110}]-[expr {$middle + 110}] {ing*} \
  left:20-[expr {$die_height - 2}] {ring_* scan_* rst_n cfg_rst_n cfg_clk}]
for {set link 0} {$link < 8} {incr link} {
  set x [expr {0.432 * round(($row_x + $link * $slice_pitch) / 0.432)}]
  lappend pin_groups bottom:$x-[expr {$x + 56.3}] egr${link}_*
}

# placement
# The long-wire repair cuts slice 7's enqueue notice outputs, which run from
# its north pins over the slice to the south strip, and left seven repeaters
# more than 27 um (the legalizer's default reach) inside the slice. The
# legalizer may move them as far as the channel beside it, in um.
set detail_place_max_displacement {100 100}

# cts
# The slices' registers follow the slice clock pin by this much inside the
# block. Flat timing of run 30 reads 254.8 ps for 1.0's slice, 10.8 ps under
# the slice's own clock report, which drives the pin through the SDC's BUFx2
# (scripts/slice_clock_latency.tcl). The trunk therefore takes the figure
# from the pin, and the derivative's own replaces 1.0's once its slice is
# routed.
set slice_clock_latency 254.8
