# ROUTED TIMING REPAIR
# laypnr's repair_routed_timing repairs on extracted wires, routes the changed nets, extracts
# again and keeps a round only where it gains. On the routed bank it met both margins with
# 159 hold buffers and 13 resized cells, where repair_timing stopped 0.1 ps short of zero
# setup slack and put in 906 hold buffers.
tee -variable repair_log [list repair_routed_timing -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -route_args $route_args]

# OVERFLOW
# The tool gives the derated overflow of the global routes only at the start of each round
# (GRT-1276), so the figure kept is that after the last round but one.
set overflow ""
foreach {match tracks} [regexp -all -inline {GRT-1276\][^\n]*?by (\d+) tracks} $repair_log] {
    set overflow $tracks
}
if {$overflow eq ""} { error "eco hook: no global-route overflow in the repair's messages" }
