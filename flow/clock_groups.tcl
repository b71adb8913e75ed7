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

  proc summary {group values} {
    set count [llength $values]
    return [format "%-64s %6d %7.1f %7.1f %7.1f %7.1f %7.1f" $group $count \
      [lindex $values 0] [lindex $values [expr {$count / 20}]] [lindex $values [expr {$count / 2}]] \
      [lindex $values [expr {$count * 19 / 20}]] [lindex $values end]]
  }
}
