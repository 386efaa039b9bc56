# Global routing with port targets

# Wrap each repair on the routes so that it sees every port's budget tightened to release 1.2's subsystem's
# slack less 0.03 ns, setup for setup repair and hold for hold repair, and the constraints' own budgets after it
source flow/hutt_bd2/port_targets.tcl
rename repair_timing port_trial_repair_timing
proc repair_timing {args} {
  set side [expr {"-hold" in $args ? "min" : "max"}]
  set margin [expr {$side eq "min" ? $::hold_margin : $::route_setup_margin}]
  set budgets [tighten_port_budgets $::env(PORT_TARGETS) $side $margin 0.03]
  port_trial_repair_timing {*}$args
  report_port_misses $budgets
  restore_port_budgets $budgets
}
source flow/lib/global_route.tcl
