Mataram-D2D floorplan
=====================

Mataram-D2D is a strip of 855.36 x 150.66 um, 5.68:1, along the die edge, with the PHY to the south and the fabric to the north. Four copies of the partition ``d2d_module`` stand in a row just above the south edge, west to east ``u_mod0``, ``u_mod1``, the top's center column, ``u_mod2`` and ``u_mod3``. The top ``mataram_d2d`` owns the center column and a corridor along the whole north edge. Every macro is placed R0.

``make mataram_d2d-place`` draws the placed top in ``build/flow/mataram_d2d/3_place.png`` and its center in ``3_place_center.png``.

Sizing from synthesis
---------------------

The outline is derived from the synthesized partition at a utilization of 52%, counted as standard-cell plus SRAM area over the partition's core area. Cell areas are those of the LEF views, which the floorplan check also uses. The first plan's partition of about 175 x 100 um assumed about 26,000 cells. Synthesis gives more than twice that, so the partition and the die grew, and the strip keeps its ratio of about 6:1. The outline is derived again whenever the partition's netlist moves the utilization by more than 2 points.

================================================== ===============
Partition figure                                   Value
================================================== ===============
Cells after synthesis                              53,570
Flip-flops                                         11,516
Standard-cell area after synthesis                 7,622 um2
Scan flip-flops (SDFHx1 is 0.0729 um2 larger)      \+ 840 um2
Standard-cell area with scan                       8,461 um2
Retry SRAMs, 2 x 33.25 x 46.8 um                   3,112 um2
Partition area                                     11,573 um2
Core area at 52%                                   22,256 um2
================================================== ===============

The core height was chosen first, so that the whole strip stays at about 6:1 with the corridor and the column below. A core of 428 rows (115.56 um) then needs 192.6 um of width. The outline is set at 3,568 sites (192.672 um, 22,265 um2), which the present netlist fills to 52.0%. The site count is a multiple of 8, so that the partition's width is a multiple of 0.432 um. A margin of 1.08 um on every side keeps the edge pins clear of the core's straps, so the partition is 194.832 x 117.72 um. A core 4 rows taller would take the strip to 5.93:1, and one 4 rows shorter to 6.12:1.

Top outline
-----------

Every horizontal size of the top is a multiple of 0.432 um, the common multiple of the M5 pitch (0.048 um) and the site width (0.054 um). Every copy of the partition then has its pins on the top's M5 tracks and the rows around it on sites.

============== ============== ========== ==================================================
Item           x (um)         Width (um) Notes
============== ============== ========== ==================================================
``u_mod0``     0              194.832    abuts the west edge
channel        194.832        5.184      no rows, routing only
``u_mod1``     200.016        194.832
channel        394.848        5.184
center column  400.032        55.296     the top's logic and both mailbox SRAMs
channel        455.328        5.184
``u_mod2``     460.512        194.832
channel        655.344        5.184
``u_mod3``     660.528        194.832    abuts the east edge
============== ============== ========== ==================================================

The partitions are 117.72 um tall and sit at y = 8.64 um, above a port strip along the south edge. The strip holds the buffers between the lane ports and the partition pins, with the hold buffers that those inputs need. It is a multiple of 2.16 um, so the partitions' rows and M4 tracks stay on the top's grid, and after the top's 1.08 um core margin and the 2 um halo above it about 20 rows remain for cells. The corridor above the partitions is 24.3 um (90 rows) over the full width, so the die is 150.66 um tall. The partitions lie across the top's west and east core margins, so they are placed through the database rather than with ``place_macro``.

The top's registers that capture an ``m2t_`` pin or launch a ``t2m_`` pin are held during global placement where the corridor enters the center column, on the side of their partition, or at the middle of the column when they serve partitions on both sides.

The channels are 5.184 um, within the specification's 10 um. Their rows are removed by a row halo of 2.7 um around each partition, more than half a channel, because rows that short would get no tap cell. The top's own cells therefore sit only in the center column and the corridor.

