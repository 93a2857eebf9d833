# Post-route repair rounds, one OpenROAD session per step

# Each round runs flow/route_repair_edit.tcl, which times the round's input on
# its extraction and either writes the edited database or, once everything
# is met or the rounds are spent, the result 5_route.odb. The edited database
# is then routed by flow/route_session.tcl in sessions of their own, until one
# writes the routed database or asks for no retry. No detailed route runs in
# a session that has routed before, because the router keeps its state after
# DRT-1231 (see flow/route_session.tcl).
set state $::env(RESULTS_DIR)/5_4_route_repair
set rounds $::env(POST_ROUTE_REPAIR_ROUNDS)
set sessions $::env(POST_ROUTE_SESSIONS)
set edit_odb ${state}_edit.odb
set routed_odb $::env(RESULTS_DIR)/5_4_route_repair.odb
file delete -force $::env(RESULTS_DIR)/5_route.odb ${state}_done

# Run one OpenROAD session on a script, with its output in this log
proc session {script} {
  exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script >@ stdout 2>@ stderr
}

for {set round 1} {$round <= $rounds + 1} {incr round} {
  # Edit the round's input
  puts "Post-route repair: round $round, edit session"
  set ::env(REPAIR_ROUND) $round
  file delete -force $edit_odb
  session $::env(FLOW_SCRIPTS)/route_repair_edit.tcl
  if {[file exists ${state}_done]} break
  if {![file exists $edit_odb]} { error "round $round wrote no edited database" }

  # Route the edit in fresh sessions
  set ::env(ROUTE_EDIT_ODB) $edit_odb
  set ::env(ROUTE_OUTPUT_ODB) $routed_odb
  set ::env(ROUTE_STATE) ${state}_route
  set ::env(ROUTE_LABEL) "Round $round route"
  set ::env(ROUTE_FILL) 1
  set ::env(ROUTE_END_ITERATION) $::env(POST_ROUTE_END_ITERATION)
  set ::env(ROUTE_MARKER_RETRIES) $::env(POST_ROUTE_MARKER_RETRIES)
  file delete -force $routed_odb
  for {set session 1} {$session <= $sessions} {incr session} {
    puts "Post-route repair: round $round, route session $session"
    session $::env(FLOW_SCRIPTS)/route_session.tcl
    if {[file exists $routed_odb]} break
    if {![file exists ${state}_route_retry]} { error "round $round: route session $session wrote no database and asked for no retry" }
  }
  if {![file exists $routed_odb]} { error "round $round: no route after $sessions sessions" }
}
if {![file exists $::env(RESULTS_DIR)/5_route.odb]} { error "the post-route repair wrote no result" }
puts "Post-route repair: done"
