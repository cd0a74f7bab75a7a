# ============================================================================
# post_global_place.tcl : after global placement, scan and spine placement
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] spine_place.tcl]
place_port_buffers
place_feedthrough_gates
place_read_merge
remove_fences
