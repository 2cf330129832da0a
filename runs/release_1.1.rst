Release 1.1 run
===============

``make signoff SIGNOFF_FLAGS=--record`` was run in a fresh clone of commit 9621a82 with an empty
build folder. It rebuilt both levels from the RTL to GDS through the change stage, ran the
sign-off command (``signoff`` 1.6d) in full on the slice and then on the top in both modes, and
ran every project check. It ended with exit status 0 after 11,513 s (3 hours 12 minutes). By the
dates of its files, the slice's flow and sign-off took about 32 minutes, the top's flow about 9,
the top's sign-off about 1 hour 37 minutes, of which DRC took 5,630 s, and the project's checks
about 53 minutes. A CI trial ran beside the top's sign-off for 19 of those minutes
(``runs/ci_lanes.rst``), and ``make worst-paths`` beside the last checks. The recording run wrote
``runs/signoff.csv``.

An earlier attempt at commit 2eda2fc stopped after the slice's sign-off passed. The slice's
Liberty views, asked for by the top's synthesis, inherited the top's list of LEFs, which names
the slice's own LEF before it exists, and the extraction that the views now run read that list
(``ORD-0001``). Commit 9621a82 gives every slice target the kit's LEFs.

::

  PASS  drc          3 of 3 items passed, 1584 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS iotlb_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  drc          3 of 3 items passed, 5630 s
  PASS  goals        3 of 3 items passed, 0 s
  SIGNOFF PASS iotlb_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  check_flat_timing: PASS
  check_clock_tree: PASS
  check_idle_power: PASS idle power is 12.7% of full load
  check_scan_shift: PASS all 116 chains shift
  check_ir_sum: VDD       0.562    1.317    1.880    3.000
  check_ir_sum: VSS       0.434    1.263    1.698    3.000
  check_bump_current: PASS every bump carries current, and their sum equals the power on each rail
  check_top_floorplan: PASS pins, slices, channels, layers and chains as the specification gives them
  own-checks: PASS

Both levels are signed off, and ``signoff/pending`` is empty. The RTL is the frozen RTL of
commit bf4f327, and the constraints are those of release 1.0. Against the release 1.0 run
(commit dfb6582, ``runs/release_1.0.rst``), one change reaches the layout: every stage that times
routed wires now reads OpenROAD's extraction, the one that sign-off runs, in place of the
router's own (``runs/extraction.rst``). The change stages therefore repair hold to their 10 ps
margin on sign-off's figures. The top was synthesized and laid out again, because its synthesis
and layout are timed against the slice's views, which the slice's change stage altered. The main
build of the same commits gave the same stage figures to the last digit.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - Figure
     - Slice, 1.0
     - Slice, 1.1
     - Top, 1.0
     - Top, 1.1
   * - Setup slack, worst mode and corner
     - +109.1 ps
     - +109.1 ps
     - +37.7 ps
     - +43.3 ps
   * - Hold slack, worst mode and corner
     - +9.5 ps
     - +10.2 ps
     - +6.0 ps
     - +10.1 ps
   * - Change stage, hold before / after, worst scene
     - +1.0 / +10.2 ps
     - +3.1 / +10.1 ps
     - -10.2 / +8.9 ps
     - +3.3 / +10.1 ps
   * - Flat setup / hold (``check-flat-timing``)
     -
     -
     - +27.0 / +6.0 ps
     - +38.5 ps (func SS) / +6.2 ps (func FF)
   * - Core clock skew / insertion, flat (``check-clock-tree``)
     -
     -
     - 70.1 / 489.4 ps (SS), 34.6 / 285.8 ps (FF)
     - 73.8 / 483.3 ps (SS), 42.8 / 287.1 ps (FF)
   * - Slice plus top drop, VDD / VSS (``check-ir-sum``, estimates)
     -
     -
     - 1.88% / 1.70%
     - 1.88% / 1.70%, limit 3%
   * - Largest bump current, VDD / VSS (``check-bump-current``, estimates)
     -
     -
     - not measured
     - 12.75 / 12.44 mA
   * - Idle standard-cell power (``check-idle-power``)
     -
     -
     - 13.2%
     - 12.7% (31.9 mW full, 4.1 mW idle)
   * - Utilization / channels / SLVT
     - 52.63%
     - 52.63%
     - 10.032 um / 0%
     - 10.032 um / 0%
   * - Static drop, worst rail, full-load window (estimates)
     - 0.56% (3.94 mV)
     - 0.56% (3.94 mV)
     - 1.32% (9.22 mV)
     - 1.32% (9.22 mV)
   * - Power, full-load window (estimates)
     - 23.1 mW
     - 23.1 mW
     - 196.6 mW with eight slices
     - 196.6 mW with eight slices
   * - Standard cells synthesized / routed, the level's own
     - 15,193 / 17,572
     - 15,193 / 17,580
     - 28,266 / 39,078
     - 27,820 / 38,810
   * - Hold buffers in the routed top
     -
     -
     - 1,415
     - 1,310
   * - Cell area / wire length
     - 2,763 um2 / 150 mm
     - 2,763 um2 / 150 mm
     - 6,418 um2 / 868 mm
     - 6,450 um2 / 860 mm
   * - Die area, goal
     - 17,199 um2
     - 17,199 um2, at most 17,200
     - 182,790 um2
     - 182,790 um2, at most 182,800
   * - Mutants, general / control
     - 27 of 30 / 17 of 20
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

