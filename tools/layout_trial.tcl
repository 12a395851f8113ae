# a try on the routed design that can be taken back, wires and all; the router has its own commands
# for it, which OpenROAD lacks
proc layout_trial_begin {} {
  begin_trial
}

proc layout_trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
