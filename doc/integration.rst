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

``make handoff`` gathers the hand-off views of both levels in ``build/handoff``, with a folder for each level. It reads a finished layout and sign-off, so run ``make layout`` first, whose last step (``make mataram_d2d-views``) writes the top's abstract and timing views, and then the sign-off of both levels. The target stops if any input is missing, and it reads each constraints file in STA with nothing but the gathered netlist, the cells and, for the top, the partition's timing view.

=================================================== =========================================================================================================
File                                                Contents
=================================================== =========================================================================================================
``LEVEL/LEVEL.gds``                                 GDS; the top's is the merged one, with each partition drawn as its own GDS draws it
``LEVEL/LEVEL.lef``                                 Abstract: the outline, every signal pin with its layer and position, the supply pins and the obstructions
``LEVEL/LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``    Liberty timing view of each corner
``LEVEL/LEVEL.v``                                   Final netlist
``LEVEL/LEVEL_SS.spef``, ``_TT.spef``, ``_FF.spef`` Parasitics of each corner from the sign-off's extraction
``LEVEL/LEVEL.func.sdc``, ``LEVEL.shift.sdc``       Standalone constraints of each mode
``automotive/``, ``automotive_setup.tcl``           The automotive setup's output folder and the script that writes it
``clock-transition-report.txt``                     Clock trunk and transitions of both routed levels
``MANIFEST``                                        The commit, and the runs that the layouts and parasitics come from
``SHA256SUMS``                                      Checksums of every file
=================================================== =========================================================================================================

``LEVEL`` is ``d2d_module`` or ``mataram_d2d``. The partition's supply pins are on M6 and every layer that it uses is blocked. The top's supply pins are the M8 and M9 straps, and only M1 to M7 are blocked, so you may route over the block on M8 and M9 between the straps. The sign-off times every corner with one extraction, so the three SPEF files of a level are the same. The links in ``automotive/`` name files of the kit in place and are not copied, and the checksums cover the files alone.

Each timing view is written in a session of its own corner, from the functional constraints without driving cells and with no source latency, so you add the clock's source latency and the port drivers yourself. The top's view times the top flat, with the four routed partitions linked and their parasitics read for each copy, so that a path across a partition edge is timed on the partition's own cells and wires rather than through its view. The views' setup and hold checks carry the automotive derates, but their clock-to-output arcs do not, so read the views under the derates of the constraints, as the block's own timing does.

``make check-model-accuracy`` compares each view with its routed level at SS and FF, port by port. Against the parasitics that the views were written from, no arc of the views of runs ``partition-pass`` and ``top-pass`` is optimistic by more than 1.22 ps. Against the sign-off's extraction, which has about 13% less wire capacitance, the input hold and clock-to-output arcs are optimistic by up to 10.4 ps in the partition and 15.6 ps at the top. Keep that much hold margin where you close timing on the views, or time flat with the netlists and SPEF. The record of the view accuracy in the runs gives every figure.

The standalone constraints are written by ``make standalone-sdc`` and kept in the repository. Each inlines the automotive derates and refers every port budget to one register of the routed level, the one nearest the mean clock arrival at SS, TT and FF, which it names. That register lies within 0.1 ps of the mean at every corner. The SRAM derates follow ``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``) and are the slow corner's without it.
