Sign-off from a clean checkout
==============================

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit 16953ed with an empty
build folder. It rebuilt both levels from the RTL to GDS through the change stage, ran the
sign-off command in full on the slice and then on the top in both modes, and ran every project
check. The slice's sign-off took about 25 minutes and the top's about 2 hours, most of it
in DRC. The recording run wrote ``runs/signoff.csv``.

::

  SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  goals        1 of 1 items passed, 0 s
  PASS  drc          3 of 3 items passed, 6856 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  check_idle_power: PASS idle power is 13.1% of full load
  check_scan_shift: PASS all 116 chains shift
  check_ir_sum: VDD       0.562    1.317    1.880    3.000
  check_ir_sum: VSS       0.434    1.264    1.698    3.000
  check_top_floorplan: PASS pins, slices, channels, layers and chains as the specification gives them
  own-checks: PASS

Both levels are signed off. The RTL is the frozen RTL of commit bf4f327. Against the earlier
release run of commit fbe548c, the layout flow changed in four ways: the scripts keep to
OpenROAD's commands, each level ends with the change stage (``runs/eco_stage.rst``), limit
repair at the top's global route runs only where a limit is broken, and hold is padded once and
only where it misses its margin (``runs/top_cell_classes.rst``). The outlines joined the locked
limits as goals, which both levels meet.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Slice, 16953ed
     - Top, fbe548c
     - Top, 16953ed
   * - Setup slack, worst mode and corner
     - +109.1 ps
     - +26.8 ps
     - +56.1 ps
   * - Hold slack, worst mode and corner
     - +5.2 ps
     - +12.5 ps
     - +5.9 ps
   * - Flat setup / hold (``check-flat-timing``)
     -
     - +22.4 / +9.7 ps
     - +58.4 ps (func SS) / +0.9 ps (func FF)
   * - Core clock skew / insertion, flat (``check-clock-tree``)
     -
     - 66.9 / 500.1 ps (SS), 41.4 / 301.6 ps (FF)
     - 72.5 / 500.9 ps (SS), 45.7 / 297.1 ps (FF)
   * - Slice plus top drop, VDD / VSS (``check-ir-sum``, estimates)
     -
     - 1.88% / 1.70%
     - 1.88% / 1.70%, limit 3%
   * - Idle standard-cell power (``check-idle-power``)
     -
     - 13.1%
     - 13.1% (32.0 mW full, 4.2 mW idle)
   * - Utilization / channels / SLVT
     - 52.62%
     - 10.03 um / 0%
     - 10.032 um / 0%
   * - Static drop, worst rail, full-load window (estimates)
     - 0.56%
     - 1.32% (9.22 mV)
     - 1.32% (9.22 mV)
   * - Power, full-load window (estimates)
     - 23.1 mW
     - 196.9 mW
     - 196.7 mW with eight slices
   * - Standard cells of the level's own, routed
     - 17,561
     - 53,440
     - 38,633
   * - Cell area / wire length
     - 2,762 um2 / 150 mm
     - 7,410 um2 / 890 mm
     - 6,440 um2 / 870 mm
   * - Die area, goal
     - 17,199 um2, at most 17,200
     - 182,790 um2
     - 182,790 um2, at most 182,800
   * - Mutants, general / control
     - 26 of 30 / 17 of 20
     - 26 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - Coverage, lines / branches
     - 100% / 100%
     - 99.9% / 99.5%
     - 99.9% / 99.5%
   * - DRC, LVS, routing
     - clean
     - clean
     - clean

The top's setup improved by 29 ps, because the 12,000 buffers that the router had put on nets
over the slices are gone and hold buffers no longer sit on the late port paths. Hold fell from
+12.5 to +5.9 ps, as the change stage now pads to a 5 ps margin on the router's extraction and no
further, and sign-off read the slice 3.2 ps and the top 0.8 ps below the router. Power moved by
0.2 mW, since the slices carry nearly all of it. The flat hold of the whole block at FF fell from
+9.7 to +0.9 ps. It still passes, but the end was not looked at; the margin of 5 ps in each
level's change stage leaves little for the difference between a level timed alone and flat.

