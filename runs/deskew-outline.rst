Outline for a deskew depth of 3 words
=====================================

With the deskew FIFOs at 3 words instead of 4, the partition's netlist fell from 56,935 to 53,570 cells and from 12,128 to 11,516 flip-flops. Placed on the outline of 3,648 sites by 436 rows, both levels met setup, but the floorplan check failed on the partition:

::

    FAIL utilization: 49.9% (synthesized cells with scan 8461 um2, SRAMs 3112 um2, core 23190 um2), target 52% +- 2

The netlist and the SRAMs need 11,573 um2, so the core at 52% is 22,256 um2. The outline was derived again as the floorplan document describes. A core of 428 rows (115.56 um) keeps the strip nearest to 6:1, and 3,568 sites (192.672 um) give 52.0%. With the 1.08 um margin the partition is 194.832 x 117.72 um, and the top, with the same channels, center column and corridor, is 855.36 x 142.02 um (6.02:1). Only the two levels' flow settings hold these numbers. The SRAM origins, the pin spans and the partition locations at the top follow from the outline by query, so no script changed. The SRAMs moved to x = 160.488 um at the same heights, and the partition pins now end at 157.488 um.

::

    PASS utilization: 52.0% (synthesized cells with scan 8461 um2, SRAMs 3112 um2, core 22265 um2), target 52% +- 2
    PASS utilization:placed: 62.7% with 2067 um2 of buffers, taps and repairs, ceiling 70%
    PASS outline:aspect: 6.02:1
    25 passed, 0 failed

Both levels passed all 25 checks. Setup repair at the partition started from -94.8 ps on 47 ends, the RX CRC registers worst, and ended at +60.5 ps, and the placed design closes at +69.2 ps.

=========================== ======================= =======================
Figure                      Before (old outline)    After
=========================== ======================= =======================
Partition outline           199.152 x 119.88 um     194.832 x 117.72 um
Top outline                 872.64 x 144.18 um      855.36 x 142.02 um
Utilization checked         49.9% (FAIL)            52.0% (PASS)
Partition WNS, TNS          +56.4 ps, 0             +69.2 ps, 0
Partition worst hold        -9.3 ps                 -8.4 ps
Top WNS, TNS                +75.9 ps, 0             +58.6 ps, 0
Top worst hold              -7.5 ps                 -8.7 ps
=========================== ======================= =======================

The partition has 78,382 placed cells (taps excluded), 12.8% of them SLVT, and the top 20,273, 13.7% SLVT. The top's worst path is now in the sideband (``u_sideband.out_opcode`` to ``tx_message``), not on a partition hop. The design review paths are in the record of those paths. The early sign-off run on the placed partition passed its 5 checks (lock, placement, exceptions, constrained, sdc) in 241 s and gave SIGNOFF PARTIAL, as it must before routing.

Not checked here: hold with clocks (the figures are with ideal clocks), the fast corner, routing and the partition's final view. The top reads the partition through the timing view written from its placed database, so its figures are estimates.
