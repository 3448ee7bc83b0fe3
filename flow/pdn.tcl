source $::env(FLOW_DIR)/libs.tcl
set_thread_count $::env(THREADS)
read_db $::env(RESULTS_DIR)/2_floorplan.odb
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Each layer joins only the next one up, from the M2 rails to the M9
# straps. A stack from M5 straight to the 1.8 um M8 straps would leave M6
# pads as tall as the strap, and M6 may be at most 640 nm wide across its
# direction. The M9 straps alternate every 20 um, so that each rail has one
# under every other column of the 20 um bump array.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.2 -pitch 5.4 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 3.6 -pitch 10.8 -offset 2.5
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 18.2 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Default via arrays break the cut spacing from V6 up (the deck wants 45 nm
# between V6 cuts, V8 more), so these connections get explicit cut pitches.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Every SRAM has its supply on horizontal M4 pins, which M5 straps of the
# macro grid pick up every 1.08 um. The tag arrays are 6 um tall, under a
# single core M6 strap of each rail, so they get M5 straps every 0.54 um
# and M6 straps of their own that reach the core's M7.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeregfile_128x64} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

define_pdn_grid -name tag -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid tag -layer M5 -width 0.12 -spacing 0.15 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid tag -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.5
add_pdn_connect -grid tag -layers {M4 M5}
add_pdn_connect -grid tag -layers {M5 M6}
add_pdn_connect -grid tag -layers {M6 M7} -cut_pitch 0.078

pdngen

write_db $::env(RESULTS_DIR)/3_pdn.odb
