# Pin order of the partition and the top, west to east, each bus LSB west

proc channel_signals {prefix} {
  set signals {}
  foreach name {cmd_valid cmd_ready cmd dat_valid dat_ready dat dat_last sts_valid sts} {
    lappend signals ${prefix}_$name
  }
  return $signals
}

# Groups of signals on one edge, west to east
proc pin_groups {level edge} {
  switch -- "$level $edge" {
    "osp_chan south" {
      return [list [list ch [channel_signals ch]]]
    }
    "osp_chan north" {
      return [list \
        {dsc {dsc_valid dsc_data dsc_accept dsc_defer dsc_freed}} \
        {cfg {cfg_valid cfg_data cfg_ack stat_open stat_entries}} \
        {test {clk rst_n scan_en test_mode scan_in scan_out}} \
        {din {din_valid din_data din_last}} \
        {dreq {dreq_valid dreq_ready dreq_data}} \
        {ret {ret_valid ret_kind ret_entry ret_data ret_free_valid ret_free_entry ret_free_reject}}]
    }
    "moshi_osp south" {
      return [list \
        {desc {desc_valid desc_ready desc_data}} \
        [list ch0 [channel_signals ch0]] \
        [list ch1 [channel_signals ch1]] \
        {din {din_valid din_ready din_data din_chan din_last din_req_valid din_req_ready din_req}} \
        [list ch2 [channel_signals ch2]] \
        [list ch3 [channel_signals ch3]] \
        {rel {rel_valid rel_ready rel_data}}]
    }
    "moshi_osp north" {
      return [list \
        {scan_in {scan_in}} \
        {test {scan_en test_mode}} \
        {clock {rst_n clk}} \
        {apb {pclk presetn apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}} \
        {scan_out {scan_out}}]
    }
  }
  return {}
}

# Port bits of one signal in ascending bit order, from a list of port names
proc signal_bits {signal ports} {
  set bits {}
  foreach port $ports {
    if {$port eq $signal} {
      lappend bits [list -1 $port]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $signal]\\\[(\\d+)\\\]\$" $port -> index]} {
      lappend bits [list $index $port]
    }
  }
  set ordered {}
  foreach bit [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $bit 1]
  }
  return $ordered
}

# Ordered port bits of each group on an edge, as {group bits} pairs. Every
# signal must exist, and every port must fall on exactly one edge.
proc pin_order {level edge ports} {
  set result {}
  foreach group [pin_groups $level $edge] {
    lassign $group name signals
    set bits {}
    foreach signal $signals {
      set found [signal_bits $signal $ports]
      if {[llength $found] == 0} {
        error "pin order: $level has no port $signal"
      }
      lappend bits {*}$found
    }
    lappend result [list $name $bits]
  }
  return $result
}

proc pin_order_unplaced {level ports} {
  set placed {}
  foreach edge {south north} {
    foreach group [pin_order $level $edge $ports] {
      lappend placed {*}[lindex $group 1]
    }
  }
  set missing {}
  foreach port $ports {
    if {[lsearch -exact $placed $port] < 0} {
      lappend missing $port
    }
  }
  return $missing
}

# run alone: tclsh scripts/pin_order.tcl LEVEL
if {[info exists argv0] && [file tail $argv0] eq "pin_order.tcl"} {
  set level [lindex $argv 0]
  foreach edge {south north} {
    puts "$edge, west to east:"
    foreach group [pin_groups $level $edge] {
      puts "  [lindex $group 0]: [lindex $group 1]"
    }
  }
}
