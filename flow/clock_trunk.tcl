source $::env(FLOW_DIR)/clock_tree.tcl

# The top's trees split in eight at each level, because its register groups are many and spread
# over the whole strip and spine, and each level of four cost them 0.17 ns.
set tree_branching 8

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# A point at depth um inside the die from a pin on the north edge.
proc below_pin {bterm depth} {
  lassign [pin_centre $bterm] x y
  return [list $x [expr {$y - $depth}]]
}

# Root gates of a clock net are placed on the driver of their enable, the enable flop, and held
# there, so that the flop drives the enable pin over a short wire. Their registers are then
# grouped as in a partition, with one group for each leaf gate and the registers of the root gate
# split by place. Returns the root gates.
proc group_root_gates {net} {
  set gates {}
  foreach iterm [net_loads $net] {
    set gate [$iterm getInst]
    if {![is_clock_gate $gate]} {
      continue
    }
    set enable [[[$gate findITerm GATE] getNet] getFirstOutput]
    if {$enable ne "NULL"} {
      move_to $gate {*}[centre [$enable getInst]]
    }
    lappend gates $gate
  }
  detailed_placement
  set index 0
  foreach gate $gates {
    $gate setPlacementStatus FIRM
    set gate_net [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach iterm [net_loads $gate_net] {
      if {[is_clock_gate [$iterm getInst]]} {
        group_gate [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $loads]} {
      group_loads $gate_net $loads root$index
    }
    incr index
  }
  return $gates
}

# PORTS, PARTITION PINS AND ROOT GATES
set core_port [$block findBTerm clk_core]
set axi_port [$block findBTerm clk_axi]
set sample_port [$block findBTerm clk_sample]
set core_net [$core_port getNet]
set partition_pins {}
set ungated {}
foreach iterm [net_loads $core_net] {
  set master [[$iterm getInst] getMaster]
  if {[$master getName] eq "corr_partition"} {
    lappend partition_pins $iterm
  } elseif {![is_clock_gate [$iterm getInst]]} {
    lappend ungated $iterm
  }
}
if {[llength $partition_pins] != 4} {
  error "expected four partition clock pins on clk_core, found [llength $partition_pins]"
}

# The partition's timing model gives the insertion from its clock pin to its registers (the
# clock tree path). The late one is added to each pin's late arrival when the top's registers
# are balanced against the partitions.
set model [open [lindex $::env(BLOCK_LIBS) 0]]
set liberty [read $model]
close $model
if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $liberty -> partition_insertion]} {
  error "the partition model has no max_clock_tree_path"
}
puts "partition insertion from its clock pin (model, slow, late): $partition_insertion ns"

# TAP
# The tap lies on the line between the west and east partition pins, halfway between the north
# and the south ones, so the four branches are equal.
set pin_xs [lmap pin $partition_pins {lindex [iterm_location $pin] 0}]
set pin_ys [lmap pin $partition_pins {lindex [iterm_location $pin] 1}]
set tap_x [expr {([tcl::mathfunc::min {*}$pin_xs] + [tcl::mathfunc::max {*}$pin_xs]) / 2.0}]
set north_y [tcl::mathfunc::max {*}$pin_ys]
set south_y [tcl::mathfunc::min {*}$pin_ys]
set tap_y [expr {($north_y + $south_y) / 2.0}]
puts [format "clk_core trunk tap at %.1f %.1f um, partition pins at y %.1f and %.1f um" $tap_x $tap_y $north_y $south_y]

# REGISTER GROUPS
set root_gates [group_root_gates $core_net]
group_loads $core_net $ungated ungated
group_loads [$axi_port getNet] [net_loads [$axi_port getNet]] axi

# clk_sample is asynchronous to both, and its only paths to clk_core are the FIFO's, which are
# bounded without clock latency, so its tree is built but not balanced.
set balanced_units $units
group_loads [$sample_port getNet] [net_loads [$sample_port getNet]] sample
set sample_units [lrange $units [llength $balanced_units] end]
build_leaf_trees
set units $balanced_units

# TREES BELOW THE ROOT GATES
# Each root gate drives one buffer beside it, and a tree of its own reaches its leaf gates and
# register groups.
foreach gate $root_gates {
  tree_to_entries [[$gate findITerm GCLK] getNet] {*}[centre $gate] [$gate getName]
}

