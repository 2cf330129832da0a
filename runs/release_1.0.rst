Release 1.0 run
===============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit dfb6582, the release
commit, with an empty build folder. It rebuilt both levels from the RTL to GDS through the change
stage, ran the sign-off command (``signoff`` 1.6d) in full on the slice and then on the top in
both modes, and ran every project check. It ended with exit status 0 after 12,214 s (3 hours 24
minutes). By the times at which the log was read, the slice's flow and sign-off took about 25
minutes, the top's flow about 6, the top's sign-off about 2 hours 10 minutes, of which DRC took
6,820 s, and the project's checks about 43 minutes, while a CI trial ran beside them for 17 of
those minutes (``runs/ci_lanes.rst``). ``make handoff`` and ``make handoff-read`` then ran in the same clone (below). The
recording run wrote ``runs/signoff.csv``.

::

  PASS  drc          3 of 3 items passed, 1179 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 6820 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  check_flat_timing: PASS
  check_clock_tree: PASS
  check_idle_power: PASS idle power is 13.2% of full load
  check_scan_shift: PASS all 116 chains shift
  check_ir_sum: VDD       0.562    1.317    1.880    3.000
  check_ir_sum: VSS       0.434    1.264    1.699    3.000
  check_top_floorplan: PASS pins, slices, channels, layers and chains as the specification gives them
  own-checks: PASS

Both levels are signed off, and ``signoff/pending`` is empty. The RTL is the frozen RTL of
commit bf4f327. Against the run of commit 16953ed (``runs/release_signoff.rst``), three changes
reach the layout or the sign-off: the change stage reads its constraints again once the
extracted wires are in and pads hold to 10 ps in place of 5 ps at both levels
(``runs/eco_stage.rst``), and the bench tests each compare group of every miss entry behind a
range pass (``runs/bench_mutants.rst``, fourth round). The top was synthesized and laid out
again, because its synthesis and layout are timed against the slice's views, which the slice's
change stage altered.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Slice, 16953ed
     - Slice, dfb6582
     - Top, 16953ed
     - Top, dfb6582
   * - Setup slack, worst mode and corner
     - +109.1 ps
     - +109.1 ps
     - +56.1 ps
     - +37.7 ps
   * - Hold slack, worst mode and corner
     - +5.2 ps
     - +9.5 ps
     - +5.9 ps
     - +6.0 ps
   * - Flat setup / hold (``check-flat-timing``)
     -
     -
     - +58.4 / +0.9 ps
     - +27.0 ps (func SS) / +6.0 ps (func and shift FF)
   * - Core clock skew / insertion, flat (``check-clock-tree``)
     -
     -
     - 72.5 / 500.9 ps (SS), 45.7 / 297.1 ps (FF)
     - 70.1 / 489.4 ps (SS), 34.6 / 285.8 ps (FF)
   * - Slice plus top drop, VDD / VSS (``check-ir-sum``, estimates)
     -
     -
     - 1.88% / 1.70%
     - 1.88% / 1.70%, limit 3%
   * - Idle standard-cell power (``check-idle-power``)
     -
     -
     - 13.1%
     - 13.2% (32.0 mW full, 4.2 mW idle)
   * - Utilization / channels / SLVT
     - 52.62%
     - 52.63%
     - 10.032 um / 0%
     - 10.032 um / 0%
   * - Static drop, worst rail, full-load window (estimates)
     - 0.56%
     - 0.56% (3.94 mV)
     - 1.32% (9.22 mV)
     - 1.32% (9.22 mV)
   * - Power, full-load window (estimates)
     - 23.1 mW
     - 23.1 mW
     - 196.7 mW
     - 196.6 mW with eight slices
   * - Standard cells synthesized / routed, the level's own
     - 15,193 / 17,561
     - 15,193 / 17,572
     - 27,767 / 38,633
     - 28,266 / 39,078
   * - Cell area / wire length
     - 2,762 um2 / 150 mm
     - 2,763 um2 / 150 mm
     - 6,440 um2 / 870 mm
     - 6,418 um2 / 868 mm
   * - Die area, goal
     - 17,199 um2
     - 17,199 um2, at most 17,200
     - 182,790 um2
     - 182,790 um2, at most 182,800
   * - Mutants, general / control
     - 26 of 30 / 17 of 20
     - 27 of 30 / 17 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 100% / 100%
     - 99.9% / 99.5%
     - 99.9% / 99.5%
   * - Scan shift
     -
     -
     - 116 chains
     - 116 chains: 18 of 376 flops, one of 375, one of 56, 88 of 305 and 8 of 302
   * - DRC, LVS, routing
     - clean
     - clean
     - clean
     - clean

