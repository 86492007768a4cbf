# ============================================================================
# weevil_csre_capture.sdc : scan capture mode constraints
# ============================================================================

set sdc_mode capture
source [file join [file dirname [info script]] weevil_csre.sdc]
