source flow/platform.tcl
read_db build/texture_bank/floorplan/floorplan.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
# Rails on M1 and M2 under every row, and M5 straps as the bank's supply pins. The top
# reaches the straps from M6, so nothing of the bank's grid lies above M5.
define_pdn_grid -name bank -voltage_domains CORE -pins M5
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width 0.12 -spacing 0.072 -pitch 2.88 -offset 1.44
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# SRAM GRID
# The macros' supply pins are M4 bars across their full width. The cell grid's M5 straps
# run over the macros, and every crossing gets a via.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_masters -halo {1.08 0.54 1.08 0.54}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

# CHECKPOINT
file mkdir build/texture_bank/pdn
write_db build/texture_bank/pdn/pdn.odb
write_def build/texture_bank/pdn/pdn.def
