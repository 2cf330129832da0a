# Slack of the routed slice at each group of its port budgets, at the slow corner

# A report for the budget records, not a check. It times sign-off's slice layout and extraction
# with the grade's functional constraints and gives the worst slack of each budget group. Where
# BUDGET_TRY names other budgets (group=ps, for any of the six groups), the same layout is timed
# again with those in place of the constraints' own, so that a new derivation can be judged on
# the layout that it came from before any new build.
set tag budget_groups
source [file join [file dirname [info script]] read_level.tcl]
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]

# The groups as the slice's constraints give them: inputs, then outputs.
set groups {
  req_valid {in {req_valid}}
  req_data {in {req_data[*]}}
  levels {in {rst_n rsp_credit walk_credit fill_valid clear_req range_req flush_mask[*] scan_in[*]}}
  words {in {fill_data[*] range_ctx[*] range_vpn[*] range_size[*]}}
  rsp {out {rsp_valid rsp_data[*]}}
  outputs {out other}
}

proc group_ports {kind patterns} {
  if {$patterns eq "other"} {
    return [delete_from_list [all_outputs] [get_ports {rsp_valid rsp_data[*]}]]
  }
  set ports [get_ports $patterns]
  if {[llength $ports] == 0} {
    puts "$::tag: FAIL no ports for $patterns"
    exit 1
  }
  return $ports
}

proc group_slack {kind ports} {
  if {$kind eq "in"} {
    set path [find_timing_paths -from $ports -path_delay max]
  } else {
    set path [find_timing_paths -to $ports -path_delay max]
  }
  if {[llength $path] == 0} {
    return ""
  }
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  return [list [get_property $path slack] $start $end]
}

proc report_groups {label} {
  set failed 0
  foreach {name spec} $::groups {
    lassign $spec kind patterns
    set found [group_slack $kind [group_ports $kind $patterns]]
    if {$found eq ""} {
      puts "$::tag: FAIL no timed path for the group $name"
      set failed 1
      continue
    }
    lassign $found slack start end
    puts [format "%s: %-8s %-9s slack %7.1f ps  from %s to %s" $::tag $label $name $slack $start $end]
  }
  return $failed
}

set failed [report_groups given]

if {[info exists ::env(BUDGET_TRY)] && $::env(BUDGET_TRY) ne ""} {
  set outside [at_mean_arrival clk]
  foreach item $::env(BUDGET_TRY) {
    if {![regexp {^([a-z_]+)=([0-9]+(\.[0-9]+)?)$} $item -> name budget] || ![dict exists $groups $name]} {
      puts "$tag: FAIL cannot read the budget '$item'; write group=ps with a group of: [dict keys $groups]"
      exit 1
    }
    lassign [dict get $groups $name] kind patterns
    set ports [group_ports $kind $patterns]
    if {$kind eq "in"} {
      set_input_delay {*}$outside -max $budget $ports
    } else {
      set_output_delay {*}$outside -max $budget $ports
    }
    puts "$tag: tried $name at $budget ps"
  }
  if {[report_groups tried]} {
    set failed 1
  }
}

if {$failed} {
  exit 1
}
puts "$tag: done"
