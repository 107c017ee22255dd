# BANK TIMING VIEWS
# The bank's abstract has one Liberty view a corner, named after the slow one that the make
# rule gives.
proc read_bank_libs {corners} {
    foreach corner $corners {
        set view [string map [list _slow.lib _$corner.lib] $::env(BANK_LIB)]
        if {![file exists $view]} { error "no $corner view of the bank: $view" }
        read_liberty -corner $corner $view
    }
}
