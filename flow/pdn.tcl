# Power grid on M1 to M7

# Connect the supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid, with the supply pins on the M7 straps
# M7 straps run north to south and reach the north and south edges, where the neighbours' grid
# continues them and feeds the block. The kit's layers are thin (M7 0.40 ohm a square, at most
# 0.544 um wide), so the straps stand as close as the plan's M7 budget allows: a pair every 5.4 um
# takes about 24% of the M7 tracks (limit 25%). M6 pairs at the same pitch carry the current across
# to M5, whose straps are 0.216 um wide. In the routed run 'flow', with pairs every 10.8 um and M5 at
# 0.12 um, the static drop was 10.4% (limit 3%), most of it along the easternmost M7 strap.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.7 -extend_to_boundary

# Connect the layers
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen places M6-M7 cuts 34 nm apart, and the kit's rule deck wants 45 nm (V6.S.1-2-3).
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the banks' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name rams -macro -cells fakeram_256x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_connect -grid rams -layers {M4 M5}

# Cross the matrix banks with M5 pairs every 1.08 um
# Each matrix bank draws 4.7 mW through thin M4 rails 8.4 um long, which the core's M5 pairs every 5.4 um
# cross once or twice. In a drop analysis of run full1's layout the denser pairs took the east bank's
# VSS drop from 25.9 to 17.8 mV.
define_pdn_grid -name regfiles -macro -cells fakeregfile_64x64 -halo {2.0 2.0 2.0 2.0} -voltage_domains CORE
add_pdn_stripe -grid regfiles -layer M5 -width 0.216 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