The top's hold rose from +6.0 to +10.1 ps, and the change stage now ends at its margin where it
fell short before. Its worst hold end at FF is now a scan shift path at the margin, and the input
port paths, which set the flat figure, have 10 ps or more at the top alone. The survivors of the
mutant draws are the same as in release 1.0 (slice 2, 4, 10 and control 106, 109, 110; top 2, 12,
18, 27 and control 105).

Flat hold of the whole block at FF reads +6.2 ps, below the 10 ps that each level holds alone.
Its worst end is an input port path, ``tr1_req_data[0]`` into
``g_port[1].u_port_in.stage_data[0]``, at the 0 ps minimum input delay. The flat session counts
that delay from a register whose clock arrives at 231.5 ps at FF, while the end's own clock
arrives at 273.8 ps. Sign-off's top session picks another reference register at the mean of the
top's own registers and reads the same end with more slack. Both readings pass, and the flat one
is listed as the thinnest margin of the block.

Hand-off
--------

The clone was then moved to commit 2009cf3, whose later commits write the hand-off SDC once the
extracted wires are in, make the top's FF and TT views wait for the slice's, and add records.
``make handoff`` and ``make handoff-read`` ran there in 1,191 s together, which includes
rebuilding every view whose script had changed. The manifest names the commit and the one
uncommitted file, ``runs/signoff.csv``, which the recording run had written::

  commit 2009cf327f06b255bf730f0062c4fe597da93a05
  built with uncommitted changes in 1 files:
     M runs/signoff.csv

It lists 21 files and ``FIGURES.rst`` (``handoff_figures: PASS``). The layouts are those that
sign-off read: both routed DEF files of the clone are the same to the byte as those of the main
build of the same flow, and so are the slice's LEF and its three Liberty views in the set.

The reading checked both LEFs against their Liberty views (``handoff_read: PASS abstracts``) and
timed the set flat in each mode at SS, TT and FF. Every session passed, with 1,686 drivers
without parasitics, each of them driving no load:

=============  ============  ============  ================
Mode, corner   Setup         Hold          Sign-off top
=============  ============  ============  ================
func SS        +43.3 ps      +18.8 ps      +43.3 / +18.8 ps
func TT        +185.2 ps     +13.6 ps      +188.8 / +13.6 ps
func FF        +259.3 ps     +10.1 ps      +264.5 / +10.1 ps
shift SS       +287.7 ps     +18.8 ps      +287.7 / +18.8 ps
shift TT       +542.5 ps     +13.6 ps      +542.5 / +13.6 ps
shift FF       +684.0 ps     +10.1 ps      +684.0 / +10.1 ps
=============  ============  ============  ================

The set's SPEF files are now sign-off's extraction, and its SDC names the reference register that
sign-off picks at SS, so the reading gives sign-off's worst hold at every mode and corner and its
worst setup at SS. Functional setup at TT and FF reads a few ps below sign-off, on the response
credit paths with over 180 ps to spare.

Worst paths
-----------

The ten worst ends of each kind come from ``make worst-paths`` in the same clone, which times
sign-off's own layout and extraction of each corner with the project's constraints. Its worst
setup and hold figures equal sign-off's at every level, mode and corner, all 24 of them. Each list
gives the slack in ps, the end and its start; a line above each says what limits it. An end on
``SI`` is a scan shift path, which the functional mode times as well.

iotlb_slice, func, SS, setup (project report, 10 ends). Logic depth: the set number of stage 3 selects the way's data into the response PPN register, with one miss-queue install path beside it.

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

