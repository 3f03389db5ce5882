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
# Signal wires on M2 to M7 and the cells are drawn; the cells' M1 rails,
# the M8 and M9 supply mesh and the supply nets are left out, since they
# would cover the rest.
set options {}
foreach {control value} {
  Layers/M1             false
  Layers/M8             false
  Layers/M9             false
  Layers/V7             false
  Layers/V8             false
  Nets/Power            false
  Nets/Ground           false
  Instances/Physical/*  false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
