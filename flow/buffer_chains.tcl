# Strings of timing-repair buffers
# repair_timing can string dozens of rebuffer cells, each driving only the
# next, on a side path and then fail on it. In development run d33 the
# placement's repair left strings of 28, 21, 18, 17 and 13 sg13g2_buf_8 within
# 50 um of each other; the one behind lane 1's product adder added 3.2 ns to a
# path that then missed setup by 0.67 ns after routing. Such a string drives no
# wire that one buffer could not drive, so every cell of it but the last, which
# keeps the side load apart from the driver's other loads, is removed.

# The rebuffer cell that a net drives alone, or ""
proc chain_next {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [$net getBTerms] eq ""} {
    set load [lindex $loads 0]
    if {[string match rebuffer* [$load getName]] && [$load findITerm A] ne "NULL"} {
      return $load
    }
  }
  return ""
}

# Remove strings of at least min_length rebuffer cells within span um
proc remove_buffer_chains {label {min_length 3} {span 200}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set removed {}
  set strings 0
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]] || [$inst findITerm A] eq "NULL"} {
      continue
    }
    # Start only at a string's head: its input is not driven alone by a rebuffer
    set input [[$inst findITerm A] getNet]
    set head 1
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]
          && [chain_next $input] eq $inst} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list $inst]
    while {[set next [chain_next [[[lindex $chain end] findITerm X] getNet]]] ne ""} {
      lappend chain $next
    }
    if {[llength $chain] < $min_length} {
      continue
    }
    set xs [lmap cell $chain {lindex [$cell getLocation] 0}]
    set ys [lmap cell $chain {lindex [$cell getLocation] 1}]
    set extent [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {$extent > $span} {
      continue
    }
    incr strings
    foreach cell [lrange $chain 0 end-1] {
      lappend removed [$cell getName]
    }
  }
  if {[llength $removed]} {
    # remove_buffers with no argument strips every buffer, the clock tree's too
    remove_buffers {*}$removed
  }
  puts "$label: removed [llength $removed] buffers from $strings strings of at least $min_length rebuffer cells"
  return [llength $removed]
}
