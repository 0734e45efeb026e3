Top with corridor wires
=======================

Run ``top-corridor`` placed the top on the new outline (865.728 x 144.18 um) against the partition of run ``module-crossing``. It is the first top run with the settings that the long hops need:

- signal wires estimated with the M4 and M5 values (about 20 ohm/um) in place of the kit's 32 ohm/um,
- the 568 nets on the partitions' ``t2m_`` and ``m2t_`` pins held to M4 to M7 for the router,
- the 149 registers that capture an ``m2t_`` pin or launch a ``t2m_`` pin held where the corridor enters the center column.

With the GF(2) matrices gone from the top, DR-4 came out at -58.8 ps, against -282 ps in the first placement. The worst paths were now the ``t2m_`` hops, and every one lost its time in buffers.

======================= ========================================= ========= ======== ======== ======= ==========
Start                   End                                       Slack ps  Pin ps   Buffers  Wire    Distance
======================= ========================================= ========= ======== ======== ======= ==========
``u_csr.csr_addr[1]``   ``u_mod0/t2m_csr_addr[1]``                -185.1    528.7    429.0    53.4    388 um
``reset_pipe[7]``       ``u_mod3/t2m_rst_n``                      -94.2     487.9    393.2    31.5    289 um
``u_csr.csr_addr[2]``   ``u_mod3/t2m_csr_addr[2]``                -64.3     474.2    371.4    42.1    325 um
``u_mod0`` (R4)         ``u_retry.t2m_rx_crc_ok[1]`` (DR-4)       -58.8     40.1     586.8    68.4    337 um
``t2m_tx_ackv``         ``u_mod0/t2m_tx_ackv``                    -26.3     401.2    411.9    36.1    340 um
======================= ========================================= ========= ======== ======== ======= ==========

The pin column is the setup time that the partition's timing view gives its pin, which is the partition's own path from the pin to its register. Against 388 um of wire, the router's best estimate was 130 ps, but the slew repair had strung 12 to 14 small buffers along each hop (about 30 to 50 ps each), because it buffers for the 70 ps transition limit and not for time. The placement flow had no setup repair yet.

The fix that followed is setup repair at placement, after the slew repair and before legalization (``flow/scripts/post_resize.tcl``), at both levels (runs ``module-repair`` and ``top-repair``).

================ ========== ==========
Figure           Before     After
================ ========== ==========
WNS              -185.1 ps  +64.5 ps
TNS              -1,008.6   0
DR-4             -58.8 ps   +93.7 ps
Worst hold       -5.7 ps    -5.5 ps
================ ========== ==========

A later run, ``top-stock-rc``, placed the top of run ``flow-place-1`` again from its floorplan with the kit's signal wire value and everything else alike, to see what the corridor estimate does. It met setup too. Each placement was then timed under both estimates:

=========================== ==================== ====================
DR-4 slack                  M4 and M5 estimate   kit's estimate
=========================== ==================== ====================
placed with M4 and M5       +113.2 ps            +118.4 ps
placed with the kit's value +73.1 ps             +85.3 ps
=========================== ==================== ====================

The repair cuts each hop into segments of about 30 um, so the wire's resistance hardly counts, and the M4 capacitance (0.189 fF/um against 0.173) makes the layer estimate the slower one by 5 to 12 ps. The corridor estimate is therefore not what closed DR-4, the crossing registers and the setup repair were. It is kept because it matches the layers that the router is held to.

The partition's timing view is written from its placed database at the slow corner, so every top figure is an estimate until the partition is routed.
