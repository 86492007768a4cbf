# ============================================================================
# weevil_csre_func.sdc : functional mode constraints
# ============================================================================

set sdc_mode func
source [file join [file dirname [info script]] weevil_csre.sdc]
