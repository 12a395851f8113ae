# wires extracted with the kit's rules, which give typical values; the slow and fast corners read the
# capacitance scaled by corner_capacitance and the resistance as it is, as the sign-off does
proc extract_corners {stem} {
  extract_routed $stem
  read_corner_parasitics $stem
}

# With the same rules and via resistance, the router's own extractor read 3.5% more capacitance than
# OpenROAD's (6% on the median net), and the flow's slack came out up to 0.27 ns below the sign-off's.
# The routed layout therefore goes out as DEF to OpenROAD, whose extraction is the sign-off's.
proc extract_routed {stem} {
  set ::env(EXTRACT_DEF) $stem.extract.def
  set ::env(EXTRACT_SPEF) $stem.spef
  write_def $::env(EXTRACT_DEF)
  file delete -force $::env(EXTRACT_SPEF)
  if {[catch {exec openroad -no_init -exit flow/extract.tcl > $stem.extract.log 2>@1} message]} {
    error "extraction of $stem failed, see $stem.extract.log: $message"
  }
  if {![file size $::env(EXTRACT_SPEF)]} {
    error "extraction of $stem wrote no parasitics"
  }
  file delete $::env(EXTRACT_DEF)
}

# The platform's set_layer_rc gives every cut a tenth of the technology LEF's resistance, and the
# extraction takes its via resistance from those values. On a net that climbs to Metal5 and TopMetal1
# over the stacks the vias are most of the resistance, so the cuts get the LEF's values back first.
proc use_kit_via_resistance {} {
  set lef [open $::platform/lef/sg13g2_tech.lef]
  set layer ""
  set cut 0
  while {[gets $lef line] >= 0} {
    if {[regexp {^LAYER\s+(\S+)} $line -> layer]} {
      set cut 0
    } elseif {[regexp {^\s*TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      [[ord::get_db_tech] findLayer $layer] setResistance $ohms
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set cut 0
    }
  }
  close $lef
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
