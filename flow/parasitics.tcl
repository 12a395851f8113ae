# wires extracted with the kit's rules, which give typical capacitance; the slow and fast corners read it
# scaled by corner_capacitance, as the sign-off does
proc extract_corners {stem} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $stem.spef
  read_corner_parasitics $stem
}

proc read_corner_parasitics {stem} {
  foreach scene [sta::scenes] {
    set corner [$scene name]
    set in [open $stem.spef]
    set out [open ${stem}_$corner.spef w]
    while {[gets $in line] >= 0} {
      if {[string match {[*]C_UNIT *} $line]} {
        puts $out "*C_UNIT [dict get $::corner_capacitance $corner] PF"
        break
      }
      puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    read_spef -corner $corner ${stem}_$corner.spef
  }
}
