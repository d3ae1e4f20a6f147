set block [ord::get_db_block]
set clock_buffer sg13g2_buf_16
set pad_buffer sg13g2_buf_4
set repeater_span 400.0
set group_span 500.0
set leaf_span 800.0
set leaf_reach 200.0
set tree_branching 4
set tree_nets {}
set units {}
set pads 0

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Pin names carry escaped brackets, so each is looked up alone rather than as a list of patterns.
proc pins_named {names} {
  return [lmap name $names {get_pins $name}]
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc is_clock_gate {inst} {
  return [string match sg13g2_slgcp_* [[$inst getMaster] getName]]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}

# An input of a memory or a hardened block is placed at its pin, any other input at its cell.
proc iterm_location {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
  }
  return [centre [$iterm getInst]]
}

proc centroid {iterms} {
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [iterm_location $iterm] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc move_to {inst x y} {
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
}

# Put a buffer of the given cell in front of some loads of a net, and return its output net. The
# tool appends a number to the names that it is given. Buffer and net names must differ, or the
# SPEF reader takes a net's nodes for pins of the buffer.
proc buffer_loads {cell net loads x y name} {
  set pins [pins_named [lmap iterm $loads {iterm_name $iterm}]]
  set net_option {}
  if {[llength $pins] > 1} {
    set net_option [list -net [get_nets [$net getName]]]
  }
  insert_buffer -buffer_cell $cell {*}$net_option -load_pins $pins -location [list $x $y] \
    -buffer_name $name -net_name ${name}_net
  set new_net [[lindex $loads 0] getNet]
  if {[$new_net getName] eq [$net getName]} {
    error "no buffer was put in front of [iterm_name [lindex $loads 0]]"
  }
  return $new_net
}

proc driver {net} {
  return [[$net getFirstOutput] getInst]
}

# Repeat the wire from (x0, y0) to a cell input on a straight line, one repeater every span um.
proc repeat_wire {cell input x0 y0 span {name clock_repeater}} {
  lassign [iterm_location $input] x1 y1
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $span)) - 1}]
  for {set k 1} {$k <= $count} {incr k} {
    set fraction [expr {double($k) / ($count + 1)}]
    buffer_loads $cell [$input getNet] [list $input] [expr {$x0 + $fraction * ($x1 - $x0)}] \
      [expr {$y0 + $fraction * ($y1 - $y0)}] $name
  }
}

# Split entries {iterm x y} into up to four groups of equal size, by x and then by y, or into up
# to eight, by x in four and then by y.
proc split_entries {entries ways} {
  set by_x [lsort -real -index 1 $entries]
  set columns [expr {$ways / 2}]
  set size [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set groups {}
  for {set column 0} {$column < $columns} {incr column} {
    set by_y [lsort -real -index 2 [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]]
    set half [expr {([llength $by_y] + 1) / 2}]
    foreach group [list [lrange $by_y 0 [expr {$half - 1}]] [lrange $by_y $half end]] {
      if {[llength $group]} {
        lappend groups $group
      }
    }
  }
  return $groups
}

# Balanced tree from a buffer at (x, y) driving net: each level splits the entries {iterm x y} in
# tree_branching parts and puts a buffer at the centre of each, until the last level drives the
# entries.
proc build_tree {net x y entries levels} {
  global clock_buffer repeater_span tree_branching
  if {$levels == 0} {
    foreach entry $entries {
      repeat_wire $clock_buffer [lindex $entry 0] $x $y $repeater_span
    }
    return
  }
  foreach group [split_entries $entries $tree_branching] {
    set part_x [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] [llength $group]]
    set part_y [::tcl::mathop::/ [::tcl::mathop::+ {*}[lmap entry $group {lindex $entry 2}]] [llength $group]]
    set part_net [buffer_loads $clock_buffer $net [lmap entry $group {lindex $entry 0}] $part_x $part_y clock_branch]
    repeat_wire $clock_buffer [[driver $part_net] findITerm A] $x $y $repeater_span
    build_tree $part_net $part_x $part_y $group [expr {$levels - 1}]
  }
}

proc entries_of {iterms} {
  return [lmap iterm $iterms {list $iterm {*}[iterm_location $iterm]}]
}

