# ============================================================================
# synth.tcl
# Synthesis script for any level
# ============================================================================

# ---------------------------------------------------------------- level inputs
foreach name {SYNTH_TOP SYNTH_SOURCES SYNTH_SDC SYNTH_OUT_DIR SYNTH_THREADS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "synth.tcl: $name is not set"
  }
}
set top      $::env(SYNTH_TOP)
set out_dir  $::env(SYNTH_OUT_DIR)
set includes {}
if {[info exists ::env(SYNTH_INCLUDE)]} {
  set includes $::env(SYNTH_INCLUDE)
}
set library_dirs {}
if {[info exists ::env(SYNTH_LIBRARY_DIR)]} {
  set library_dirs $::env(SYNTH_LIBRARY_DIR)
}
file mkdir $out_dir

source [file join [file dirname [info script]] .. flow common kit.tcl]

# ---------------------------------------------------------------- libraries
# Slow corner only; every threshold is read, so the mapper mixes them.
read_liberty {*}[kit::liberty SS]

# Macro and hardened-block views come after the kit's, which set the units.
if {[info exists ::env(SYNTH_MACRO_LIBS)] && $::env(SYNTH_MACRO_LIBS) ne ""} {
  read_liberty {*}$::env(SYNTH_MACRO_LIBS)
}
read_lef {*}[concat [kit::tech_lef] [kit::cell_lefs]]
set_dont_use [kit::dont_use]
set_thread_count $::env(SYNTH_THREADS)

# ---------------------------------------------------------------- threshold mix
# A higher price on the leakiest twin of each cell lowers the SLVT share,
# should it near the specification's 32%; the default gives about 11%.
if {[info exists ::env(SYNTH_LEAK_PRICE)]} {
  set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]
}

# ---------------------------------------------------------------- registers
# Registers pair by name with the RTL and hold the value it names, so the
# sign-off structure check and the equivalence check can follow them. These
# settings must precede the link.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# ---------------------------------------------------------------- sources
set read_options [list -top $top]
foreach folder $includes {
  lappend read_options -include $folder
}
foreach folder $library_dirs {
  lappend read_options -library_dir $folder
}
if {[info exists ::env(SYNTH_BLACKBOX)]} {
  foreach module $::env(SYNTH_BLACKBOX) {
    lappend read_options -blackbox $module
  }
}
read_rtl {*}$read_options {*}$::env(SYNTH_SOURCES)
link_design $top

# ---------------------------------------------------------------- constraints
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ---------------------------------------------------------------- clock gates
# Instantiated gates stay; an always-enabled one would otherwise be removed.
set kept_gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $kept_gates] > 0} {
  set_dont_touch $kept_gates
}

# ---------------------------------------------------------------- build
synthesize -stages [file join $out_dir stages]

# ---------------------------------------------------------------- results
report_results
report_results           > [file join $out_dir synth_results.rpt]
report_cell_usage        > [file join $out_dir synth_cells.rpt]
report_checks -path_count 20 > [file join $out_dir synth_paths.rpt]
write_netlist [file join $out_dir 1_synth.v]