iotlb_slice, func, SS, hold (project report, 10 ends). Ports at their 20 ps minimum input delay against the reference register: scan inputs into the first flop of a chain, and request and fill data into their input registers.

::

        14.2  u_missq.entry_store[3].payload_q[22]$_DFF_P_/SI  from  scan_in[2]
        16.7  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        17.0  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        17.1  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        17.2  u_missq.access_equal[0]$_DFF_P_/SI  from  scan_in[5]
        18.0  u_missq.fill_word[47]$_DFF_P_  from  fill_data[47]
        19.1  u_state.set_row[67].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[10]
        20.3  u_state.set_row[49].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[8]
        20.7  u_in.queue_place[1].data_q[50]$_DFFE_PP_/SI  from  scan_in[1]
        20.8  u_missq.entry_store[7].payload_q[2]$_DFF_P_/SI  from  scan_in[6]

iotlb_slice, func, TT, setup (project report, 10 ends). The root clock gate's enable from req_valid at the port's budget, then the miss queue's answer multiplexer.

::

       296.5  u_root_gate.u_icg/ENA  from  req_valid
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

        14.6  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        17.8  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        17.9  u_missq.fill_word[44]$_DFF_P_  from  fill_data[44]
        18.0  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        18.1  u_missq.fill_word[42]$_DFF_P_  from  fill_data[42]
        18.1  u_missq.fill_word[36]$_DFF_P_  from  fill_data[36]
        18.1  u_missq.fill_word[45]$_DFF_P_  from  fill_data[45]
        18.1  u_missq.fill_word[41]$_DFF_P_  from  fill_data[41]
        18.2  u_missq.fill_word[39]$_DFF_P_  from  fill_data[39]
        18.3  u_missq.fill_word[27]$_DFF_P_  from  fill_data[27]

iotlb_slice, func, FF, setup (project report, 10 ends). The root and input gate enables from req_valid at the port's budget; every data path has over 550 ps.

::

       374.5  u_root_gate.u_icg/ENA  from  req_valid
       494.7  u_in.u_input_gate.u_icg/ENA  from  req_valid
       555.2  u_in.input_data[49]$_DFF_P_  from  req_data[49]
       555.3  u_in.input_data[37]$_DFF_P_  from  req_data[37]
       555.3  u_in.input_data[30]$_DFF_P_  from  req_data[30]
       555.4  u_in.input_data[17]$_DFF_P_  from  req_data[17]
       555.4  u_in.input_data[32]$_DFF_P_  from  req_data[32]
       555.5  u_in.input_data[21]$_DFF_P_  from  req_data[21]
       555.5  u_in.input_data[47]$_DFF_P_  from  req_data[47]
       555.5  u_in.input_data[14]$_DFF_P_  from  req_data[14]

iotlb_slice, func, FF, hold (project report, 10 ends). Scan shift paths between flops of a chain (QN to SI), which the change stage padded to its 10 ps margin on sign-off's extraction.

::

        10.2  u_missq.install_allowed$_DFFE_PP_/SI  from  u_pipe.e3_ctx[4]$_DFF_P_
        10.3  u_state.set_row[171].valid_bits[2]$_SDFF_PP0_/SI  from  u_state.set_row[149].valid_bits[0]$_SDFF_PP0_
        10.5  u_missq.entry_store[3].vpn_q[17]$_DFF_P_/SI  from  u_pipe.e4_vpn[16]$_DFF_P_
        10.5  u_missq.entry_store[6].tag_q[1]$_DFF_P_/SI  from  u_missq.answer_data[22]$_DFF_P_
        10.6  u_missq.entry_store[4].vpn_q[0]$_DFF_P_/SI  from  u_pipe.e4_access[2]$_DFF_P_
        10.7  u_state.set_row[213].lru_bits[0]$_SDFF_PP0_/SI  from  u_state.set_row[247].lru_bits[2]$_SDFF_PP0_
        10.8  u_state.set_row[130].valid_bits[0]$_SDFF_PP0_/SI  from  u_state.set_row[136].lru_bits[2]$_SDFF_PP0_
        10.8  u_state.set_row[238].valid_bits[3]$_SDFF_PP0_/SI  from  u_state.set_row[234].valid_bits[2]$_SDFF_PP0_
        10.8  u_state.set_row[130].lru_bits[1]$_SDFF_PP0_/SI  from  u_state.set_row[151].lru_bits[1]$_SDFF_PP0_
        10.9  u_missq.entry_store[6].primary_q[1]$_DFF_P_/SI  from  u_pipe.rsp_data[25]$_DFF_P_

