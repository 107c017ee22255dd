source flow/platform.tcl
source flow/bank/scan.tcl

# DESIGN
read_db build/texture_bank/pdn/pdn.odb
read_platform_libs
read_sdc constraints/texture_bank.func.sdc
source $platform/setRC.tcl

# Repair uses LVT and SLVT cells only, and no flop without a scan twin.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R}

# Shift paths need hold repair too, so the flow leaves scan_en free.
unset_case_analysis [get_ports scan_en]

# TAPS
# Same margins as the rows were cut with in the floorplan.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 1.08 -halo_width_y 0.54
global_connect

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.60
estimate_parasitics -placement
write_stage_report global_place

# SCAN CHAINS
stitch_scan_chains 4

# REPAIR
# Every port gets a buffer of its own, so that the top sees one known load and drive at each
# pin. Slew and load repair also gives scan_en, which reaches every flop, its buffer tree.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# CHECKPOINT
estimate_parasitics -placement
file mkdir build/texture_bank/place
write_db build/texture_bank/place/place.odb
write_def build/texture_bank/place/place.def
write_verilog build/texture_bank/place/place.v
write_stage_report place
