# ============================================================================
# detail_route_setup.tcl
# Router settings ahead of the detail route stage
# ============================================================================

source [file join [file dirname [info script]] htree_routing.tcl]
