add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps over logic and macros, M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
# In r08, at 145 mW, the M8 and M9 mesh at a 10.8 um pitch left 3.2% of drop
# on VDD in the south-east corner, 47 um from the nearest VDD bump, so both
# layers carry twice the straps, at the deck's 1 um spacing for wide metal.
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35

# The default via arrays between M6 and M7 and between M8 and M9 stand closer
# than the deck allows, so their cuts are spread to its pitch. A stack from M5
# to M8 keeps two rows of cuts: a full array leaves M6 pads as tall as the M8
# strap, over the 640 nm limit, and they block the horizontal tracks that
# cross the macro columns.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# macros: their M4 supply pins meet the M5 straps that cross them, at a finer
# pitch over the narrow column of register files and 256x32 buffers, which
# draws 7 mW on 8.4 um of width and had the worst drop of r08 on both rails
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_256x32} -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 2

define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 MY} -halo {1.08 1.08 1.08 1.08} -default
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 5.0 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch {0.078 0.078} -max_rows 2 -max_columns 2
