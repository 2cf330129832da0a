# Spine timing at the slice pins

set tag spine_budgets
# routed top at one corner, with the grade's functional constraints
source [file join [file dirname [info script]] read_level.tcl]
read_sdc $::env(REPORT_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max

set clock [get_clocks clk]
set period [get_property $clock period]
set uncertainty 35.0

# The slice budgets count from the mean clock at the registers, and the top balances its own
# registers to the slices' internal latency, so the top's mean register clock stands for it.
set total 0.0
set count 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF"} continue
  set total [expr {$total + $arrival}]
  incr count
}
if {$count == 0} {
  puts "$tag: FAIL no register clock pins found"
  exit 1
}
set mean_clock [expr {$total / $count}]
puts [format "$tag: mean register clock %.1f ps over %d registers, period %.0f ps" $mean_clock $count $period]

# slice pins by interface, as the slice's constraints group them
set groups {
  request {input {req_valid req_data*}}
  spine {input {rsp_credit walk_credit fill_valid fill_data* clear_req range_req range_ctx* range_vpn* range_size* flush_mask*}}
  outputs {output {req_credit rsp_valid rsp_data* walk_valid walk_data* clear_ack range_ack flush_done* inv_done}}
}

set report [open $::env(REPORT_OUT) w]
puts $report [format "%-9s %-34s %9s" group "worst pin" "spine ps"]
dict for {group entry} $groups {
  lassign $entry direction patterns
  set worst -1e9
  set worst_pin ""
  set measured 0
  set port_worst {}
  foreach slice [get_cells -filter "ref_name == iotlb_slice" *] {
    foreach pattern $patterns {
      foreach pin [get_pins -quiet [get_full_name $slice]/$pattern] {
        set arrival [get_property $pin arrival_max_rise]
        set fall [get_property $pin arrival_max_fall]
        if {$fall ne "" && $fall ne "INF" && ($arrival eq "" || $arrival eq "INF" || $fall > $arrival)} {
          set arrival $fall
        }
        if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} continue
        if {$direction eq "input"} {
          # time from the mean register clock to the data at the pin
          set spine [expr {$arrival - $mean_clock}]
        } else {
          # time from the pin to the capturing register, its setup included, without uncertainty
          set slack [get_property $pin slack_max]
          if {$slack eq "" || $slack eq "INF"} continue
          set required [expr {$arrival + $slack}]
          set spine [expr {$period + $mean_clock - $uncertainty - $required}]
        }
        incr measured
        regsub {\[\d+\]$} [get_property $pin lib_pin_name] "" port
        if {![dict exists $port_worst $port] || $spine > [dict get $port_worst $port]} {
          dict set port_worst $port $spine
        }
        if {$spine > $worst} {
          set worst $spine
          set worst_pin [get_full_name $pin]
        }
      }
    }
  }
  if {$measured == 0} {
    puts "$tag: FAIL no timed pin in group $group"
    exit 1
  }
  puts $report [format "%-9s %-34s %9.1f" $group $worst_pin $worst]
  dict for {port value} $port_worst {
    puts $report [format "  %-40s %9.1f" $port $value]
  }
  puts [format "$tag: %-8s %4d pins, worst %.1f ps at %s" $group $measured $worst $worst_pin]
}
close $report
puts "$tag: wrote $::env(REPORT_OUT)"
