# ============================================================================
# kit.tcl
# ASAP7 library, view and cell lists
# ============================================================================

# Corners by Liberty tag: SS is 0.63 V and 100 C, TT 0.70 V and 25 C, FF
# 0.77 V and 0 C. Every level uses these three thresholds; SRAM-Vt cells are
# left out because they exist only as bit-cell support.
namespace eval kit {
  variable platform   [file join $::env(FLOW_HOME) platforms asap7]
  variable thresholds {L R SL}
  variable corners    {SS TT FF}
  variable site       asap7sc7p5t
}

# ---------------------------------------------------------------- Liberty
proc kit::liberty {corner} {
  variable platform
  variable thresholds
  set folder [file join $platform lib NLDM]
  set files {}
  foreach threshold $thresholds {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set pattern "asap7sc7p5t_${group}_${threshold}VT_${corner}_nldm_*.lib*"
      set found [lsort [glob -nocomplain -directory $folder $pattern]]
      if {[llength $found] == 0} {
        error "kit: no Liberty file matches $pattern"
      }
      lappend files [lindex $found 0]
    }
  }
  return $files
}

# ---------------------------------------------------------------- LEF
proc kit::tech_lef {} {
  variable platform
  return [file join $platform lef asap7_tech_1x_201209.lef]
}

proc kit::cell_lefs {} {
  variable platform
  variable thresholds
  set files {}
  foreach threshold $thresholds {
    lappend files [file join $platform lef "asap7sc7p5t_28_${threshold}_1x_220121a.lef"]
  }
  return $files
}

# ---------------------------------------------------------------- barred cells
# Fractional-drive cells crowd the pins; flops with Q (DFFHQx4, DFFLQx4) and
# latches have no scan twin of the same output; scan flops are placed only by
# the swap after the floorplan. ICGx1 stays free for the clock gate wrapper.
proc kit::dont_use {} {
  return {
    *x1p*_ASAP7*
    *xp*_ASAP7*
    DFFHQx4_ASAP7*
    DFFLQx4_ASAP7*
    DHLx*_ASAP7*
    DLLx*_ASAP7*
    SDF*_ASAP7*
    ICGx2*_ASAP7*
    ICGx3*_ASAP7*
    ICGx4*_ASAP7*
    ICGx5*_ASAP7*
    ICGx6*_ASAP7*
    ICGx8*_ASAP7*
  }
}

# ---------------------------------------------------------------- named cells
namespace eval kit {
  variable tap_cell    TAPCELL_ASAP7_75t_R
  variable tie_high    {TIEHIx1_ASAP7_75t_R H}
  variable tie_low     {TIELOx1_ASAP7_75t_R L}
  variable fill_cells  {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R
                        DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R
                        DECAPx10_ASAP7_75t_R}
}
