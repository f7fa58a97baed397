# Leakage of one level's own cells at one corner, from its final database,
# split by threshold voltage

source flow/common.tcl
set corner $::env(CORNER)
set out $::env(OUT)

read_db $build_dir/final.odb
read_timing $corner
read_sdc $build_dir/1_synth.sdc

# Decap, fill and tap cells have no Liberty view and count nothing here.
set cells [get_cells * -filter "ref_name =~ *_ASAP7_75t_*"]
set table $out.instances
sta::redirect_file_begin $table
report_power -instances $cells -digits 6
sta::redirect_file_end

foreach vt {R L} {
  set leakage($vt) 0.0
}
foreach cell $cells {
  set vt_of([get_name $cell]) [string index [get_property $cell ref_name] end]
}
set file [open $table]
while {[gets $file line] >= 0} {
  if {[llength $line] == 5 && [string is double -strict [lindex $line 2]]} {
    set name [lindex $line 4]
    if {[info exists vt_of($name)]} {
      set vt $vt_of($name)
      set leakage($vt) [expr {$leakage($vt) + [lindex $line 2]}]
    }
  }
}
close $file

set report [open $out w]
puts $report [format "%s %s leakage of own cells: %.3f uW, RVT %.3f uW, LVT %.3f uW" \
  $level $corner [expr {($leakage(R) + $leakage(L)) * 1e6}] [expr {$leakage(R) * 1e6}] [expr {$leakage(L) * 1e6}]]
close $report
