# gve_slice power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the cell grid
# M1 and M2 follow the rails, M5 straps run north-south and M6 straps east-west. The M6 straps are the
# slice's supply pins, which the top reaches from M7.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 straps stand 2.16 um apart. At 5.4 um, sign-off read 1.19% of static drop on VDD and 1.40% on
# VSS at TT, mostly along the M1 and M2 rails between straps, against the slice's share of 0.6%; at
# 2.7 um, 0.569% and 0.538% at TT, which the SS corner's 11% higher currents at 0.63 V make about 0.70%.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros
# Their VDD and VSS rails are on M4: M5 straps cross them and join the M6 straps above. The straps are
# 0.675 um apart. Sign-off's drop at SS (signoff-18, macros at their Liberty power plus the
# specification's 3 mW, 8.8 mW an accumulator macro) was 4.43 mV on VDD and 4.18 mV on VSS at the
# accumulator macros with straps 1.35 um apart, against 3.78 mV (0.6%). The same analysis of the
# macros alone on the power stage's grid read the same 4.43 mV; M6 straps twice as dense over the
# macros took it to 4.24 mV, M5 straps 0.216 um wide to 2.79 mV and M5 straps 0.675 um apart to
# 2.77 mV (VSS 2.83 mV), so the drop lies in the M4-to-M5 vias and the M5 straps.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macros -halo [lrepeat 4 $macro_halo] -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 0.675 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check
require_supply {VDD VSS}
report_stage $report_file