Each partition has 222 signals other than its lanes and slices, 199 of them ``t2m_`` and ``m2t_``. Pins that only one position uses are left open on the other partitions, so 397 wires run west of the column and 368 east of it in the corridor. The corridor holds 506 M4 and 379 M6 tracks, 885 in all, and the floorplan check holds the busier side to half of them, counting only nets that reach beyond their partition pin.

Partition inside
----------------

Both retry SRAMs are stacked at the east edge of the core, with their pins on the west edge facing the TX datapath. No fence is used. The lane pins below, the slice pins above and the SRAMs draw the RX registers into the west part (mean x of 34 to 55 um by unit) and the TX registers into the middle, next to the SRAMs (mean x of 134 to 146 um).

============================ ========================= ====================================
SRAM                         Origin (um)               Notes
============================ ========================= ====================================
``u_retry_buf.u_sram_high``  (160.488, 12.960)         R0, east edge 0.014 um inside the core
``u_retry_buf.u_sram_low``   (160.488, 60.480)         R0, 0.72 um above the first
============================ ========================= ====================================

The stack is centered in the core height. Each origin's y is a multiple of 2.16 um, the common multiple of the row height (0.27 um) and the M4 pitch (0.048 um), so the SRAM pins, which leave the west edge on M4, sit on M4 tracks. The x of the origins is on the site grid, as far east as the core allows. A halo of 2 um around each SRAM has no rows. The fakeram pins need room for hold buffers, which the open rows west of the stack give.

Every ``m2t_`` output register, and every ``t2m_`` input register that its pin reaches through buffers alone, is held in the rows just below its pin during global placement and then freed for legalization. The wire from the partition's edge to its register is then short at both ends, and the hop to the top is the top's own.

Pin plan
--------

Every signal pin is on M5, on the south or north edge, and no partition pin lies east of 158.488 um, where the SRAM column and its halo begin. Within a group, pins are spread evenly and snap to M5 tracks at two tracks apart or more.

===== =============================================================== ==== ==================== ==========
Edge  Partition pins                                                  Pins x (um)                Pitch (um)
===== =============================================================== ==== ==================== ==========
south RX lanes 0 to 67, each lane's 8 data bits then its valid        612  2.080 to 78.784      0.125
south TX lanes 0 to 67, in the same order                             612  80.784 to 157.488    0.125
north ``fab_rx_data``, ``fab_rx_valid``                               513  2.080 to 64.668      0.122
north ``t2m_``, ``clk_core``, resets, scan, ``mod_pos``, ``m2t_``     214  66.668 to 92.778     0.122
north ``fab_tx_data``, ``fab_tx_valid``, ``fab_tx_ready``             514  94.778 to 157.488    0.122
===== =============================================================== ==== ==================== ==========

At the top, each lane pin sits on the south edge straight below its partition pin, and each slice pin and each scan pin of a partition chain (``scan_in`` and ``scan_out`` 0 to 31) on the north edge straight above it, at the same x and on the same layer, so that the chains' nets cross the corridor rather than run along it to the center. Every port has a buffer, lane buffers in the port strip and slice buffers in the corridor, so each net between a port and a partition pin has a wire that extraction sees, and hold repair can add delay to it. The PHY sideband (67 pins) is on the south edge of the center column, west of the mailboxes. AHB-Lite, both clocks, both resets, ``scan_en``, ``scan_mode`` and the scan ports of the top's own chains (101 pins) are on the north edge of the center column.

Layers
------

============ ================= ============================================
Level        Signal layers     Supply
============ ================= ============================================
partition    M2 to M6          rails on M1 and M2, straps on M5 and M6, supply pins on M6
top          M2 to M7          rails on M1 and M2, straps on M7, mesh on M8 and M9, supply pins on M9
============ ================= ============================================

M8 and M9 carry power only. M7 runs north and south, so no top wire crosses a partition from east to west. The fabric pins cross the corridor on M5.

Every net on a partition's ``t2m_`` or ``m2t_`` pin is held to M4 to M7 for the router, and buffers added to it later take the same range. The top's placement estimates signal wires with the M4 and M5 values (about 20 ohm/um), the slower pair of that range, where the kit's default is 32 ohm/um. The partition keeps the kit's value.