iotlb_slice, shift, SS, setup (project report, 10 ends). Scan outputs against the 4.5 ns output budget of the 10 ns shift clock.

::

      5119.7  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
      5147.1  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
      5155.8  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
      5162.9  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
      5197.0  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_
      5198.3  scan_out[9]  from  u_state.set_row[116].lru_bits[2]$_SDFF_PP0_
      5205.4  scan_out[0]  from  u_in.queue_place[2].data_q[17]$_DFFE_PP_
      5218.1  scan_out[4]  from  u_missq.entry_valid[1]$_SDFFE_PP0P_
      5229.9  scan_out[6]  from  u_state.set_row[144].valid_bits[2]$_SDFF_PP0_
      5236.7  scan_out[7]  from  u_state.set_row[58].valid_bits[3]$_SDFF_PP0_

iotlb_slice, shift, SS, hold (project report, 10 ends). The same ends as in the functional mode at SS.

::

        14.2  u_missq.entry_store[3].payload_q[22]$_DFF_P_/SI  from  scan_in[2]
        16.7  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        17.0  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        17.1  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        17.2  u_missq.access_equal[0]$_DFF_P_/SI  from  scan_in[5]
        18.0  u_missq.fill_word[47]$_DFF_P_  from  fill_data[47]
        19.1  u_state.set_row[67].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[10]
        20.3  u_state.set_row[49].lru_bits[2]$_SDFF_PP0_/SI  from  scan_in[8]
        20.7  u_in.queue_place[1].data_q[50]$_DFFE_PP_/SI  from  scan_in[1]
        20.8  u_missq.entry_store[7].payload_q[2]$_DFF_P_/SI  from  scan_in[6]

iotlb_slice, shift, TT, setup (project report, 10 ends). As at SS.

::

      5240.3  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
      5254.9  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
      5260.8  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
      5266.0  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
      5288.0  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_
      5288.7  scan_out[9]  from  u_state.set_row[116].lru_bits[2]$_SDFF_PP0_
      5292.9  scan_out[0]  from  u_in.queue_place[2].data_q[17]$_DFFE_PP_
      5296.7  scan_out[4]  from  u_missq.entry_valid[1]$_SDFFE_PP0P_
      5307.9  scan_out[6]  from  u_state.set_row[144].valid_bits[2]$_SDFF_PP0_
      5312.0  scan_out[7]  from  u_state.set_row[58].valid_bits[3]$_SDFF_PP0_

iotlb_slice, shift, TT, hold (project report, 10 ends). The same ends as in the functional mode at TT.

::

        14.6  u_in.input_data[59]$_DFF_P_  from  req_data[59]
        17.8  u_missq.fill_word[48]$_DFF_P_  from  fill_data[48]
        17.9  u_missq.fill_word[44]$_DFF_P_  from  fill_data[44]
        18.0  u_missq.fill_word[49]$_DFF_P_  from  fill_data[49]
        18.1  u_missq.fill_word[42]$_DFF_P_  from  fill_data[42]
        18.1  u_missq.fill_word[36]$_DFF_P_  from  fill_data[36]
        18.1  u_missq.fill_word[45]$_DFF_P_  from  fill_data[45]
        18.1  u_missq.fill_word[41]$_DFF_P_  from  fill_data[41]
        18.2  u_missq.fill_word[39]$_DFF_P_  from  fill_data[39]
        18.3  u_missq.fill_word[27]$_DFF_P_  from  fill_data[27]

iotlb_slice, shift, FF, setup (project report, 10 ends). As at SS.

::

      5311.3  scan_out[11]  from  u_pipe.e4_ppn[23]$_DFF_P_
      5316.8  scan_out[8]  from  u_missq.entry_store[6].vpn_q[9]$_DFF_P_
      5321.8  scan_out[5]  from  u_missq.entry_store[0].payload_q[2]$_DFF_P_
      5326.4  scan_out[1]  from  u_missq.entry_store[4].payload_q[22]$_DFF_P_
      5342.3  scan_out[2]  from  u_state.set_row[189].valid_bits[0]$_SDFF_PP0_
      5343.1  scan_out[9]  from  u_state.set_row[116].lru_bits[2]$_SDFF_PP0_
      5344.0  scan_out[4]  from  u_missq.entry_valid[1]$_SDFFE_PP0P_
      5345.2  scan_out[0]  from  u_in.queue_place[2].data_q[17]$_DFFE_PP_
      5355.6  scan_out[6]  from  u_state.set_row[144].valid_bits[2]$_SDFF_PP0_
      5358.5  scan_out[7]  from  u_state.set_row[58].valid_bits[3]$_SDFF_PP0_

