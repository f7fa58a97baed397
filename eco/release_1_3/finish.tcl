# Release 1.3, last part: the touched nets' new wiring is spliced into the
# edited DEF, whose other nets keep the 1.2 wiring as it was, and the result
# is read back, checked and written as the ECO top's final database.

source flow/common.tcl
set eco_dir $::env(ECO_DIR)
set report $eco_dir/eco.rpt
file delete $report

# NETS entries of a DEF by net name, and the text around them
proc net_entries {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set start [expr {[string first "\n" $text [expr {$start + 1}]] + 1}]
  set end [string first "\nEND NETS" $text $start]
  set entries {}
  set name ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^\s*- (\S+)} $line -> next]} {
      set name $next
      dict set entries $name $line
    } elseif {$name ne ""} {
      dict append entries $name "\n$line"
    }
  }
  return [list [string range $text 0 [expr {$start - 1}]] $entries [string range $text $end end]]
}

set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

lassign [net_entries $eco_dir/edit.def] head entries tail
lassign [net_entries $eco_dir/route.def] route_head route_entries route_tail
set spliced 0
proc def_name {name entries} {
  if {[dict exists $entries $name]} {
    return $name
  }
  return [string map {[ \\[ ] \\]} $name]
}

foreach name $touched {
  set def_name [def_name $name $entries]
  if {![dict exists $entries $def_name] || ![dict exists $route_entries $def_name]} {
    error "eco: touched net $name is missing from a DEF"
  }
  dict set entries $def_name [dict get $route_entries $def_name]
  incr spliced
}
set file [open $eco_dir/final.def w]
puts -nonewline $file $head
puts $file [join [dict values $entries] "\n"]
puts -nonewline $file [string trimleft $tail "\n"]
close $file
puts "eco: $spliced nets spliced"

# Every other net's wiring is the 1.2 top's, word for word
lassign [net_entries $::env(ECO_START_DEF)] start_head start_entries start_tail
set changed {}
dict for {name entry} $entries {
  if {![dict exists $start_entries $name] || [dict get $start_entries $name] ne $entry} {
    lappend changed $name
  }
}
set touched_names [lmap name $touched {def_name $name $entries}]
set strays 0
foreach name $changed {
  if {[lsearch -exact $touched_names $name] < 0} {
    puts "eco: net $name changed but was not touched"
    incr strays
  }
}
if {$strays != 0} {
  error "eco: $strays nets changed outside the touched ones"
}

# The result, read back
read_lef $lib_tech_lef
foreach lef [concat $lib_cell_lefs $lib_macro_lefs] {
  read_lef $lef
}
read_lef $view_dir/osp_chan.lef
read_def $eco_dir/final.def
set violations [router_violations $eco_dir/eco_drc.rpt]
set wiring_faults [check_wiring]
write_db $eco_dir/final.odb
write_verilog $eco_dir/final.v

set out [open $report w]
puts $out "eco: [llength $touched] nets touched, [llength $changed] nets with new wiring, $violations router violations, $wiring_faults wiring faults"
close $out
if {$violations > 0 || $wiring_faults > 0} {
  error "eco: $violations router violations and $wiring_faults wiring faults"
}

# Timing of the result at both corners, from its own extraction
read_timing {ss ff}
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $final(extraction_rules)
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
report_corners $report "eco, routed and extracted"

# The flow's constraints leave scan_en and test_mode free, and their paths
# through the reset bypass end at the new flags too. Both sign-off modes
# hold these pins constant, so the worst paths are listed without them.
set out [open $report a]
puts $out "eco, routed and extracted, without paths from $route(static_inputs)"
foreach corner $session_corners {
  foreach {check delay} {setup max hold min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -corner $corner -sort_by_slack \
        -group_path_count 1000 -endpoint_path_count 1] {
      if {[get_full_name [get_property $path startpoint]] ni $route(static_inputs)} {
        set worst [get_property $path slack]
        break
      }
    }
    puts $out [format "  %-7s %-5s worst %7.1f ps" $corner $check $worst]
  }
}
close $out
set used {}
set file [open $eco_dir/spares_used.txt]
foreach line [split [string trim [read $file]] "\n"] {
  lappend used [lindex $line 0]
}
close $file
set spare_pins [get_pins -of_objects [get_cells $used]]
sta::redirect_file_append_begin $report
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay max -corner slow -through $spare_pins -digits 1
report_checks -path_delay min -corner fast -through $spare_pins -digits 1
sta::redirect_file_end
