# ============================================================================
# idle_power.tcl
# Standard-cell power of one workload window
# ============================================================================

set flow_root [file normalize [file join [file dirname [info script]] ..]]
source [file join $flow_root flow common kit.tcl]

# ---------------------------------------------------------------- stand-in top netlist
# Before the top is routed, its placed database gives a stand-in netlist,
# and the session ends there.
if {[info exists ::env(IDLE_STANDIN_DB)]} {
  read_db $::env(IDLE_STANDIN_DB)
  write_verilog $::env(IDLE_STANDIN_NETLIST)
  puts "idle_power: stand-in netlist $::env(IDLE_STANDIN_NETLIST) from $::env(IDLE_STANDIN_DB)"
  exit
}

foreach name {IDLE_TOP_NETLIST IDLE_CH_NETLIST IDLE_CH_SPEF IDLE_SDC IDLE_SAIF IDLE_SAIF_SCOPE IDLE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "idle_power: $name is not set"
  }
}

# ---------------------------------------------------------------- views
# Power is taken at the typical corner, with the SRAM's one view.
set corner TT
foreach file [kit::liberty $corner] {
  read_liberty $file
}
read_liberty [file join $kit::platform lib NLDM fakeram_256x64.lib]
read_lef [kit::tech_lef]
foreach file [kit::cell_lefs] {
  read_lef $file
}
read_lef [file join $kit::platform lef fakeram_256x64.lef]

# ---------------------------------------------------------------- netlists
# The hierarchy is kept, so that each partition's parasitics load under its
# instance.
read_verilog $::env(IDLE_TOP_NETLIST)
read_verilog $::env(IDLE_CH_NETLIST)
link_design -hier woodstock_bdc
read_sdc $::env(IDLE_SDC)

set fclk_period [get_property [get_clocks fclk] period]
if {abs($fclk_period - 1000.0) > 1.0} {
  error "idle_power: fclk has a period of $fclk_period ps, not 1000 ps"
}

# ---------------------------------------------------------------- parasitics
set partitions {}
foreach cell [get_cells -filter "ref_name =~ bdc_channel*" *] {
  lappend partitions [get_full_name $cell]
}
if {[llength $partitions] != 4} {
  error "idle_power: found [llength $partitions] instances of bdc_channel, not 4"
}
if {[info exists ::env(IDLE_TOP_SPEF)] && $::env(IDLE_TOP_SPEF) ne ""} {
  read_spef $::env(IDLE_TOP_SPEF)
} else {
  puts "idle_power: no top parasitics; the top's nets carry pin loads only"
}
foreach partition $partitions {
  read_spef -path $partition $::env(IDLE_CH_SPEF)
}

# ---------------------------------------------------------------- activity
read_saif -scope $::env(IDLE_SAIF_SCOPE) $::env(IDLE_SAIF)
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation

set annotated   0
set unannotated 0
foreach line [split $annotation "\n"] {
  if {[regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
    if {$source eq "unannotated"} {
      incr unannotated $count
    } else {
      incr annotated $count
    }
  }
}

# ---------------------------------------------------------------- power
# The SRAMs fall in the macro group, which the verdict leaves out.
report_power -digits 4
sta::redirect_string_begin
report_power -format json -digits 6
set groups [sta::redirect_string_end]

set srams [get_cells -hierarchical -filter "ref_name == fakeram_256x64" *]
puts "idle_power: [llength $srams] SRAM macros in the macro group"

set channel [open $::env(IDLE_REPORT) w]
puts $channel "{"
puts $channel "  \"corner\": \"$corner\","
puts $channel "  \"sram_macros\": [llength $srams],"
puts $channel "  \"annotated_pins\": $annotated,"
puts $channel "  \"unannotated_pins\": $unannotated,"
puts $channel "  \"groups\": $groups"
puts $channel "}"
close $channel
puts "idle_power: wrote $::env(IDLE_REPORT)"
