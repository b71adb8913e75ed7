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

  proc summary {group values} {
    set count [llength $values]
    return [format "%-64s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $group $count \
      [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
  }
}
