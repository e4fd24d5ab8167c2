# flow settings, as make prints them
set settings [dict create]
set file [open $::env(FLOORPLAN_SETTINGS)]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\w+): ?(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $file
set lefs {}
foreach key {TECH_LEF SC_LEF ADDITIONAL_LEFS} {
  if {[dict exists $settings $key]} {
    set lefs [concat $lefs [dict get $settings $key]]
  }
}
foreach lef $lefs {
  if {![file exists $lef]} {
    error "no LEF $lef"
  }
}
foreach key {TECH_LEF SC_LEF MAX_ROUTING_LAYER CORE_AREA} {
  if {![dict exists $settings $key] || [dict get $settings $key] eq ""} {
    error "setting $key missing from $::env(FLOORPLAN_SETTINGS)"
  }
}

foreach lef $lefs {
  read_lef $lef
}
if {![file exists $::env(FLOORPLAN_DEF)]} {
  error "no DEF $::env(FLOORPLAN_DEF)"
}
read_def $::env(FLOORPLAN_DEF)
