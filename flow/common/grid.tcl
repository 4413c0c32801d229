# Power grid of the standard cells and the SRAMs, common to both levels

proc cell_grid {pin_layers} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -power VDD -ground VSS

  # Cell rails and straps
  define_pdn_grid -name core -pins $pin_layers
  add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
  add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch 4.32 -offset 1.44
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAMs: their supply rails run across them on M4, met by M5 straps
  define_pdn_grid -macro -cells fakeram_256x64 -name srams
  add_pdn_stripe -grid srams -layer M5 -width 0.12 -pitch 2.16 -offset 1.08
  add_pdn_connect -grid srams -layers {M4 M5}
  add_pdn_connect -grid srams -layers {M5 M6}
}
