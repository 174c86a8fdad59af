# ============================================================================
# platform.tcl : ASAP7 views, corners and wire models
# ============================================================================

set platform_dir     $::env(FLOW_HOME)/platforms/asap7
set place_site       asap7sc7p5t
set tap_cell         TAPCELL_ASAP7_75t_L
set tie_low_pin      TIELOx1_ASAP7_75t_L/L
set tie_high_pin     TIEHIx1_ASAP7_75t_L/H
set threshold_flavours {L SL}

# Fill and decap cells, largest first, of both flavours
# The filler takes each gap's neighbours' implant, so SLVT cells need SLVT
# fill. Decaps go in before detailed routing: added after it, they can
# break spacing to the wires.
set fill_cells {}
foreach flavour $threshold_flavours {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}

# Cells kept out of mapping and repair
# DFFHQx4 has no scan twin; SDF and ICG cells are placed only by the scan
# script and the clock gating pass.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Liberty of the standard cells at one corner (SS, TT, FF)
proc std_cell_libs {corner} {
  global platform_dir threshold_flavours
  set libs {}
  foreach flavour $threshold_flavours {
    set tag ${flavour}VT
    foreach group {AO OA SIMPLE} {
      lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${tag}_${corner}_nldm_211120.lib.gz
    }
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_INVBUF_${tag}_${corner}_nldm_220122.lib.gz
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  return $libs
}

# Technology, cells and macros
proc read_platform_lefs {macro_masters} {
  global platform_dir threshold_flavours
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach flavour $threshold_flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
  }
}

# Liberty of one corner; the SRAMs have one typical view for every corner
proc read_platform_libs {corner macro_masters} {
  global platform_dir
  # The kit's cells carry timing groups on output pins, which the timer skips
  suppress_message STA 1212
  foreach lib [std_cell_libs $corner] {
    read_liberty $lib
  }
  foreach master $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$master.lib
  }
}

# Wire models
# The clock estimate uses M5, which the tree is routed on, in place of the
# platform's generic 51 ohm/um.
proc set_wire_models {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Routing tracks
proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}
