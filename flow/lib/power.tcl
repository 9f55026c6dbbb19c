# Supply nets and the standard-cell grid shared by both levels: met1 rails
# under every row and met4 straps. The level's floorplan adds what it needs
# above this and runs pdngen.

# Supply nets
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VDD -pin_pattern {^VDD$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
add_global_connection -net VSS -pin_pattern {^VSS$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid. The met4 straps at a 40 um pitch keep a row's rail
# within 20 um of a strap, which holds the engine's share of the IR drop
# (1.5%) with room to spare at its power density.
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layers
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 40.0 -offset 20.0
add_pdn_connect -grid core -layers {met1 met4}
