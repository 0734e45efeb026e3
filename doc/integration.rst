Mataram-D2D integration notes
=============================

Mataram-D2D is delivered as one hard block for the die edge of the compute chiplet. You place it with its south edge against the PHY and its north edge toward the fabric. A chiplet with two links places two copies, one for each neighbor die.

Outline and pins
----------------

The outline, the partition sizes and the pin plan are given in the floorplan document. Every signal pin of the block is on M5 on the south or north edge.

=========== ====================================================================================
Edge        Pins
=========== ====================================================================================
South       ``phy_rx_*`` and ``phy_tx_*`` of each partition straight below it, in the PHY's lane order; the sideband ``phy_sb_*`` below the center column
North       ``fab_rx_*``, ``fab_tx_*`` slice ``m`` and ``scan_in``/``scan_out`` ``8m+7:8m`` above partition ``u_mod<m>``; ``ahb_*``, ``clk_core``, ``clk_fab``, both resets, ``scan_en``, ``scan_mode`` and scan chains 32 to 35 at the center
=========== ====================================================================================

The block uses M1 to M7 for signals and clocks, and M8 and M9 for power only. Keep your own routing off M1 to M7 over the block.

Clocks
------

``clk_core`` runs at 1.0625 GHz and ``clk_fab`` at 800 MHz. The two are asynchronous. Both enter at the north center. The block's port budgets count from the mean arrival of the clock at the block's registers, so your timing of a port must use the same reference: 330 ps outside the block for the PHY lanes and the sideband, 425 ps for the fabric slices and 690 ps for AHB-Lite, in each direction. Every port is registered inside the block behind one buffer.

In scan shift both clocks run at 100 MHz with ``scan_en`` high. ``scan_mode`` must be low in functional mode.

Resets
------

``rst_core_n`` and ``rst_fab_n`` may be asserted asynchronously, and must be held for at least two cycles of their own clock while it runs. The block releases each through its own synchronizer. While ``rst_core_n`` is low the block holds ``fab_tx_ready``, ``fab_rx_valid`` and every ``phy_tx_valid`` low, within two core cycles of the assertion at the pin, so neither the PHY nor the fabric sees a transfer while the core logic is in reset. The interface document gives what each reset alone does.

Power
-----

The block's grid is fed from M9 and M8 straps. The static IR-drop limit of 3% per rail is split as 2% for the top level and 1% inside each partition, so your own grid above the block must keep its drop to the block's M9 pins within the chip's own share.

Views
-----

``make views`` builds the hand-off views of both levels from a clean checkout: GDS, the abstract LEF, a Liberty timing view for each corner, the final netlist, the SPEF of each corner and the SDC of each mode. The Liberty views of the partition are written one corner per session, from constraints without driving cells, so the fast view carries fast clock-to-output delays.
