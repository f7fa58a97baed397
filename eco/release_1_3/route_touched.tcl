# Release 1.3, routing part: lays the touched nets on M1 to M5 and holds
# every other wire. The router would also move wires that are in its way,
# so in this scratch session read from the edited DEF every other net is
# made special, with its shapes as special wires, which the router leaves
# alone. Only the touched nets' wiring is taken from here
# (eco/splice_routes.tcl).

source flow/common.tcl
set eco_dir $::env(ECO_DIR)
read_lef $lib_tech_lef
foreach lef [concat $lib_cell_lefs $lib_macro_lefs] {
  read_lef $lef
}
read_lef $view_dir/osp_chan.lef
read_def $eco_dir/edit.def

set block [ord::get_db_block]
set file [open $eco_dir/touched_nets.txt]
set touched [split [string trim [read $file]] "\n"]
close $file

# Held nets
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted -dictionary $touched [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco: $held nets held as special wires, [llength $touched] to route"

# Touched nets only, on the patch's layers
set routed {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco: touched net $name is missing"
  }
  lappend routed $net
}
set_routing_layers -signal M1-M5 -clock M1-M5
set_net_routing -layers M1-M5 [get_nets $touched]
foreach adjustment $route(layer_adjustment) {
  set_global_routing_layer_adjustment {*}$adjustment
}
global_route -congestion_report_file $eco_dir/route_congestion.rpt -verbose
detailed_route -output_drc $eco_dir/route_drc.rpt -verbose 1
set markers [finish_route]
puts "eco: $markers markers left after the route"

# The patch's own layers
set top 0
foreach net $routed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    # a tie net whose loads have all gone keeps only its tie cell
    if {[llength [$net getITerms]] > 1} {
      error "eco: touched net [$net getName] has no wire"
    }
    continue
  }
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set layer [[[$shape getTechVia] getTopLayer] getRoutingLevel]
    } else {
      set layer [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $layer)}]
  }
}
puts "eco: touched nets reach M$top"
if {$top > 5} {
  error "eco: the patch reaches M$top"
}
write_def $eco_dir/route.def
if {$markers > 0} {
  error "eco: $markers markers left after the touched nets' route"
}