iotlb_slice, shift, FF, hold (project report, 10 ends). The same scan shift paths as in the functional mode at FF.

::

        10.2  u_missq.install_allowed$_DFFE_PP_/SI  from  u_pipe.e3_ctx[4]$_DFF_P_
        10.3  u_state.set_row[171].valid_bits[2]$_SDFF_PP0_/SI  from  u_state.set_row[149].valid_bits[0]$_SDFF_PP0_
        10.5  u_missq.entry_store[3].vpn_q[17]$_DFF_P_/SI  from  u_pipe.e4_vpn[16]$_DFF_P_
        10.5  u_missq.entry_store[6].tag_q[1]$_DFF_P_/SI  from  u_missq.answer_data[22]$_DFF_P_
        10.6  u_missq.entry_store[4].vpn_q[0]$_DFF_P_/SI  from  u_pipe.e4_access[2]$_DFF_P_
        10.7  u_state.set_row[213].lru_bits[0]$_SDFF_PP0_/SI  from  u_state.set_row[247].lru_bits[2]$_SDFF_PP0_
        10.8  u_state.set_row[130].valid_bits[0]$_SDFF_PP0_/SI  from  u_state.set_row[136].lru_bits[2]$_SDFF_PP0_
        10.8  u_state.set_row[238].valid_bits[3]$_SDFF_PP0_/SI  from  u_state.set_row[234].valid_bits[2]$_SDFF_PP0_
        10.8  u_state.set_row[130].lru_bits[1]$_SDFF_PP0_/SI  from  u_state.set_row[151].lru_bits[1]$_SDFF_PP0_
        10.9  u_missq.entry_store[6].primary_q[1]$_DFF_P_/SI  from  u_pipe.rsp_data[25]$_DFF_P_

iotlb_top, func, SS, setup (project report, 10 ends). The hit counter's adder, from the hit count of a cycle into the top bit of ``hits``, then the response credits from tr0_rsp_ready and tr1_rsp_ready at their port budget into the credit counters of the response crossbar.

::

        43.3  u_regs.hits[31]$_DFF_P_  from  u_regs.hit_count[0]$_DFF_P_
        46.8  u_regs.hit_count[1]$_DFF_P_  from  tr1_rsp_ready
        48.5  u_rsp_xbar.credit_owed[4][0]$_DFF_P_  from  tr0_rsp_ready
        49.3  u_rsp_xbar.credit_owed[4][2]$_DFF_P_  from  tr0_rsp_ready
        49.3  u_rsp_xbar.credit_owed[4][1]$_DFF_P_  from  tr0_rsp_ready
        50.5  u_rsp_xbar.credit_owed[6][1]$_DFF_P_  from  tr0_rsp_ready
        51.0  u_regs.faults[31]$_DFF_P_  from  u_regs.faults[0]$_DFF_P_
        51.9  u_rsp_xbar.credit_owed[5][2]$_DFF_P_  from  tr0_rsp_ready
        53.2  u_rsp_xbar.slice_rsp_credit[5]$_DFF_P_  from  tr0_rsp_ready
        53.3  u_rsp_xbar.credit_owed[0][0]$_DFF_P_  from  tr0_rsp_ready

iotlb_top, func, SS, hold (project report, 10 ends). Scan shift paths between flops of a chain (QN to SI) in the crossbars.

::

        18.8  u_rsp_xbar.g_entry[30].sequence_q[2]$_DFF_P_/SI  from  u_rsp_xbar.rsp_valid[3]$_DFFE_PP_
        19.2  u_req_xbar.g_entry[2].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_valid[0]$_DFFE_PP_
        20.8  u_req_xbar.g_entry[2].context_q[0]$_DFF_P_/SI  from  u_req_xbar.entry_bound[7]$_DFFE_PP_
        22.5  u_req_xbar.g_entry[1].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_bound[0]$_DFFE_PP_
        23.3  u_rsp_xbar.g_port[0].data_q[45]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[42]$_DFF_P_
        24.8  g_port[3].u_port_in.skid_data[30]$_DFF_P_/SI  from  u_req_xbar.credit_count[4][0]$_DFF_P_
        25.1  u_rsp_xbar.g_port[2].data_q[11]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[17]$_DFF_P_
        26.8  u_ctx.hold_count[0][0]$_DFFE_PP_/SI  from  u_ctx.flush_mask[31]$_DFF_P_
        27.1  u_req_xbar.g_entry[1].slice_q[0]$_DFFE_PP_/SI  from  u_req_xbar.g_entry[0].slice_q[0]$_DFFE_PP_
        28.1  u_req_xbar.priority_mask[7][2]$_DFFE_PP_/SI  from  u_req_xbar.priority_mask[4][3]$_DFFE_PP_

