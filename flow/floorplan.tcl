source flow/setup.tcl
read_verilog $build/1_synth.v
link_design mokolo_scl
read_sdc constraints/mokolo_scl.sdc
source $platform/setRC.tcl
source $build/floorplan_places.tcl
stage_hook floorplan

set block [ord::get_db_block]
set db [ord::get_db]

# outline and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# macros, found by their masters and placed in the slots of their index
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeregfile_128x64"} {
    regexp {g_bank\\?\[(\d+)\\?\]} $name -> index
    set slot "bank $index"
  } elseif {$master eq "fakeregfile_64x64"} {
    regexp {g_ctx\\?\[(\d+)\\?\]} $name -> index
    set slot "ctx $index"
  } else {
    continue
  }
  lassign [dict get $macro_slots $slot] x y orient
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows are cut out of a box, keeping the pieces on either side
proc cut_rows_in {block box} {
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
  foreach row [$block getRows] {
    set bbox [$row getBBox]
    if {[$bbox yMin] >= $y2 || [$bbox yMax] <= $y1 || [$bbox xMax] <= $x1 || [$bbox xMin] >= $x2} continue
    set site [$row getSite]
    set site_w [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x1 [$bbox xMin]
    set row_x2 [$bbox xMax]
    set row_y [$bbox yMin]
    odb::dbRow_destroy $row
    set west [expr {($x1 - $row_x1) / $site_w}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_w $site $row_x1 $row_y $orient HORIZONTAL $west $site_w
    }
    set east_x [expr {$row_x1 + (($x2 - $row_x1 + $site_w - 1) / $site_w) * $site_w}]
    set east [expr {($row_x2 - $east_x) / $site_w}]
    if {$east > 0} {
      odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east $site_w
    }
  }
}

# keep-out: no rows, no cells and no routing on M1 to M7
cut_rows_in $block $keepout_rows
create_blockage -region $keepout_rows
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
  create_obstruction -region $keepout -layer $layer
}

# no rows in the strip between the keep-out and the southern bank row, which carries the wires to the banks
# under the keep-out; the repair's buffers there took the tracks that those wires need
set dbu [$block getDbUnitsPerMicron]
set bank_top 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [$box yMax] < [[$block getDieArea] yMax] / 2} {
    set bank_top [expr {max($bank_top, [$box yMax] / double($dbu))}]
  }
}
lassign $keepout_rows strip_x1 strip_y1 strip_x2 strip_y2
cut_rows_in $block [list $strip_x1 $bank_top $strip_x2 $strip_y1]

# no rows beside the context SRAMs, whose short pieces would get no taps
cut_rows_in $block $ctx_strip

# taps, with rows 0.54 um from the macros so that each bank channel keeps 3.9 um of rows
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 0.54 -halo_width_y 0.54

# pins, inside the die and touching its edge
# the length is four pitches of the 48 nm layer that crosses the pin (three of M6), so that the top's router can
# land a via on any of three crossing tracks wholly on the pin
set pin_length 0.192
set pin_width 0.024
foreach {name layer x y} $pin_places {
  set size [expr {$layer eq "M4" ? [list $pin_length $pin_width] : [list $pin_width $pin_length]}]
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# scan flops: each DFFHQN becomes the SDFH of its size and threshold, shift enable on scan_en
set scan_en [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size vt]} continue
  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$inst findITerm $pin] connect $net
    }
  }
  [$inst findITerm SE] connect $scan_en
  incr swapped
}
puts "scan: $swapped flops swapped to scan flops"

write_db $build/2_1_floorplan.odb
write_def $build/2_1_floorplan.def