# Half perimeter of the box around some loads, in um.
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Split loads into parts in four until each part spans at most limit um or holds at most 32.
# With detach set, the registers of a small part are gathered into clusters, each register within
# limit um of another of its cluster, and a cluster of fewer than 8 becomes a part of its own. The
# copies of a reset synchronizer stand over the top in pairs, and the tree builder put such pairs on
# leaf buffers shared with registers up to 1.3 mm away (0.57 ns of clock slew on one, 0.6 ns of
# extra insertion through a repeated wire on another). A cluster of 8 or more gets leaf buffers of
# its own, as in the partition's root clock, so it stays in the part.
proc split_loads {iterms limit {detach 0}} {
  if {[span $iterms] <= $limit} {
    return [list $iterms]
  }
  if {[llength $iterms] <= 32} {
    if {!$detach} {
      return [list $iterms]
    }
    set clusters {}
    foreach iterm $iterms {
      lassign [iterm_location $iterm] x y
      set joined [list $iterm]
      set others {}
      foreach cluster $clusters {
        set near 0
        foreach member $cluster {
          lassign [iterm_location $member] x0 y0
          if {abs($x - $x0) + abs($y - $y0) <= $limit} {
            set near 1
            break
          }
        }
        if {$near} {
          set joined [concat $cluster $joined]
        } else {
          lappend others $cluster
        }
      }
      set clusters [concat $others [list $joined]]
    }
    set kept {}
    set apart {}
    foreach cluster $clusters {
      if {[llength $cluster] < 8} {
        lappend apart $cluster
      } else {
        lappend kept {*}$cluster
      }
    }
    if {![llength $apart] || [llength $clusters] == 1} {
      return [list $iterms]
    }
    if {[llength $kept]} {
      return [concat [list $kept] $apart]
    }
    return $apart
  }
  set parts {}
  foreach group [split_entries [entries_of $iterms] 4] {
    lappend parts {*}[split_loads [lmap entry $group {lindex $entry 0}] $limit $detach]
  }
  return $parts
}

# Levels that a tree needs to bring a net to count entries, at most 8 on each buffer.
proc tree_levels {count} {
  global tree_branching
  set levels 0
  while {8 * $tree_branching ** $levels < $count} {
    incr levels
  }
  return $levels
}

# REGISTER GROUPS
# The registers behind a leaf gate form one group. A group that spans more than group_span um is
# built in parts, each with a tree of its own, because the tree builder left up to 0.5 ns between
# the near and the far registers of one wide tree. The gate then drives one buffer, which feeds
# the part buffers through levels of four.
proc group_gate {gate} {
  global clock_buffer group_span tree_nets units
  set name [$gate getName]
  set net [[$gate findITerm GCLK] getNet]
  set loads [net_loads $net]
  set parts [split_loads $loads $group_span]
  if {[llength $parts] == 1} {
    lappend tree_nets $net
    lappend units [dict create name $name entry [$gate findITerm CLK] sinks [lmap iterm $loads {iterm_name $iterm}]]
    return
  }
  set part_net [buffer_loads $clock_buffer $net $loads {*}[centre $gate] clock_leaf]
  set part_entries {}
  set index 0
  foreach part $parts {
    set tree_net [buffer_loads $clock_buffer $part_net $part {*}[centroid $part] clock_part]
    set entry [[driver $tree_net] findITerm A]
    lappend tree_nets $tree_net
    lappend part_entries [list $entry {*}[centroid $part]]
    lappend units [dict create name ${name}_$index entry $entry sinks [lmap iterm $part {iterm_name $iterm}]]
    incr index
  }
  build_tree $part_net {*}[centre $gate] $part_entries [tree_levels [llength $parts]]
}

# Registers and memories that hang on a net with other clock loads are split by place into
# groups, each behind a buffer that stands in place of a gate.
proc group_loads {net loads kind} {
  global clock_buffer group_span tree_nets units
  set index 0
  foreach part [split_loads $loads $group_span 1] {
    set tree_net [buffer_loads $clock_buffer $net $part {*}[centroid $part] clock_$kind]
    lappend tree_nets $tree_net
    lappend units [dict create name ${kind}_$index entry [[driver $tree_net] findITerm A] \
      sinks [lmap iterm $part {iterm_name $iterm}]]
    incr index
  }
}

