Hand-off set read as chip integration
=====================================

``make slice-views top-views THREADS=2`` rebuilt both levels of commit 16953ed from an empty build
folder in about 19 minutes. The hand-off rules of this change (timing and LVS netlists, both SPEF
files and the SDC of both modes at each level) then ran with ``make handoff THREADS=2``, which
remade the views whose script had changed and wrote ``build/handoff`` with its ``MANIFEST`` in
2.5 minutes. No stage database was rebuilt, because the slice's Liberty views came out the same to
the byte. ``make handoff-read`` then read the set in one OpenROAD session and four timer sessions,
two at a time, in about 7 minutes.

Abstracts
---------

Each LEF was read with the technology LEF alone, and its signal pins compared with those of its
Liberty view at every corner. Both levels agree::

  handoff_read: iotlb_slice.lef 165.888 x 103.680 um, 366 signal pins, supplies VDD VSS
  handoff_read: iotlb_slice_SS.lib has the same 366 pins
  handoff_read: iotlb_top.lef 693.648 x 263.520 um, 1050 signal pins, supplies VDD VSS
  handoff_read: iotlb_top_SS.lib has the same 1050 pins

The TT and FF views give the same lines. In each timer session the ports of ``iotlb_top.v`` also
matched the pins of that corner's top Liberty view (1,050 each).

Flat timing
-----------

Each timer session linked ``iotlb_top.v`` and ``iotlb_slice.v`` with the kit's libraries of its
corner, read ``iotlb_top.spef`` and then ``iotlb_slice.spef`` with ``-path`` for each of the eight
slice copies (179,193 instances), and read the mode's SDC from the set. In ``shift`` the case on
``scan_en`` moves to the scan flops' own enables, as in the project's flat timing check, so that
the clock gates pass the clock.

The change stage's own figures of the same layout time the top with the slice as its Liberty view
and the top's extraction, and are given beside the reading for comparison.

=============  ===============  ===============  ===============  ===============
Mode, corner   Setup, read      Setup, 7_eco     Hold, read       Hold, 7_eco
=============  ===============  ===============  ===============  ===============
func SS        +54.3 ps         +54.4 ps         +9.1 ps          +9.1 ps
func FF        +274.7 ps        +273.8 ps        +5.4 ps          +5.1 ps
shift SS       +255.5 ps        +244.3 ps        +9.1 ps          +9.1 ps
shift FF       +655.9 ps        +650.1 ps        +5.4 ps          +5.1 ps
=============  ===============  ===============  ===============  ===============

No session found a negative slack or TNS. The worst setup path at SS runs from the request
crossbar's slice register to the root clock gate of slice 5, the path that the specification
names as the one to watch at the slice's ports::

  Startpoint: u_req_xbar.g_entry[0].slice_q[1]$_DFFE_PP_
  Endpoint: g_slice[5].u_slice/u_root_gate.u_icg
           54.3   slack (MET)

The worst hold path at FF enters at ``tr0_req_data[1]`` and ends at its port input register, with
+5.4 ps. Hold at FF counts the fast corner's libraries against the one extraction, which the PDK
gives for every corner.

Every session reported 1,657 drivers without parasitics. A listing with
``report_parasitic_annotation -report_unannotated`` showed that each of them drives a net without
a load, which has no wire to extract: 1,568 are SRAM read outputs that the RTL leaves unused (29 of
each tag macro and 20 of each data macro, whose upper bits are zero) and 89 are unused ``CON``
outputs of adder cells (``FAx1``). No driver with a load lacks parasitics.

Against sign-off
----------------

The sign-off run of commit 16953ed (``runs/release_signoff.rst``) was made later, on the same
layout: the change stage of both builds read the same figures (SS setup +54.4 ps, FF hold +2.7 ps
before and +5.1 ps after its repair). Sign-off read the top at +56.1 ps setup (func SS) and
+5.9 ps hold (FF, both modes), against +54.3 ps and +5.4 ps in this reading. The reading is
flat, with each slice copy on its own extraction, where sign-off timed the slices by their
Liberty view, so it stands 1.8 ps and 0.5 ps below. Shift-mode setup at SS reads +255.5 ps here
and +259.5 ps in sign-off.

Release 1.0
-----------

The release run read the set of commit dfb6582 again, now in each mode at SS, TT and FF as well;
its figures, with sign-off's beside them, are in ``runs/release_1.0.rst``. Every session passed.

Sign-off's extraction and reference register
--------------------------------------------

From commit 4f1f8e0 the set's SPEF files are OpenROAD's extraction, the one that sign-off runs
(``runs/extraction.rst``). A clean build of commit 9621a82 then read with every session passing,
but with FF hold at +0.9 ps against sign-off's +10.1 ps. The worst end was an input port path,
``tr1_req_data[0]`` into ``g_port[1].u_port_in.stage_data[0]``, at the 0 ps minimum input delay.
The set's SDC counted that delay from ``u_rsp_xbar.g_entry[22].word_q[0]``, whose clock arrives at
226.2 ps at FF, where sign-off's FF session counts from ``u_ctx.g_map[8].map_q[6]``. The views
session had picked the register at the mean clock arrival before the extracted wires were in.

The views session now reads the constraints again after the extraction before it writes each
SDC (commit 457bb60). The same build then read:

=============  ==================  ==================  ==================
Mode, corner   SDC before wires    SDC on the wires    Sign-off top
=============  ==================  ==================  ==================
func SS        +43.3 / +18.7       +43.3 / +18.8       +43.3 / +18.8
func TT        +200.5 / +6.8       +185.2 / +13.6      +188.8 / +13.6
func FF        +275.8 / +0.9       +259.3 / +10.1      +264.5 / +10.1
shift SS       +287.7 / +18.7      +287.7 / +18.8      +287.7 / +18.8
shift TT       +542.5 / +6.8       +542.5 / +13.6      +542.5 / +13.6
shift FF       +684.0 / +0.9       +684.0 / +10.1      +684.0 / +10.1
=============  ==================  ==================  ==================

Each entry gives setup and then hold, in ps. Sign-off's column is its ``slack`` group on the same layout
(``runs/extraction.rst``). The reading of the set now gives sign-off's worst hold at every mode and
corner and its setup at SS, although it times the slices flat. Functional setup at TT and FF reads
a few ps below sign-off, on paths with well over 100 ps to spare. The
release 1.1 run read the set again (``runs/release_1.1.rst``).

Not compared
------------

In the reading of 16953ed above, the TT corner was not timed, and the SRAM's arcs in every session come from its typical-only
view, so every path that reads a macro is an estimate.
