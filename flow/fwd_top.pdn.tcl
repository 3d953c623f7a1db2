# Top power grid

# Lay rails and M5 and M6 straps in the spine, and an M7 to M9 mesh over the die fed from bumps.
# VDD leads, so that the M9 straps lie under the bump columns.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  lassign $pdn([string tolower $layer]_strap) width spacing pitch offset count step
  if {$count eq ""} {
    set count 1
    set step 0
  }
  for {set strap 0} {$strap < $count} {incr strap} {
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch \
      -offset [expr {$offset + $strap * $step}]
  }
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the cuts of the V6 and V8 arrays, which the via spacing rules need
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' supply pins on M6 to the M7 straps
define_pdn_grid -name partition -macro -cells $floorplan(partition) -voltage_domains CORE \
  -halo $floorplan(macro_halo)
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# Cross the bank supply pins, which run on M4, with M5 straps of their own at a fifth of the core
# pitch, and join them to the M6 straps. With the core straps alone each bank's rails met a few
# straps, and the banks saw 4.2% of drop.
lassign $pdn(bank_m5_strap) width spacing pitch offset
define_pdn_grid -name bank -macro -cells fakeram_256x64 -voltage_domains CORE -halo $floorplan(macro_halo)
add_pdn_stripe -grid bank -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid bank -layers {M4 M5}
add_pdn_connect -grid bank -layers {M5 M6}
