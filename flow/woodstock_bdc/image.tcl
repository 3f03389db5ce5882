# ============================================================================
# image.tcl
# Picture of a top-level DEF, for OpenROAD's GUI
# ============================================================================

# Run by openroad (not the router) under QT_QPA_PLATFORM=offscreen, because
# the router draws no pictures.
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir common kit.tcl]

read_lef [kit::tech_lef]
foreach file [kit::cell_lefs] {
  read_lef $file
}
read_lef [file join $kit::platform lef fakeram_256x64.lef]
read_lef [file join $::env(PARTITION_VIEWS) bdc_channel.lef]
read_def $::env(IMAGE_DEF)

# ---------------------------------------------------------------- view
set options {}
foreach {control value} {
  Layers/*              false
  Nets/*                false
  Instances/Physical/*  false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
