set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set sram_masters {fakeram_256x128 fakeram7_64x28 fakeram7_64x21}

# LEF views of the technology, the cells and the SRAM macros
proc read_platform_lefs {} {
    global platform sram_masters
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L SL R} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach master $sram_masters {
        read_lef $platform/lef/$master.lef
    }
}

# Slow corner timing views. The RVT sequential library only serves the clock gate
# that the clock_gate wrapper instantiates.
proc read_platform_libs {} {
    global lib_dir sram_masters
    foreach vt {LVT SLVT} {
        read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
        read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    foreach master $sram_masters {
        read_liberty $lib_dir/$master.lib
    }
}

# Timing views of named corners (slow, fast, typical), for repair at several corners and
# for the abstract's views, which are written one corner a session. The SRAMs have one view,
# which serves every corner.
proc read_corner_libs {corners} {
    global lib_dir sram_masters
    define_corners {*}$corners
    foreach corner $corners {
        set tag [dict get {slow SS fast FF typical TT} $corner]
        foreach vt {LVT SLVT} {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        }
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_RVT_${tag}_nldm_220123.lib
        foreach master $sram_masters {
            read_liberty -corner $corner $lib_dir/$master.lib
        }
    }
}

# Stage summary: slack at the slow corner, area and cell count
proc write_stage_report {stage} {
    set block [ord::get_db_block]
    set cells 0
    set flops 0
    set scan_flops 0
    set gates 0
    set cell_area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master getType] eq "CORE_SPACER"} continue
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE_WELLTAP"} continue
        incr cells
        set name [$master getName]
        if {[string match DFF* $name]} { incr flops }
        if {[string match SDF* $name]} { incr scan_flops }
        if {[string match ICG* $name]} { incr gates }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set name [$block getName]
    file mkdir build/$name/reports
    set report [open build/$name/reports/$stage.rpt w]
    puts $report "stage             $stage"
    puts $report "setup_wns_ps      [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
    puts $report "setup_tns_ps      [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]"
    puts $report "hold_wns_ps       [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
    puts $report "cells             $cells"
    puts $report "plain_flops       $flops"
    puts $report "scan_flops        $scan_flops"
    puts $report "clock_gates       $gates"
    puts $report "cell_area_um2     [format %.1f $cell_area]"
    puts $report "macro_area_um2    [format %.1f $macro_area]"
    puts $report "core_area_um2     [format %.1f $core_area]"
    puts $report "utilization_pct   [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]"
    close $report

    report_checks -path_delay max -group_path_count 10 -format end > build/$name/reports/$stage.setup.rpt
    report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} >> build/$name/reports/$stage.setup.rpt
    report_checks -path_delay min -group_path_count 3 > build/$name/reports/$stage.hold.rpt
}