Hold rose on the slice by 4.3 ps, and the flat hold of the whole block at FF from +0.9 to
+6.0 ps: the input-port ends that set the old figure now have their margin. The top's worst
hold end, a scan shift path inside the register block, reads +6.0 ps at sign-off, where the change
stage ended with +8.9 ps as its worst and said that it fell short of its margin; whether the stage
read this end as its worst was not checked. The top's setup fell from +56.1 to +37.7 ps,
and flat setup from +58.4 to +27.0 ps. No setting of the top's flow changed; the top was placed
and routed again against the altered slice views, and the new placement ends with less slack on
the response-credit paths from ``tr0_rsp_ready`` and ``tr1_rsp_ready``. Setup is still met with
the 35 ps uncertainty on top, at both levels and flat.

Hand-off
--------

``make handoff`` then wrote ``build/handoff`` in the same clone, and ``make handoff-read`` read it;
the two took 625 s together. The manifest names the release commit and says that the tree held
one uncommitted change, ``runs/signoff.csv``, which the recording run had just written::

  commit dfb6582872be8f61318ef6ed2492e6cc367d63a5
  built with uncommitted changes in 1 files:
     M runs/signoff.csv

It lists 21 files: GDS, LEF, Liberty at SS, TT and FF, the timing and LVS netlists, SPEF and the
SDC of both modes for each level, and ``FIGURES.rst`` (``handoff_figures: PASS``). Every view but
the two GDS files and the pages that name the commit is the same to the byte as the main build's
set from commit d33073e, whose flow, constraints and RTL are those of the release commit; the
GDS files differ in their time stamps.

The reading checked both LEFs against their Liberty views (``handoff_read: PASS abstracts``) and
timed the set flat in each mode at SS, TT and FF, from the hand-off files and the kit alone. Every
session passed, with 1,655 drivers without parasitics, each of them driving no load:

=============  ============  ============  ============
Mode, corner   Setup         Hold          Sign-off top
=============  ============  ============  ============
func SS        +32.7 ps      +16.8 ps      +37.7 / +21.1 ps
func TT        +184.5 ps     +14.6 ps      +187.8 / +14.7 ps
func FF        +265.1 ps     +10.1 ps      +267.0 / +6.0 ps
shift SS       +291.7 ps     +16.8 ps      +297.7 / +21.1 ps
shift TT       +553.5 ps     +14.6 ps      +553.3 / +14.7 ps
shift FF       +700.4 ps     +10.1 ps      +698.3 / +6.0 ps
=============  ============  ============  ============

The last column is sign-off's top, setup and then hold, with the slices as their Liberty views
and sign-off's own extraction. The reading times each slice copy flat on the set's SPEF, which
comes from the flow's extraction. Its worst setup end is sign-off's, the response credit from
``tr1_rsp_ready``, 5 ps lower at SS. Its worst hold at FF is another scan shift path
(``g_port[1].u_port_in.stage_data[68]`` into ``u_ctx.g_entry[27].pasid_q[16]``, +10.1 ps); the
end that sign-off reads at +6.0 ps reads better on the set's extraction. The project's flat check
on sign-off's extraction read +27.0 ps and +6.0 ps. The gaps between the two extractions were not
looked into further.

Worst paths
-----------

