Top power grid: drop at the slices
==================================

The first top grid had M7 straps 10.8 um apart and 1.6 um M8 and M9 straps under the bumps. A static
drop estimate at the placed floorplan read 6.85% on VDD and 10.8% on VSS, against the top's 2% share.

Two faults were found. The grid placed each M8 and M9 pair with its ground strap at the offset and
measured the offset to the strap's centre, so the VDD straps ran 25 um away from the VDD bumps, and
without ``-extend_to_boundary`` the straps stopped at the last strap that crossed them, short of the
bumps near the die edges. Most of the remaining drop was at the slices, which draw nearly all the current
through the vias from M7 onto their M6 supply pins.

The fix moves the straps under the bumps, extends them to the die edge, centres the bump array on the
die (VSS at (14 + 50i, 19 + 50j) um, VDD 25 um further in both axes, the same points as the sign-off
configuration's power sources), narrows the M7 pitch and widens M8 and M9 to 2.0 um, their widest.
Each step was measured in turn:

==========================================  ========  ========
Grid                                        VDD drop  VSS drop
==========================================  ========  ========
M7 10.8 um, M8/M9 1.6 um, first             6.85%     10.79%
M7 10.8 um, M8/M9 1.6 um, straps on bumps   6.45%     3.64%
M7 5.4 um, M8/M9 1.6 um                     4.36%     2.22%
M7 5.4 um, M8/M9 1.6 um, array centred      3.18%     2.56%
M7 3.6 um, M8/M9 1.6 um, array centred      2.50%     2.14%
M7 3.6 um, M8/M9 2.0 um, array centred      2.28%     1.96%
M7 2.7 um, M8/M9 2.0 um, array centred      2.01%     1.58%
==========================================  ========  ========

The grid keeps M7 at 3.6 um and M8 and M9 at 2.0 um. The 2.7 um pitch was not taken, because it
gives 60% of M7 over the slices to the grid for a gain of 0.3 points, and M7 carries the translation
ports to the spine. The cells in the spine see under 1%.

These are estimates and not the sign-off figure. The analysis ran on the placed top in the router's
own solver, at 0.7 V, with M8 and M9 at the extraction rules' resistances (``set_layer_rc``
8.4e-3 and 8.9e-3, as the kit leaves them out), a power of 35 mW assumed for each
slice (its eight SRAMs by their Liberty power, about 20 mW, and its cells) and 13 mW for the top's
cells at an activity of 0.2. The solver takes each slice's current at its supply pins as one load, so
the drop inside the slices' own M6 straps is counted here too, although it belongs to the slice's 1%
share. The placement stage repeats the estimate with the chosen grid (``flow/iotlb_top/drop.tcl``), and
on the latest placement it read 2.28% on VDD and 2.42% on VSS. The drop with the workload's power is
for the full sign-off run.

Upper straps every 10 um
------------------------

With the workload's power, sign-off's full run of commit 5a9b3ef read 2.74% on VDD and 2.71% on
VSS, above the top's 2% (``runs/release_signoff.rst`` of that commit). Sign-off reads M7 to M9
at 0.401 ohm a square and the vias above M6 at 6.3 to 8.2 ohm, far above the extraction rules'
M8 and M9 values that the estimate above used, so the current from the slices crowded into the
one M8 and one M9 strap of each rail under each line of bumps. The straps cannot be made wider.
A drop estimate in the timer with sign-off's sheet and via resistances reproduced sign-off's
19.2 mV (19.3 mV) on the same layout, and with a strap of each rail every 10 um on M8 and M9 it
read 9.5 mV.

The grid was changed to that pitch (``upper_strap_pitch`` in ``flow/iotlb_top/settings.tcl``).
The ground strap stays at the bump origin's offset and the power strap 5 um further, so a strap
of the right rail still lies under every pad and the configuration's power sources are
unchanged.

==============================================  ========  ========  =========
Run                                             VDD drop  VSS drop  Sign-off
==============================================  ========  ========  =========
M8/M9 every 50 um a rail, commit 5a9b3ef         2.74%     2.71%    ir fails
M8/M9 every 10 um a rail, ``--only ir``          1.19%     1.14%    ir passes
M8/M9 every 10 um a rail, commit fbe548c         1.32%     1.26%    PASS
==============================================  ========  ========  =========

The ``--only ir`` run was made on the working build before the clean-checkout run, whose layout
came out slightly different. Both are estimates, because the SRAM's power comes from its Liberty
view. The flow's estimate in the placement stage now uses the same sheet and via resistances.
