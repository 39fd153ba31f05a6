# PORT NETS
# Setup repair leaves the nets of the ports as they are, so that every port
# keeps its buffer. Unasked, it moved a gate onto an input port's net. Hold
# repair may buffer them, which keeps the rule.
proc keep_port_nets {} {
  global block
  set kept {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend kept $net
    }
  }
  return $kept
}

proc release_port_nets {nets} {
  foreach net $nets {
    $net setDoNotTouch 0
  }
}