Power grid
----------

=============================== ========== ========== ========== ==============================
Partition grid                  Layer      Width (um) Pitch (um) Notes
=============================== ========== ========== ========== ==============================
rails                           M1, M2     0.018      0.54       follow the rows
straps                          M5         0.12       5.4
straps                          M6         0.288      5.4        the partition's supply pins
SRAM straps                     M5         0.12       5.4        over each SRAM's M4 rails, joined to M6
=============================== ========== ========== ========== ==============================

=============================== ========== =========== ========== ==============================
Top grid                        Layer      Width (um)  Pitch (um) Notes
=============================== ========== =========== ========== ==============================
rails                           M1, M2     0.018       0.54       stacked vias to M7, cut pitch 0.078 um
straps                          M7         0.544       5.4        outside the partitions, cut pitch 0.078 um
partition straps                M7         0.544       2.7        over each partition, joined to its M6 pins
mesh                            M8         1.6         10.8       spacing 1.0 um
mesh                            M9         1.6         10.8       supply pins, M8 to M9 cut pitch 0.114 um
mailbox straps                  M5, M6     0.12, 0.288 1.35, 2.7  M5 and M7 both run north and south, so M6 joins them
=============================== ========== =========== ========== ==============================

The cut pitches keep the grid's via arrays within the V6 and V8 spacing rules. Each partition draws about 85 mA (59.8 mW in its own run), all of it through the M7 straps over it, so those stand at 2.7 um, while the corridor keeps 5.4 um, where denser via stacks would close its M6 tracks. The M8 straps beside their vias to M9 carried the largest currents, so the mesh stands at 10.8 um. A mailbox draws its whole current through its own M4 pins, so it needs two M7 straps across it and dense straps of its own. With every partition loaded by its own run, the top's drop is 1.08% on VDD and 0.69% on VSS (run ``top-grid-5``). The platform gives M8 and M9 no resistance, so the final report sets the kit's extraction values on them before the supply analysis. The IR budget is 1% inside a partition and 2% at the top.

Running the flow
----------------

The layout targets are in ``flow/flow.mk`` and read the synthesized netlists and the functional constraints. The tool settings give the router's executable as ``ROUTER_EXE``. Each stage writes its database under ``build/flow/<level>/`` and runs again only when its inputs or its scripts change.

Each level runs on its own run-time copy of the kit under ``build/automotive/<level>/``, which ``scripts/automotive_setup.tcl`` writes. It sets the clock and signal wire estimates of the level and mends the clock gates' falling arc, so that gated registers are timed in shift. The placement step repairs setup after the slew repair and before legalization, at the slow corner with the automotive derates, the clock uncertainty and the scan flip-flops and clock gates in place.

================================ =================================================================
Target                           Result
================================ =================================================================
``make d2d_module-floorplan``    floorplan, macros, pins, scan flip-flops, taps and power grid
``make d2d_module-place``        global placement, scan stitch, repair, detailed placement, DEF and picture
``make mataram_d2d-floorplan``   the same for the top, with four copies of the partition's abstract
``make mataram_d2d-place``       the same for the top
``make check-floorplan``         the floorplan and scan check on both placed levels
``make check-floorplan-bad``     the check on a partition whose SRAM is turned, which must fail
================================ =================================================================

The flow runs with 4 threads. Until the partition is routed, the top reads an abstract and a timing view written from the placed partition, at the slow corner only, so top-level timing is an estimate.

Routing
-------

The back end of the partition is in ``flow/backend.mk`` and that of the top in ``flow/backend_top.mk``. Global route derates the signal layers by 20% in the partition and by 5% at the top, where the platform derates them by 25%. In the partition, the TX logic west of the SRAM column is near its track capacity, and placement blockages in front of the SRAM pins only moved the overflow into it. At the top, M6 is short just above the partitions' north edges, because each abstract blocks M6 up to its edge, and the top's control logic gathers in the corridor at the north end of the center column, near its ports: at a placement density of 0.55 it packed there to 63% of the area and left M2 and M3 edges a track over, so the top places at 0.45. The top's core clock trunk, down to the partition clock pins, is held to M6 and M7.

