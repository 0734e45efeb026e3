Design review paths at placement
================================

This record gives the three paths that the design review left to placed timing, as they stand in run ``deskew-outline``. Every figure is at the slow corner with the automotive derates, the 28.24 ps setup uncertainty and ideal clocks, with wires estimated from the placement. The top reads the partition through the timing view written from its placed database.

================ ============================================= ============================================== =========
Finding          Start                                         End                                            Slack
================ ============================================= ============================================== =========
DR-4 (R4 to R5)  ``u_mod0`` ``m2t_rx_crc[26]`` register         ``u_retry.t2m_rx_crc_ok[1]``                   +112.0 ps
DR-15 (R3 to R4) ``u_rx_remap.r3_data[37]``                    ``u_rx_out.m2t_rx_crc[23]``                    +113.2 ps
DR-16 (replay)   ``u_retry_buf.u_sram_low.u_ram`` ``rd_out``    ``u_tx_remap`` lane 31 ``out_register[2]``     +198.2 ps
================ ============================================= ============================================== =========

DR-4
----

The path leaves the partition at 92 ps, about 40 ps after its register's clock-to-output, because the register sits under its pin. It crosses the corridor in eleven buffers (about 40 ps each), with the first XOR of the combine halfway and the second at the column. The zero test is three levels (NOR3, NAND2, NOR3), and the result fans out through three buffers to the four ``t2m_rx_crc_ok`` copies. From the second XOR on, the test and the fan-out take about 200 ps of the 771 ps.

::

     92.3   92.3 v u_mod0/m2t_rx_crc[26] (d2d_module)
     27.4  119.7 v rebuffer3207/Y (BUFx2_ASAP7_75t_SL)
    ...
     37.7  361.6 v remap11752/Y (XOR2x2_ASAP7_75t_SL)
    ...
     63.0  635.3 ^ remap11949/Y (XOR2x2_ASAP7_75t_R)
     17.7  653.0 v remap12151/Y (NOR3x1_ASAP7_75t_SL)
     17.5  670.5 ^ remap12829/Y (NAND2x1_ASAP7_75t_SL)
     15.5  686.0 v remap12830/Y (NOR3x1_ASAP7_75t_SL)
    770.6 data arrival time, 882.6 required, slack 112.0

DR-15
-----

The RX CRC tree ends in the position shift, so the path runs through the XOR levels of the partial's tree, the position select and the shift before its register. It arrives at 774 ps against 887 ps required. The TX tree into ``u_tx_insert.m2t_tx_crc`` has the same shape and is the partition's worst path, at +69.2 ps.

DR-16
-----

The SRAM's read data comes at 327 ps under the 1.5 derate on its typical view. Three levels of select (AO32, AO222, AO32) and five repair buffers and inverters bring it to the output register of lane 31 at 670 ps. The read path has the most margin of the three.

Not judged here: clock skew and insertion delay, routed wires, the partition's final view, and the fast corner.
