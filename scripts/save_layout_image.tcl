# Layout picture of a placed database

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  error "save_layout_image: $database is missing"
}
read_db $database

# Picture width in pixels
set width 2400
if {[info exists ::env(IMAGE_WIDTH)]} {
  set width $::env(IMAGE_WIDTH)
}

# Write the DEF beside the other reports and draw it with KLayout
set stem $::env(REPORTS_DIR)/[file rootname [file tail $database]]
write_def $stem.def
set lefs [list $::env(TECH_LEF) $::env(SC_LEF) {*}$::env(ADDITIONAL_LEFS)]
puts [exec $::env(PYTHON_EXE) [file dirname [info script]]/layout_image.py $stem.def $stem.png $width {*}$lefs]
