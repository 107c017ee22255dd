source flow/platform.tcl

# Stand-in netlist and parasitics of the placed top, for trying the flat run before the
# top is routed. Both are written from the same database, so that every net name of the
# SPEF is found. The wire values are those of the top's placement and serve every corner.
read_db $::env(FLAT_DEV_DB)
read_platform_libs
read_liberty $::env(BANK_LIB)
source $platform/setRC.tcl
set_wire_rc -signal -layers {M4 M5}
set_wire_rc -clock -layer M5

set out $::env(FLAT_DEV_DIR)
file mkdir $out
write_verilog $out/texture_cache.v
estimate_parasitics -placement -spef_file $out/texture_cache.spef
