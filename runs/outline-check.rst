Outline against the training netlist
====================================

Run ``outline-check`` placed both levels from the RTL with the training and control changes, in which the partition registers ``t2m_rst_n``, ``t2m_align_arm`` and ``t2m_rx_rd_go`` at its edge, one copy for each lane group. The partition grew to 56,729 cells and 12,064 flip-flops. Both levels met setup (partition +51.3 ps, top +48.4 ps), but the floorplan check failed on the outline of 3,616 sites:

::

    FAIL utilization: 54.4% (netlist cells 9398 um2, SRAMs 3112 um2, core 22986 um2), target 52% +- 2
    24 passed, 1 failed

Two things were wrong. The check counted the netlist's cells as placed, after the floorplan step's sizing had grown them by 5% (8,935 um2 with scan in the synthesized netlist, 9,398 um2 placed), so it did not measure what the outline is derived from. And the new netlist itself needed 52.4% of the old core, so the outline was due to be derived again.

The check now reads the synthesized netlist (``--netlist``) and counts each cell at its LEF size, each flip-flop at the size of its scan twin, as the floorplan document does. The outline was derived again at 52%, which gives 3,648 sites by 436 rows, a partition of 199.152 x 119.88 um and a top of 872.64 x 144.18 um (6.05:1).

==================== ============== ===============
Figure               Before         After
==================== ============== ===============
Partition core       3,616 sites    3,648 sites
Utilization checked  54.4% (FAIL)   52.0% (PASS)
Placed utilization   64.5%          63.1%
Top aspect           6.00:1         6.05:1
==================== ============== ===============

The new check was seen to fail three ways on the placed partition. With the previous outline's core (205.2 x 124.2 um) in a copy of the settings it reported 48.6% against 52% +- 2 and exited 1, which the old tolerance of 5 points would have passed. Without ``--netlist`` it fails the utilization check, because it cannot count. A die of 199.2 um, off the 0.432 um grid, fails ``outline:grid``.
