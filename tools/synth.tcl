# gatesyn tools/synth.tcl TOP SDC FILELIST OUTDIR
lassign $argv top sdc filelist outdir
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LIBRARIES
# Slow corner, LVT and SLVT. The RVT sequential library is read only for the clock gate
# that the wrapper instantiates. The macros come last, since the first file sets the units.
foreach tag {LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_AO_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${tag}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${tag}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_SS_nldm_220123.lib
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach macro {fakeram_256x128 fakeram7_64x28 fakeram7_64x21} {
    read_liberty $lib_dir/$macro.lib
}
# A hardened partition is read as its timing view and kept as a black box.
if {[info exists env(SYNTH_LIBERTY)]} {
    foreach view $env(SYNTH_LIBERTY) { read_liberty $view }
}

# CELLS
# DFFHQx4 has no scan twin, so flops map to DFFHQN and are swapped after the floorplan.
set_dont_use {DFFHQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* *_ASAP7_75t_R}
unset_dont_use ICGx1_ASAP7_75t_R
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SETTINGS
set_thread_count $env(THREADS)
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
set sources {}
set handle [open $filelist]
foreach line [split [read $handle] \n] {
    set line [string trim $line]
    if {$line ne "" && ![string match #* $line]} { lappend sources $line }
}
close $handle
set boxes {}
if {[info exists env(SYNTH_BLACKBOX)]} {
    foreach module $env(SYNTH_BLACKBOX) { lappend boxes -blackbox $module }
}
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Port budgets count from the registers' mean clock edge, not from the clock port, so the
# clocks get no latency here. Synthesis aims five points beyond the layout's late derate, to
# leave room for placement.
set_clock_latency 0 [all_clocks]
set_timing_derate -late 1.10 -cell_delay

# SYNTHESIS
synthesize -effort high -stages $outdir/stages
report_results
report_results > [file dirname $outdir]/reports/synth.rpt
report_cell_usage > $outdir/cells.rpt
report_checks -path_count 10 > $outdir/timing.rpt
write_netlist $outdir/synth.v