iotlb_top, func, TT, setup (project report, 10 ends). The response credits and the hit counter from tr1_rsp_ready and tr0_rsp_ready at their port budget.

::

       188.8  u_regs.hit_count[1]$_DFF_P_  from  tr1_rsp_ready
       191.1  u_rsp_xbar.g_port[1].u_gate.u_icg/ENA  from  tr1_rsp_ready
       194.2  u_rsp_xbar.credit_owed[4][0]$_DFF_P_  from  tr0_rsp_ready
       195.0  u_rsp_xbar.credit_owed[6][1]$_DFF_P_  from  tr0_rsp_ready
       195.3  u_rsp_xbar.credit_owed[5][2]$_DFF_P_  from  tr0_rsp_ready
       195.6  u_rsp_xbar.credit_owed[4][1]$_DFF_P_  from  tr0_rsp_ready
       196.3  u_rsp_xbar.credit_owed[4][2]$_DFF_P_  from  tr0_rsp_ready
       196.8  u_rsp_xbar.slice_rsp_credit[5]$_DFF_P_  from  tr0_rsp_ready
       197.4  u_regs.hit_count[2]$_DFF_P_  from  tr0_rsp_ready
       197.7  u_rsp_xbar.credit_owed[0][0]$_DFF_P_  from  tr0_rsp_ready

iotlb_top, func, TT, hold (project report, 10 ends). Scan shift paths in the request and response crossbars.

::

        13.6  u_req_xbar.g_entry[2].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_valid[0]$_DFFE_PP_
        14.6  u_rsp_xbar.g_port[0].data_q[45]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[42]$_DFF_P_
        14.9  u_req_xbar.g_entry[2].context_q[0]$_DFF_P_/SI  from  u_req_xbar.entry_bound[7]$_DFFE_PP_
        15.0  u_rsp_xbar.g_entry[30].sequence_q[2]$_DFF_P_/SI  from  u_rsp_xbar.rsp_valid[3]$_DFFE_PP_
        15.5  u_req_xbar.g_entry[1].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_bound[0]$_DFFE_PP_
        15.8  u_rsp_xbar.g_port[2].data_q[11]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[17]$_DFF_P_
        16.0  u_ctx.g_entry[19].pasid_q[13]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[66]$_DFF_P_
        16.2  u_rsp_xbar.g_port[1].data_q[38]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[30]$_DFF_P_
        16.2  u_req_xbar.g_entry[1].slice_q[0]$_DFFE_PP_/SI  from  u_req_xbar.g_entry[0].slice_q[0]$_DFFE_PP_
        16.7  u_rsp_xbar.g_entry[11].port_q[1]$_DFF_P_/SI  from  u_rsp_xbar.g_entry[8].port_q[0]$_DFF_P_

iotlb_top, func, FF, setup (project report, 10 ends). The response gate's enable and the credit and hit counters from the response readies at their port budget.

::

       264.5  u_rsp_xbar.g_port[1].u_gate.u_icg/ENA  from  tr1_rsp_ready
       264.7  u_regs.hit_count[1]$_DFF_P_  from  tr1_rsp_ready
       268.9  u_rsp_xbar.credit_owed[6][1]$_DFF_P_  from  tr0_rsp_ready
       271.8  u_rsp_xbar.credit_owed[4][1]$_DFF_P_  from  tr0_rsp_ready
       272.3  u_rsp_xbar.credit_owed[4][0]$_DFF_P_  from  tr0_rsp_ready
       273.0  u_rsp_xbar.credit_owed[0][0]$_DFF_P_  from  tr1_rsp_ready
       273.5  u_rsp_xbar.credit_owed[5][2]$_DFF_P_  from  tr0_rsp_ready
       274.0  u_rsp_xbar.credit_owed[6][0]$_DFF_P_  from  tr0_rsp_ready
       274.0  u_regs.hit_count[0]$_DFF_P_  from  tr1_rsp_ready
       274.2  u_regs.hit_count[2]$_DFF_P_  from  tr0_rsp_ready

