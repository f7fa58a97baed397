# Flat timing of moshi_osp with the partitions' own netlists and parasitics, one corner and mode a session

set corner $::env(CORNER)
set mode $::env(OSP_MODE)
set top_out $::env(TOP_OUT)
set partition_out $::env(PARTITION_OUT)
set flat_dir [expr {[info exists ::env(FLAT_DIR)] ? $::env(FLAT_DIR) : "build/flat"}]
set sdc constraints/moshi_osp.sdc
set run "$mode $corner"
set run_name ${mode}_$corner

# Setup binds at the slow corner, hold at the slow and fast ones.
set binding(setup) [expr {$corner eq "ss"}]
set binding(hold) [expr {$corner in {ss ff}}]

file mkdir $flat_dir
set report_file $flat_dir/$run_name.rpt
set report [open $report_file w]
set problems {}

proc section {title} {
  puts $::report "\n== $title"
}

proc stop {reason} {
  puts $::report "\nFAIL $reason"
  close $::report
  puts "flat timing $::run: FAIL, $reason"
  exit 1
}

proc region {name} {
  if {[regexp {^(u_chan[0-9]+)/} $name -> copy]} {
    return $copy
  }
  return top
}

proc ps {value} {
  return [format %.1f $value]
}

# Inputs
if {$corner ni {ss tt ff}} {
  stop "unknown corner $corner"
}
if {$mode ni {func shift}} {
  stop "unknown mode $mode"
}
source build/lib/library.tcl
set spef_corner [string toupper $corner]
set top_netlist $top_out/layout/final.v
set top_spef $top_out/parasitics/$spef_corner.spef
set partition_netlist $partition_out/layout/final.v
set partition_spef $partition_out/parasitics/$spef_corner.spef
set libraries [set lib_$corner]

section inputs
foreach file [concat $libraries $partition_netlist $top_netlist $top_spef $partition_spef $sdc] {
  puts $report "  $file"
  if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
    stop "cannot read $file"
  }
}
puts $report "  mode $mode, corner $corner"

# Libraries and netlists
foreach library $libraries {
  if {[catch {read_liberty $library} message]} {
    stop "cannot read $library: $message"
  }
}
foreach netlist [list $partition_netlist $top_netlist] {
  if {[catch {read_verilog $netlist} message]} {
    stop "cannot read $netlist: $message"
  }
}

# Every leaf cell must come from the Liberty, so the link keeps no black box.
if {[catch {link_design -hier -no_black_boxes moshi_osp} linked] || $linked != 1} {
  stop "moshi_osp did not link: a cell or module of the netlists is defined nowhere, see the log"
}

section link
set copies {}
set leaf_count(top) 0
set unlinked {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    if {[get_property $cell ref_name] eq "osp_chan"} {
      lappend copies [get_full_name $cell]
      set leaf_count([get_full_name $cell]) 0
    }
    continue
  }
  if {[get_property $cell liberty_cell] eq ""} {
    lappend unlinked [get_full_name $cell]
  }
  incr leaf_count([region [get_full_name $cell]])
}
set copies [lsort -dictionary $copies]
foreach name [concat top $copies] {
  puts $report [format "  %-8s %7d leaf cells" $name $leaf_count($name)]
}
if {![llength $copies]} {
  stop "$top_netlist instantiates no osp_chan block"
}
if {[llength $unlinked]} {
  puts $report "  without a Liberty view: [lrange $unlinked 0 19]"
  stop "[llength $unlinked] instances are unlinked"
}
foreach copy $copies {
  if {$leaf_count($copy) != $leaf_count([lindex $copies 0])} {
    stop "$copy holds $leaf_count($copy) leaf cells, not the partition's $leaf_count([lindex $copies 0])"
  }
}

# Parasitics, top first, then each copy of the partition under its instance
proc read_parasitics {} {
  if {[catch {read_spef $::top_spef} message]} {
    stop "cannot read $::top_spef: $message"
  }
  foreach copy $::copies {
    if {[catch {read_spef -path $copy $::partition_spef} message]} {
      stop "cannot read $::partition_spef for $copy: $message"
    }
  }
}
read_parasitics

# Constraints, with the clock tree built
set ::env(OSP_MODE) $mode
set ::clock_tree_built 1
if {[catch {source $sdc} message]} {
  stop "cannot read $sdc: $message"
}
set_propagated_clock [all_clocks]

# The SDC asks for clock arrivals, after which a net keeps the load it had
# then. Reading the parasitics again gives every net its final load.
read_parasitics

