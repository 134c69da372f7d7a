# Power grid of iqm

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# About 350 mA flows at 3.4 W/mm2, so the pitches are set from the drop budget
# rather than taken from the stock grid. VDD and VSS straps alternate at half
# the pitch. Widths are values of the layers' width tables, and on M5 to M7,
# which also carry signals, the straps take 9 to 16% of the tracks. M8 and M9
# carry no signals, so their straps are as wide as the layers allow (2 um) at
# half the pitch of run t10, whose drop of 3.3% sat in these two thin layers.
define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.04 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 3.776 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.32 -pitch 8.64 -offset 2.16

# Via pitches on M6 to M7 and M8 to M9 keep the cuts at the deck's spacing,
# which is wider than the technology LEF's there.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Macro grid
# The macros' supply pins are M4 rows across their full width. The core's M5
# straps run over them, and this grid drops the vias onto the rows.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