At the top, each constant input of a partition gets a tie cell of its own at the pin (``SPLIT_BLOCK_TIES``), since the tie fan-out repair leaves a tie whose loads are a block's pins. The top's repairs after the clock tree do not time ``scan_en`` and ``scan_mode`` as data (``STATIC_TEST_PORTS``): both modes hold them constant, and their paths into every scan enable across the die would lead the setup repair, which goes by the worst end. Their trees are still repaired for slew. The top's repairs keep 10 ps of setup in hand, the partition's none.

The top's tree meets each partition clock pin on the partition's insertion delay, within its 40 ps skew target, while the port budgets count from the mean arrival at the top's registers. The partition's ``fab_tx_valid`` input has a window of 6 to 15 ps between its setup at SS and its hold at FF, and the four pins moved together by up to 15 ps against the budget from one layout to the next. After the tree, the top's post-tree hook therefore times each partition's inputs at SS and, while the worst is under 10 ps, puts a BUFx6f between the partition's clock pin and its leaf net, at most two a pin, about 14 ps each; the setup and hold repair that follows pads the inputs' hold on the moved clock. On the routed top a scripted ECO (``flow/scripts/top_route_eco.tcl``) then steps cells to other Vts of the same footprint, one corner a pass: the buffers that clock only one partition pin to the slow Vt where that partition's input has under 6 ps of setup at SS, failing input port buffers to slower Vts for hold at FF, and back again where that leaves under 10 ps of setup at SS.

================================= =================================================================
Target                            Result
================================= =================================================================
``make d2d_module-views``         clock tree, routing, final report, GDS and the SS, TT and FF views
``make d2d_module-publish``       the routed views, DEF and GDS copied where the top and sign-off read them
``make mataram_d2d-final``        the top's clock tree, routing, final report and GDS, from its placement; the partition's GDS merged in
================================= =================================================================

The top's GDS is streamed with the partition's cell empty, and ``flow/scripts/merge_gds.py`` then copies the partition in from its own GDS. A cell that both levels hold (a standard cell, a filler, a technology via) is reused where it draws the same shapes; where the two levels' power grids generated a via of one name with different enclosures, the partition keeps its own and the top's copy is renamed with the prefix ``mataram_d2d_``. So no shape is drawn twice and the partition's cell in the top's GDS reads as its own GDS does. The merge refuses a top whose partition cell is already drawn (``make mataram_d2d-merge-check-bad``).

Each level's placement is taken into its back-end folder on request (``make d2d_module-take-placement``, ``make mataram_d2d-take-placement``), so that a placement in progress never restarts the later stages. Once the routed views are published, ``make mataram_d2d-place`` places the top on them again.

Floorplan check
---------------

``scripts/check_floorplan.py`` reads a placed DEF, the LEF views and the level's flow settings. It prints each check and a closing count, and exits 1 on any miss.

=================== ============================================================================
Check               Rule
=================== ============================================================================
utilization         synthesized cells (flip-flops at their scan twins' size) and SRAMs over the partition core, 52% within 2 points
utilization:placed  every placed cell, taps and repair buffers included, at most 70%
macros              R0, inside the die, no overlap, no cell within the row halos
retry SRAMs         two, in one column, east edges within 1 um of the core edge
outline             partition width a multiple of 0.432 um and height a multiple of 0.27 um, top aspect 5.5 to 6.5, partitions in order on the port strip above the south edge, channels at most 10 um, corridor at least 20 um and within track capacity
pins                partition: lanes south in PHY order, RX west of TX, none over the SRAM column, north groups in order; top: lanes, slices and the partition chains' scan pins over their partition pins, the rest in the center column
layers              top signal layer M6 in the partition and M7 at the top, no signal pin or wire above it, supply pins on M5 or M6 in the partition and on M8 or M9 at the top
scan                8 stitched chains in the partition and 4 at the top, traced from ``scan_in`` to ``scan_out``
=================== ============================================================================
