# Top floorplan, with a logic band along the north edge and the four banks below it

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline from the bank's abstract, with gutters beside the banks, channels above
# each of them, and the band on top
set bank_master [[ord::get_db] findMaster greta_bank]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set die_width [expr {$bank_width + 2 * $gutter}]
set die_height [expr {2 * $core_margin + 4 * ($bank_height + $channel) + $band_height}]
puts [format "Bank %.2f x %.2f um, top %.2f x %.2f um" $bank_width $bank_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] \
    [expr {$die_height - $core_margin}]]
source flow/lib/tracks.tcl

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

# Banks stacked unmirrored below the band, each with a channel above it,
# bank 0 nearest the band and bank 3 on the core's south edge
for {set k 0} {$k < 4} {incr k} {
  set bank_y($k) [expr {$core_y0 + (3 - $k) * ($bank_height + $channel)}]
  place_macro -macro_name u_bank$k -location [list $gutter $bank_y($k)] -orientation R0
}
set band_bottom [expr {$bank_y(0) + $bank_height + $channel}]

# SRAMs in the band's corners, unmirrored so that their pins face south into
# the logic. The queue table is beside the enqueue side (west), the next-pointer
# memory beside the dequeue side (east). place_macro rounds x up to put the
# pins on tracks, so the east one is asked one track west of flush.
set qtab [$block findInst u_qtab/u_macro]
set nptr [$block findInst u_nptr/u_macro]
set qtab_height [expr {[[$qtab getMaster] getHeight] / double($dbu)}]
set nptr_width [expr {[[$nptr getMaster] getWidth] / double($dbu)}]
set nptr_height [expr {[[$nptr getMaster] getHeight] / double($dbu)}]
place_macro -macro_name [$qtab getName] -orientation R0 \
  -location [list $core_x0 [expr {$core_y1 - $qtab_height}]]
place_macro -macro_name [$nptr getName] -orientation R0 \
  -location [list [expr {$core_x1 - $nptr_width - 0.48}] [expr {$core_y1 - $nptr_height}]]

# Keep-outs: no rows in a halo around the SRAMs, wider on their pin side, and
# only buffers in the gutters and in the channels between the partitions
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo
create_blockage -soft -region [list $core_x0 $core_y0 $gutter $band_bottom]
create_blockage -soft -region [list [expr {$die_width - $gutter}] $core_y0 $core_x1 $band_bottom]
for {set k 0} {$k < 4} {incr k} {
  set channel_bottom [expr {$bank_y($k) + $bank_height}]
  create_blockage -soft -region [list $gutter $channel_bottom \
    [expr {$die_width - $gutter}] [expr {$channel_bottom + $channel}]]
}

