# Power grid: rails on M1 and M2, straps on M8 and M9

# Supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell rails
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Vertical straps: each rail every 10 um, VSS centred on multiples of 10 um and VDD 5 um beside, so each 50 um bump grid lands on a strap; the M8 straps follow after the grid is built
# Each strap is 4 um wide, since M9 carries the current from each bump site along the block; the kit wants 1 um between wide
# straps. The offset places each strap's centre, whatever its width.
add_pdn_stripe -grid core -layer M9 -width 4.0 -spacing 1.0 -pitch 10.0 -offset 7.84

# Rails to M9 by narrow via stacks, which leave the signal layers between them open; the kit's via spacing needs the wider cut pitch
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch {0.114 0.114}

# SRAMs: their M4 supply stripes join the M9 straps that cross them
define_pdn_grid -name sram -macro -cells {fakeram7_256x256 fakeram7_64x28} \
  -halo {2.16 1.08 2.16 1.08} -voltage_domains CORE
# Two cut columns a stack, so that no pad above M4 is wider than the kit allows (M7 at most 0.64 um)
add_pdn_connect -grid sram -layers {M4 M9} -max_columns 2 -cut_pitch {0.114 0.114}
