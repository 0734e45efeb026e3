Top route on the routed partition
=================================

Run ``top-route`` placed the top again on the views of run ``partition-route`` and took it through the clock tree, global and detailed route, the final report and the merged GDS with ``flow/backend_top.mk``. The top's placement read the routed abstract and the SS view (``make d2d_module-publish``), and the later stages read the SS view with the slow cells and the FF view with the fast ones.

Clock tree
----------

The tree builder balances each partition's clock pin by the inner tree delay that its timing view gives (``max_clock_tree_path``), so no hand balancing was needed. It made 187 buffers and reported a register spread of 96.5 ps by its own timer, derates included. The mailbox SRAM clock pins are taken off the tree and hung on their own buffers after it, as in the partition. The post-tree hook now picks those buffers' feeds from leaves of the SRAM's own clock, because the center column holds ``clk_fab`` leaves too.

All 50 trunk nets, down to the nets into the partition clock pins, are held to M6 and M7 before global route. After detailed route the trunk is 2,015 um, 99.1% of it on M6 (1,455 um) and M7 (541 um).

With the latency of the partition views added, the final report gives these core clock arrivals, derates included and without CRPR:

======== =========================== =========================== =========
Corner   Earliest (top register)     Latest (partition register)  Spread
======== =========================== =========================== =========
SS       422.5 ps                    521.0 ps (``u_mod1``)        98.5 ps rise, 100.5 ps fall
FF       259.9 ps                    322.7 ps (``u_mod1``)        62.8 ps rise, 67.5 ps fall
======== =========================== =========================== =========

The partitions' registers come out late against the top's own. About 60 ps of the SS spread is the difference between the late (1.08) and early (0.95) clock derates on some 470 ps of insertion, so the spread without derates is within the specification's 100 ps, but with them it is at the limit.

Routing
-------

With the platform's derating of 25%, global route overflowed 13 gcell edges, 11 of them on M6 just above the partitions' north edges, where each abstract blocks M6 up to the edge. The wide clock rule on every tree level took part of that. With the rule on the root nets only and a derating of 15% on M2 to M7 (``flow/scripts/top_route_pre_global.tcl``) one edge remained, one track over on M3 at (424.1, 104.9) um in the center column, where a supply via stack leaves 3 tracks. The top uses under 9% of its tracks, so the detailed router was started from that global route by hand. It finished with 0 violations and 0 antenna violations.

Results
-------

====================== ============ ============= ============ ============ ===============================================
Stage                  Setup SS     Max delay SS  Hold SS      Hold FF      Other
====================== ============ ============= ============ ============ ===============================================
Global route           +69.0 ps     -217.5 ps     -16.4 ps     -28.0 ps     overflow 1 edge
Final                  +79.2 ps     -163.6 ps     -11.7 ps     -25.7 ps     0 DRC, TNS -6.0 ns, 13 slew misses to 74.6 ps
====================== ============ ============= ============ ============ ===============================================

The top has 106,653 cells with fill (8,238 repair buffers, 217 hold buffers, 2,406 registers). The clock tree took 30 s, global route 20 s, detailed route 46 s, the final report 36 s and the GDS merge 9 s, with 4 threads.

Partitions clocked earlier
--------------------------

To take the partitions' lag out, a trial moved each partition clock pin two and then three levels up its branch after the tree was built. Both were judged on the same placement:

====================== ============ ============= ============ ============ ==============================================
Partition pin moved    Setup SS     Max delay SS  Hold SS      Hold FF      Other
====================== ============ ============= ============ ============ ==============================================
not moved              +79.2 ps     -163.6 ps     -11.7 ps     -25.7 ps     final, clock slew met
two levels up          +57.7 ps     -188.0 ps     +4.8 ps      -9.2 ps      final, 57.1 ps clock slew at ``u_mod3``
three levels up        +24.6 ps     -240.1 ps     -18.9 ps     -20.2 ps     global route only
====================== ============ ============= ============ ============ ==============================================

Two levels halved the hold miss but left the partition pins on long upper nets, so the clock slew at ``u_mod3`` broke its 40 ps limit and the view's inner delay grew with it, and the spread with derates rose to 115 ps. The trial was not kept. A buffer of its own beside each partition pin, fed from the upper net, is the next step.

Sign-off
--------

``signoff run signoff/mataram_d2d.toml --only timing,layout`` on the kept layout passed placement, grid, corners, routing, macros and power, and failed these:

::

    FAIL  parasitics   4896 of 29434 loaded nets have no or partial parasitics: phy_rx_data[0] ...
    FAIL  electrical   slew/func/SS: 84 pins over; worst scan_out[0] 0.1924 ns (at most 0.07)
                       port_buffers: 9004 ports meet logic with no buffer or pad between
    FAIL  slack        output_setup/func/SS: -0.178 ns, rst_core_n to phy_tx_valid[262]
                       hold/func/FF: -0.031 ns, fab_tx_data[157] to u_mod0/fab_tx_data[157]; 4442 of 9634 endpoints miss
    FAIL  ir           drop/VDD 6.6% and drop/VSS 8.8% (at most 2) at the TX mailbox

The 4,896 nets without parasitics are the PHY lane nets. Each lane port sits exactly on its partition pin at the south edge, so the net has no wire at all. The 9,004 unbuffered ports are the lane and slice nets, which the floorplan keeps unbuffered on purpose. Hold at TT and SS misses too (3,169 and 800 endpoints). The run was stopped after 36 minutes, while its SS timing audits still ran, so its clocks, DRC and LVS checks never reported.

Open misses
-----------

* Hold at FF, -25.7 ps: ``fab_tx_data[669]`` into ``u_mod1``. The fabric slices run straight from the port to the partition pin and are kept unbuffered, so hold repair cannot touch them. The input delay counts from the mean clock arrival, while the partition's registers clock some 60 ps after the top's, as the table above shows. Either the partitions must be clocked earlier against the top's registers, or the slice inputs need a minimum delay that the partition's own input path covers.
* The reset output limit, -163.6 ps: ``rst_core_n`` to ``phy_tx_valid[262]`` through ``u_mod3``. The partition's view gives 982 ps from its ``rst_core_n`` pin to ``phy_tx_valid[58]`` at SS, and the top's reset buffers take the rest of the 1,882 ps less the 330 ps output delay. The partition alone meets its own budget (+283 ps), so the split of the limit between the levels does not add up.
* Slew on 13 fabric slice nets (worst 74.6 ps on ``fab_rx_data[1336]``, limit 70 ps), the same unbuffered nets, across the 24.3 um corridor.
