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

Placing the second link
-----------------------

The block was laid out and signed off in R0 only, and the floorplan document places every macro inside it in R0. Its signal pins are on M5 and its supply pins on M9, both vertical layers, so a flipped copy keeps its pins on their layers but may move them off your tracks. No layer's track grid is symmetric about the middle of the die, so the figures below give, for each orientation, where the copy's origin must sit for its M5 and M9 pins to land on the tracks of a copy placed in R0 (runs ``mends-clock-partition`` and ``mends-clock-top``, ``make integration-figures``).

=========== ============================================= ===============================================================
Orientation Pin tracks of the copy                         Use
=========== ============================================= ===============================================================
R0 (N)      as signed off                                  A link on the same die edge as the first, PHY to the south
MY (FN)     origin x at 72 nm modulo 240 nm off the grid   Same edge, lane order reversed along the edge
MX (FS)     on track                                       Not useful: the PHY pins face away from the die edge
R180 (S)    origin x at 72 nm modulo 240 nm off the grid   A link on the opposite die edge, PHY toward that edge
=========== ============================================= ===============================================================

Note that the inner layers M1 to M7 of a flipped copy are then off your grid, which is harmless only because you route nothing over the block. MY and R180 reverse the order of the lanes along the edge, and the lane remap shifts a lane by at most two positions, so the PHY of that link must be placed in the same orientation as the block. A rotation by 90 degrees would swap the preferred direction of every layer and is not possible. A link on a die edge that runs north to south therefore needs its own layout, with the strip and its pin plan turned, and is not served by this block.

Clocks
------

``clk_core`` runs at 1.0625 GHz and ``clk_fab`` at 800 MHz. The two are asynchronous. Both enter at the north center. The block's port budgets count from the mean arrival of the clock at the block's registers, so your timing of a port must use the same reference: 330 ps outside the block for the PHY lanes and the sideband, 425 ps for the fabric slices and 690 ps for AHB-Lite, in each direction. Every port is registered inside the block behind one buffer.

Balance your clock tree to the insertion delay of the block, from its clock pin to its registers. The figures are from flat timing of both levels linked, in functional mode, with the constraints' derates and their BUFx4 driver on the clock pin (runs ``mends-clock-partition`` and ``mends-clock-top``, ``make integration-figures``). Each gives the mean over every register of the clock, top and partitions together, with the smallest and largest in parentheses, in ps. SRAMs and clock gates are left out.

======== ====== =========================== ===========================
Clock    Corner Late arrival                Early arrival
======== ====== =========================== ===========================
clk_core SS     543.6 (522.0 to 563.7)      453.4 (437.4 to 472.8)
clk_core FF     336.1 (320.8 to 352.7)      282.8 (270.4 to 295.9)
clk_fab  SS     89.4 (88.4 to 90.9)         72.3 (71.7 to 73.3)
clk_fab  FF     52.3 (50.9 to 54.0)         43.0 (42.0 to 44.3)
======== ====== =========================== ===========================

The core clock reaches 49,627 registers (3,187 at the top, 11,610 in each partition) and the fabric clock 136, all at the top.

Port timing
-----------

The constraints take every port budget from the mean clock arrival of the level's registers, each register counted midway between its early and late arrival, and the port delays refer to the register nearest that mean. Your timing of a port must use the same reference. The sign-off of the top, which sees the partitions through their timing views, measured these means over the top's own registers. Timed flat, the same constraints take the mean over the whole block, partitions included, where most port registers are.

======== ====== ===================== ==================== ==========================
Clock    Corner Top, sign-off (ps)    Block, flat (ps)     Partition, sign-off (ps)
======== ====== ===================== ==================== ==========================
clk_core SS     484.3                 498.5                237.4
clk_core FF     299.2                 309.4                144.1
clk_fab  SS     80.9                  80.9
clk_fab  FF     47.7                  47.7
======== ====== ===================== ==================== ==========================

Every minimum input and output delay is 0 ps from this reference, so the block assumes that your side adds no hold margin and needs none. The top's hold repair met that assumption with buffers on the port nets. The routed top holds 9,445 hold buffers (instances named ``hold<N>``), and 9,286 of them are on nets between a port and a partition pin or a top register, mostly on the PHY and fabric inputs, since the partitions' registers are clocked up to 54 ps after the top's mean at FF.

===================== ============
Port net              Hold buffers
===================== ============
``phy_rx_data``       3,893
``fab_tx_data``       2,988
``phy_tx_data``       1,173
``fab_rx_data``       542
``phy_rx_valid``      471
``phy_tx_valid``      71
``scan_in``           59
``phy_sb_rx_data`` 80
``fab_tx_valid``      5
``phy_sb_rx_valid`` 4
other nets            159
===================== ============

