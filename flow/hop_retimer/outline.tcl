# partition and macro origins sit on a 0.192 um grid, a common multiple of the
# M4 and M6 track pitches, so that every partition pin lies on a top track
set outline_grid 0.192
set outline_site 0.054
set outline_row 0.27
set outline_core_margin 1.08

proc outline_snap {value step} {
  return [expr {round(round($value / $step) * $step * 1000.0) / 1000.0}]
}

proc outline_floor {value step} {
  return [expr {round(floor($value / $step + 1e-6) * $step * 1000.0) / 1000.0}]
}

proc outline_ceil {value step} {
  return [expr {round(ceil($value / $step - 1e-6) * $step * 1000.0) / 1000.0}]
}

proc lef_size {lef_file macro} {
  set file [open $lef_file]
  set text [read $file]
  close $file
  set pattern "MACRO\\s+$macro\\M.*?\\mSIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)"
  if {![regexp $pattern $text -> width height]} {
    error "outline: no size of $macro in $lef_file"
  }
  return [list $width $height]
}

# the die from the partition outline, the port buffer strips on the west and
# east edges, the margins north and south, the channel between the two
# partitions of a column and the middle column, all snapped to the grid
proc hop_outline {width height strip edge channel middle} {
  global outline_grid outline_site outline_row outline_core_margin
  set west [outline_snap $strip $outline_grid]
  set south [outline_snap $edge $outline_grid]
  set east [outline_snap [expr {$west + $width + $middle}] $outline_grid]
  set north [outline_snap [expr {$south + $height + $channel}] $outline_grid]
  set die_width [outline_snap [expr {$east + $width + $west}] 0.001]
  set die_height [outline_snap [expr {$north + $height + $south}] 0.001]
  set core_right [outline_floor [expr {$die_width - $outline_core_margin}] $outline_site]
  set core_top [outline_floor [expr {$die_height - $outline_core_margin}] $outline_row]
  return [dict create \
    die [list 0 0 $die_width $die_height] \
    core [list $outline_core_margin $outline_core_margin $core_right $core_top] \
    west $west east $east south $south north $north \
    middle [list [outline_snap [expr {$west + $width}] 0.001] $east] \
    channel [outline_snap [expr {$north - $south - $height}] 0.001]]
}

proc hop_outline_from_env {lef_file} {
  lassign [lef_size $lef_file hop_port] width height
  return [hop_outline $width $height $::env(HOP_STRIP_WIDTH) $::env(HOP_EDGE_MARGIN) \
    $::env(HOP_CHANNEL) $::env(HOP_MIDDLE_WIDTH)]
}

if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
  lassign $argv lef_file item
  if {[catch {hop_outline_from_env $lef_file} outline]} {
    puts stderr $outline
    exit 1
  }
  switch $item {
    die -
    core {
      puts [dict get $outline $item]
    }
    print {
      lassign [lef_size $lef_file hop_port] width height
      lassign [dict get $outline die] -> -> die_width die_height
      lassign [dict get $outline middle] middle_left middle_right
      puts [format "partition %.3f x %.3f um" $width $height]
      puts [format "die %.3f x %.3f um, aspect %.3f" $die_width $die_height [expr {$die_width / $die_height}]]
      puts [format "west column at x %.3f, east column at x %.3f, rows at y %.3f and %.3f" \
        [dict get $outline west] [dict get $outline east] [dict get $outline south] [dict get $outline north]]
      puts [format "middle column %.3f to %.3f um, %.3f um wide" $middle_left $middle_right \
        [expr {$middle_right - $middle_left}]]
      puts [format "channel %.3f um" [dict get $outline channel]]
    }
    default {
      puts stderr "outline: die, core or print"
      exit 1
    }
  }
}
