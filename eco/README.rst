Fault log ECO
=============

This folder holds a change of function that is built and signed off only at
commit d702e6f, on release 1.2's routed tops. It is outside the build and
CI of later commits, and the block that ``make`` builds keeps the latest
fault in ``FAULT_LOG`` (``doc/interface.rst``).

The change makes ``FAULT_LOG`` keep the first fault response since the log
was cleared, and adds bit 30 (More), set by every later fault and by a
second fault at the edge that fills the log. A driver that polls the log
then keeps the fault that started an error and can tell that more followed.
The rules, edge by edge, as they stood for the change:

* While the log is empty (Valid is 0), a fault delivered at edge E fills it
  at edge E + 1. When faults are delivered at two or more ports at edge E,
  the highest-numbered port and its tag are logged and More is set at E + 1
  too.
* Once the log is filled at edge F, Port and Tag do not change until it is
  cleared. A fault delivered at F or at any later edge sets More at the edge
  after its delivery.
* A ``CTRL`` write with bit 2 set clears Valid, More, Port and Tag at its
  edge, and wins over a fault delivered at the same edge or the edge
  before.
* A core reset empties the log. An APB reset alone leaves it as it was.

Files
-----

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``fault_log_rtl.patch``
     - The change to ``rtl/iotlb_regs.sv``: Port and Tag load only while
       Valid is 0, and the new register ``log_more``
   * - ``fault_log_bench.patch``
     - The bench's log model under the new rules and ``test=fault_log``
   * - ``top_eco.mk``, ``views_eco.mk``
     - The make rules of the ECO stage, its sign-off and views, which
       ``mk/`` included at commit d702e6f
   * - ``../flow/eco_patch.py``, ``../flow/iotlb_top/fault_log.tcl``
     - The cone search, and the stage that copies the cones into a routed
       top, places the new cells in free sites and routes the changed nets
   * - ``../signoff/iotlb_top_eco.toml``, ``../signoff/iotlb_top_1ghz_eco.toml``
     - Sign-off of the ECO'd tops, with a ``[frozen]`` table against
       release 1.2's tops
   * - ``../designs/iotlb_top_eco.json``, ``../designs/iotlb_top_1ghz_eco.json``
     - Sources and bench runs of the ECO'd tops

Running it
----------

Check out commit d702e6f and run ``make signoff``. That commit rebuilds
release 1.2's tops and applies the ECO to each grade's ``7_eco.odb``.
``runs/eco_fault_log.rst`` records the working build's results: both ECO'd
tops passed every sign-off check but ``record``, and every project check
but flat hold of the 1 GHz grade at FF (-0.2 ps). No release run was made.

The ECO starts from release 1.2's routed tops. Later tops are laid out from
changed RTL, so the ``[frozen]`` start, the ``except`` lists and the
expected patch size no longer hold for them, and the change must be made
again on the top that ships.
