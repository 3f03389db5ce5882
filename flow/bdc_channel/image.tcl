# ============================================================================
# image.tcl
# Picture of the routed partition from its DEF
# ============================================================================

# Run by openroad under QT_QPA_PLATFORM=offscreen, because the router draws
# no pictures.
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_dir common kit.tcl]

read_lef [kit::tech_lef]
foreach file [kit::cell_lefs] {
  read_lef $file
}
read_def $::env(IMAGE_DEF)

# ---------------------------------------------------------------- view
# Fillers and taps are hidden, so that the cells and the wires on M2 to M5
# show; the supply straps stay.
set options {}
foreach {control value} {
  Instances/Physical/* false
  Layers/M1            false
} {
  lappend options -display_option [list $control $value]
}
save_image -resolution $::env(IMAGE_RESOLUTION) {*}$options $::env(IMAGE_PNG)
