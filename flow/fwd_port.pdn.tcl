# Partition power grid

# Lay rails, M5 and M6 straps, and supply pins on M6 for the top to join from M7

lassign $pdn(m5_strap) width spacing pitch offset
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $pdn(m6_strap) width spacing pitch offset
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cross the SRAM supply pins, which run on M4, with M5 straps of their own at a fifth of the core
# pitch. An SRAM is 8.4 um wide, so the core straps gave each rail one or two straps and 0.84% of drop.
lassign $pdn(sram_m5_strap) width spacing pitch offset
define_pdn_grid -name sram -macro -cells fakeregfile_128x64 -voltage_domains CORE \
  -halo $floorplan(macro_halo)
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
