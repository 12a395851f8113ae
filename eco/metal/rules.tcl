set ::clock_tree_built 1
source flow/setup.tcl
set block [ord::get_db_block]

# rules in multiples of each layer's own width and spacing
set rule_options {
  double_spacing {-spacing *2}
  double_width {-width *2}
  double_width_spacing {-width *2 -spacing *2}
  triple_spacing {-spacing *3}
}
dict for {rule options} $rule_options {
  create_ndr -name $rule {*}$options
}
source eco/metal/clock_rules.tcl
dict set rule_options clock_wide {}
# not a rule: a quiet victim that keeps its wiring through the route (hold.py)
dict set rule_options hold {}

# the list of fixes: net (a name as the DEF writes it, or a pattern with * or ?), rule, reason
set fixes [dict create]
set in [open $::env(FIXES)]
set number 0
while {[gets $in line] >= 0} {
  incr number
  if {[string match #* $line] || [string match "net\t*" $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  lassign $fields pattern rule reason
  if {[llength $fields] != 3 || [string trim $reason] eq ""} {
    error "$::env(FIXES) line $number: a net, a rule and a reason are needed"
  }
  if {![dict exists $rule_options $rule]} {
    error "$::env(FIXES) line $number: no rule $rule"
  }
  if {[string match {*[*?]*} $pattern]} {
    set nets [lmap net [$block getNets] {
      expr {[string match $pattern [$net getName]] && ![$net isSpecial] ? $net : [continue]}
    }]
  } else {
    set nets [$block findNet $pattern]
    if {$nets eq "NULL"} { set nets {} }
  }
  if {[llength $nets] == 0} {
    error "$::env(FIXES) line $number: $pattern matches no net"
  }
  foreach net $nets {
    set name [$net getName]
    if {[dict exists $fixes $name]} {
      error "$::env(FIXES) line $number: $name is listed twice"
    }
    dict set fixes $name $rule
  }
}
close $in

# a rule is assigned with the net's dont_touch lifted for that moment, since the reset trees are held
set out [open $build/8_1_rules.nets w]
set quiet [open $build/8_1_quiet.nets w]
dict for {name rule} $fixes {
  set net [$block findNet $name]
  if {$rule eq "hold"} {
    puts $quiet $name
    continue
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  assign_ndr -ndr $rule -net $name
  $net setDoNotTouch $held
  if {[[$net getNonDefaultRule] getName] ne $rule} {
    error "$name did not take the rule $rule"
  }
  puts $out "$name\t$rule"
}
close $out
close $quiet
foreach rule [dict keys $rule_options] {
  puts "$rule: [llength [lsearch -all [dict values $fixes] $rule]] nets"
}
save_stage 8_1_rules