Worst paths
-----------

The ten worst ends of each kind in the functional mode come from ``make worst-paths``, which
times sign-off's own layout and extraction of each corner with the project's constraints; its
worst figures match sign-off's at every corner. In the shift mode that session did not
reproduce sign-off's scan paths (it reported the root clock gate's enable alone), so the shift
lists are sign-off's own reports, which hold five ends of each path group. Each list gives the
slack in ps, the end and its start. A line above each says what limits it.

iotlb_slice, func, SS, setup (project report, 10 ends). Logic depth: the set number of stage 3 selects the way's data into the response PPN register, through the answer choice.

::

    109.1  u_pipe.e4_ppn[15]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    109.2  u_pipe.e4_ppn[16]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    109.4  u_pipe.e4_ppn[18]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    110.4  u_pipe.e4_ppn[22]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    110.7  u_missq.install_allowed$_DFFE_PP_  from  u_missq.install_entry_q[2]$_SDFFE_PP0P_
    112.4  u_pipe.e4_ppn[23]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    112.4  u_pipe.e4_ppn[9]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    112.5  u_pipe.e4_ppn[5]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    112.5  u_pipe.e4_ppn[8]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_
    113.2  u_pipe.e4_attr[2]$_DFF_P_  from  u_pipe.e3_set[2]$_DFF_P_

iotlb_slice, func, SS, hold (project report, 10 ends). Scan inputs into the first flop of a chain, with the 20 ps minimum input delay against the mean register clock.

::

      5.2  u_missq.entry_store[7].vpn_q[9]$_DFF_P_  from  scan_in[9]
      6.8  u_state.set_row[230].lru_bits[1]$_SDFF_PP0_  from  scan_in[4]
      8.0  u_state.set_row[179].valid_bits[0]$_SDFF_PP0_  from  scan_in[3]
     10.7  u_state.set_row[130].lru_bits[0]$_SDFF_PP0_  from  scan_in[7]
     14.2  u_state.set_row[59].lru_bits[2]$_SDFF_PP0_  from  scan_in[11]
     15.9  u_missq.entry_store[3].payload_q[22]$_DFF_P_  from  scan_in[2]
     18.4  u_in.input_data[59]$_DFF_P_  from  req_data[59]
     18.8  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
     18.8  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
     18.9  u_missq.access_equal[0]$_DFF_P_  from  scan_in[5]

iotlb_slice, func, TT, setup (project report, 10 ends). The root clock gate's enable from req_valid, which has the port's 450 ps budget, then the miss queue's answer mux.

::

    294.8  u_root_gate.u_icg/ENA  from  req_valid
    418.1  u_missq.answer_data[24]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    418.5  u_missq.answer_data[17]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    418.5  u_missq.answer_data[38]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    418.5  u_missq.answer_data[42]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    418.8  u_missq.answer_data[16]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    419.1  u_missq.answer_data[18]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    419.3  u_missq.answer_data[5]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    419.5  u_missq.answer_data[33]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_
    419.5  u_missq.answer_data[35]$_DFF_P_  from  u_missq.entry_filled[1]$_SDFFE_PP0P_

iotlb_slice, func, TT, hold (project report, 10 ends). The same scan input ends.

::

      7.8  u_state.set_row[230].lru_bits[1]$_SDFF_PP0_  from  scan_in[4]
      8.1  u_state.set_row[179].valid_bits[0]$_SDFF_PP0_  from  scan_in[3]
     10.2  u_state.set_row[130].lru_bits[0]$_SDFF_PP0_  from  scan_in[7]
     11.2  u_state.set_row[59].lru_bits[2]$_SDFF_PP0_  from  scan_in[11]
     12.3  u_missq.entry_store[7].vpn_q[9]$_DFF_P_  from  scan_in[9]
     12.8  u_in.input_data[59]$_DFF_P_  from  req_data[59]
     16.1  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
     16.2  u_missq.fill_word[44]$_DFF_P_  from  fill_data[44]
     16.3  u_missq.fill_word[42]$_DFF_P_  from  fill_data[42]
     16.3  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]

