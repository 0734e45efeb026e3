Design review paths at placement
================================

This record gives the three paths that the design review left to placed timing, as they stand in run ``flow-place``. Every figure is at the slow corner with the automotive derates, the 28.24 ps setup uncertainty and ideal clocks, with wires estimated from the placement. The top reads the partition through the timing view written from its placed database.

================ ============================================= ============================================== =========
Finding          Start                                         End                                            Slack
================ ============================================= ============================================== =========
DR-4 (R4 to R5)  ``u_mod0`` ``m2t_rx_crc[16]`` register         ``u_retry.t2m_rx_crc_ok[1]``                   +92.0 ps
DR-15 (R3 to R4) ``u_rx_remap.r3_data[37]``                    ``u_rx_out.m2t_rx_crc[23]``                    +56.2 ps
DR-16 (replay)   ``u_retry_buf.u_sram_low.u_ram`` ``rd_out``    ``u_tx_remap`` lane 31 ``out_register[2]``     +183.8 ps
================ ============================================= ============================================== =========

DR-4
----

The path leaves the partition at 91 ps, about 40 ps after its register's clock-to-output, because the register sits under its pin. It crosses about 340 um of corridor in eleven buffers (about 40 ps each), with the first XOR of the combine halfway and the XNOR at the column. The zero test is three AND levels, and the result fans out to the four ``t2m_rx_crc_ok`` copies. With the GF(2) matrices now in the partitions, the combine, the test and the fan-out take about 250 ps of the 778 ps.

::

     90.8   90.8 v u_mod0/m2t_rx_crc[16] (d2d_module)
     26.9  117.7 v rebuffer2945/Y (BUFx2_ASAP7_75t_SL)
    ...
     49.8  379.2 v _12704_/Y (XOR2x2_ASAP7_75t_R)
    ...
     40.6  616.7 ^ remap12035/Y (XNOR2x2_ASAP7_75t_L)
     33.8  650.5 ^ _12706_/Y (AND5x1_ASAP7_75t_SL)
     35.9  686.4 ^ _12731_/Y (AND5x1_ASAP7_75t_SL)
     37.7  724.0 ^ _12756_/Y (AND5x1_ASAP7_75t_SL)
    777.5 data arrival time, 869.6 required, slack 92.0

DR-15
-----

The RX CRC tree now ends in the position shift, so the path runs through eight XOR levels of the partial's tree, two levels of the position select and four XOR levels of the shift before its register. It arrives at 830 ps against 886 ps required. The TX tree into ``u_tx_insert.m2t_tx_crc`` has the same shape and is the partition's worst path, at +50.1 ps.

DR-16
-----

The SRAM's read data comes at 327 ps under the 1.5 derate on its typical view. Three levels of select and five repair buffers and inverters bring it to the output register of lane 31 at 684 ps. The read path has the most margin of the three.

Not judged here: clock skew and insertion delay, routed wires, the partition's final view, and the fast corner.
