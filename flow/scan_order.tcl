# chains 0 to 14 are stitched again along the built tree of clk: two flops that follow each other in a chain
# then share their clock path down to a common leaf or gate, so that on-chip variation of the branches below
# the point where they part no longer costs hold buffers on the shift path. Chain 15 (ring_clk) keeps its order.
set block [ord::get_db_block]

proc driven_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}

proc is_scan_flop {inst} {
  string match SDFH* [[$inst getMaster] getName]
}

# flops of the tree below a net, depth first; among the flops and branches of each net the nearest to where
# the chain stands comes next, so that the chain takes short steps within a leaf and between neighbours
proc tree_flops {net x y} {
  set items {}
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} continue
    set inst [$term getInst]
    set pin [[$term getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "CLK"} {
      lappend items [concat [$inst getLocation] [list flop $inst]]
    } elseif {[$term isInputSignal] && $pin in {A CLK} && [regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]]} {
      set output [driven_net $inst]
      if {$output ne "NULL"} {
        lappend items [concat [$inst getLocation] [list branch $output]]
      }
    }
  }
  set order {}
  while {[llength $items] > 0} {
    set best 0
    set best_distance ""
    foreach item $items index [lsearch -all $items *] {
      set distance [expr {abs([lindex $item 0] - $x) + abs([lindex $item 1] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    lassign [lindex $items $best] item_x item_y kind object
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend order $object
      lassign [list $item_x $item_y] x y
    } else {
      lassign [tree_flops $object $x $y] branch x y
      lappend order {*}$branch
    }
  }
  return [list $order $x $y]
}

proc synchronizer_first_stage {inst} {
  regexp {(^|/)stage1(\$|$)} [string map {\\ ""} [$inst getName]]
}

# the net that feeds a chain's first flop and the pin that takes its last flop's output, past the port buffers
proc chain_head {block chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [driven_net $inst]
    }
  }
  return $net
}

proc chain_tail {block chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$port getNet]
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {[$term isOutputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      return [$inst findITerm A]
    }
  }
  return $port
}

set clock_net [[$block findBTerm clk] getNet]
set flops {}
foreach inst [lindex [tree_flops $clock_net 0 0] 0] {
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    lappend flops $inst
  }
}
set total [llength $flops]

set lengths {}
for {set chain 0} {$chain < 15} {incr chain} {
  set order [lrange $flops [expr {($chain * $total) / 15}] [expr {(($chain + 1) * $total) / 15 - 1}]]
  set last [llength $order]
  while {$last > 0 && [synchronizer_first_stage [lindex $order $last-1]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last-1 $last-1] [lrange $order $last-1 $last-1]]

  set head [chain_head $block $chain]
  set tail [chain_tail $block $chain]
  set net $head
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  # the chain's end is the scan output's port buffer, kept from repair by dont-touch, which is lifted while the
  # wire is changed
  if {[string match *dbITerm $tail]} {
    set port_buffer [$tail getInst]
    set held [$port_buffer isDoNotTouch]
    $port_buffer setDoNotTouch 0
    $tail disconnect
    $tail connect $net
    $port_buffer setDoNotTouch $held
  } else {
    $tail disconnect
    $tail connect $net
  }
  lappend lengths [llength $order]
}

# buffers and inverters that fed the old shift paths alone now drive nothing
set removed 0
for {set pass 0} {$pass < 8} {incr pass} {
  set idle {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    set net [driven_net $inst]
    if {$net eq "NULL"} {
      lappend idle $inst
      continue
    }
    set loads 0
    foreach term [$net getITerms] {
      if {![$term isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      lappend idle $inst
    }
  }
  if {[llength $idle] == 0} break
  foreach inst $idle {
    set net [driven_net $inst]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
}
puts "scan: chains 0 to 14 stitched along the clock tree, [join $lengths { }] flops, $removed idle buffers removed"