The ten worst ends of each kind come from ``make worst-paths`` of commit d33073e (``make
worst-paths BUILD=... WORST_SIGNOFF=...`` on this run's build folder), which times sign-off's own
layout and extraction of each corner with the project's constraints. In the shift mode it holds
the scan flops' enables and leaves the clock gates' test enables free before it reads the
constraints, so that the gated registers are timed and the port budgets count from every
register. Its worst setup and hold figures equal sign-off's at every level, mode and corner, all 24 of
them. Each list gives the slack in ps, the end and its start; a line above each says what limits
it. An end on ``SI`` is a scan shift path, which the functional mode times as well.

iotlb_slice, func, SS, setup (project report, 10 ends). Logic depth: the set number of stage 3 selects the way's data into the response PPN register through the answer choice, with one miss-queue install path beside it.

::

       109.1  u_pipe.e4_ppn[15]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       109.1  u_pipe.e4_ppn[16]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       109.4  u_pipe.e4_ppn[18]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       110.4  u_pipe.e4_ppn[22]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       110.7  u_missq.install_allowed$_DFFE_PP_  from  u_missq.install_entry_q[2]$_SDFFE_PP0P_
       112.4  u_pipe.e4_ppn[9]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       112.4  u_pipe.e4_ppn[23]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       112.4  u_pipe.e4_ppn[5]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       112.5  u_pipe.e4_ppn[8]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
       113.2  u_pipe.e4_attr[2]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_

iotlb_slice, func, SS, hold (project report, 10 ends). Ports at their 20 ps minimum input delay against the mean register clock: scan inputs into the first flop of a chain, and request and fill data into their input registers.

::

        15.9  u_missq.entry_store[3].payload_q[22]$_DFF_P_/SI  from  scan_in[2]
        18.4  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        18.8  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        18.8  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        18.9  u_missq.access_equal[0]$_DFF_P_/SI  from  scan_in[5]
        19.8  u_missq.fill_word[47]$_DFF_P_  from  fill_data[47]
        20.9  u_state.set_row[67].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[10]
        22.1  u_state.set_row[49].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[8]
        22.5  u_in.queue_place[1].data_q[50]$_DFFE_PP_/SI  from  scan_in[1]
        22.5  u_missq.entry_store[7].payload_q[2]$_DFF_P_/SI  from  scan_in[6]

iotlb_slice, func, TT, setup (project report, 10 ends). The root clock gate's enable from req_valid at the port's 450 ps budget, then the miss queue's answer multiplexer.

::

       294.8  u_root_gate.u_icg/ENA  from  req_valid
       418.1  u_missq.answer_data[24]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       418.5  u_missq.answer_data[38]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       418.5  u_missq.answer_data[17]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       418.5  u_missq.answer_data[42]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       418.8  u_missq.answer_data[16]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       419.1  u_missq.answer_data[18]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       419.3  u_missq.answer_data[5]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       419.5  u_missq.answer_data[33]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
       419.5  u_missq.answer_data[35]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_

iotlb_slice, func, TT, hold (project report, 10 ends). Request and fill data into their input registers at the 20 ps minimum input delay.

::

        12.8  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        16.1  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        16.2  u_missq.fill_word[44]$_DFF_P_  from  fill_data[44]
        16.3  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        16.3  u_missq.fill_word[42]$_DFF_P_  from  fill_data[42]
        16.3  u_missq.fill_word[36]$_DFF_P_  from  fill_data[36]
        16.4  u_missq.fill_word[45]$_DFF_P_  from  fill_data[45]
        16.4  u_missq.fill_word[41]$_DFF_P_  from  fill_data[41]
        16.5  u_missq.fill_word[39]$_DFF_P_  from  fill_data[39]
        16.5  u_missq.fill_word[27]$_DFF_P_  from  fill_data[27]

iotlb_slice, func, FF, setup (project report, 10 ends). The root and input gate enables from req_valid at the port's budget; every data path has over 550 ps.

::

       375.6  u_root_gate.u_icg/ENA  from  req_valid
       495.8  u_in.u_input_gate.u_icg/ENA  from  req_valid
       556.3  u_in.input_data[49]$_DFF_P_  from  req_data[49]
       556.4  u_in.input_data[37]$_DFF_P_  from  req_data[37]
       556.4  u_in.input_data[30]$_DFF_P_  from  req_data[30]
       556.5  u_in.input_data[17]$_DFF_P_  from  req_data[17]
       556.5  u_in.input_data[32]$_DFF_P_  from  req_data[32]
       556.6  u_in.input_data[21]$_DFF_P_  from  req_data[21]
       556.6  u_in.input_data[47]$_DFF_P_  from  req_data[47]
       556.6  u_in.input_data[14]$_DFF_P_  from  req_data[14]

iotlb_slice, func, FF, hold (project report, 10 ends). Scan shift paths between neighbouring flops of a chain (QN to SI), which the change stage padded to its 10 ps margin on its own extraction.

::

         9.5  u_state.set_row[197].lru_bits[0]$_SDFF_PP0_/SI  from  u_state.set_row[243].lru_bits[2]$_SDFF_PP0_
         9.5  u_pipe.e3_vpn[29]$_DFF_P_/SI  from  u_pipe.e4_vpn[29]$_DFF_P_
         9.6  u_pipe.e3_tag[7]$_DFF_P_/SI  from  u_pipe.rsp_data[16]$_DFF_P_
         9.7  u_missq.entry_window[2][0]$_SDFFE_PP0P_/SI  from  u_pipe.e3_entry[0]$_DFF_P_
         9.8  u_missq.entry_store[7].vpn_q[0]$_DFF_P_/SI  from  u_pipe.e4_access[3]$_DFF_P_
         9.9  u_state.set_row[208].lru_bits[1]$_SDFF_PP0_/SI  from  u_state.set_row[243].lru_bits[1]$_SDFF_PP0_
        10.0  u_pipe.e3_tag[5]$_DFF_P_/SI  from  u_pipe.rsp_data[10]$_DFF_P_
        10.0  u_state.set_row[130].lru_bits[2]$_SDFF_PP0_/SI  from  u_state.set_row[149].valid_bits[2]$_SDFF_PP0_
        10.1  u_state.set_row[171].valid_bits[2]$_SDFF_PP0_/SI  from  u_state.set_row[149].valid_bits[0]$_SDFF_PP0_
        10.2  u_missq.install_allowed$_DFFE_PP_/SI  from  u_pipe.e3_ctx[4]$_DFF_P_

iotlb_slice, shift, SS, setup (project report, 10 ends). Scan outputs against the 4.5 ns output budget of the 10 ns shift clock.

::

      5117.9  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
      5145.9  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
      5154.0  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
      5161.1  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
      5195.2  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_
      5196.5  scan_out[9]  from  u_state.set_row[116].lru_bits[2]$_SDFF_PP0_
      5203.6  scan_out[0]  from  u_in.queue_place[2].data_q[17]$_DFFE_PP_
      5216.3  scan_out[4]  from  u_missq.entry_valid[1]$_SDFFE_PP0P_
      5228.1  scan_out[6]  from  u_state.set_row[144].valid_bits[2]$_SDFF_PP0_
      5234.9  scan_out[7]  from  u_state.set_row[58].valid_bits[3]$_SDFF_PP0_

iotlb_slice, shift, SS, hold (project report, 10 ends). The same port ends as in the functional mode at SS, since the shift constraints keep the 20 ps minimum input delay.

::

        15.9  u_missq.entry_store[3].payload_q[22]$_DFF_P_/SI  from  scan_in[2]
        18.4  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        18.8  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        18.8  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        18.9  u_missq.access_equal[0]$_DFF_P_/SI  from  scan_in[5]
        19.8  u_missq.fill_word[47]$_DFF_P_  from  fill_data[47]
        20.9  u_state.set_row[67].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[10]
        22.1  u_state.set_row[49].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[8]
        22.5  u_in.queue_place[1].data_q[50]$_DFFE_PP_/SI  from  scan_in[1]
        22.5  u_missq.entry_store[7].payload_q[2]$_DFF_P_/SI  from  scan_in[6]

iotlb_slice, shift, TT, setup (project report, 10 ends). As at SS.

::

      5242.0  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
      5257.0  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
      5262.5  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
      5267.7  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
      5289.7  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_
      5290.4  scan_out[9]  from  u_state.set_row[116].lru_bits[2]$_SDFF_PP0_
      5294.6  scan_out[0]  from  u_in.queue_place[2].data_q[17]$_DFFE_PP_
      5298.4  scan_out[4]  from  u_missq.entry_valid[1]$_SDFFE_PP0P_
      5309.6  scan_out[6]  from  u_state.set_row[144].valid_bits[2]$_SDFF_PP0_
      5313.7  scan_out[7]  from  u_state.set_row[58].valid_bits[3]$_SDFF_PP0_

iotlb_slice, shift, TT, hold (project report, 10 ends). The same ends as in the functional mode at TT.

::

        12.8  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        16.1  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        16.2  u_missq.fill_word[44]$_DFF_P_  from  fill_data[44]
        16.3  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        16.3  u_missq.fill_word[42]$_DFF_P_  from  fill_data[42]
        16.3  u_missq.fill_word[36]$_DFF_P_  from  fill_data[36]
        16.4  u_missq.fill_word[45]$_DFF_P_  from  fill_data[45]
        16.4  u_missq.fill_word[41]$_DFF_P_  from  fill_data[41]
        16.5  u_missq.fill_word[39]$_DFF_P_  from  fill_data[39]
        16.5  u_missq.fill_word[27]$_DFF_P_  from  fill_data[27]

iotlb_slice, shift, FF, setup (project report, 10 ends). As at SS.

::

      5310.1  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
      5316.0  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
      5320.6  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
      5325.3  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
      5341.2  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_
      5342.0  scan_out[9]  from  u_state.set_row[116].lru_bits[2]$_SDFF_PP0_
      5342.9  scan_out[4]  from  u_missq.entry_valid[1]$_SDFFE_PP0P_
      5344.1  scan_out[0]  from  u_in.queue_place[2].data_q[17]$_DFFE_PP_
      5354.5  scan_out[6]  from  u_state.set_row[144].valid_bits[2]$_SDFF_PP0_
      5357.4  scan_out[7]  from  u_state.set_row[58].valid_bits[3]$_SDFF_PP0_

iotlb_slice, shift, FF, hold (project report, 10 ends). The same scan shift paths as in the functional mode at FF.

::

         9.5  u_state.set_row[197].lru_bits[0]$_SDFF_PP0_/SI  from  u_state.set_row[243].lru_bits[2]$_SDFF_PP0_
         9.5  u_pipe.e3_vpn[29]$_DFF_P_/SI  from  u_pipe.e4_vpn[29]$_DFF_P_
         9.6  u_pipe.e3_tag[7]$_DFF_P_/SI  from  u_pipe.rsp_data[16]$_DFF_P_
         9.7  u_missq.entry_window[2][0]$_SDFFE_PP0P_/SI  from  u_pipe.e3_entry[0]$_DFF_P_
         9.8  u_missq.entry_store[7].vpn_q[0]$_DFF_P_/SI  from  u_pipe.e4_access[3]$_DFF_P_
         9.9  u_state.set_row[208].lru_bits[1]$_SDFF_PP0_/SI  from  u_state.set_row[243].lru_bits[1]$_SDFF_PP0_
        10.0  u_pipe.e3_tag[5]$_DFF_P_/SI  from  u_pipe.rsp_data[10]$_DFF_P_
        10.0  u_state.set_row[130].lru_bits[2]$_SDFF_PP0_/SI  from  u_state.set_row[149].valid_bits[2]$_SDFF_PP0_
        10.1  u_state.set_row[171].valid_bits[2]$_SDFF_PP0_/SI  from  u_state.set_row[149].valid_bits[0]$_SDFF_PP0_
        10.2  u_missq.install_allowed$_DFFE_PP_/SI  from  u_pipe.e3_ctx[4]$_DFF_P_

iotlb_top, func, SS, setup (project report, 10 ends). Response credits: tr0_rsp_ready and tr1_rsp_ready at their port budget into the credit counters of the response crossbar, then a counter and a context path.

::

        37.7  u_rsp_xbar.credit_owed[1][1]$_DFF_P_  from  tr1_rsp_ready
        42.1  u_rsp_xbar.credit_owed[1][2]$_DFF_P_  from  tr1_rsp_ready
        42.9  u_rsp_xbar.slice_rsp_credit[5]$_DFF_P_  from  tr1_rsp_ready
        44.0  u_rsp_xbar.credit_owed[6][1]$_DFF_P_  from  tr0_rsp_ready
        46.7  u_rsp_xbar.credit_owed[6][0]$_DFF_P_  from  tr0_rsp_ready
        46.9  u_rsp_xbar.credit_owed[7][1]$_DFF_P_  from  tr0_rsp_ready
        47.2  u_rsp_xbar.credit_owed[5][0]$_DFF_P_  from  tr0_rsp_ready
        47.5  u_regs.misses[31]$_DFF_P_  from  u_regs.misses[0]$_DFF_P_
        47.8  u_ctx.evict_id_q[4]$_DFF_P_  from  g_port[3].u_port_in.stage_data[52]$_DFF_P_
        48.5  u_rsp_xbar.slice_rsp_credit[2]$_DFF_P_  from  tr0_rsp_ready

iotlb_top, func, SS, hold (project report, 10 ends). Scan shift paths between flops of a chain (QN to SI) across the spine.

::

        21.1  u_rsp_xbar.g_entry[8].word_q[49]$_DFF_P_/SI  from  u_regs.fault_count[0]$_DFF_P_
        21.7  u_inv.command[11]$_DFF_P_/SI  from  u_req_xbar.second_older[2]$_DFFE_PP_
        23.9  u_req_xbar.g_entry[0].context_q[2]$_DFF_P_/SI  from  u_req_xbar.credit_count[7][1]$_DFF_P_
        24.9  u_ctx.g_entry[17].pasid_q[2]$_DFF_P_/SI  from  g_port[3].u_port_in.stage_data[57]$_DFF_P_
        25.1  g_port[1].u_port_in.stage_data[49]$_DFF_P_/SI  from  u_req_xbar.credit_q[0]$_DFF_P_
        26.6  u_ptw_if.g_entry[7].data_q[26]$_DFF_P_/SI  from  u_ptw_if.entry_valid[0]$_DFF_P_
        26.9  u_rsp_xbar.g_entry[1].word_q[59]$_DFF_P_/SI  from  u_regs.fault_count[1]$_DFF_P_
        27.3  u_ctx.g_entry[27].pasid_q[16]$_DFF_P_/SI  from  g_port[1].u_port_in.stage_data[68]$_DFF_P_
        27.3  u_rsp_xbar.g_entry[22].word_q[46]$_DFF_P_/SI  from  u_regs.log_port[0]$_DFFE_PP_
        28.5  u_inv.command[10]$_DFF_P_/SI  from  u_ctx.done_q[5][25]$_DFF_P_

iotlb_top, func, TT, setup (project report, 10 ends). The same response-credit paths as at SS.

::

       187.8  u_rsp_xbar.credit_owed[1][1]$_DFF_P_  from  tr1_rsp_ready
       192.8  u_rsp_xbar.credit_owed[1][2]$_DFF_P_  from  tr1_rsp_ready
       194.2  u_rsp_xbar.credit_owed[7][1]$_DFF_P_  from  tr0_rsp_ready
       194.6  u_rsp_xbar.credit_owed[2][1]$_DFF_P_  from  tr0_rsp_ready
       195.4  u_rsp_xbar.slice_rsp_credit[5]$_DFF_P_  from  tr1_rsp_ready
       196.1  u_rsp_xbar.slice_rsp_credit[1]$_DFF_P_  from  tr1_rsp_ready
       196.2  u_rsp_xbar.credit_owed[6][1]$_DFF_P_  from  tr0_rsp_ready
       196.6  u_rsp_xbar.credit_owed[5][0]$_DFF_P_  from  tr0_rsp_ready
       196.6  u_rsp_xbar.credit_owed[1][0]$_DFF_P_  from  tr1_rsp_ready
       197.3  u_rsp_xbar.slice_rsp_credit[2]$_DFF_P_  from  tr0_rsp_ready

iotlb_top, func, TT, hold (project report, 10 ends). Scan shift paths, and walker fill data and translation request data into their port registers at the 0 ps minimum input delay.

::

        14.7  u_rsp_xbar.g_port[2].data_q[40]$_DFF_P_/SI  from  u_rsp_xbar.g_port[0].data_q[35]$_DFF_P_
        15.7  u_inv.command[11]$_DFF_P_/SI  from  u_req_xbar.second_older[2]$_DFFE_PP_
        16.0  u_ctx.g_entry[27].pasid_q[16]$_DFF_P_/SI  from  g_port[1].u_port_in.stage_data[68]$_DFF_P_
        16.2  u_ptw_if.fill_q[19]$_DFF_P_  from  ptw_fill_data[19]
        16.6  u_rsp_xbar.g_entry[27].sequence_q[3]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[13]$_DFF_P_
        16.6  g_port[2].u_port_in.skid_data[52]$_DFF_P_  from  tr2_req_data[52]
        16.6  u_ctx.g_entry[17].pasid_q[2]$_DFF_P_/SI  from  g_port[3].u_port_in.stage_data[57]$_DFF_P_
        16.7  u_req_xbar.g_entry[0].context_q[2]$_DFF_P_/SI  from  u_req_xbar.credit_count[7][1]$_DFF_P_
        16.8  u_ptw_if.fill_q[15]$_DFF_P_  from  ptw_fill_data[15]
        17.3  u_rsp_xbar.g_entry[25].word_q[0]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[23]$_DFF_P_

iotlb_top, func, FF, setup (project report, 10 ends). The same response-credit paths as at SS.

::

       267.0  u_rsp_xbar.credit_owed[1][1]$_DFF_P_  from  tr1_rsp_ready
       271.5  u_rsp_xbar.credit_owed[2][1]$_DFF_P_  from  tr0_rsp_ready
       272.9  u_rsp_xbar.credit_owed[7][1]$_DFF_P_  from  tr0_rsp_ready
       273.3  u_rsp_xbar.credit_owed[1][2]$_DFF_P_  from  tr1_rsp_ready
       273.5  u_rsp_xbar.credit_owed[5][2]$_DFF_P_  from  tr1_rsp_ready
       273.9  u_rsp_xbar.credit_owed[1][0]$_DFF_P_  from  tr1_rsp_ready
       274.7  u_rsp_xbar.slice_rsp_credit[5]$_DFF_P_  from  tr1_rsp_ready
       275.6  u_rsp_xbar.slice_rsp_credit[1]$_DFF_P_  from  tr1_rsp_ready
       276.0  u_rsp_xbar.credit_owed[6][0]$_DFF_P_  from  tr0_rsp_ready
       276.1  u_rsp_xbar.credit_owed[6][1]$_DFF_P_  from  tr0_rsp_ready

iotlb_top, func, FF, hold (project report, 10 ends). A scan shift path inside the register block at +6.0 ps, where the change stage's worst end after its repair read +8.9 ps, then walker fill data at the port's 0 ps minimum delay and scan shift paths near the 10 ps margin.

::

         6.0  u_regs.fault_count[0]$_DFF_P_/SI  from  u_rsp_xbar.g_entry[7].word_q[49]$_DFF_P_
         8.4  u_ptw_if.fill_q[15]$_DFF_P_  from  ptw_fill_data[15]
         8.5  u_ptw_if.fill_q[0]$_DFF_P_  from  ptw_fill_data[0]
         8.5  u_ptw_if.fill_q[19]$_DFF_P_  from  ptw_fill_data[19]
         8.6  g_port[0].u_port_in.skid_data[23]$_DFF_P_/SI  from  g_port[1].u_port_in.skid_data[5]$_DFF_P_
         8.7  u_rsp_xbar.g_port[2].data_q[40]$_DFF_P_/SI  from  u_rsp_xbar.g_port[0].data_q[35]$_DFF_P_
         8.9  u_ptw_if.fill_q[46]$_DFF_P_  from  ptw_fill_data[46]
         8.9  g_port[0].u_port_in.skid_data[69]$_DFF_P_/SI  from  u_ctx.g_entry[26].pasid_q[11]$_DFF_P_
         9.0  u_ctx.done_q[5][25]$_DFF_P_/SI  from  u_inv.command[31]$_DFF_P_
         9.0  u_req_xbar.g_entry[7].context_q[4]$_DFF_P_/SI  from  g_port[1].u_port_in.skid_data[50]$_DFF_P_

iotlb_top, shift, SS, setup (project report, 10 ends). APB-domain paths from the clock-crossing request address into the counter registers on the 10 ns shift clock.

::

       297.7  u_regs.misses[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       297.9  u_regs.hits[6]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       298.0  u_regs.hits[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       298.2  u_regs.hits[7]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       298.3  u_regs.misses[5]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       298.9  u_regs.misses[8]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       299.1  u_regs.hits[8]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       299.5  u_regs.hits[10]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       299.9  u_regs.invalidations[4]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       300.0  u_regs.faults[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_

iotlb_top, shift, SS, hold (project report, 10 ends). The same scan shift paths as in the functional mode at SS.

::

        21.1  u_rsp_xbar.g_entry[8].word_q[49]$_DFF_P_/SI  from  u_regs.fault_count[0]$_DFF_P_
        21.7  u_inv.command[11]$_DFF_P_/SI  from  u_req_xbar.second_older[2]$_DFFE_PP_
        23.9  u_req_xbar.g_entry[0].context_q[2]$_DFF_P_/SI  from  u_req_xbar.credit_count[7][1]$_DFF_P_
        24.9  u_ctx.g_entry[17].pasid_q[2]$_DFF_P_/SI  from  g_port[3].u_port_in.stage_data[57]$_DFF_P_
        25.1  g_port[1].u_port_in.stage_data[49]$_DFF_P_/SI  from  u_req_xbar.credit_q[0]$_DFF_P_
        26.6  u_ptw_if.g_entry[7].data_q[26]$_DFF_P_/SI  from  u_ptw_if.entry_valid[0]$_DFF_P_
        26.9  u_rsp_xbar.g_entry[1].word_q[59]$_DFF_P_/SI  from  u_regs.fault_count[1]$_DFF_P_
        27.3  u_ctx.g_entry[27].pasid_q[16]$_DFF_P_/SI  from  g_port[1].u_port_in.stage_data[68]$_DFF_P_
        27.3  u_rsp_xbar.g_entry[22].word_q[46]$_DFF_P_/SI  from  u_regs.log_port[0]$_DFFE_PP_
        28.5  u_inv.command[10]$_DFF_P_/SI  from  u_ctx.done_q[5][25]$_DFF_P_

iotlb_top, shift, TT, setup (project report, 10 ends). As at SS.

::

       553.3  u_regs.misses[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       553.5  u_regs.hits[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       553.7  u_regs.hits[6]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       554.0  u_regs.misses[5]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       554.0  u_regs.hits[7]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       554.6  u_regs.misses[8]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       554.8  u_regs.hits[8]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       555.4  u_regs.misses[10]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       555.7  u_regs.invalidations[2]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       555.7  u_regs.faults[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_

iotlb_top, shift, TT, hold (project report, 10 ends). The same ends as in the functional mode at TT: scan shift paths, and walker fill and request data at the 0 ps minimum input delay.

::

        14.7  u_rsp_xbar.g_port[2].data_q[40]$_DFF_P_/SI  from  u_rsp_xbar.g_port[0].data_q[35]$_DFF_P_
        15.7  u_inv.command[11]$_DFF_P_/SI  from  u_req_xbar.second_older[2]$_DFFE_PP_
        16.0  u_ctx.g_entry[27].pasid_q[16]$_DFF_P_/SI  from  g_port[1].u_port_in.stage_data[68]$_DFF_P_
        16.2  u_ptw_if.fill_q[19]$_DFF_P_  from  ptw_fill_data[19]
        16.6  u_rsp_xbar.g_entry[27].sequence_q[3]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[13]$_DFF_P_
        16.6  g_port[2].u_port_in.skid_data[52]$_DFF_P_  from  tr2_req_data[52]
        16.6  u_ctx.g_entry[17].pasid_q[2]$_DFF_P_/SI  from  g_port[3].u_port_in.stage_data[57]$_DFF_P_
        16.7  u_req_xbar.g_entry[0].context_q[2]$_DFF_P_/SI  from  u_req_xbar.credit_count[7][1]$_DFF_P_
        16.8  u_ptw_if.fill_q[15]$_DFF_P_  from  ptw_fill_data[15]
        17.3  u_rsp_xbar.g_entry[25].word_q[0]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[23]$_DFF_P_

iotlb_top, shift, FF, setup (project report, 10 ends). As at SS.

::

       698.3  u_regs.misses[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       698.4  u_regs.hits[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       698.4  u_regs.misses[10]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       698.8  u_regs.hits[6]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       699.0  u_regs.hits[7]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       699.1  u_regs.misses[5]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       699.5  u_regs.misses[8]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       699.7  u_regs.hits[8]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       700.7  u_regs.faults[3]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_
       700.8  u_regs.invalidations[4]$_DFF_P_  from  u_apb.u_cdc.request_address[10]$_DFFE_PP_

iotlb_top, shift, FF, hold (project report, 10 ends). The same ends as in the functional mode at FF.

::

         6.0  u_regs.fault_count[0]$_DFF_P_/SI  from  u_rsp_xbar.g_entry[7].word_q[49]$_DFF_P_
         8.4  u_ptw_if.fill_q[15]$_DFF_P_  from  ptw_fill_data[15]
         8.5  u_ptw_if.fill_q[0]$_DFF_P_  from  ptw_fill_data[0]
         8.5  u_ptw_if.fill_q[19]$_DFF_P_  from  ptw_fill_data[19]
         8.6  g_port[0].u_port_in.skid_data[23]$_DFF_P_/SI  from  g_port[1].u_port_in.skid_data[5]$_DFF_P_
         8.7  u_rsp_xbar.g_port[2].data_q[40]$_DFF_P_/SI  from  u_rsp_xbar.g_port[0].data_q[35]$_DFF_P_
         8.9  u_ptw_if.fill_q[46]$_DFF_P_  from  ptw_fill_data[46]
         8.9  g_port[0].u_port_in.skid_data[69]$_DFF_P_/SI  from  u_ctx.g_entry[26].pasid_q[11]$_DFF_P_
         9.0  u_ctx.done_q[5][25]$_DFF_P_/SI  from  u_inv.command[31]$_DFF_P_
         9.0  u_req_xbar.g_entry[7].context_q[4]$_DFF_P_/SI  from  g_port[1].u_port_in.skid_data[50]$_DFF_P_

Not run
-------

The drop, power and current figures rest on the SRAM's Liberty power and its typical-only view,
so they are estimates, as sign-off notes. No dynamic drop was run, and no electromigration limit
was checked, because the kit's technology LEF gives no current-density limits. DRC covered the
windows that the deck drew. The kit has no LVS deck, so sign-off traced metal and vias to the
cells' pins and extracted no devices. The Murphi models are not part of ``make signoff`` and were
not run for this release.