iotlb_top, func, FF, hold (project report, 10 ends). Scan shift paths at the change stage's 10 ps margin, which it reached on sign-off's extraction.

::

        10.1  u_ptw_if.fill_q[26]$_DFF_P_/SI  from  u_ptw_if.fill_q[16]$_DFF_P_
        10.1  u_ctx.g_entry[19].pasid_q[13]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[66]$_DFF_P_
        10.1  u_ctx.g_map[11].map_q[4]$_DFF_P_/SI  from  u_ctx.g_map[26].map_q[13]$_DFF_P_
        10.1  u_rsp_xbar.g_port[2].data_q[25]$_DFF_P_/SI  from  u_rsp_xbar.g_entry[20].sequence_q[3]$_DFF_P_
        10.1  u_rsp_xbar.g_port[1].data_q[38]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[30]$_DFF_P_
        10.1  u_ctx.g_map[2].map_q[16]$_DFF_P_/SI  from  u_ctx.g_map[3].map_q[5]$_DFF_P_
        10.1  u_ptw_if.g_entry[6].data_q[34]$_DFF_P_/SI  from  u_ptw_if.g_entry[7].data_q[34]$_DFF_P_
        10.1  u_ctx.g_map[11].map_q[6]$_DFF_P_/SI  from  u_ctx.g_map[23].map_q[2]$_DFF_P_
        10.2  u_ctx.g_map[13].map_q[4]$_DFF_P_/SI  from  u_ctx.g_map[1].map_q[15]$_DFF_P_
        10.2  u_ptw_if.g_entry[2].data_q[1]$_DFF_P_/SI  from  u_ptw_if.g_entry[5].data_q[22]$_DFF_P_

iotlb_top, shift, SS, setup (project report, 10 ends). APB-domain paths from the clock-crossing request address into the log registers on the 10 ns shift clock.

