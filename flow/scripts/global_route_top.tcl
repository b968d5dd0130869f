# Global routing of the top: global_route.tcl without its hold repair
#
# The shared script repairs hold after global routing and then legalises
# and routes the changed nets incrementally. At the top, the hold buffers
# land among the descriptor ports' registers and hold buffers at the west
# edge: in run t20, legalisation then moved cells 13,430 um in all (HPWL up
# 3%), the incremental route had not ended after 50 minutes (as in run t16,
# 23,430 um and 5%), and a whole route of that placement instead ended with
# 155 gcells over capacity within 10 um of the west edge. The top's hold is
# therefore left to the tree stage's repair and to the hold ECO on
# sign-off's own slacks after routing (flow/scripts/eco_hold.tcl), which
# places its buffers without moving any other cell; electrical and setup
# repair stay as they are.
rename repair_timing ::repair_timing_shared
proc repair_timing {args} {
  if {"-hold" in $args} {
    utl::info FLW 99 "hold repair left to the hold ECO: repair_timing $args"
    return
  }
  return [::repair_timing_shared {*}$args]
}
source $::env(FLOW_DIR)/scripts/global_route.tcl
