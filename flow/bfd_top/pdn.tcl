# ------------------------------------------------------------------
# pdn.tcl: top power grid, M9 mesh down to the engines' M6 pins
# ------------------------------------------------------------------

source $::env(BFD_GRID_TCL)

# ------------------------------------------------------------------
# Supplies
# ------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Spine and mesh
# ------------------------------------------------------------------

# The spine's rows get M1 and M2 rails with M5 and M6 straps, which
# the engines' obstructions stop at their outlines. M7 straps run over
# the whole die and join the M8 and M9 mesh, which carries nothing but
# the supplies.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.32  -pitch 10.8  -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 1.6   -pitch 21.6  -offset 4.0

# pdngen's default via arrays between M6 and M7 and between M8 and M9
# break the kit's cut spacing, so those connections get a cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ------------------------------------------------------------------
# Engines
# ------------------------------------------------------------------

# Each engine's supply pins are its M6 straps, reached from the M7
# straps that cross them
define_pdn_grid -name engine -voltage_domains CORE -macro -cells bfd_engine \
    -halo {0 0 0 0}
add_pdn_connect -grid engine -layers {M6 M7} -cut_pitch 0.078
