Partition route on the deskew outline
=====================================

Run ``partition-route`` took the placement of run ``deskew-outline`` (194.832 x 117.72 um) through the clock tree, global and detailed route, the final report and the three timing views with ``flow/backend.mk``. The first global route of that placement had ended with 3 gcell edges one track over capacity, just west of the SRAM pin column, so detailed routing was never started.

Cause and fix
-------------

Each retry SRAM has 512 data pins on its west edge in 46.8 um, and all of them leave on M4. The TX logic that reads and writes them is placed up to the SRAM halo. Four placement changes were each judged at global route, on the same netlist and with the same clock tree settings:

=============================================================== ================== ==========================
Placement                                                       Overflow (edges)   Worst place
=============================================================== ================== ==========================
as placed in run ``deskew-outline``                             3                  west of the SRAM pins
partial blockage at 40% over 7.4 um in front of the halo        5                  (145, 37) um, its west edge
two strips at 40% and 60%, 15 um in all                         5                  (131 to 137, 72 to 93) um
the strips and a routability aim of 0.9                         55                 (117 to 142, 82 to 94) um
the strips and global placement to 5% overflow                  8                  (134 to 136, 23) um
the strips and a placement density of 0.58                      25                  (130 to 141, 34 to 40) um
=============================================================== ================== ==========================

A blockage moved the overflow from the pins into the TX logic, and every other change made it worse, because the whole TX region is near its track capacity rather than the pin column alone. The placement of run ``deskew-outline`` was therefore kept, and the global router now derates M2 to M6 by 20% in place of the platform's 25% (``flow/scripts/route_pre_global.tcl``). Global route then ended without overflow, and the detailed router left no violation.

Results
-------

====================== ============= ============== ============== ===================================
Stage                  Setup SS (ps) Hold SS (ps)   Hold FF (ps)   Other
====================== ============= ============== ============== ===================================
Placement              +69.2         ideal clocks
Global route           +24.0         +14.4          +10.1          overflow 0, 32.4% of M2 to M6 used
Final                  +21.1         +22.9          +9.7           0 DRC violations, 0 antenna violations
====================== ============= ============== ============== ===================================

The tree has 1,209 buffers, and the timing repairs added 5,308 hold buffers. The worst clock slew at a register is 31.7 ps (limit 40). The SS view gives a clock tree delay of 230 to 272 ps (min and max, rise and fall), and the FF view 140 to 174 ps. The partition has 85,703 logic cells, 8.4% of them SLVT. The clock trunk is 12.5 mm, 98.6% of it on M5 and M6.

The run took 2 minutes 51 seconds with 4 threads from the placed database to the three views, of which the clock tree took 47 s, global route 29 s and detailed route 18 s.

The views, DEF and GDS are copied to ``build/flow/d2d_module`` with ``make d2d_module-publish``, where the top's placement and sign-off read them.

Not checked
-----------

The skew that the final report prints is measured to a lane clock gate (168 ps at setup), so it is not the register skew. The register skew is left to sign-off, which gave 17.2 ps on the earlier outline. The flow's own supply analysis printed a drop of 22% with sources that are not the top's straps, and is not a result. Sign-off was not run on this layout.
