set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid
# M1 rails with M2 on top of them, vertical M5 and horizontal M6 straps. The
# supply pins are on M6, where the top connects from above. Most of the drop
# was in the rails between M5 straps: at a 5.4 um pitch and 0.12 um width the
# routed partition dropped 1.21% on VDD and 1.41% on VSS against its 0.6% share,
# and OpenROAD's analysis of the placed partition read 1.22% and 1.18%. M5 at
# 2.7 um and 0.216 um read 0.37% and 0.41% there (runs/r08).
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# sram grid
# The macro supply pins are M4 rails across the whole macro. The M5 straps of
# the core grid pass over them and take vias down.
# The grid halo is half the 1.08 um placement halo. pdngen leaves out every
# core via within or next to the halo, and at 1.08 um the halo above the
# fakeram7_128x64 ended on the VSS rail at 24.84 um (23.76 + 1.08), which then
# ran 21.6 um over the macro with no via to M5. The rows stop at the placement
# halo, so no rail lies inside the grid halo.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_cells -halo 0.54
add_pdn_connect -grid sram -layers {M4 M5}
