Slice checks after global placement: the supply check
=====================================================

The checks that run after global placement hold the constraints (no endpoint left unconstrained, no
name in the SDC that matches nothing), the macros (fixed, R0 or MY, on the site grid, inside the
core, apart) and the supplies. The first version checked each supply net with
``check_power_grid`` and failed on a clean layout. The grid check found 13,374 parts cut off from
the main part of VDD, holding 14,632 cell pins and 0 block pins, and reported that the connectivity
check of VDD failed. The check script (``flow/iotlb_slice/checks.tcl``) then printed the line below,
which is quoted here without the message code that it carried at its end::

  checks: FAIL supply VDD is not whole

Global placement leaves the cells between rows, so their rails touch no grid rail until detailed
placement. The check now asks the grid alone (``-floorplanning``), macros included, and separately
counts every supply pin that is on no net. A damaged copy of the globally placed slice, with one data
macro mirrored, its VDD pin disconnected, one constraint on a port that does not exist and one output
delay removed, failed every check that it should::

  checks: FAIL constraints leave gaps, see /tmp/lp/reports/check_setup.rpt
  checks: FAIL constraint matches nothing: get_ports no_such_port
  checks: FAIL macro u_pipe.way_macros\[0\].u_data.u_macro is not fixed
  checks: FAIL macro u_pipe.way_macros\[0\].u_data.u_macro is MX
  checks: FAIL 1 supply pins on no net

==========================  ==================  ==================
Check on the clean slice    Before              After
==========================  ==================  ==================
Supply check                fails on VDD        passes
Other checks                pass                pass
Run through global place    8 s                 8 s
==========================  ==================  ==================

Not checked here: whether each standard cell's rails reach the grid, which the placement check of
sign-off judges on the legal placement. The grid check with ``-floorplanning`` did not notice the
disconnected macro pin; the count of open supply pins did.
