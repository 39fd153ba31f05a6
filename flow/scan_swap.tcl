source flow/open.tcl

# SCAN FLIP-FLOPS
# The kit has no scan twin of a flop with Q or with an asynchronous control, so
# synthesis leaves only DFFHQN, and each becomes SDFH of the same drive under
# its own name. Both store the complement of D and show it on QN, so D, CLK and
# QN keep their nets. SI stays open until the chain is stitched by location.
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])(_ASAP7_75t_.*)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|ASYNC|DHL|DLL)} $master_name]} {
      error "$name is a $master_name, which has no scan twin"
    }
    continue
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$drive$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "SCAN $swapped flip-flops swapped for SDFH"

# The new flip-flops take their supplies by the rules of the power grid stage.
global_connect

source flow/save.tcl
