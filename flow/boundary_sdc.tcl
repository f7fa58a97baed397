# Boundary constraints of the top for its timing model, one mode and corner a session

set level $::env(LEVEL)
set mode $::env(OSP_MODE)
set corner $::env(CORNER)
set build_root [expr {[info exists ::env(BUILD_ROOT)] ? $::env(BUILD_ROOT) : "build"}]
set view_dir $build_root/$level/views
source build/lib/library.tcl
source flow/boundary_wrapper.tcl

link_boundary $level $build_root/$level/final.v $view_dir/${level}_$corner.lib $corner \
  $view_dir/${level}_boundary.v

# Reference arrival of each clock, late and early
set file [open $view_dir/${level}_$corner.arrival]
foreach line [split [read $file] "\n"] {
  if {[regexp {^(\w+)\s+\S+\s+(\S+)\s+(\S+)$} $line -> clock late early]} {
    set arrival($clock,max) $late
    set arrival($clock,min) $early
  }
}
close $file

# The block's constraints as they stand, with each port delay moved by the
# arrival at the reference register of its clock: the model hides its
# registers, so the budgets can only count from the clock pin. The late
# arrival goes with -max and the early one with -min, as the timer takes a
# reference pin's.
rename set_input_delay block_set_input_delay
rename set_output_delay block_set_output_delay
proc moved_delay {direction arguments} {
  set at [lsearch -exact $arguments -clock]
  if {$at < 0} {
    error "boundary: a port delay without -clock: $arguments"
  }
  set clock [lindex $arguments $at+1]
  set side [expr {"-min" in $arguments ? "min" : "max"}]
  if {![info exists ::arrival($clock,$side)]} {
    error "boundary: no reference arrival for $clock"
  }
  set sign [expr {$direction eq "input" ? 1 : -1}]
  set value [lindex $arguments end-1]
  lset arguments end-1 [expr {$value + $sign * $::arrival($clock,$side)}]
  block_set_${direction}_delay {*}$arguments
}
proc set_input_delay {args} {
  moved_delay input $args
}
proc set_output_delay {args} {
  moved_delay output $args
}

source constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc -digits 3 $view_dir/${level}_${mode}_$corner.boundary.sdc
