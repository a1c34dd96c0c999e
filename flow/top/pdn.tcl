# pimc_top power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and mesh
# M7 straps run over the whole die, close enough that every channel row of 6 um meets one
# strap of each net. M8 and M9 carry nothing but the mesh, so they are wide and dense.
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 \
  -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.0 \
  -extend_to_boundary

# Vias
# Cuts between M6 and M7 and between M8 and M9 are spread out, because the generated arrays
# stand 34 nm apart where the deck asks for 45 nm on V6, and break the wire checks on V8.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partition supply pins
# Each partition brings its M6 straps out as pins, and the M7 straps join them where they cross.
define_pdn_grid -name partition -macro -cells pimc_branch -voltage_domains CORE \
  -halo {1.0 2.0 1.0 2.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
