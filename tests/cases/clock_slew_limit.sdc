# ============================================================================
# clock_slew_limit.sdc  Functional constraints with a clock slew limit
# ============================================================================
# No tree of this kit meets 20 ps at every pin, so the check must fail.

source [file join [file dirname [info script]] .. .. constraints matelasse_func.sdc]

set_max_transition -clock_path 20.0 [all_clocks]