# Pins. Each ingress and egress bit faces its bank pin across the gutter, so
# it crosses straight to it. The control pins of each side sit at the north
# end of their edge, beside the band; clock, AXI and test pins on the north
# edge between the SRAMs.
source flow/lib/pins.tcl
proc face_bank_pins {top_bus side} {
  set die [[ord::get_db_block] getDieArea]
  for {set k 0} {$k < 4} {incr k} {
    set bank [[ord::get_db_block] findInst u_bank$k]
    for {set bit 0} {$bit < 128} {incr bit} {
      set box [[$bank findITerm "$top_bus\[$bit\]"] getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
      set x [expr {($side eq "west" ? [$die xMin] : [$die xMax]) / double($::dbu)}]
      place_pin -pin_name "$top_bus\[[expr {128 * $k + $bit}]\]" -layer Metal3 \
        -location [list $x $y] -pin_size {1.0 0.2} -force_to_die_boundary -placed_status
    }
  }
}
face_bank_pins in_data west
face_bank_pins out_data east

set control_top [expr {$core_y1 - $nptr_height - $macro_pin_halo - 20.0}]
set control_bottom [expr {$band_bottom + 40.0}]
place_pin_row [concat in_valid in_ready in_eop [port_bits in_queue*]] west $control_bottom $control_top
place_pin_row [concat deq_valid deq_ready [port_bits deq_queue*] [port_bits deq_nonempty*] \
  out_valid out_eop out_error [port_bits out_queue*]] east $control_bottom $control_top

set north_pins [concat clk axi_clk rst_n axi_rst_n \
  [port_bits s_axi_aw*] [port_bits s_axi_w*] [port_bits s_axi_b*] \
  [port_bits s_axi_ar*] [port_bits s_axi_r*] irq \
  scan_en test_mode [port_bits scan_in*] [port_bits scan_out*]]
set qtab_east [expr {[[$qtab getBBox] xMax] / double($dbu)}]
set nptr_west [expr {[[$nptr getBBox] xMin] / double($dbu)}]
place_pin_row $north_pins north [expr {$qtab_east + 20.0}] [expr {$nptr_west - 20.0}]

# Power grid. Six taps a rail on TopMetal2, three on each of the north and
# south edges, each joined to its partner by a vertical trunk of two 25 um
# lines (TopMetal2 needs slits above 30 um), sized for 0.12 A a rail. The
# lines stand 5 um apart, the kit's recommended space beside a line wider
# than 5 um over a run of more than 50 um (TM2.bR). Horizontal TopMetal2 fingers
# cross the whole top and are cut where they meet the other rail's trunk,
# so the fingers of the two rails interleave. They drop onto the banks'
# TopMetal1 pins and onto the band's TopMetal1 straps over Metal1 rails.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {u_(nptr|qtab)/.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern {u_(nptr|qtab)/.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern {u_(nptr|qtab)/.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

set top_metal2 [$tech findLayer TopMetal2]
set trunk_line 25.0
set trunk_slit 5.0
set tap_length 10.0
set trunk_pitch [expr {$die_width / 6}]
foreach net {VDD VSS} type {POWER GROUND} {
  set supply [$block findNet $net]
  $supply setSpecial
  $supply setSigType $type
  set bterm [odb::dbBTerm_create $supply $net]
  $bterm setIoType INOUT
  $bterm setSigType $type
}
for {set trunk 0} {$trunk < 6} {incr trunk} {
  set net [expr {$trunk % 2 ? "VSS" : "VDD"}]
  set x [expr {($trunk + 0.5) * $trunk_pitch - $trunk_line - $trunk_slit / 2}]
  set wire [odb::dbSWire_create [$block findNet $net] ROUTED]
  set bterm [$block findBTerm $net]
  for {set line 0} {$line < 2} {incr line} {
    set x0 [expr {round(($x + $line * ($trunk_line + $trunk_slit)) * $dbu)}]
    set x1 [expr {$x0 + round($trunk_line * $dbu)}]
    odb::dbSBox_create $wire $top_metal2 $x0 0 $x1 [expr {round($die_height * $dbu)}] STRIPE
    foreach {y0 y1} [list 0 $tap_length [expr {$die_height - $tap_length}] $die_height] {
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $top_metal2 $x0 [expr {round($y0 * $dbu)}] $x1 [expr {round($y1 * $dbu)}]
      $pin setPlacementStatus FIRM
    }
  }
}

define_pdn_grid -name core
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
# At a TopMetal1 pitch of 50 um a 55 um trunk covers a whole pitch, and pdngen
# can't tie the rails under it to the other rail's straps (PDN-0179)
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.0 -offset 12.5
add_pdn_stripe -grid core -layer TopMetal2 -width 10.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The banks bring their own grid up to TopMetal1 pins: vias only
define_pdn_grid -name bank -macro -cells greta_bank -grid_over_pg_pins
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

# The SRAMs' supply pins run north-south on Metal4, so Metal5 straps cross
# them, short enough in pitch to catch the short VDD! pins beside the macro pins
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen -skip_trim

# pdngen keeps every finger 5 um clear of the trunks, its own rail's too, so
# each finger is bridged to the trunk of its own rail beside it
set trunk_height [expr {round(($die_height - 1.0) * $dbu)}]
foreach net {VDD VSS} {
  set supply [$block findNet $net]
  set trunks {}
  set fingers {}
  foreach wire [$supply getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $top_metal2} {
        continue
      }
      if {[$box getDY] > $trunk_height} {
        lappend trunks [list [$box xMin] [$box xMax]]
      } elseif {[$box getDX] > [$box getDY]} {
        lappend fingers [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  set bridges [odb::dbSWire_create $supply ROUTED]
  set reach [expr {round(6.0 * $dbu)}]
  foreach finger $fingers {
    lassign $finger x0 x1 y0 y1
    foreach trunk $trunks {
      lassign $trunk trunk_x0 trunk_x1
      if {$x0 > $trunk_x1 && $x0 - $trunk_x1 <= $reach} {
        odb::dbSBox_create $bridges $top_metal2 $trunk_x1 $y0 $x0 $y1 STRIPE
      }
      if {$trunk_x0 > $x1 && $trunk_x0 - $x1 <= $reach} {
        odb::dbSBox_create $bridges $top_metal2 $x1 $y0 $trunk_x0 $y1 STRIPE
      }
    }
  }
}
