# ------------------------------------------------------------------
# pdn.tcl : Lane partition power grid
# ------------------------------------------------------------------

# Supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, supply pins on M6 for the top
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: at 5.4 um a rail that ends beside a regfile's halo
# was fed from one side over 3.5 um of M1 and M2, and the regfile's clock
# buffer at its end dropped 4.2 mV (run lane-r1 with the regfile straps below)
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.7 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Regfiles: M5 pairs every 1.08 um cross their M4 supply bars and meet the
# core grid's M6 straps. With only the core's M5 straps on them, each
# regfile's 7.5 mW came in over one or two straps and dropped 11.6 mV, 1.66%
# (run lane-r1); with these straps added to that database the regfile read
# 2.2 mV.
define_pdn_grid -name regfile -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid regfile -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfile -layers {M4 M5}
add_pdn_connect -grid regfile -layers {M5 M6}
