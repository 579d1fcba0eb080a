# ============================================================================
# matelasse_func_1g25.sdc  Functional mode of the 1.25 GHz grade
# ============================================================================

set core_period   800.0
set reg_period  10000.0
source [file join [file dirname [info script]] matelasse_func_interfaces.sdc]