If your minimum delay at a port is positive, these buffers are margin. If your launching clock is earlier than the reference, the difference comes off the block's hold slack, which is +5.5 ps at FF in the top's sign-off and +5.1 ps in flat timing of runs ``dies-param-partition`` and ``dies-param-top``, on ``fab_tx_valid[1]``.

Lane skew
---------

The block deskews the RX lanes of the whole link with FIFOs of ``DESKEW_DEPTH`` words, 3 in the delivered block. Your PHY must deliver the training marker of every RX lane at most 1 cycle (``DESKEW_DEPTH`` - 2) before the latest lane's marker. A lane whose empty cycle follows the same word as the empty cycle of every latest lane, or an earlier word, may be 2 cycles (``DESKEW_DEPTH`` - 1) early. The training document derives both limits under Gap phase. The requirements ask for a tolerance of the depth less one word in every case, so the first limit misses them by one word. A lane beyond its limit is found bad at training and mapped onto a spare, and a half with three such lanes fails training with code 3.

Resets
------

``rst_core_n`` and ``rst_fab_n`` may be asserted asynchronously. ``rst_core_n`` must be held low for at least 8 cycles of ``clk_core``, and ``rst_fab_n`` for at least two cycles of ``clk_fab``, while the clock runs. The block releases ``rst_core_n`` through its own synchronizer. ``rst_fab_n`` is the HRESETn of the AHB-Lite slave and must be released synchronously to ``clk_fab``, because the slave leaves reset with it and takes a transfer in the first cycle after the release. The bridge behind the slave is released through its own synchronizer. While ``rst_core_n`` is low the block holds ``fab_tx_ready``, ``fab_rx_valid`` and every ``phy_tx_valid`` low, within two core cycles of the assertion at the pin, so neither the PHY nor the fabric sees a transfer while the core logic is in reset.

A core reset alone returns every core register to its reset value and takes the link down. The mailbox SRAMs keep their words, and the AHB-Lite slave answers every transfer with ERROR until the bridge is out of reset. After the release the trainer starts at once, so the far die retrains too. A fabric reset alone resets the AHB-Lite slave and the bridge and leaves the link and its traffic running. After either release, the first transfer that gets OKAY is carried out exactly once. The interface document (section Resets) gives the cycle counts and what happens to a transfer in flight.

Scan
----

The block has full scan on 36 chains, each in one clock domain. Partition ``u_mod<m>`` carries chains 8m to 8m+7, whose ports sit on the north edge above it, and the top carries chains 32 to 35 at the center (runs ``mends-clock-partition`` and ``mends-clock-top``, ``make integration-figures``).

=============== ======== =====================
Chains          Clock    Flip-flops per chain
=============== ======== =====================
8m to 8m+6      clk_core 1,451, or 1,452 for 8m+3
8m+7            clk_core 1,452
32 and 33       clk_core 1,062
34              clk_core 1,063
35              clk_fab  136
=============== ======== =====================

To shift, hold ``scan_mode`` and ``scan_en`` high and run both clocks at 100 MHz (10 ns). A load takes 1,452 shift cycles. Chain 35 is on ``clk_fab``, so pulse it with the fabric clock. The modes of the constraints are set by these case values:

========== ============================= ===========================
Mode       Clock periods                 Case values
========== ============================= ===========================
Functional ``clk_core`` 0.941 ns,        ``scan_en`` = 0,
           ``clk_fab`` 1.250 ns          ``scan_mode`` = 0
Shift      both 10 ns                    ``scan_en`` = 1, ``scan_mode`` = 1
========== ============================= ===========================

Capture is not a mode of the constraints, so its timing at speed is not signed off.

Automotive setup
----------------

The automotive grade adds margins and limits to the stock ASAP7 kit. ``make automotive`` builds a run-time copy of the kit for each level under ``build/automotive/<level>/asap7``, links every file that it leaves unchanged, and prints one line per item with the value before and after. The derates and transition limits live in the constraints, and the same command reads them there and checks them. It fails on a kit that it can't apply to, such as one whose clock gate lacks the arc that it mends (``make automotive-bad``). The copy that it builds is byte for byte the one that runs ``mends-clock-partition`` and ``mends-clock-top`` used.

=================================== ===================================== ================== ==================
Item                                Requirement served                    Stock              Automotive
=================================== ===================================== ================== ==================
Late cell derate                    4% late derate on cell delays, setup  1.05 (5% OCV)      1.09
Late clock net derate               3% on capture clock paths, hold       1.05               1.08, cells 1.09
Data transition limit               70 ps on data nets                    320 ps (Liberty)   70 ps
Clock transition limit              40 ps on clock nets                   320 ps (Liberty)   40 ps
Clock nets above the leaf drivers   M5-M6 in a partition                  M4-M6              M5-M6
Clock nets above the leaf drivers   M6-M7 at the top                      M4-M7              M6-M7
Clock wire estimate, partition      clock trunk on M5-M6                  kit's RC per um    M6 and M5 layers
Clock wire estimate, top            clock trunk on M6-M7                  kit's RC per um    M6 and M7 layers
Signal wire estimate, top           setup at SS on the corridor's wires   kit's RC per um    M4 and M5 layers
Clock gate falling arc              full scan with clock gating           conditional        unconditional
=================================== ===================================== ================== ==================

