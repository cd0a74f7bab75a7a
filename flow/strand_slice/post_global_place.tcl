# ============================================================================
# post_global_place.tcl : after global placement, scan and east port buffers
# ============================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] egress_fence.tcl]
fence_port_buffers
place_feedthrough_gates
