# Synthesis at the slow corner

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# cell libraries, macros last
foreach lib [concat $::env(SYNTH_LIBS) $::env(SYNTH_MACRO_LIBS)] {
  read_liberty $lib
}

# Flops without a scan twin are barred so that layout can swap every flop for an SDFH or SDFL cell.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQN*
  DHLx* DLLx* SDFH* SDFL*
}

# Free cells that one level needs, such as the asynchronous flops of a reset synchronizer.
if {[info exists ::env(SYNTH_ALLOW)]} {
  foreach cell $::env(SYNTH_ALLOW) {
    unset_dont_use $cell
  }
}

# keep registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design, with hardened blocks as boxes
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach box $::env(SYNTH_BLACKBOXES) {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# build
synthesize -stages $out/stages

# reports
report_results
report_cell_usage -flat
report_checks -path_count 10
write_netlist $out/$top.v