iotlb_slice, func, FF, setup (project report, 10 ends). The root and input gate enables from req_valid at the port's budget; at FF every data path has over 500 ps.

::

    374.5  u_root_gate.u_icg/ENA  from  req_valid
    494.6  u_in.u_input_gate.u_icg/ENA  from  req_valid
    555.2  u_in.input_data[37]$_DFF_P_  from  req_data[37]
    555.2  u_in.input_data[49]$_DFF_P_  from  req_data[49]
    555.3  u_in.input_data[30]$_DFF_P_  from  req_data[30]
    555.4  u_in.input_data[14]$_DFF_P_  from  req_data[14]
    555.4  u_in.input_data[17]$_DFF_P_  from  req_data[17]
    555.4  u_in.input_data[21]$_DFF_P_  from  req_data[21]
    555.4  u_in.input_data[32]$_DFF_P_  from  req_data[32]
    555.4  u_in.input_data[47]$_DFF_P_  from  req_data[47]

iotlb_slice, func, FF, hold (project report, 10 ends). Scan inputs and a scan shift path inside the pipeline, each padded to the change stage's 5 ps margin.

::

      6.3  u_state.set_row[179].valid_bits[0]$_SDFF_PP0_  from  scan_in[3]
      6.8  u_state.set_row[230].lru_bits[1]$_SDFF_PP0_  from  scan_in[4]
      7.8  u_pipe.e3_way[2]$_DFF_P_  from  u_pipe.e4_vpn[30]$_DFF_P_
      8.0  u_state.set_row[130].lru_bits[0]$_SDFF_PP0_  from  scan_in[7]
      8.1  u_state.set_row[59].lru_bits[2]$_SDFF_PP0_  from  scan_in[11]
      8.5  u_missq.entry_store[2].vpn_q[16]$_DFF_P_  from  u_pipe.e4_vpn[14]$_DFF_P_
      8.9  u_sweep.sweep_ids[27]$_SDFF_PP0_  from  u_pipe.e4_ctx[4]$_DFF_P_
      9.3  u_pipe.e3_vpn[19]$_DFF_P_  from  u_pipe.e4_vpn[3]$_DFF_P_
      9.5  u_pipe.e3_vpn[29]$_DFF_P_  from  u_pipe.e4_vpn[29]$_DFF_P_
      9.5  u_state.set_row[197].lru_bits[0]$_SDFF_PP0_  from  u_state.set_row[243].lru_bits[2]$_SDFF_PP0_

iotlb_slice, shift, SS, setup (sign-off report, 5 ends). The last flop of each chain to its scan_out at the 100 MHz shift clock and the 4 ns output budget.

::

   5117.9  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
   5145.8  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
   5154.0  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
   5161.1  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
   5195.2  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_

iotlb_slice, shift, SS, hold (sign-off report, 5 ends). The same scan input ends as in the functional mode, which has the same hold checks.

::

      5.2  u_missq.entry_store[7].vpn_q[9]$_DFF_P_  from  scan_in[9]
      6.8  u_state.set_row[230].lru_bits[1]$_SDFF_PP0_  from  scan_in[4]
      8.0  u_state.set_row[179].valid_bits[0]$_SDFF_PP0_  from  scan_in[3]
     10.7  u_state.set_row[130].lru_bits[0]$_SDFF_PP0_  from  scan_in[7]
     14.2  u_state.set_row[59].lru_bits[2]$_SDFF_PP0_  from  scan_in[11]

iotlb_slice, shift, TT, setup (sign-off report, 5 ends). As at SS.

::

   5242.0  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
   5256.9  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
   5262.5  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
   5267.7  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
   5289.7  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_

iotlb_slice, shift, TT, hold (sign-off report, 5 ends). As at SS.

::

      7.8  u_state.set_row[230].lru_bits[1]$_SDFF_PP0_  from  scan_in[4]
      8.1  u_state.set_row[179].valid_bits[0]$_SDFF_PP0_  from  scan_in[3]
     10.2  u_state.set_row[130].lru_bits[0]$_SDFF_PP0_  from  scan_in[7]
     11.2  u_state.set_row[59].lru_bits[2]$_SDFF_PP0_  from  scan_in[11]
     12.3  u_missq.entry_store[7].vpn_q[9]$_DFF_P_  from  scan_in[9]

