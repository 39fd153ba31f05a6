source flow/open.tcl

# CHAIN ORDER
# One chain runs up the west half of the block in bands of eight rows and back
# down the east half, snaking within each band, so it starts beside scan_in and
# ends beside scan_out on the south edge.
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set band [expr {round(2.16 * $units)}]
set keys {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  if {$x < $middle} {
    set half 0
  } else {
    set half 1
    set row [expr {-$row}]
  }
  set along [expr {($row + $half) % 2 ? -$x : $x}]
  lappend keys [list $half $row $along [$inst getName] $inst]
}
set chain [lmap key [lsort -command {apply {{a b} {
  foreach i {0 1 2} {
    set order [expr {[lindex $a $i] - [lindex $b $i]}]
    if {$order} { return $order }
  }
  string compare [lindex $a 3] [lindex $b 3]
}}} $keys] { lindex $key 4 }]
if {![llength $chain]} {
  error "no scan flip-flops to stitch"
}

# A chain must not end on a synchronizer's first stage.
if {[string match *first_stage* [[lindex $chain end] getName]] && [llength $chain] > 1} {
  set chain [lreplace $chain end-1 end [lindex $chain end] [lindex $chain end-1]]
}

# SCAN INPUT
set scan_in [$block findBTerm scan_in]
set scan_in_net [$scan_in getNet]
if {$scan_in_net eq "NULL"} {
  set scan_in_net [odb::dbNet_create $block scan_in]
  $scan_in connect $scan_in_net
}

# STITCH
# SDFH shows the complement of SI on QN, so each stage inverts the bit that it
# shifts. Every flop's polarity is listed for the patterns.
set previous $scan_in_net
set listing [open $env(STAGE_OUT).chain w]
set index 0
foreach inst $chain {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$inst getName]_scan_qn]
    [$inst findITerm QN] connect $previous
  }
  incr index
  puts $listing "$index [$inst getName] [expr {$index % 2 ? {inverted} : {true}}]"
}
close $listing

# SCAN OUTPUT
# The RTL ties scan_out low. The port takes a net of its own, the tie and any
# buffers that drove it go, and a buffer, or an inverter after an odd number of
# stages, drives the port with the chain's true bit.
set scan_out [$block findBTerm scan_out]
set net [$scan_out getNet]
$net rename scan_out_tied
$scan_out disconnect
set scan_out_net [odb::dbNet_create $block scan_out]
$scan_out connect $scan_out_net
source flow/scan_nets.tcl
drop_unread $net

set db [ord::get_db]
if {[llength $chain] % 2} {
  set out_master [$db findMaster INVx2_ASAP7_75t_L]
} else {
  set out_master [$db findMaster BUFx2_ASAP7_75t_L]
}
set out_cell [odb::dbInst_create $block $out_master scan_out_driver]
[$out_cell findITerm A] connect $previous
[$out_cell findITerm Y] connect $scan_out_net
set pin_box [lindex [[lindex [$scan_out getBPins] 0] getBoxes] 0]
$out_cell setLocation [$pin_box xMin] [[$block getCoreArea] yMin]
$out_cell setPlacementStatus PLACED
puts "CHAIN [llength $chain] flip-flops from scan_in to scan_out, [expr {[llength $chain] % 2 ? {odd, inverter} : {even, buffer}}] at the end"

# The port's driver takes its supplies by the rules of the power grid stage.
global_connect

source flow/save.tcl