# LEAF TREES
# The cell library limits every net to a fan-out of 8, clock nets too, so leaf clusters hold at
# most 8 sinks. The tree builder skips a net that a cell of its own buffer list drives, so the
# group and part buffers (buf_16) are kept out of that list. Where it left a buffer with more than
# 8 loads (it puts no buffers on branches shorter than its buffer distance, and a root could drive
# 32 leaf buffers), the loads are split in four by place. So are the loads of a leaf buffer that
# lie more than leaf_span um apart, because in a sparse group the tree builder hung a register on
# a leaf buffer 1.3 mm away, with a clock slew of 0.57 ns. The split adds a level below that leaf, which
# at 200 and 400 um took the partition's skew from 0.18 to 0.43 and 0.42 ns, so it is kept for
# the far cases. A leaf buffer that the tree builder left more than leaf_reach um from its
# registers (one drove five registers 1 mm away) is moved to them, and its input wire repeated.
proc build_leaf_trees {} {
  global tree_nets block leaf_span leaf_reach clock_buffer repeater_span
  set_dont_use sg13g2_buf_1
  clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}] " "] -root_buf sg13g2_buf_8 \
    -buf_list {sg13g2_buf_4 sg13g2_buf_8} \
    -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
    -distance_between_buffers 200 -dont_use_dummy_load
  set split 0
  set spread 0
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    set loads [net_loads $net]
    if {[llength $loads] > 8} {
      build_tree $net {*}[centre $inst] [entries_of $loads] [tree_levels [llength $loads]]
      incr split
    } elseif {![llength [lmap load $loads {expr {[tree_output [$load getInst]] ne "NULL" ? 1 : [continue]}}]]} {
      if {[llength $loads] > 1 && [span $loads] > $leaf_span} {
        build_tree $net {*}[centre $inst] [entries_of $loads] 1
        incr spread
        continue
      }
      lassign [centre $inst] x y
      lassign [centroid $loads] load_x load_y
      if {abs($load_x - $x) + abs($load_y - $y) > $leaf_reach} {
        set input [$inst findITerm A]
        lassign [centre [driver [$input getNet]]] source_x source_y
        move_to $inst $load_x $load_y
        repeat_wire $clock_buffer $input $source_x $source_y $repeater_span
        incr moved
      }
    }
  }
  puts "leaf trees: [llength $tree_nets], tree builder buffers split for more than 8 loads: $split, for loads over $leaf_span um apart: $spread, moved to loads over $leaf_reach um away: $moved"
}

# TREE TO THE ENTRIES OF A NET
# A buffer at (x, y) starts a trunk to a buffer at the centre of the entries (all loads of the
# net, or those given), and from there each level splits them until a buffer drives at most
# eight. Eight entries or fewer are driven from (x, y) directly. Wires longer than repeater_span
# get repeaters.
proc tree_to_entries {net x y kind {loads {}}} {
  global clock_buffer repeater_span
  if {![llength $loads]} {
    set loads [net_loads $net]
  }
  set trunk_net [buffer_loads $clock_buffer $net $loads $x $y clock_${kind}_trunk]
  set levels [tree_levels [llength $loads]]
  if {$levels == 0} {
    build_tree $trunk_net $x $y [entries_of $loads] 0
    puts [format "%s tree: %d entries, driven from %.0f %.0f um" $kind [llength $loads] $x $y]
    return
  }
  lassign [centroid $loads] centre_x centre_y
  set centre_net [buffer_loads $clock_buffer $trunk_net $loads $centre_x $centre_y clock_${kind}_centre]
  repeat_wire $clock_buffer [[driver $centre_net] findITerm A] $x $y $repeater_span
  build_tree $centre_net $centre_x $centre_y [entries_of $loads] $levels
  puts [format "%s tree: %d entries, a trunk to %.0f %.0f um and %d levels" $kind [llength $loads] \
    $centre_x $centre_y $levels]
}

# BALANCE
# Every leaf tree is brought to the mean arrival of the latest one. Buffers go in where the trees
# part, as high up as the earliest tree below allows, so that trees which are early by the same
# amount share them. Arrivals are read at the slow corner with placement parasitics. A unit with
# an offset (a hardened block) counts as its clock pin's arrival plus the offset.
proc unit_mean {unit} {
  if {[dict exists $unit offset]} {
    return [expr {[get_property [get_pins [dict get $unit pin]] arrival_max_rise] + [dict get $unit offset]}]
  }
  set sum 0.0
  set count 0
  foreach pin [pins_named [dict get $unit sinks]] {
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      continue
    }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$sum / $count}]
}