iotlb_slice, shift, FF, setup (sign-off report, 5 ends). As at SS.

::

   5311.3  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
   5317.1  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
   5321.8  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
   5326.4  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
   5342.3  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_

iotlb_slice, shift, FF, hold (sign-off report, 5 ends). As in the functional mode at FF.

::

      6.3  u_state.set_row[179].valid_bits[0]$_SDFF_PP0_  from  scan_in[3]
      6.8  u_state.set_row[230].lru_bits[1]$_SDFF_PP0_  from  scan_in[4]
      7.8  u_pipe.e3_way[2]$_DFF_P_  from  u_pipe.e4_vpn[30]$_DFF_P_
      8.0  u_state.set_row[130].lru_bits[0]$_SDFF_PP0_  from  scan_in[7]
      8.1  u_state.set_row[59].lru_bits[2]$_SDFF_PP0_  from  scan_in[11]

iotlb_top, func, SS, setup (project report, 10 ends). tr1_rsp_ready at its 555 ps input budget into the response credit counters and the fault counter; the port buffer and the spine wire take the rest.

::

     56.1  u_rsp_xbar.credit_owed[3][1]$_DFF_P_  from  tr1_rsp_ready
     58.4  u_regs.faults[31]$_DFF_P_  from  u_regs.fault_count[0]$_DFF_P_
     59.6  u_rsp_xbar.credit_owed[6][1]$_DFF_P_  from  tr1_rsp_ready
     62.8  u_regs.fault_count[1]$_DFF_P_  from  tr1_rsp_ready
     63.6  u_rsp_xbar.credit_owed[1][2]$_DFF_P_  from  tr1_rsp_ready
     64.9  u_rsp_xbar.credit_owed[6][2]$_DFF_P_  from  tr1_rsp_ready
     65.2  u_rsp_xbar.credit_owed[5][1]$_DFF_P_  from  tr0_rsp_ready
     66.2  g_slice[5].u_slice/req_valid  from  u_req_xbar.g_entry[0].slice_q[1]$_DFFE_PP_
     67.6  u_regs.miss_count[1]$_DFF_P_  from  tr0_rsp_ready
     67.8  u_rsp_xbar.credit_owed[3][0]$_DFF_P_  from  tr1_rsp_ready

iotlb_top, func, SS, hold (project report, 10 ends). Scan shift paths in the response crossbar, which are padded to the margin at the fast corner and read about 5 ps more at SS.

::

     10.7  u_rsp_xbar.g_entry[14].sequence_q[0]$_DFF_P_  from  u_rsp_xbar.next_delivery[0][3]$_DFFE_PP_
     12.8  u_rsp_xbar.g_entry[14].port_q[1]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][0]$_DFFE_PP_
     13.5  u_rsp_xbar.g_entry[12].sequence_q[4]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][2]$_DFFE_PP_
     13.8  u_rsp_xbar.g_entry[15].sequence_q[4]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][4]$_DFFE_PP_
     14.7  u_rsp_xbar.g_entry[12].sequence_q[2]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][3]$_DFFE_PP_
     16.5  u_rsp_xbar.g_entry[17].sequence_q[1]$_DFF_P_  from  u_rsp_xbar.next_delivery[2][3]$_DFFE_PP_
     16.7  u_req_xbar.g_entry[4].context_q[1]$_DFF_P_  from  u_req_xbar.credit_count[7][2]$_DFF_P_
     16.7  u_rsp_xbar.g_entry[8].sequence_q[2]$_DFF_P_  from  u_rsp_xbar.next_delivery[0][0]$_DFFE_PP_
     17.7  u_req_xbar.g_entry[4].vpn_q[16]$_DFFE_PP_  from  u_req_xbar.entry_valid[6]$_DFFE_PP_
     17.8  u_rsp_xbar.g_entry[9].sequence_q[1]$_DFF_P_  from  u_rsp_xbar.next_delivery[0][1]$_DFFE_PP_