The clock gate change needs a word. The kit's ICG cells give the falling arc from ``CLK`` to ``GCLK`` the condition ``(ENA) + (!ENA * SE)``, and that condition also turns off the cell's default arc in the timer. A gate that ``scan_en`` holds open then passes no rising clock edge, so every register behind it goes untimed in shift mode. The setup removes the condition from the copy of every SEQ library (90 arcs in 9 libraries, every Vt and corner), so the arc holds whatever ``ENA`` and ``SE`` are. The kit's own files are never changed, and the cell's function is the same.

What the sign-off estimated
---------------------------

The sign-off of runs ``mends-clock-partition`` and ``mends-clock-top`` left out or estimated the following, as the release record lists for release 1.0:

* The SRAMs have a typical timing view only, so paths through them are estimates, and so are their power and IR drop.
* DRC ran its deck on a sample of windows, 48 of the partition's 240 and 276 of the top's 1,376. Markers in rules that stock blocks break too are not judged (21,227 in the partition and 502,305 at the top).
* ASAP7 has no LVS deck, so LVS traced the GDS's metal and vias to the cells' pins without extracting devices, and took the SRAMs as their LEF pins.
* The RTL comparison rests some compare points on 20,000 random cycles rather than a proof: 64 of 36,605 in the partition (``u_rx_out.m2t_rx_crc`` and others) and 9 of 19,547 at the top (``u_sideband.crc_good`` and ``u_sideband.tx_message``).
* The top's sign-off times the partitions through their timing views. Flat timing of both levels is the project's own check.
* The crossings check did not search the shift mode.

Power
-----

The block has two supply pins, ``VDD`` and ``VSS``, each drawn as 79 shapes on M9. On the workload run, at the sign-off clock periods, the block takes the power and supply current below (runs ``mends-clock-partition`` and ``mends-clock-top``, ``make integration-figures``). Each level is computed by the router's timing engine from its routed database, the corner's cell Liberty at the supply that the Liberty names, the corner's SPEF and the switching activity recorded by the sign-off's workload run of that level. The block is the top plus four partitions.

====== ====== ========= ======= ======== =============
Corner Supply Partition Top     Block    Block current
====== ====== ========= ======= ======== =============
TT     0.70 V 62.8 mW   28.7 mW 280.1 mW 400 mA
SS     0.63 V 53.4 mW   25.5 mW 239.2 mW 380 mA
====== ====== ========= ======= ======== =============

Leakage rises from 1.9 mW at TT to 5.6 mW at SS, but the switching and internal power fall with the lower supply, so the block draws less current at SS on the same workload. The sign-off reports 62.3 mW for the partition and 276.6 mW for the block at TT. The figures above are within 2% of these, and ``make integration-figures`` fails beyond that. The top's figure includes the power of the top's wires driven from the partitions' outputs, which the partitions' own figures leave out.

The SRAMs have a typical Liberty only, so they are counted at their typical figure at both corners, with the power estimate per SRAM of the sign-off settings added (3.0 mW for each of the two in a partition, 1.5 mW for each of the two at the top). That is 57 mW of the block's figure at either corner. Note that the sign-off's activity record is not SAIF or VCD, so the script reads its per-pin transition rates and duty cycles as data and sets them on every pin, which covers all 288,583 connected pins of the partition and 144,792 of the top. The activity comes from a run without cell delays, so glitch power is left out.

==== =============== ========= ====== ======================
Rail Partition       Top       Block  Left to the chip of 3%
==== =============== ========= ====== ======================
VDD  0.43%           1.12%     1.55%  1.45%
VSS  0.35%           0.72%     1.07%  1.93%
==== =============== ========= ====== ======================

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

``make check-model-accuracy`` compares each view with its routed level at SS and FF, port by port. Both levels' views are written from the same extraction that the sign-off makes and the hand-off carries. No arc of the views of runs ``mends-clock-partition`` and ``mends-clock-top`` is optimistic by more than 1.57 ps (input hold at the top), and the check fails beyond 2 ps. Keep that much hold margin where you close timing on the views, or time flat with the netlists and SPEF. The record of the view accuracy in the runs gives every figure.

The standalone constraints are written by ``make standalone-sdc`` and kept in the repository. Each inlines the automotive derates and refers every port budget to one register of the routed level, the one nearest the mean clock arrival at SS, TT and FF, which it names. That register lies within 0.1 ps of the mean at every corner. The SRAM derates follow ``SIGNOFF_ROLE`` (``slow``, ``typical`` or ``fast``) and are the slow corner's without it.
