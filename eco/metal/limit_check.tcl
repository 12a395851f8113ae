# The load and slew check of the 1.4 stages that route nets again (repair, antenna): every pin over a
# limit at either corner on the extracted wires, in every mode at once.
# Every mode at once: the case analysis of the functional constraints is lifted, since a net held
# constant in one mode is checked in another (run signoff_17's capture-mode pin rebuffer115210/Y sat
# on a net that is constant in functional mode, which the first version of this stage never saw).
foreach port [get_ports {scan_mode scan_en scan_in*}] {
  unset_case_analysis $port
}

# driver and receiving pins over a load or slew limit at either corner, on the extracted wires
proc limit_violators {stem} {
  extract_corners $stem
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {[lsearch -exact $pins $pin] < 0} { lappend pins $pin }
    } elseif {[regexp {VIOLATED} $line]} {
      error "unparsed line of the limit report: $line"
    }
  }
  return $pins
}
