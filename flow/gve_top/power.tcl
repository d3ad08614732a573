# gve_top power grid

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell rails and mesh
# M5 and M6 feed the top's own rows, M7 to M9 form the mesh over the whole die. M7 crosses the
# slices' M6 supply pins, and M9 lies under the bumps.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.5
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
# The M7 straps repeat every 4.32 um, which divides the slices' pitch of 133.92 um, and each slice's
# middle falls between a VSS strap and the VDD strap east of it. Sign-off feeds a slice's current at
# the middle of each of its M6 supply pins. With straps every 5.12 um each slice sat differently on
# them, and on top-route-15 the M6 pin between that point and the nearest M7 crossing (up to 2.9 um)
# carried most of the drop: 16.8 mV on VSS at slice 2, 11.0 mV at slice 0 (signoff-19). The same
# analysis of the slices and SRAMs alone on the power stage's grid read 16.8 mV on VSS and 14.3 mV on
# VDD with the old straps, and 11.5 and 12.0 mV with these.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.32 -pitch 4.32 -offset 3.186
# M8 and M9 are 2.0 um straps (the layers' widest) at 1.0 um spacing (the deck's least beside a long
# edge), 6 um apart: 67% more metal than the 1.6 um straps at 8 um of top-route-05, whose static drop
# at sign-off was 2.81% on VSS and 2.40% on VDD against the top's 2.4%. On that routed layout, with
# its M8 and M9 straps widened in place (beyond the layers' 2.0 um, and without new vias: estimates
# only), sign-off's IR check read 2.43% and 2.01% at 58% more metal and 2.27% and 1.93% at twice
# the metal; 67% more, by the same trend, is about 2.38% on VSS.
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0

# Vias between the layers
# The default cut arrays break the deck's cut spacing: V6 cuts need 0.08 um and V8 cuts 0.114 um of pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Slices
# Each slice's supply pins are M6 straps, which the top's M7 straps cross.
define_pdn_grid -macro -name slices -cells gve_slice -voltage_domains CORE
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMs
# Their supply pins are M4 bars across the macro, reached by M5 and M6 straps over it.
define_pdn_grid -macro -name srams -cells fakeram_256x128 -voltage_domains CORE -halo [lrepeat 4 $macro_halo]
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen

# Keep the channel ports' buffers from repair
# They are marked only now, since global_connect passes over a cell that is dont_touch.
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match pc* [$bterm getName]]} {
        foreach iterm [[$bterm getNet] getITerms] {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}

# Check
require_supply {VDD VSS}
source flow/gve_top/bumps.tcl
require_bump_sources flow/gve_top/power_sources.toml
report_stage $report_file
