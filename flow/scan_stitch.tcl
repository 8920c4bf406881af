# chains 0 to 14 hold the clk domain in stripes from west to east, chain 15 the ring_clk domain;
# each chain climbs the west half of its stripe from its scan_in pin and comes down the east half to its scan_out pin
set block [ord::get_db_block]

proc clock_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc output_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_[string map {\\ "" / _ [ _ ] _ . _ $ _} [$inst getName]]_qn"]
    $iterm connect $net
  }
  return $net
}

# a chain may not end on the first stage of a synchronizer, which would then drive a port
proc synchronizer_first_stage {inst} {
  regexp {(^|/)stage1(\$|$)} [string map {\\ ""} [$inst getName]]
}

set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $root]} {
    error "scan: [$inst getName] has no clock from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $x $y $inst]
}

set chains {}
set core_flops [lsort -integer -index 0 [dict get $domains clk]]
set total [llength $core_flops]
for {set chain 0} {$chain < 15} {incr chain} {
  set first [expr {($chain * $total) / 15}]
  set last [expr {(($chain + 1) * $total) / 15 - 1}]
  lappend chains [lrange $core_flops $first $last]
}
lappend chains [lsort -integer -index 0 [dict get $domains ring_clk]]

set lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set stripe [lindex $chains $chain]
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
  set order [lmap flop [concat $up $down] { lindex $flop 2 }]

  set last [llength $order]
  while {$last > 0 && [synchronizer_first_stage [lindex $order $last-1]]} {
    incr last -1
  }
  if {$last == 0} {
    error "scan: chain $chain holds only first stages of synchronizers"
  }
  set order [concat [lreplace $order $last-1 $last-1] [lrange $order $last-1 $last-1]]

  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $block $inst]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie_net ne "NULL" && [llength [$tie_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tie_net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    }
  }
  lappend lengths [llength $order]
}
puts "scan: 16 chains of [join $lengths { }] flops"