iotlb_top, func, TT, setup (project report, 10 ends). The same ports, and the response port's clock gate enable.

::

    195.7  u_rsp_xbar.credit_owed[3][1]$_DFF_P_  from  tr1_rsp_ready
    199.0  u_regs.fault_count[1]$_DFF_P_  from  tr1_rsp_ready
    199.7  u_rsp_xbar.g_port[1].u_gate.u_icg/ENA  from  tr1_rsp_ready
    199.9  u_rsp_xbar.credit_owed[1][2]$_DFF_P_  from  tr1_rsp_ready
    202.7  u_regs.log_tag[1]$_DFFE_PP_  from  tr3_rsp_ready
    203.4  u_regs.miss_count[1]$_DFF_P_  from  tr0_rsp_ready
    204.0  u_rsp_xbar.credit_owed[1][1]$_DFF_P_  from  tr1_rsp_ready
    204.2  u_rsp_xbar.credit_owed[3][0]$_DFF_P_  from  tr1_rsp_ready
    205.4  u_rsp_xbar.g_port[3].u_gate.u_icg/ENA  from  tr3_rsp_ready
    205.6  u_rsp_xbar.credit_owed[5][1]$_DFF_P_  from  tr0_rsp_ready

iotlb_top, func, TT, hold (project report, 10 ends). Translation port inputs at their 0 ps minimum delay into the port registers.

::

     11.3  g_port[2].u_port_in.stage_data[1]$_DFF_P_  from  tr2_req_data[1]
     11.5  g_port[2].u_port_in.stage_data[10]$_DFF_P_  from  tr2_req_data[10]
     11.7  g_port[0].u_port_in.stage_data[1]$_DFF_P_  from  tr0_req_data[1]
     11.7  g_port[1].u_port_in.skid_data[1]$_DFF_P_  from  tr1_req_data[1]
     11.8  u_rsp_xbar.g_entry[14].sequence_q[0]$_DFF_P_  from  u_rsp_xbar.next_delivery[0][3]$_DFFE_PP_
     12.0  u_req_xbar.g_entry[4].context_q[1]$_DFF_P_  from  u_req_xbar.credit_count[7][2]$_DFF_P_
     12.3  u_rsp_xbar.g_entry[14].port_q[1]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][0]$_DFFE_PP_
     12.5  g_port[2].u_port_in.stage_data[17]$_DFF_P_  from  tr2_req_data[17]
     12.6  u_rsp_xbar.g_entry[15].sequence_q[4]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][4]$_DFFE_PP_
     12.9  u_req_xbar.g_entry[6].slice_q[1]$_DFFE_PP_  from  u_req_xbar.priority_mask[4][2]$_DFFE_PP_

iotlb_top, func, FF, setup (project report, 10 ends). As at TT.

::

    270.8  u_rsp_xbar.credit_owed[3][1]$_DFF_P_  from  tr1_rsp_ready
    271.3  u_rsp_xbar.g_port[1].u_gate.u_icg/ENA  from  tr1_rsp_ready
    272.5  u_rsp_xbar.credit_owed[1][2]$_DFF_P_  from  tr1_rsp_ready
    272.7  u_regs.fault_count[1]$_DFF_P_  from  tr0_rsp_ready
    275.4  u_rsp_xbar.g_port[3].u_gate.u_icg/ENA  from  tr3_rsp_ready
    276.4  u_rsp_xbar.credit_owed[1][1]$_DFF_P_  from  tr1_rsp_ready
    276.8  u_regs.log_tag[1]$_DFFE_PP_  from  tr3_rsp_ready
    277.2  u_regs.miss_count[1]$_DFF_P_  from  tr0_rsp_ready
    277.9  u_rsp_xbar.credit_owed[3][0]$_DFF_P_  from  tr1_rsp_ready
    279.4  u_rsp_xbar.credit_owed[3][2]$_DFF_P_  from  tr1_rsp_ready

iotlb_top, func, FF, hold (project report, 10 ends). Scan shift paths in the request crossbar and port inputs at 0 ps minimum delay, padded to the 5 ps margin of the change stage.

