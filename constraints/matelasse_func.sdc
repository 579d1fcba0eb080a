# ============================================================================
# matelasse_func.sdc  Functional mode of the 1.125 GHz grade
# ============================================================================

set core_period   888.9
set reg_period  10000.0
source [file join [file dirname [info script]] matelasse_func_interfaces.sdc]
