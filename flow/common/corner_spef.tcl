# ============================================================================
# corner_spef.tcl
# Parasitics of a final layout for each corner
# ============================================================================

foreach name {SPEF_DB SPEF_PREFIX} {
  if {![info exists ::env($name)]} {
    error "corner_spef.tcl: $name is not set"
  }
}
source [file join [file dirname [info script]] kit.tcl]

read_db $::env(SPEF_DB)

# ---------------------------------------------------------------- rules by corner
# The kit gives one set of extraction rules for all its corners, so the
# three files hold the same parasitics; the corner's cells differ. A kit
# with rules for each corner names them here.
proc corner_rules {corner} {
  return [file join $kit::platform rcx_patterns.rules]
}

# ---------------------------------------------------------------- extraction
# Extraction runs again only where a corner's rules differ from the last.
set extracted ""
foreach corner $kit::corners {
  set rules [corner_rules $corner]
  if {$rules ne $extracted} {
    extract_parasitics -ext_model_file $rules
    set extracted $rules
  }
  write_spef $::env(SPEF_PREFIX)_$corner.spef
  puts "corner_spef: $corner from [file tail $rules]"
}