::

      5.9  u_req_xbar.g_entry[2].vpn_q[27]$_DFFE_PP_  from  u_req_xbar.g_entry[0].vpn_q[20]$_DFFE_PP_
      6.0  g_port[0].u_port_in.stage_data[1]$_DFF_P_  from  tr0_req_data[1]
      6.0  u_req_xbar.g_entry[2].context_q[0]$_DFF_P_  from  u_req_xbar.g_entry[0].context_q[3]$_DFF_P_
      6.2  u_ctx.done_q[7][2]$_DFF_P_  from  u_inv.command[27]$_DFF_P_
      6.4  g_port[2].u_port_in.stage_data[2]$_DFF_P_  from  tr2_req_data[2]
      6.5  u_ptw_if.g_entry[11].data_q[32]$_DFF_P_  from  u_ptw_if.g_entry[10].data_q[32]$_DFF_P_
      6.5  u_req_xbar.g_entry[4].vpn_q[22]$_DFFE_PP_  from  u_req_xbar.g_entry[0].context_q[1]$_DFF_P_
      6.8  u_ptw_if.g_entry[11].data_q[44]$_DFF_P_  from  u_ptw_if.g_entry[10].data_q[44]$_DFF_P_
      7.5  g_port[1].u_port_in.stage_data[70]$_DFF_P_  from  g_port[0].u_port_in.skid_data[65]$_DFF_P_
      7.6  u_ptw_if.g_entry[11].data_q[11]$_DFF_P_  from  u_ptw_if.g_entry[10].data_q[11]$_DFF_P_

iotlb_top, shift, SS, setup (sign-off report, 10 ends). APB request address held across the crossing into the log tag register (bounded to one core period), then APB inputs and the slices' scan outputs.

