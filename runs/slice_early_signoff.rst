Slice early sign-off: a driver on the clock port
================================================

The first early run of sign-off on the placed slice (``signoff run signoff/iotlb_slice.toml --early
build/iotlb_slice/4_place.def``) failed its SDC check in both modes, because the constraints drove
every input but the clock::

  FAIL  sdc          20 of 22 items passed, 144 s
        fail driver/func: clk: no set_driving_cell for both edges, min and max
        fail driver/shift: clk: no set_driving_cell for both edges, min and max

Sign-off wants the port's driver on clocks too. Both SDCs now drive ``[all_inputs]`` with
BUFx4_ASAP7_75t_R. The second run gave SIGNOFF PARTIAL with lock, placement (taps), exceptions,
constrained and sdc passing.

===================  ===================  ===================
Check                Before               After
===================  ===================  ===================
lock                 2 of 2               2 of 2
placement (taps)     2 of 2               2 of 2
exceptions           3 of 3               3 of 3
constrained          19 of 19             19 of 19
sdc                  20 of 22             22 of 22
Verdict              SIGNOFF FAIL         SIGNOFF PARTIAL
===================  ===================  ===================

Both runs used a stand-in for ``designs/iotlb_slice.json`` in /tmp, with the slice's RTL files, its
clock and its synchronous reset, since the project's file had not been written yet. The run with the
project's configuration still fails until that file exists. The views that the slice hands to the top
are written from a copy of the SDC without ``set_driving_cell``, so this driver does not reach them.