# Output net of a buffer or clock gate on the way down the tree, or NULL at any other cell.
proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_buf_* $master]} {
    return [[$inst findITerm X] getNet]
  } elseif {[string match sg13g2_slgcp_* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  return NULL
}

# Smallest shortfall of the leaf trees below an input, in ns.
proc shortfall_below {iterm} {
  global shortfall
  set name [iterm_name $iterm]
  if {[dict exists $shortfall $name]} {
    return [dict get $shortfall $name]
  }
  set net [tree_output [$iterm getInst]]
  if {$net eq "NULL"} {
    return 1e9
  }
  return [tcl::mathfunc::min 1e9 {*}[lmap load [net_loads $net] {shortfall_below $load}]]
}

proc take_shortfall {iterm delay} {
  global shortfall
  set name [iterm_name $iterm]
  if {[dict exists $shortfall $name]} {
    dict set shortfall $name [expr {[dict get $shortfall $name] - $delay}]
    return
  }
  set net [tree_output [$iterm getInst]]
  if {$net ne "NULL"} {
    foreach load [net_loads $net] {
      take_shortfall $load $delay
    }
  }
}

proc pad_tree {net} {
  global pad_buffer pad_delay pads shortfall
  foreach load [net_loads $net] {
    set count [expr {int(floor([shortfall_below $load] / $pad_delay + 0.4))}]
    if {$count > 0 && $count < 1e6} {
      lassign [iterm_location $load] x y
      for {set k 0} {$k < $count} {incr k} {
        buffer_loads $pad_buffer [$load getNet] [list $load] [expr {$x - 3.0}] $y clock_pad
        incr pads
      }
      take_shortfall $load [expr {$count * $pad_delay}]
    }
    if {![dict exists $shortfall [iterm_name $load]]} {
      set below [tree_output [$load getInst]]
      if {$below ne "NULL"} {
        pad_tree $below
      }
    }
  }
}

# Every tree is padded up to the latest tree of the first round, so that a tree which comes out a
# little late does not start a chase. A pad buffer adds about pad_delay ns at the slow corner, and
# each round corrects the figure from the trees that were padded in the round before.
proc balance {roots} {
  global units pads pad_delay shortfall
  set pad_delay 0.14
  set padded {}
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set means [lmap unit $units {unit_mean $unit}]
    set gains {}
    foreach {index before added} $padded {
      lappend gains [expr {([lindex $means $index] - $before) / $added}]
    }
    if {[llength $gains]} {
      set pad_delay [expr {[tcl::mathop::+ {*}$gains] / [llength $gains]}]
    }
    if {$round == 1} {
      set target [tcl::mathfunc::max {*}$means]
    }
    puts [format "balance round %d: tree means %.3f to %.3f ns against %.3f ns, %d pad buffers, %.3f ns a pad" \
      $round [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $target $pads $pad_delay]
    set shortfall {}
    foreach unit $units mean $means {
      dict set shortfall [iterm_name [dict get $unit entry]] [expr {$target - $mean}]
    }
    set before $pads
    foreach root $roots {
      pad_tree $root
    }
    if {$pads == $before} {
      break
    }
    set padded {}
    set index 0
    foreach unit $units mean $means {
      set added [expr {round(($target - $mean - [dict get $shortfall [iterm_name [dict get $unit entry]]]) / $pad_delay)}]
      if {$added > 0} {
        lappend padded $index $mean $added
      }
      incr index
    }
    detailed_placement
  }
}

# Arrival of each unit at the slow corner, and a stop if any register or memory is not on a leaf
# net: one that carries at most 8 loads and no buffer or gate. The tree builder leaves a group of
# one register on its group buffer.
proc report_units {} {
  global units block
  estimate_parasitics -placement
  set stray 0
  foreach unit $units {
    if {[dict exists $unit offset]} {
      puts [format "clock unit %s: pin arrival plus %.3f ns, mean %.3f ns" [dict get $unit name] \
        [dict get $unit offset] [unit_mean $unit]]
      continue
    }
    set times [lmap pin [pins_named [dict get $unit sinks]] {get_property $pin arrival_max_rise}]
    puts [format "clock unit %s: %d sinks, arrival %.3f to %.3f ns, mean %.3f ns" [dict get $unit name] \
      [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [unit_mean $unit]]
    foreach sink [dict get $unit sinks] {
      set net [[$block findITerm $sink] getNet]
      set source [driver $net]
      set leaf 1
      foreach load [net_loads $net] {
        if {[tree_output [$load getInst]] ne "NULL"} {
          set leaf 0
        }
      }
      if {!$leaf || [llength [net_loads $net]] > 8} {
        puts "sink $sink on [$net getName], driven by [$source getName] with [llength [net_loads $net]] loads"
        incr stray
      }
    }
  }
  if {$stray} {
    error "$stray clock sinks are not on a leaf buffer of at most 8 loads"
  }
}
