# ============================================================================
# global_route_setup.tcl
# Router settings ahead of the global route stage
# ============================================================================

source [file join [file dirname [info script]] htree_routing.tcl]
