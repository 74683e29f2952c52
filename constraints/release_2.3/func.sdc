source [file join [file dirname [info script]] period.sdc]
set clk_period $core_period
set test_mode_value 0
set scan_en_value 0

source [file join [file dirname [info script]] crumhorn_tmu.sdc]
source [file join [file dirname [info script]] .. budgets.sdc]
