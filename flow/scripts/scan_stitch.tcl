# ------------------------------------------------------------------
# scan_stitch.tcl
# Scan chains stitched in placement order
# ------------------------------------------------------------------

# Sourced by place.tcl after the first global placement, with the design
# and its constraints loaded. Flops were swapped for scan flops in the
# floorplan stage, with their scan pins left open.

set block     [ord::get_db_block]
set db        [ord::get_db]
set latch     [$db findMaster sg13g2_dllrq_1]
set tie_high  [$db findMaster sg13g2_tiehi]

proc ::scan_net {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getId]_[[$iterm getMTerm] getName]"]
    $iterm connect $net
  }
  return $net
}

proc ::scan_tie {master port name near} {
  set tie [odb::dbInst_create [ord::get_db_block] $master $name]
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$tie findITerm $port] connect $net
  $tie setLocation {*}[$near getLocation]
  $tie setPlacementStatus PLACED
  return $net
}

# Every chain port gets a buffer of its own, as every port that switches
# needs one, placed at the core edge beside the pin. Nets never share a
# name with an instance, which the SPEF reader and simulators reject.
proc ::port_buffer {bterm net} {
  set block  [ord::get_db_block]
  set name   [string map {[ _ ] {}} [$bterm getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_port_$name"]
  set inner  [odb::dbNet_create $block "scan_port_${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  }
  set pin  [$bterm getBBox]
  set core [$block getCoreArea]
  $buffer setLocation \
    [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}] \
    [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setPlacementStatus PLACED
  return $inner
}

# ------------------------------------------------------------------
# Chain ports
# ------------------------------------------------------------------
# The chain ports are the scan_in bits that the RTL leaves unread and the
# scan_out bits that it ties off. At the top the other bits pass through
# to the lanes.
set chain_inputs  {}
set chain_outputs {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net  [$bterm getNet]
  if {[string match {scan_in\[*\]} $name] && [llength [$net getITerms]] == 0} {
    lappend chain_inputs $bterm
  }
  if {[string match {scan_out\[*\]} $name]} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "sg13g2_tielo"} {
      lappend chain_outputs $bterm
    }
  }
}
proc ::by_name {bterms} {
  set names {}
  foreach bterm $bterms {
    lappend names [$bterm getName]
  }
  set sorted {}
  foreach name [lsort -dictionary $names] {
    lappend sorted [[ord::get_db_block] findBTerm $name]
  }
  return $sorted
}
set chain_inputs  [by_name $chain_inputs]
set chain_outputs [by_name $chain_outputs]

set chain_count $::env(SCAN_CHAINS)
if {[llength $chain_inputs] != $chain_count || [llength $chain_outputs] != $chain_count} {
  utl::error FLW 910 "scan: $chain_count chains wanted, free ports: [llength $chain_inputs] scan_in, [llength $chain_outputs] scan_out"
}
set scan_enable [[$block findBTerm scan_en] getNet]

# ------------------------------------------------------------------
# Scan flops and their clock domains
# ------------------------------------------------------------------
# A domain is the net that the clock pin's buffers, inverters and clock
# gates start from (a port or a clock mux) and the parity of those
# inverters, so a falling-edge flop is in a domain of its own. Gated
# branches belong to their root, since the tree balances them with it.
proc ::clock_domain {iterm} {
  set parity 0
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {[string match sg13g2_inv_* [$master getName]]} {
      set parity [expr {1 - $parity}]
    } elseif {[string match sg13g2_slgcp_* [$master getName]]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
      continue
    } elseif {![string match sg13g2_buf_* [$master getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [list $parity [$net getName]]
}

set flops {}
array unset domain
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL" && [$inst findITerm SCD] ne "NULL"} {
    lappend flops $inst
    set domain($inst) [clock_domain [$inst findITerm CLK]]
  }
}

utl::info FLW 911 "scan: [llength $flops] scan flops"

# ------------------------------------------------------------------
# Units kept together
# ------------------------------------------------------------------
# A flop whose Q feeds only the D input of one other flop of its domain
# (a synchronizer stage or a pipeline register) is chained right before
# that flop, so its Q reaches the scan input of the same flop and nothing
# else, and no chain ends on a synchronizer's first stage.
array unset follower
array unset followed
foreach inst $flops {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
    continue
  }
  foreach sink [$net getITerms] {
    set next [$sink getInst]
    if {$next ne $inst && [[$sink getMTerm] getName] eq "D" && [$next findITerm SCE] ne "NULL"
        && $domain($next) eq $domain($inst)
        && ![info exists followed($next)]} {
      set follower($inst) $next
      set followed($next) $inst
    }
  }
}

# ------------------------------------------------------------------
# Chain order
# ------------------------------------------------------------------
# Falling-edge domains come first, since a falling-edge flop behind a
# rising-edge one of the same shift clock would lose a bit. Then the
# domains follow from the smallest to the largest, so that every chain
# ends in the largest domain, whose registers the port budgets refer to.
# A chain that ended on the clk_n reset synchronizer missed its output
# hold by 1.61 ns in narrowband (run 69). Within a domain, units follow a
# serpentine over bands of ten rows.
set band_height [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
array unset members
foreach inst $flops {
  if {[info exists followed($inst)]} {
    continue
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  set key [expr {$band % 2 ? -$x : $x}]
  lappend members($domain($inst)) [list $band $key $inst]
}

proc ::domain_before {first second} {
  set edge [expr {[lindex $second 0] - [lindex $first 0]}]
  if {$edge != 0} {
    return $edge
  }
  set size [expr {[llength $::members($first)] - [llength $::members($second)]}]
  if {$size != 0} {
    return $size
  }
  return [string compare $first $second]
}

set order {}
foreach name [lsort -command domain_before [array names members]] {
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $members($name)]] {
    set unit {}
    set inst [lindex $entry 2]
    while {1} {
      lappend unit $inst
      if {![info exists follower($inst)]} {
        break
      }
      set inst $follower($inst)
    }
    lappend order $unit
  }
}

# ------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------
# Chains are cut at unit boundaries to equal length. Where a chain passes
# from one domain to another of the same edge, a latch that is open while
# the launching clock is low holds the bit for the next domain's edge.
set total 0
foreach unit $order {
  incr total [llength $unit]
}
set target   [expr {double($total) / $chain_count}]
set chain    0
set length   0
set done     0
set first    [lindex $chain_inputs 0]
set previous [port_buffer $first [$first getNet]]
set last     ""
set lockups  0
set lengths  {}

foreach unit $order {
  if {$chain < $chain_count - 1 && $done + [llength $unit] / 2.0 > ($chain + 1) * $target} {
    port_buffer [lindex $chain_outputs $chain] $previous
    lappend lengths $length
    incr chain
    set length 0
    set last ""
    set input    [lindex $chain_inputs $chain]
    set previous [port_buffer $input [$input getNet]]
  }
  foreach inst $unit {
    if {$last ne "" && $domain($last) ne $domain($inst)
        && [lindex $domain($last) 0] == [lindex $domain($inst) 0]} {
      set lockup [odb::dbInst_create $block $latch "scan_lockup_$lockups"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm GATE_N] connect [[$last findITerm CLK] getNet]
      [$lockup findITerm RESET_B] connect [scan_tie $tie_high L_HI "scan_lockup_tie_$lockups" $last]
      $lockup setLocation {*}[$last getLocation]
      $lockup setPlacementStatus PLACED
      set previous [scan_net [$lockup findITerm Q]]
      incr lockups
    }
    [$inst findITerm SCD] connect $previous
    [$inst findITerm SCE] connect $scan_enable
    set previous [scan_net [$inst findITerm Q]]
    set last $inst
    incr length
    incr done
  }
}
port_buffer [lindex $chain_outputs $chain] $previous
lappend lengths $length

# ------------------------------------------------------------------
# Tie cells no longer used
# ------------------------------------------------------------------
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tielo"} {
    continue
  }
  set net [[$inst findITerm L_LO] getNet]
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

global_connect
utl::info FLW 912 "scan: chains of [join $lengths {, }] flops, $lockups lockup latches"