# Annotation
# A driver without parasitics counts only where its net reaches a load. The
# unread reserved inputs and the unused SRAM and adder outputs have none.
section parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  stop "cannot read the parasitic annotation report"
}
set unannotated {}
set unloaded 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads {}
  if {$net ne ""} {
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction != output"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {[llength $loads]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
puts $report "  $unannotated_count drivers without parasitics, $unloaded of them with no load"
puts $report "  $partial_count drivers with parasitics in part"
foreach name [lrange $unannotated 0 49] {
  puts $report "  unannotated: $name"
}
if {[llength $unannotated]} {
  lappend problems "[llength $unannotated] loaded nets without parasitics"
}
if {$partial_count > 0} {
  lappend problems "$partial_count nets with parasitics in part"
}

# Slack by side
# Each endpoint counts once, with its worst path over the path groups.
proc endpoint_paths {delay} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 100000000 -endpoint_path_count 1] {
    set end [get_full_name [get_property $path endpoint]]
    if {![dict exists $worst $end] || [get_property $path slack] < [get_property [dict get $worst $end] slack]} {
      dict set worst $end $path
    }
  }
  return $worst
}

# Where a path starts or ends: a port, the top's own logic or a partition copy
proc place {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  return [region [get_full_name $pin]]
}

section summary
puts $report [format "  %-6s %-8s %10s %10s %8s" side region "worst ps" "total ps" failing]
foreach {side delay} {setup max hold min} {
  set ends($side) [endpoint_paths $delay]
  foreach name [concat top $copies all] {
    set worst($name) ""
    set total($name) 0.0
    set failing($name) 0
  }
  dict for {end path} $ends($side) {
    set slack [get_property $path slack]
    foreach name [list [region $end] all] {
      if {$worst($name) eq "" || $slack < $worst($name)} {
        set worst($name) $slack
      }
      if {$slack < 0} {
        set total($name) [expr {$total($name) + $slack}]
        incr failing($name)
      }
    }
  }
  foreach name [concat top $copies all] {
    set shown [expr {$worst($name) eq "" ? "-" : [ps $worst($name)]}]
    puts $report [format "  %-6s %-8s %10s %10s %8d" $side $name $shown [ps $total($name)] $failing($name)]
  }
  if {$worst(all) eq ""} {
    stop "no $side check was timed"
  }
  set result($side) [list $worst(all) $total(all) $failing(all)]
  if {$binding($side) && $worst(all) < 0} {
    lappend problems "$side slack [ps $worst(all)] ps at $corner"
  }
}
puts $report "  setup binds at ss, hold at ss and ff; [expr {$binding(setup) || $binding(hold) ? {this corner binds} : {this corner is reported only}}]"

# Clock arrival at the launching and capturing registers: late launch and
# early capture for setup, the other way round for hold
proc clock_arrival {pin side end} {
  if {[get_property $pin is_port]} {
    return -
  }
  set late [expr {($side eq "setup") == ($end eq "launch")}]
  set property [expr {$late ? "arrival_max_rise" : "arrival_min_rise"}]
  foreach clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin]] {
    if {[get_property $clock_pin is_register_clock]} {
      return [ps [get_property $clock_pin $property]]
    }
  }
  return -
}

proc path_line {path side} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  format "  %8s %-18s %8s %8s  %s -> %s" [ps [get_property $path slack]] "[place $start] -> [place $end]" \
    [clock_arrival $start $side launch] [clock_arrival $end $side capture] [get_full_name $start] [get_full_name $end]
}

proc full_path {path delay} {
  set start [get_property $path startpoint]
  set from [expr {[get_property $start is_port] ? $start : [get_cells -of_objects $start]}]
  with_output_to_variable text {
    report_checks -path_delay $delay -from $from -to [get_property $path endpoint] \
      -format full_clock_expanded -fields {fanout cap slew} -digits 1
  }
  puts $::report $text
}