::

       287.7  u_regs.log_tag[0]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       295.9  u_regs.log_tag[10]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       319.1  u_regs.log_tag[5]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       320.1  u_regs.log_tag[8]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       320.2  u_regs.log_tag[3]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       321.6  u_regs.log_tag[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       321.8  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       326.0  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       327.0  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       329.7  u_regs.log_tag[2]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_

iotlb_top, shift, SS, hold (project report, 10 ends). The same scan shift paths as in the functional mode at SS.

::

        18.8  u_rsp_xbar.g_entry[30].sequence_q[2]$_DFF_P_/SI  from  u_rsp_xbar.rsp_valid[3]$_DFFE_PP_
        19.2  u_req_xbar.g_entry[2].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_valid[0]$_DFFE_PP_
        20.8  u_req_xbar.g_entry[2].context_q[0]$_DFF_P_/SI  from  u_req_xbar.entry_bound[7]$_DFFE_PP_
        22.5  u_req_xbar.g_entry[1].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_bound[0]$_DFFE_PP_
        23.3  u_rsp_xbar.g_port[0].data_q[45]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[42]$_DFF_P_
        24.8  g_port[3].u_port_in.skid_data[30]$_DFF_P_/SI  from  u_req_xbar.credit_count[4][0]$_DFF_P_
        25.1  u_rsp_xbar.g_port[2].data_q[11]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[17]$_DFF_P_
        26.8  u_ctx.hold_count[0][0]$_DFFE_PP_/SI  from  u_ctx.flush_mask[31]$_DFF_P_
        27.1  u_req_xbar.g_entry[1].slice_q[0]$_DFFE_PP_/SI  from  u_req_xbar.g_entry[0].slice_q[0]$_DFFE_PP_
        28.1  u_req_xbar.priority_mask[7][2]$_DFFE_PP_/SI  from  u_req_xbar.priority_mask[4][3]$_DFFE_PP_

iotlb_top, shift, TT, setup (project report, 10 ends). As at SS.

::

       542.5  u_regs.log_tag[0]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       548.6  u_regs.log_tag[10]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       563.4  u_regs.log_tag[8]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       563.4  u_regs.log_tag[3]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       564.7  u_regs.log_tag[5]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       565.1  u_regs.log_tag[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       565.4  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       568.1  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       569.0  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       569.4  u_regs.log_valid$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_

iotlb_top, shift, TT, hold (project report, 10 ends). The same ends as in the functional mode at TT.

::

        13.6  u_req_xbar.g_entry[2].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_valid[0]$_DFFE_PP_
        14.6  u_rsp_xbar.g_port[0].data_q[45]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[42]$_DFF_P_
        14.9  u_req_xbar.g_entry[2].context_q[0]$_DFF_P_/SI  from  u_req_xbar.entry_bound[7]$_DFFE_PP_
        15.0  u_rsp_xbar.g_entry[30].sequence_q[2]$_DFF_P_/SI  from  u_rsp_xbar.rsp_valid[3]$_DFFE_PP_
        15.5  u_req_xbar.g_entry[1].context_q[4]$_DFF_P_/SI  from  u_req_xbar.entry_bound[0]$_DFFE_PP_
        15.8  u_rsp_xbar.g_port[2].data_q[11]$_DFF_P_/SI  from  u_rsp_xbar.g_port[3].data_q[17]$_DFF_P_
        16.0  u_ctx.g_entry[19].pasid_q[13]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[66]$_DFF_P_
        16.2  u_rsp_xbar.g_port[1].data_q[38]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[30]$_DFF_P_
        16.2  u_req_xbar.g_entry[1].slice_q[0]$_DFFE_PP_/SI  from  u_req_xbar.g_entry[0].slice_q[0]$_DFFE_PP_
        16.7  u_rsp_xbar.g_entry[11].port_q[1]$_DFF_P_/SI  from  u_rsp_xbar.g_entry[8].port_q[0]$_DFF_P_

iotlb_top, shift, FF, setup (project report, 10 ends). As at SS.

::

       684.0  u_regs.log_tag[0]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       688.2  u_regs.log_tag[10]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       698.7  u_regs.log_tag[8]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       699.2  u_regs.log_tag[3]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       699.5  u_regs.log_tag[7]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       699.6  u_regs.log_tag[6]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       700.9  u_regs.log_tag[5]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       701.4  u_regs.log_valid$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       701.9  u_regs.log_tag[1]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_
       702.3  u_regs.log_tag[4]$_DFFE_PP_  from  u_apb.u_cdc.request_address[9]$_DFFE_PP_

iotlb_top, shift, FF, hold (project report, 10 ends). The same ends as in the functional mode at FF.

::

        10.1  u_ptw_if.fill_q[26]$_DFF_P_/SI  from  u_ptw_if.fill_q[16]$_DFF_P_
        10.1  u_ctx.g_entry[19].pasid_q[13]$_DFF_P_/SI  from  g_port[0].u_port_in.stage_data[66]$_DFF_P_
        10.1  u_ctx.g_map[11].map_q[4]$_DFF_P_/SI  from  u_ctx.g_map[26].map_q[13]$_DFF_P_
        10.1  u_rsp_xbar.g_port[2].data_q[25]$_DFF_P_/SI  from  u_rsp_xbar.g_entry[20].sequence_q[3]$_DFF_P_
        10.1  u_rsp_xbar.g_port[1].data_q[38]$_DFF_P_/SI  from  u_rsp_xbar.g_port[1].data_q[30]$_DFF_P_
        10.1  u_ctx.g_map[2].map_q[16]$_DFF_P_/SI  from  u_ctx.g_map[3].map_q[5]$_DFF_P_
        10.1  u_ptw_if.g_entry[6].data_q[34]$_DFF_P_/SI  from  u_ptw_if.g_entry[7].data_q[34]$_DFF_P_
        10.1  u_ctx.g_map[11].map_q[6]$_DFF_P_/SI  from  u_ctx.g_map[23].map_q[2]$_DFF_P_
        10.2  u_ctx.g_map[13].map_q[4]$_DFF_P_/SI  from  u_ctx.g_map[1].map_q[15]$_DFF_P_
        10.2  u_ptw_if.g_entry[2].data_q[1]$_DFF_P_/SI  from  u_ptw_if.g_entry[5].data_q[22]$_DFF_P_

Not run
-------

The drop, power and current figures rest on the SRAM's Liberty power and its typical-only view,
so they are estimates, as sign-off notes. No dynamic drop was run, and no electromigration limit
was checked, because the kit's technology LEF gives no current-density limits. DRC covered the
windows that the deck drew. The kit has no LVS deck, so sign-off traced metal and vias to the
cells' pins and extracted no devices. The Murphi models are not part of ``make signoff`` and were
not run for this release.
