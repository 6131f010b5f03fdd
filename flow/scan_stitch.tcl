# Scan chains stitched by location, after global placement

source flow/load.tcl

open_stage 5_gplace

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}

# Clock tree of a clock pin: the pad at its root, and whether the edge is inverted on the way. In
# operation the clock muxes pass their A0 input and clock gates pass CLK.
proc clock_tree {iterm} {
  set inverted 0
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return none
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return none
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_IOPadIn {
        return [expr {$inverted ? "[$inst getName]:fall" : "[$inst getName]:rise"}]
      }
      sg13g2_buf_* { set net [pin_net $inst A] }
      sg13g2_inv_* {
        set inverted [expr {!$inverted}]
        set net [pin_net $inst A]
      }
      sg13g2_slgcp_* { set net [pin_net $inst CLK] }
      sg13g2_mux2_* { set net [pin_net $inst A0] }
      default { return "other:$master" }
    }
  }
  return none
}

# The flop behind an output pad, through buffers and inverter pairs
proc flop_behind {pad} {
  set net [pin_net [[ord::get_db_block] findInst $pad] c2p]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_scan_flop $inst]} {
      return $inst
    }
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return NULL
    }
    set net [pin_net $inst A]
  }
  return NULL
}

# Scan flops of any drive strength, as repairs may have resized them
proc is_scan_flop {inst} {
  expr {[[$inst getMaster] findMTerm SCD] ne "NULL"}
}

# Pad instance of a port, as the pad ring names them
proc pad_of {port} {
  string cat u_pad_ [string map {\[ _ \] {}} $port]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Chain ends: the core side of the input pads, and the flop that drives each output pad, which is the
# last of its chain so that no mux stands between that flop and the pad
set chain_count [llength $scan_chain_inputs]
set last_flops {}
set reserved {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set flop [flop_behind [pad_of [lindex $scan_chain_outputs $chain]]]
  lappend last_flops $flop
  if {$flop ne "NULL"} {
    dict set reserved [$flop getName] 1
  } else {
    puts "Warning: no flop drives [lindex $scan_chain_outputs $chain], so chain $chain ends unobserved"
  }
}

# Flops by clock tree
set flops {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst] || [dict exists $reserved [$inst getName]]} continue
  lassign [centre $inst] x y
  lappend flops [list $inst [clock_tree [$inst findITerm CLK]] $x $y]
}
set trees [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
puts "scan: [llength $flops] flops besides the chain ends, clock trees: $trees"

# The core clock's flops go last in each strip, next to the chain's end
set core_tree u_pad_core_clk:rise
set tree_order [concat [lsearch -all -inline -not -exact $trees $core_tree] [lsearch -all -inline -exact $trees $core_tree]]

# Strips of equal count from west to east, one per chain. Within a strip the flops go clock tree by clock
# tree, so that a chain changes tree, and needs a lockup latch, only a few times.
set flops [lsort -integer -index 2 $flops]
set strip_size [expr {int(ceil(double([llength $flops]) / $chain_count))}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $strip_size}] [expr {($chain + 1) * $strip_size - 1}]]
  set order {}
  foreach tree $tree_order {
    set members [lsearch -all -inline -index 1 -exact $strip $tree]
    if {![llength $members]} continue
    # Serpentine in bands of 100 um, south to north
    set band_size [expr {100 * $dbu}]
    set members [lsort -integer -index 3 $members]
    set bands [dict create]
    foreach member $members {
      dict lappend bands [expr {[lindex $member 3] / $band_size}] $member
    }
    set flip 0
    foreach band [lsort -integer [dict keys $bands]] {
      set row [lsort -integer -index 2 [dict get $bands $band]]
      if {$flip} {
        set row [lreverse $row]
      }
      set flip [expr {!$flip}]
      foreach member $row {
        lappend order [list [lindex $member 0] [lindex $member 1]]
      }
    }
  }
  set flop [lindex $last_flops $chain]
  if {$flop ne "NULL"} {
    lappend order [list $flop [clock_tree [$flop findITerm CLK]]]
  }

  # A synchronizer's first stage must feed nothing but flops, and a lockup latch is none, so a first
  # stage that would end a run of its tree moves to the head of that run
  for {set index 0} {$index < [llength $order] - 1} {incr index} {
    lassign [lindex $order $index] inst tree
    if {![string match *first_stage* [$inst getName]] || [lindex $order $index+1 1] eq $tree} continue
    set head $index
    while {$head > 0 && [lindex $order $head-1 1] eq $tree} {
      incr head -1
    }
    if {$head == $index} {
      error "[$inst getName] is alone in its run of chain $chain, so a lockup latch would follow it"
    }
    set order [linsert [lreplace $order $index $index] $head [lindex $order $index]]
    incr index -1
  }
  lappend chains $order
}

# The scan inputs leave the shared tie
set tie [$block findInst scan_tie]
set tie_net [$block findNet scan_tie_lo]
$tie_net setDoNotTouch 0

# Lockup latches hold RESET_B high through one tie cell
set high_tie [odb::dbInst_create $block [$db findMaster sg13g2_tiehi] scan_lockup_tie]
set high_net [odb::dbNet_create $block scan_lockup_high]
[$high_tie findITerm L_HI] connect $high_net
set core [$block getCoreArea]
$high_tie setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
$high_tie setPlacementStatus PLACED
set latch_master [$db findMaster $lockup_cell]

set report "chain  scan_in  scan_out  length  lockups  first  last\n"
set lockup_total 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set source_net [pin_net [$block findInst [pad_of [lindex $scan_chain_inputs $chain]]] p2c]
  set previous_tree ""
  set previous_inst NULL
  set lockups 0
  foreach member $order {
    lassign $member inst tree
    if {$previous_inst ne "NULL" && $tree ne $previous_tree} {
      # Transparent while the launching clock is low, so the next tree captures half a cycle later
      set latch [odb::dbInst_create $block $latch_master scan_lockup_${chain}_$lockups]
      [$latch findITerm D] connect $source_net
      [$latch findITerm GATE_N] connect [pin_net $previous_inst CLK]
      [$latch findITerm RESET_B] connect $high_net
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm Q] connect $latch_net
      lassign [centre $previous_inst] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
      set source_net $latch_net
      incr lockups
    }
    set scan_in [$inst findITerm SCD]
    $scan_in disconnect
    $scan_in connect $source_net
    set source_net [pin_net $inst Q]
    if {$source_net eq "NULL"} {
      set source_net [odb::dbNet_create $block [$inst getName]_scan_q]
      [$inst findITerm Q] connect $source_net
    }
    set previous_tree $tree
    set previous_inst $inst
  }
  incr lockup_total $lockups
  set first [string map {\\ {}} [[lindex $order 0 0] getName]]
  set last [string map {\\ {}} [[lindex $order end 0] getName]]
  if {[string match *first_stage* $last]} {
    error "chain $chain ends on the first stage of a synchronizer, $last"
  }
  append report [format "%d  %s  %s  %d  %d  %s  %s\n" $chain [lindex $scan_chain_inputs $chain] \
    [lindex $scan_chain_outputs $chain] [llength $order] $lockups $first $last]
}

# The tie and whatever buffered it go
foreach iterm [$tie_net getITerms] {
  if {[$iterm getInst] ne $tie} {
    error "scan input [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still tied"
  }
}
odb::dbInst_destroy $tie
odb::dbNet_destroy $tie_net

global_connect
write_report scan_chains.rpt $report
puts -nonewline $report
puts "scan: $lockup_total lockup latches"

save_stage 6_stitch