# Worst path of each kind of crossing, then the worst paths overall
proc path_section {side delay} {
  set heading [format "  %8s %-18s %8s %8s  %s" slack "from -> to" launch capture "startpoint -> endpoint"]
  array set kind_worst {}
  array set kind_failing {}
  dict for {end path} $::ends($side) {
    set kind "[place [get_property $path startpoint]] -> [place [get_property $path endpoint]]"
    regsub -all {u_chan[0-9]+} $kind chan kind
    if {![info exists kind_worst($kind)] || [get_property $path slack] < [get_property $kind_worst($kind) slack]} {
      set kind_worst($kind) $path
    }
    if {![info exists kind_failing($kind)]} {
      set kind_failing($kind) 0
    }
    if {[get_property $path slack] < 0} {
      incr kind_failing($kind)
    }
  }
  puts $::report "  worst path of each crossing, with the failing endpoints:"
  puts $::report "$heading failing"
  foreach kind [lsort [array names kind_worst]] {
    puts $::report "[path_line $kind_worst($kind) $side] ($kind_failing($kind))"
  }
  puts $::report "\n  worst paths:"
  puts $::report $heading
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] 0 19] {
    puts $::report [path_line $path $side]
  }
  puts $::report ""
  foreach path [lrange [find_timing_paths -path_delay $delay -group_path_count 2 -endpoint_path_count 1 -sort_by_slack] 0 1] {
    full_path $path $delay
  }
  foreach kind [lsort [array names kind_worst]] {
    if {[string match "*chan*" $kind] && $kind ne "chan -> chan"} {
      puts $::report "  worst $kind path:"
      full_path $kind_worst($kind) $delay
    }
  }
}

section "setup paths"
path_section setup max
section "hold paths"
path_section hold min

# Clock arrival at the registers of each level, late, derates included
section "clock latency"
puts $report [format "  %-6s %-8s %-5s %7s %8s %8s %8s" clock region kind count min mean max]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  array unset arrivals
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set kind [expr {[get_property $cell is_memory] || [get_property $cell is_macro] ? "sram" : "flop"}]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e20 && $arrival < 1e20} {
      lappend arrivals([region [get_full_name $pin]],$kind) $arrival
    }
  }
  foreach key [lsort -dictionary [array names arrivals]] {
    lassign [split $key ,] name kind
    set values $arrivals($key)
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $report [format "  %-6s %-8s %-5s %7d %8s %8s %8s" $clock_name $name $kind [llength $values] \
      [ps [tcl::mathfunc::min {*}$values]] [ps $mean] [ps [tcl::mathfunc::max {*}$values]]]
  }
}

section "clock skew"
foreach command {
  {report_clock_skew -digits 1}
  {report_clock_skew -hold -digits 1}
  {report_clock_latency -digits 1}
} {
  with_output_to_variable text $command
  puts $report $text
}

# Unconstrained endpoints and other gaps in the constraints
section "unconstrained endpoints"
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained 0
regexp {There (?:are|is) (\d+) unconstrained endpoints?} $text -> unconstrained
puts $report "  $unconstrained unconstrained endpoints"
puts $report $text
with_output_to_variable text {check_setup -verbose -no_clock -loops -generated_clocks -multiple_clock}
puts $report "  other checks of the constraints:"
puts $report [expr {[string trim $text] eq "" ? "  none" : $text}]
close $report

# Every section must be there, with what it exists to show.
set file [open $report_file]
set text [read $file]
close $file
set sections [dict create]
foreach part [lrange [split [string map [list "\n== " "\x01"] $text] "\x01"] 1 end] {
  dict set sections [lindex [split $part "\n"] 0] $part
}
foreach {title patterns} {
  inputs {{\.spef}}
  link {{leaf cells}}
  parasitics {{drivers without parasitics}}
  summary {{setup +all} {hold +all}}
  "setup paths" {{slack \((MET|VIOLATED)\)}}
  "hold paths" {{slack \((MET|VIOLATED)\)}}
  "clock latency" {{clk +\S+ +flop}}
  "clock skew" {{setup skew} {hold skew}}
  "unconstrained endpoints" {{\d+ unconstrained endpoints}}
} {
  foreach pattern $patterns {
    if {![dict exists $sections $title] || ![regexp $pattern [dict get $sections $title]]} {
      lappend problems "report section $title is missing or incomplete"
      break
    }
  }
}

# Verdict
lassign $result(setup) setup_worst setup_total setup_failing
lassign $result(hold) hold_worst hold_total hold_failing
set summary [format "flat timing %s: setup %s ps (total %s, %d failing), hold %s ps (total %s, %d failing), %d unconstrained" \
  $run [ps $setup_worst] [ps $setup_total] $setup_failing [ps $hold_worst] [ps $hold_total] $hold_failing $unconstrained]
set verdict [expr {[llength $problems] ? "FAIL, [join $problems {; }]" : "pass"}]
set report [open $report_file a]
puts $report "\n$summary, $verdict"
close $report
puts "$summary, $verdict"
exit [expr {[llength $problems] > 0}]
