Top placement: walker, invalidation and APB at the spine's ends
===============================================================

The plan puts the walker and invalidation interfaces at the east end of the spine, next to their
pins, and the APB bridge, its crossing and the core-side registers at the west end. Timing-driven
placement alone drew them towards the crossbars at the centre: the registers of ``u_ptw_if`` sat
between x = 444 and 490 um and those of ``u_inv`` between 312 and 395 um, on a die 678 um wide, and
``u_apb`` and ``u_regs`` spread from 22 to 264 um.

Holding the registers of ``u_ptw_if`` and ``u_inv`` in an inclusive region over the last 100 um of
the spine in the east, and those of ``u_apb_reset``, ``u_apb`` and ``u_regs`` in one over the first
100 um in the west, put them where the plan has them, but cost 36 ps of worst slack. The invalidation
unit's page operation then crossed the spine into the request crossbar, and the counters and fault log
of ``u_regs`` sat 250 um from the translation pins that feed them. A second try held only the walker
interface east and the APB bridge with its crossing and reset synchronizer west, and left ``u_inv``
and ``u_regs`` to the placer, which takes them near the crossbars they trade with. That one is kept
(``spine_ends`` in ``flow/iotlb_top/settings.tcl``). Synthesis flattened the logic between registers,
so only the registers are named, and their logic follows them. The three runs below used the same
netlist and slice views.

===============================================  =============  =============  =============
Figure (SS, ideal clocks)                        Free           Five units     Walker, APB
===============================================  =============  =============  =============
``u_ptw_if`` registers, x (10% to 90%)           444 to 490 um  580 to 598 um  579 to 595 um
``u_inv`` registers, x (10% to 90%)              312 to 395 um  579 to 602 um  319 to 406 um
``u_apb`` registers, x (median)                  181 um         97 um          98 um
Worst setup slack, placement RC                  -1.7 ps        -47.5 ps       +8.3 ps
Worst setup slack, global-route RC               +19.0 ps       -16.7 ps       +32.2 ps
Total negative slack, global-route RC            0              -64 ps         0
Worst hold slack, global-route RC                +4.5 ps        +8.1 ps        +7.8 ps
M4 nets across the spine's centre                77%            74%            76%
===============================================  =============  =============  =============

With all five units held, three paths lengthened the most:

===============================================================  =====  ========  ==========
Path                                                             Cells  Free      Five units
===============================================================  =====  ========  ==========
``tr1_rsp_ready`` to ``u_rsp_xbar.credit_owed[7][1]``            16     +27.0 ps  -16.7 ps
``u_inv.state[0]`` to ``g_slice[3].u_slice/req_data[41]``        26     +86.4 ps  -9.9 ps
``tr2_rsp_ready`` to ``u_regs.log_tag[4]``                       14     +71.3 ps  +7.2 ps
===============================================================  =====  ========  ==========

The difference between the free run and the kept one is within what a new draw of global placement
moves, so the regions cost nothing that can be seen here. Note that the invalidation unit is not at the
east end, where the plan puts it. Its pins are, and their paths meet timing.

The flow was then run again on a newer top RTL with the kept regions: -8.3 ps on placement parasitics,
-25.7 ps and -43 ps of TNS on global-route parasitics, hold +9.3 ps. The worst path there is new, from
``u_ctx.pick_valid`` to ``u_ctx.bind_mask[31]`` (31 cells, 1070.2 ps).

All figures rest on the slice's placed abstract and typical-only SRAM views and are estimates.
