# Clock arrival by leaf group: the ungated registers, the registers behind
# each clock gate, and the SRAMs. Sourced by the tree stage and by the
# report stages once the SDC has been read with the tree built.

namespace eval clock_groups {
  # The clock gate whose output reaches the net, through buffers and
  # inverters, or "" for the ungated tree.
  proc gate_of_net {net} {
    variable gate_cache
    set name [$net getName]
    if {[info exists gate_cache($name)]} { return $gate_cache($name) }
    set gate ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$driver getName]
      } else {
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set gate [gate_of_net [$input getNet]]
        }
      }
    }
    set gate_cache($name) $gate
    return $gate
  }

  # Family of a gate: its hierarchical name with generate indices dropped,
  # so that the 180 coefficient gates make one line.
  proc family {gate} {
    if {$gate eq ""} { return "(ungated)" }
    regsub -all {\\?\[[0-9]+\\?\]} $gate {[*]} name
    return $name
  }

  # Lines of: group, registers, min, 5%, median, 95%, max at the corner, in ps.
  proc report {clock corner} {
    variable gate_cache
    array unset gate_cache
    set block [ord::get_db_block]
    set all [::clock_arrival::latencies]
    if {![dict exists $all $clock]} { error "clock_groups: $clock reaches no register" }
    set groups {}
    dict for {pin corners} [dict get $all $clock] {
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {$inst eq "NULL" || $inst eq ""} { error "clock_groups: no instance for [sta::get_full_name $pin]" }
      if {[[$inst getMaster] isBlock]} {
        set group "(SRAM)"
      } else {
        set iterm [$inst findITerm [sta::get_name [$pin port]]]
        set group [family [gate_of_net [$iterm getNet]]]
      }
      dict lappend groups $group [expr {[dict get $corners $corner] * 1e12}]
    }
    set lines {}
    lappend lines [format "%-64s %6s %7s %7s %7s %7s %7s" group regs min 5% median 95% max]
    set everything {}
    foreach group [lsort [dict keys $groups]] {
      set values [lsort -real [dict get $groups $group]]
      lappend everything {*}$values
      lappend lines [summary $group $values]
    }
    lappend lines [summary "(all)" [lsort -real $everything]]
    return $lines
  }

  # Mean clk arrival at SS over all registers, and the mean and the
  # register clock pins of each gated group keyed by its gate, in ps.
  proc gate_means {} {
    set sums {}
    set pins {}
    set total 0.0
    set count 0
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
      set time [dict get $corners slow]
      set total [expr {$total + $time}]
      incr count
      set inst [sta::sta_to_db_inst [$pin instance]]
      set net [[$inst findITerm [sta::get_name [$pin port]]] getNet]
      set gate [gate_of_net $net]
      if {$gate eq ""} continue
      dict lappend sums $gate $time
      dict lappend pins $gate $pin
    }
    if {$count == 0} { error "clock_groups: clk reaches no register" }
    set means {}
    dict for {gate times} $sums {
      dict set means $gate [expr {[tcl::mathop::+ {*}$times] / [llength $times] * 1e12}]
    }
    return [list [expr {$total / $count * 1e12}] $means $pins]
  }

  # Mean clk arrival at SS over the given register clock pins, in ps
  proc pins_mean {pins} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
      set vertex [lindex [$pin vertices] 0]
      set total [expr {$total + [dict get [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]] clk slow]}]
    }
    return [expr {$total / [llength $pins] * 1e12}]
  }

  # Delay buffers ahead of the clock pin of each gate whose group arrives
  # more than $threshold ps before the mean at SS, until the group is within
  # $target ps of the mean, at most $most a gate. The mean of all registers
  # is taken once, before any insertion. Each round inserts one buffer at
  # every gate still early and then times the design once; a round whose
  # gate moved less than 3 ps ends that gate. Returns one line a delayed
  # gate. The caller has the parasitics it trusts loaded; $refresh, if not
  # empty, runs after each round to estimate them again.
  proc delay_early_gates {threshold target most prefix {refresh ""}} {
    variable gate_cache
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set count 0
    array unset gate_cache
    lassign [gate_means] clock_mean means pins
    set early {}
    dict for {gate mean} $means {
      if {$clock_mean - $mean > $threshold} { dict set early $gate [list $mean $mean 0] }
    }
    set open [dict keys $early]
    while {[llength $open]} {
      foreach gate $open {
        set inst [$block findInst $gate]
        lassign [$inst getLocation] x y
        incr count
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [list "$gate/CLK"] \
          -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name ${prefix}_$count -net_name ${prefix}_net_$count
      }
      if {$refresh ne ""} { uplevel #0 $refresh }
      set still {}
      foreach gate $open {
        lassign [dict get $early $gate] start previous added
        set mean [pins_mean [dict get $pins $gate]]
        incr added
        dict set early $gate [list $start $mean $added]
        if {$added < $most && $clock_mean - $mean > $target && $mean - $previous >= 3.0} { lappend still $gate }
      }
      set open $still
    }
    set lines {}
    dict for {gate figures} $early {
      lassign $figures start mean added
      lappend lines [format "%s from %.1f to %.1f ps at SS with %d delay buffers (mean %.1f ps)" \
        $gate $start $mean $added $clock_mean]
    }
    array unset gate_cache
    return $lines
  }

  # Clock pin of each gate whose group arrives more than $threshold ps
  # after the mean at SS moved up the tree, to the net ahead of one or more
  # of the buffers that drive it, whichever leaves the group nearest the
  # mean, and only if that net's driver lies within $reach um. The builder
  # pads the tree ahead of a small gated tree to match the insertion it
  # expects of the large ones, and it over-padded the far copies above: in
  # a trial on route-6's placement five delay buffers ahead of the visibility
  # entries' far copies put them 47 ps after the mean. The choice counts the
  # buffers' delay only, not the wire from the new tap to the gate, and it
  # made 14 of route-9's 47 moved gates later and 51 of route-10's 75
  # (camera 1's coefficient gates from 392 to 412 ps). So with $refresh
  # given, the design is timed again after the moves, and a gate that did
  # not come at least 2 ps nearer the mean goes back to its old net (trial
  # cts-x on route-10's placement: 24 moves kept, none later, 51 put back;
  # registers 320.1 to 407.1 ps at SS against route-10's 320.1 to 458.7).
  # Buffers left driving nothing go. Returns one line a gate moved or put
  # back.
  proc advance_late_gates {threshold reach {refresh ""}} {
    variable gate_cache
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    array unset gate_cache
    lassign [gate_means] clock_mean means pins
    # Every tap is chosen on the timing as it stands, then all move at once.
    set moves {}
    dict for {gate mean} $means {
      set late [expr {$mean - $clock_mean}]
      if {$late <= $threshold} continue
      set inst [$block findInst $gate]
      lassign [$inst getLocation] gx gy
      set net [[$inst findITerm CLK] getNet]
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set now [output_arrival $driver]
      set best ""
      set best_error [expr {abs($late)}]
      set hops 0
      while {$hops < 8} {
        set input [$driver findITerm A]
        if {$input eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
        set net [$input getNet]
        set driver [driver_of $net]
        if {$driver eq ""} break
        incr hops
        lassign [$driver getLocation] dx dy
        if {(abs($dx - $gx) + abs($dy - $gy)) / double($dbu) > $reach} continue
        set gain [expr {$now - [output_arrival $driver]}]
        if {abs($late - $gain) < $best_error} {
          set best [list $net $hops]
          set best_error [expr {abs($late - $gain)}]
        }
      }
      if {$best ne ""} { dict set moves $gate $best }
    }
    set old_nets {}
    dict for {gate move} $moves {
      lassign $move net hops
      set clock_pin [[$block findInst $gate] findITerm CLK]
      dict set old_nets $gate [$clock_pin getNet]
      $clock_pin disconnect
      $clock_pin connect $net
    }
    set lines {}
    if {$refresh ne ""} {
      uplevel #0 $refresh
      set back {}
      dict for {gate move} $moves {
        set before [expr {abs([dict get $means $gate] - $clock_mean)}]
        set after [expr {abs([pins_mean [dict get $pins $gate]] - $clock_mean)}]
        if {$after > $before - 2.0} { dict set back $gate [pins_mean [dict get $pins $gate]] }
      }
      dict for {gate at} $back {
        set clock_pin [[$block findInst $gate] findITerm CLK]
        $clock_pin disconnect
        $clock_pin connect [dict get $old_nets $gate]
        lappend lines [format "%s put back: %d buffers up the tree gave %.1f ps against %.1f ps at SS (mean %.1f ps)" \
          $gate [lindex [dict get $moves $gate] 1] $at [dict get $means $gate] $clock_mean]
        dict unset moves $gate
      }
      if {[dict size $back]} { uplevel #0 $refresh }
    }
    dict for {gate move} $moves {
      remove_idle_buffers [dict get $old_nets $gate]
    }
    if {$refresh ne ""} { uplevel #0 $refresh }
    dict for {gate move} $moves {
      lassign $move net hops
      lappend lines [format "%s from %.1f to %.1f ps at SS, %d buffers up the tree (mean %.1f ps)" \
        $gate [dict get $means $gate] [pins_mean [dict get $pins $gate]] $hops $clock_mean]
    }
    array unset gate_cache
    return $lines
  }

  proc driver_of {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
  }

  # Clock arrival at SS at the output of a buffer, in ps
  proc output_arrival {inst} {
    sta::worst_slack_cmd max
    set pin [get_pins [$inst getName]/Y]
    return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk slow] * 1e12}]
  }

  # Buffers whose output reaches nothing, and the ones ahead of them that
  # are left driving nothing in turn
  proc remove_idle_buffers {net} {
    while {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
      set driver [driver_of $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} return
      set next [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
      set net $next
    }
  }

  # Far register groups of a clock gate
  # A gate's registers can sit in two places far apart: each visibility
  # entry keeps 270 registers east of x = 125 um and nine (result_q[0] to
  # [8], read by the result port) at x = 83 um, and the tree the builder
  # made for the whole box reached those nine through level-2 nets of 60 fF
  # with 165 to 234 ps of slew, which made them the block's latest port
  # registers (runs/route_6.rst). Registers within $link um of each other
  # form one group; each group of at least $min_regs registers whose
  # centroid lies more than $far um from the largest group's gets a copy of
  # the gate, with the same inputs, and the builder makes it a tree of its
  # own. The copy is the same cell on the same enable, so every register
  # keeps its clock function. Returns one line a copy.
  proc split_far_groups {link far min_regs suffix} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set link [expr {$link * $dbu}]
    set lines {}
    set gates {}
    foreach inst [$block getInsts] {
      if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
    }
    foreach gate $gates {
      set gclk [[$gate findITerm GCLK] getNet]
      set sinks {}
      set points {}
      foreach iterm [$gclk getITerms] {
        if {[$iterm getInst] eq $gate} continue
        set box [[$iterm getInst] getBBox]
        lappend sinks $iterm
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
      set count [llength $sinks]
      if {$count < 2} continue
      # Groups by single linkage, with a union-find over the sinks
      set parent {}
      for {set i 0} {$i < $count} {incr i} { lappend parent $i }
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $points $i] xi yi
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
          lassign [lindex $points $j] xj yj
          if {abs($xi - $xj) + abs($yi - $yj) > $link} continue
          set a $i
          while {[lindex $parent $a] != $a} { set a [lindex $parent $a] }
          set b $j
          while {[lindex $parent $b] != $b} { set b [lindex $parent $b] }
          if {$a != $b} { lset parent $a $b }
        }
      }
      set groups {}
      for {set i 0} {$i < $count} {incr i} {
        set root $i
        while {[lindex $parent $root] != $root} { set root [lindex $parent $root] }
        dict lappend groups $root $i
      }
      if {[dict size $groups] < 2} continue
      set ranked {}
      dict for {root members} $groups {
        set sum_x 0
        set sum_y 0
        foreach m $members {
          lassign [lindex $points $m] x y
          incr sum_x $x
          incr sum_y $y
        }
        set n [llength $members]
        lappend ranked [list $n [expr {$sum_x / $n}] [expr {$sum_y / $n}] $members]
      }
      set ranked [lsort -integer -decreasing -index 0 $ranked]
      lassign [lindex $ranked 0] main_count main_x main_y
      set copies 0
      foreach group [lrange $ranked 1 end] {
        lassign $group n x y members
        set distance [expr {(abs($x - $main_x) + abs($y - $main_y)) / double($dbu)}]
        if {$n < $min_regs || $distance <= $far} continue
        incr copies
        set name "[$gate getName]${suffix}$copies"
        set copy [odb::dbInst_create $block [$gate getMaster] $name]
        if {$copy eq "NULL"} { error "clock_groups: cannot make $name" }
        foreach iterm [$gate getITerms] {
          if {[$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
          if {[[$iterm getNet] getSigType] in {POWER GROUND}} continue
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        set net [odb::dbNet_create $block "[$gclk getName]${suffix}$copies"]
        if {$net eq "NULL"} { error "clock_groups: cannot make the net of $name" }
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach m $members {
          set iterm [lindex $sinks $m]
          $iterm disconnect
          $iterm connect $net
        }
        $copy setLocation $x $y
        $copy setPlacementStatus PLACED
        lappend lines [format "%s: %d of %d registers, %.1f um from the other %d, to %s" \
          [$gate getName] $n $count $distance $main_count $name]
      }
    }
    return $lines
  }

  proc summary {group values} {
    set count [llength $values]
    return [format "%-64s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $group $count \
      [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
  }
}
