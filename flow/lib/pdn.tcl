# ============================================================================
# pdn.tcl : supply connections and power grid
# ============================================================================

# Strap sizes in um: width, spacing between VDD and VSS, pitch, offset
set strap_m5 {0.120 0.072 5.400 0.300}
set strap_m6 {0.288 0.096 5.400 0.513}
set strap_m7 {0.544 0.096 10.800 1.000}

# Cut pitch of the M6-M7 via arrays, x then y in um. pdngen's default puts
# the V6 cuts 34 nm apart, and the kit's deck wants 45 nm (V6.S.1-2-3:
# 53,404 markers in top run E). Across a 0.544 um M7 strap and a 0.288 um
# M6 strap this gives two columns and three rows, 48 nm apart.
set v6_cut_pitch {0.34 0.08}

# Supply nets of every cell and macro
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

proc add_straps {grid layer sizes} {
  lassign $sizes width spacing pitch offset
  add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}

# Standard-cell grid: rails on M1 and M2, straps on M5 and M6
proc define_core_grid {pin_layers} {
  global strap_m5 strap_m6
  define_pdn_grid -name core -voltage_domains CORE -pins $pin_layers
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_straps core M5 $strap_m5
  add_straps core M6 $strap_m6
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
}

# SRAMs: their M4 supply pins are joined by the M5 straps that cross them
proc define_sram_grid {masters halo} {
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $masters \
    -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid sram -layers {M4 M5}
}

# Top straps on M7 over the core grid
proc add_top_straps {} {
  global strap_m7 v6_cut_pitch
  add_straps core M7 $strap_m7
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# Hardened blocks: their M6 grid is joined from the top's M7 straps
proc define_block_grid {masters halo} {
  global v6_cut_pitch
  define_pdn_grid -name blocks -voltage_domains CORE -macro -cells $masters \
    -halo [list $halo $halo $halo $halo]
  add_pdn_connect -grid blocks -layers {M6 M7} -cut_pitch $v6_cut_pitch
}
