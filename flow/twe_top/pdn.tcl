# Top power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Define the top grid
# M5 to M7 are cut by pdngen wherever a walker stands, so they serve the band
# and the channels only. M8 and M9 run over the whole block.
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Add rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Add band and channel straps
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.2

# Add the M8 mesh
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.4 -pitch 10.0 -offset 2.0

# Add M9 straps under the bump columns
# Each rail has a bump every 50 um from 25 um off the die origin, VSS 25 um
# east of VDD. Three straps under each pad let the drop analysis feed the
# rail across the pad, not at a point. pdngen drops a strap that stands
# closer than 3 um to its neighbour, so they are 5 um apart.
set block [ord::get_db_block]
set core_left [ord::dbu_to_microns [[$block getCoreArea] xMin]]
set bump_pitch 50.0
set bump_first 25.0
foreach shift {-5.0 0.0 5.0} {
  set vdd_offset [expr {$bump_first + $shift - $core_left}]
  add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch $bump_pitch -offset $vdd_offset -nets VDD
  add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch $bump_pitch \
    -offset [expr {$vdd_offset + $bump_pitch / 2}] -nets VSS
}

# Connect the layers
# Vias above M6 get an explicit cut pitch because pdngen's default arrays
# break the kit's cut spacing there.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the walkers' M7 supply pins from M8
define_pdn_grid -name walker_grid -voltage_domains CORE -macro -cells twe_walker
add_pdn_connect -grid walker_grid -layers {M7 M8} -cut_pitch {0.078 0.078}

# Join the SRAMs' M4 supply pins from M5
define_pdn_grid -name sram_grid -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_256x32} \
  -halo [lrepeat 4 $::env(MACRO_HALO)]
add_pdn_connect -grid sram_grid -layers {M4 M5}
