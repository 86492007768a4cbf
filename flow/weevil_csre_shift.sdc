# ============================================================================
# weevil_csre_shift.sdc : scan shift mode constraints
# ============================================================================

set sdc_mode shift
source [file join [file dirname [info script]] weevil_csre.sdc]
