# Scan chain procedures

# Follow a clock net back through gates and buffers to its port
proc clock_port {net} {
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      error "clock net [$net getName] has no driver"
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "clock net [$net getName] is driven by [$driver getName], which is no gate or buffer"
    }
    set net [$input getNet]
  }
}

# Link a flop into a chain after the net given
# The flop's output net, made where it has none, is the next link's source.
proc link_scan {block inst source} {
  set scan_input [$inst findITerm SCD]
  $scan_input disconnect
  $scan_input connect $source
  set output [$inst findITerm Q]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan"]
    $output connect $net
  }
  return $net
}

# Find the first output or input among pins
proc first_pin {iterms output} {
  foreach iterm $iterms {
    if {$output ? [$iterm isOutputSignal] : [$iterm isInputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of {net} {
  return [first_pin [$net getITerms] 1]
}