::

    259.5  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    268.2  u_regs.log_tag[11]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    269.2  u_regs.log_tag[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    269.5  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    270.1  u_regs.log_tag[9]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
   4923.2  scan_out[67]  from  g_slice[3].u_slice
   4966.1  scan_out[57]  from  g_slice[3].u_slice
   4997.2  scan_out[61]  from  g_slice[3].u_slice
   5001.5  scan_out[115]  from  g_slice[7].u_slice
   5004.6  scan_out[64]  from  g_slice[3].u_slice

iotlb_top, shift, SS, hold (sign-off report, 10 ends). APB-domain scan shift paths, then the core's crossbar shift paths.

::

     10.7  u_rsp_xbar.g_entry[14].sequence_q[0]$_DFF_P_  from  u_rsp_xbar.next_delivery[0][3]$_DFFE_PP_
     12.8  u_rsp_xbar.g_entry[14].port_q[1]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][0]$_DFFE_PP_
     13.5  u_rsp_xbar.g_entry[12].sequence_q[4]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][2]$_DFFE_PP_
     13.8  u_rsp_xbar.g_entry[15].sequence_q[4]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][4]$_DFFE_PP_
     14.7  u_rsp_xbar.g_entry[12].sequence_q[2]$_DFF_P_  from  u_rsp_xbar.next_delivery[1][3]$_DFFE_PP_
     58.2  u_apb.u_cdc.request_address[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[5]$_DFFE_PP_
     62.7  u_apb.rdata_q[29]$_SDFFE_PP0P_  from  u_apb.rdata_q[30]$_SDFFE_PP0P_
     63.1  u_apb.rdata_q[30]$_SDFFE_PP0P_  from  u_apb.rdata_q[15]$_SDFFE_PP0P_
     63.8  u_apb.rdata_q[31]$_SDFFE_PP0P_  from  u_apb.rdata_q[28]$_SDFFE_PP0P_
     63.9  u_apb.rdata_q[27]$_SDFFE_PP0P_  from  u_apb.rdata_q[29]$_SDFFE_PP0P_

iotlb_top, shift, TT, setup (sign-off report, 10 ends). As at SS.

::

    515.3  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    521.6  u_regs.log_tag[11]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    522.2  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    522.6  u_regs.log_tag[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    523.0  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
   5271.7  scan_out[67]  from  g_slice[3].u_slice
   5298.2  scan_out[57]  from  g_slice[3].u_slice
   5312.9  scan_out[64]  from  g_slice[3].u_slice
   5317.6  scan_out[61]  from  g_slice[3].u_slice
   5320.3  scan_out[115]  from  g_slice[7].u_slice

iotlb_top, shift, TT, hold (sign-off report, 10 ends). APB-domain shift paths, translation inputs at 0 ps minimum delay.

::

     11.3  g_port[2].u_port_in.stage_data[1]$_DFF_P_  from  tr2_req_data[1]
     11.5  g_port[2].u_port_in.stage_data[10]$_DFF_P_  from  tr2_req_data[10]
     11.7  g_port[0].u_port_in.stage_data[1]$_DFF_P_  from  tr0_req_data[1]
     11.7  g_port[1].u_port_in.skid_data[1]$_DFF_P_  from  tr1_req_data[1]
     11.8  u_rsp_xbar.g_entry[14].sequence_q[0]$_DFF_P_  from  u_rsp_xbar.next_delivery[0][3]$_DFFE_PP_
     32.5  u_apb.u_cdc.request_address[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[5]$_DFFE_PP_
     37.5  u_apb.rdata_q[29]$_SDFFE_PP0P_  from  u_apb.rdata_q[30]$_SDFFE_PP0P_
     37.8  u_apb.rdata_q[30]$_SDFFE_PP0P_  from  u_apb.rdata_q[15]$_SDFFE_PP0P_
     38.2  u_apb.rdata_q[31]$_SDFFE_PP0P_  from  u_apb.rdata_q[28]$_SDFFE_PP0P_
     38.3  u_apb.rdata_q[27]$_SDFFE_PP0P_  from  u_apb.rdata_q[29]$_SDFFE_PP0P_

iotlb_top, shift, FF, setup (sign-off report, 10 ends). As at SS.

::

    654.1  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    656.1  u_regs.log_tag[11]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    657.0  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    657.1  u_regs.log_tag[10]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
    657.5  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[0]$_DFFE_PP_
   5451.7  scan_out[67]  from  g_slice[3].u_slice
   5468.0  scan_out[57]  from  g_slice[3].u_slice
   5469.3  scan_out[64]  from  g_slice[3].u_slice
   5482.2  scan_out[58]  from  g_slice[3].u_slice
   5482.3  scan_out[61]  from  g_slice[3].u_slice

iotlb_top, shift, FF, hold (sign-off report, 10 ends). The same ends as the functional mode at FF, at +5.9 ps.

::

      5.9  u_req_xbar.g_entry[2].vpn_q[27]$_DFFE_PP_  from  u_req_xbar.g_entry[0].vpn_q[20]$_DFFE_PP_
      6.0  g_port[0].u_port_in.stage_data[1]$_DFF_P_  from  tr0_req_data[1]
      6.0  u_req_xbar.g_entry[2].context_q[0]$_DFF_P_  from  u_req_xbar.g_entry[0].context_q[3]$_DFF_P_
      6.2  u_ctx.done_q[7][2]$_DFF_P_  from  u_inv.command[27]$_DFF_P_
      6.4  g_port[2].u_port_in.stage_data[2]$_DFF_P_  from  tr2_req_data[2]
     16.8  u_apb.u_cdc.request_address[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[5]$_DFFE_PP_
     21.8  u_apb.rdata_q[29]$_SDFFE_PP0P_  from  u_apb.rdata_q[30]$_SDFFE_PP0P_
     22.0  u_apb.rdata_q[30]$_SDFFE_PP0P_  from  u_apb.rdata_q[15]$_SDFFE_PP0P_
     22.2  u_apb.rdata_q[3]$_SDFFE_PP0P_  from  u_apb.rdata_q[5]$_SDFFE_PP0P_
     22.3  u_apb.rdata_q[31]$_SDFFE_PP0P_  from  u_apb.rdata_q[28]$_SDFFE_PP0P_

Not run
-------

The drop and power figures rest on the SRAM's Liberty power and its typical-only view, so they
are estimates, as sign-off notes. DRC covered the windows that the deck drew. The
model-figure check and the hand-off reading landed after this run and were not part of it.
