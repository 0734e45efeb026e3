Partition on the new outline
============================

Run ``module-outline`` placed the partition on the outline derived again from the netlist with the position shift of the CRC partials (55,758 cells, 197.424 x 119.88 um). The flow then had no setup repair at placement, and the crossing registers were placed freely.

Setup missed by 131 ps at the slow corner. Four groups of paths failed, all but one from a ``t2m_`` input, which the top's budget leaves 565 ps inside the partition.

=========================================== ======================================= ========= ======= ======== =====
Start                                       End                                     Slack ps  Logic   Buffers  Wire
=========================================== ======================================= ========= ======= ======== =====
``t2m_rst_n``                               ``u_ctrl.m2t_csr_rdata[13]``            -131.4    173.8   394.3    71.5
``u_rx_remap.active_map[15]``               ``u_ctrl.m2t_mark_first``               -43.0     491.2   309.2    71.1
``t2m_align_arm``                           ``g_rx_lane[63].u_lane.error_count[6]`` -37.5     271.4   233.0    26.8
``t2m_csr_addr[1]``                         ``u_ctrl.count_selected[6]``            -12.4     236.2   226.4    39.6
=========================================== ======================================= ========= ======= ======== =====

The worst path shows the cause. ``t2m_rst_n`` enters at 376 ps, passes a chain of seven inverters and buffers that fans the reset out to 12,036 flip-flops, and only then reaches the read-data mux, where synthesis has merged it with the data. The buffer chains come from the slew repair, which sizes for the 70 ps limit and not for time. ``t2m_align_arm`` has the same shape, fanned out to all 68 lanes over 145 um. The ``m2t_`` output registers sat next to their data cones, up to 60 um from their pins.

::

    376.00  376.00 v input external delay
     22.01  401.76 v input1342/Y (BUFx6f_ASAP7_75t_SL)
    ...
     50.61 1015.89 v load_slew33879/Y (BUFx2_ASAP7_75t_R)
                                887.68   data required time
                               -131.43   slack (VIOLATED)

The fix that followed holds the crossing registers at their pins during global placement (run ``module-crossing``).

================ ========= ==========
Figure           Before    After
================ ========= ==========
WNS              -131.4 ps -3.3 ps
TNS              -618.3 ps -4.8 ps
Failing regs     14        1
================ ========= ==========

Hold was not recorded for this run.
