# tclsh flow/scripts/outline.tcl LEVEL CELLS_REPORT OUT_MK [PARTITION_DEF]
lassign $argv level cells_report out_mk partition_def

set site 0.48
set row 3.78
set top_metal_pitch 3.28
set utilization 0.56

proc read_figure {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$name (\\S+)$" $text -> value]} {
    error "$file has no figure $name"
  }
  return $value
}

proc snap_up {value grid} {
  expr {ceil($value / $grid - 1e-9) * $grid}
}

set cell_area [read_figure $cells_report cell_area_um2]

if {$level eq "drd_port"} {
  # 731.28 um wide, core 10.08 um in from the west edge, rows to the east edge
  set die_width 731.28
  set core_x0 10.08
  set core_x1 [expr {$core_x0 + floor(($die_width - $core_x0) / $site + 1e-9) * $site}]
  set core_y0 [expr {2 * $row}]
  set top_margin $row

  # the two 256x32 ring macros turned at the west and east edges with their
  # pins facing inward, the 256x16 upright under the north band with its
  # pins facing south; 20 um of halo on the pin side and 10 um elsewhere,
  # less the halos beyond the core's west and east edges
  set macros {{136.97 702.83 20.0 20.0} {136.97 702.83 20.0 20.0} {419.95 136.97 10.0 30.0}}
  set blocked 0.0
  foreach macro $macros {
    lassign $macro width height halo_x halo_y
    set blocked [expr {$blocked + ($width + $halo_x) * ($height + $halo_y)}]
  }

  # scan flops, the tree, repair, hold and antenna cells grow the area by
  # 1.20 from synthesis to routing (run signoff-6: 308,774 to 370,595 um2)
  set routed_growth 1.20
  set core_width [expr {$core_x1 - $core_x0}]
  set core_height [expr {($cell_area * $routed_growth / $utilization + $blocked) / $core_width}]
  set die_height [snap_up [expr {$core_height + $core_y0 + $top_margin}] $top_metal_pitch]
} else {
  # partitions on a 747.84 um pitch behind a 39.36 um west margin, above a
  # south band of the top's rows
  set channel [open $partition_def]
  set text [read $channel]
  close $channel
  regexp {DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)} $text -> x0 y0 x1 y1
  regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu
  set partition_width [expr {double($x1 - $x0) / $dbu}]
  set partition_height [expr {double($y1 - $y0) / $dbu}]

  set west_margin 39.36
  set pitch 747.84
  set south_band [expr {6 * $row}]
  set die_width [snap_up [expr {2 * $west_margin + 3 * $pitch + $partition_width}] $site]
  set core_x0 [expr {4 * $site}]
  set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site + 1e-9) * $site}]
  set core_y0 $row
  set top_margin $row

  # north strip: the report SRAMs flush with the core's north edge and their
  # halos inside the core, then the top's own cells at 56% once routed.
  # Scan flops, the trunk, port buffers, antenna and hold cells grow the
  # top's area by 1.41 from synthesis to routing (run signoff-6: 221,682 to
  # 312,579 um2). The strip's rows start 1.92 um or more above the
  # partitions, on the row grid.
  set sram_width 784.48
  set sram_height 118.78
  set routed_growth 1.41
  set keep 1.92
  set blocked [expr {2 * ($sram_width + 20.0) * ($sram_height + 20.0)}]
  set core_width [expr {$core_x1 - $core_x0}]
  set partition_y1 [expr {$south_band + $partition_height}]
  set strip_y0 [expr {$core_y0 + ceil(($partition_y1 + $keep - $core_y0) / $row - 1e-9) * $row}]
  set strip [expr {($cell_area * $routed_growth / $utilization + $blocked) / $core_width}]
  set die_height [snap_up [expr {$strip_y0 + $strip + $top_margin}] $top_metal_pitch]
}

# a release keeps the outline of the one before it, so that a chip floorplan
# takes it without change: the derived outline is printed beside it
set derived [format "%.2f x %.2f" $die_width $die_height]
if {[info exists ::env(KEEP_OUTLINE)]} {
  set channel [open $::env(KEEP_OUTLINE)]
  set text [read $channel]
  close $channel
  if {![regexp -line {^outline 0\.000 0\.000 (\S+) (\S+)$} $text -> die_width die_height]} {
    error "$::env(KEEP_OUTLINE) has no outline line"
  }
  puts [format "%s: derived die %s um, kept %.2f x %.2f um from %s" $level $derived $die_width $die_height $::env(KEEP_OUTLINE)]
  if {$level eq "drd_port"} {
    set core_x1 [expr {$core_x0 + floor(($die_width - $core_x0) / $site + 1e-9) * $site}]
  } else {
    set core_x1 [expr {$core_x0 + floor(($die_width - 2 * $core_x0) / $site + 1e-9) * $site}]
  }
}

set rows [expr {int(floor(($die_height - $core_y0 - $top_margin) / $row + 1e-9))}]
set core_y1 [expr {$core_y0 + $rows * $row}]

set channel [open $out_mk w]
puts $channel [format "export DIE_AREA = 0 0 %.2f %.2f" $die_width $die_height]
puts $channel [format "export CORE_AREA = %.2f %.2f %.2f %.2f" $core_x0 $core_y0 $core_x1 $core_y1]
close $channel
puts [format "%s: die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $level $die_width $die_height [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}] $rows]