# CLK_CORE TRUNK
# A buffer below the port drives the trunk down the spine, with a repeater every repeater_span um.
# Where the trunk passes the centre of the top's own root gates and register groups, a junction
# buffer starts one tree to the root gates and one to the ungated groups, because the top's
# registers sit behind as many gates as the partitions' and a detour to the tap and back cost
# them 0.8 ns. The ungated groups have a tree of their own, so that they share the buffers that
# bring them to the gated ones. The trunk goes on to the tap, and from there one buffer starts
# each pair of partition branches.
lassign [below_pin $core_port 10.0] port_x port_y
set top_entries {}
foreach iterm [net_loads $core_net] {
  if {[lsearch -exact $partition_pins $iterm] < 0} {
    lappend top_entries $iterm
  }
}
set junction_y [expr {min($port_y, max($tap_y, [lindex [centroid $top_entries] 1]))}]
set junction_x [expr {$port_x + ($tap_x - $port_x) * ($port_y - $junction_y) / ($port_y - $tap_y)}]
set trunk_net [buffer_loads $clock_buffer $core_net [net_loads $core_net] $port_x $port_y clock_trunk]
set junction_net [buffer_loads $clock_buffer $trunk_net [net_loads $trunk_net] $junction_x $junction_y clock_junction]
repeat_wire $clock_buffer [[driver $junction_net] findITerm A] $port_x $port_y $repeater_span clock_trunk_repeater
set tap_net [buffer_loads $clock_buffer $junction_net $partition_pins $tap_x $tap_y clock_tap]
repeat_wire $clock_buffer [[driver $tap_net] findITerm A] $junction_x $junction_y $repeater_span clock_trunk_repeater
set trunk_nets [list $core_net $trunk_net $junction_net $tap_net]
foreach side {north south} y [list $north_y $south_y] {
  set pins [lmap pin $partition_pins {expr {abs([lindex [iterm_location $pin] 1] - $y) < 1.0 ? $pin : [continue]}}]
  set side_net [buffer_loads $clock_buffer $tap_net $pins $tap_x $y clock_$side]
  repeat_wire $clock_buffer [[driver $side_net] findITerm A] $tap_x $tap_y $repeater_span clock_${side}_repeater
  lappend trunk_nets $side_net
  foreach pin $pins {
    lassign [iterm_location $pin] x y
    set inward [expr {$x < $tap_x ? 15.0 : -15.0}]
    set pin_net [buffer_loads $clock_buffer $side_net [list $pin] [expr {$x + $inward}] $y clock_partition]
    lappend trunk_nets $pin_net
    lappend units [dict create name [[$pin getInst] getName] entry [[driver $pin_net] findITerm A] \
      pin [iterm_name $pin] offset $partition_insertion]
  }
}
set gate_entries [lmap gate $root_gates {$gate findITerm CLK}]
set ungated_entries [lmap iterm $top_entries {expr {[lsearch -exact $gate_entries $iterm] < 0 ? $iterm : [continue]}}]
tree_to_entries $junction_net $junction_x $junction_y gated $gate_entries
tree_to_entries $junction_net $junction_x $junction_y ungated $ungated_entries
puts [format "clk_core junction to the top's registers at %.1f %.1f um" $junction_x $junction_y]

# CLK_AXI
# clk_axi is built from the same cells on the same path as the clk_core branch to the registers
# of the top, with a trunk down the spine to the junction row and a tree from there to its register
# groups. Both clocks then track at every corner.
set axi_net [$axi_port getNet]
lassign [below_pin $axi_port 10.0] axi_x axi_y
set axi_trunk_net [buffer_loads $clock_buffer $axi_net [net_loads $axi_net] $axi_x $axi_y clock_axi_trunk]
set axi_junction_x [expr {$junction_x + $axi_x - $port_x}]
set axi_junction_net [buffer_loads $clock_buffer $axi_trunk_net [net_loads $axi_trunk_net] $axi_junction_x \
  $junction_y clock_axi_junction]
repeat_wire $clock_buffer [[driver $axi_junction_net] findITerm A] $axi_x $axi_y $repeater_span clock_axi_repeater
lappend trunk_nets $axi_net $axi_trunk_net $axi_junction_net
tree_to_entries $axi_junction_net $axi_junction_x $junction_y axi

# CLK_SAMPLE
set sample_net [$sample_port getNet]
lassign [pin_centre $sample_port] sample_x sample_y
tree_to_entries $sample_net [expr {$sample_x + 10.0}] $sample_y sample
detailed_placement

# TRUNK RULE
# The trunks run on TopMetal1 along the spine and Metal5 across it, at twice the width and twice
# the spacing there. The lower layers keep their own rule, for the vias down to the buffers.
set tech [ord::get_db_tech]
set widths {}
set spacings {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set layer [$tech findLayer $name]
  set factor [expr {$name in {Metal5 TopMetal1} ? 2.0 : 1.0}]
  lappend widths $name [expr {$factor * [ord::dbu_to_microns [$layer getWidth]]}]
  lappend spacings $name [expr {$factor * [ord::dbu_to_microns [$layer getSpacing]]}]
}
create_ndr -name clock_trunk -width $widths -spacing $spacings
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# BALANCE
# The top's registers, the clk_axi registers and the four partitions are brought to the latest
# of them.
set_propagated_clock [all_clocks]
balance [list $core_net $axi_net]
foreach gate $root_gates {
  $gate setPlacementStatus PLACED
}
set units [concat $units $sample_units]
report_units
