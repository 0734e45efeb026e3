Mataram-D2D specification
=========================

Mataram-D2D is the die-to-die adapter and lane-repair datapath of a x256 chiplet link. It sits in a strip along the die edge of the compute chiplet, between the analog PHY to the south and the on-die fabric to the north, and moves one 256-byte flit per PHY word in each direction, 16 of every 17 core cycles. It is built on ASAP7 for a 15-year automotive grade at a core clock of 1.0625 GHz.

The block has two levels. Four copies of the hardened partition ``d2d_module`` (``u_mod0`` to ``u_mod3``, west to east) each carry 64 data lanes and 4 spare lanes per direction and a 512-bit slice of every flit. The top ``mataram_d2d`` sits between the second and third partition and along the north edge. It runs the sideband, training, repair and retry, combines the four partial CRCs and holds the AHB-Lite register slave.

The ports, registers and messages are given in the interface document (Mataram-D2D interface), the lanes, words and flits in the link protocol document, the retry rules in the retry document and the training and repair sequence in the training document. This document gives the structure, the pipeline, the clocks and resets, and the budgets from which the floorplan and constraints are derived.

Partition
---------

================= ==========================================================================================
Unit              Function
================= ==========================================================================================
``d2d_rx_lane``   68 copies: input register, deskew FIFO of ``DESKEW_DEPTH`` words, marker detection, pattern checker and error counter, lane clock gate
``d2d_rx_remap``  3:1 shift mux of each logical lane per half, active and pending maps, switch at the agreed word
``d2d_crc512``    2 copies: zero-initialised CRC-32 of a 512-bit slice, for RX and TX
``d2d_rx_out``    Header and CRC field extraction, data delay, delivery and ``fab_rx_valid``
``d2d_tx_in``     Fabric input register, ready, TX sequence count, header insert at position 0
``d2d_tx_insert`` CRC insert at position 3, retry-buffer write
``d2d_retry_buf`` Two ``fakeram7_64x256`` behind ``d2d_sram_64x256``, 512 bits at one address
``d2d_tx_remap``  New, replay or idle select, ACK insert, 68 x 8-bit shift mux, output register, training pattern generators
``d2d_mod_ctrl``  Link word counts, read schedule, map switch compare, lane enables, partition register slave
================= ==========================================================================================

Every partition is the same netlist. The strap ``mod_pos`` tells a copy its position. Position 0 inserts and extracts the header and position 3 the flit CRC, and the pins that only one position uses exist on every copy and are left open at the top on the others.

``DESKEW_DEPTH`` in the package ``d2d_pkg`` sets the FIFO depth, 3 to 6 words, and with it the skew tolerance: depth less one word, and depth less two words for an early lane whose empty cycle comes after a later word than the read schedule's (the training document derives both under Gap phase). It is the parameter that moves the partition's area most, because each word of depth costs 68 x 8 flip-flops per partition. The block is delivered with ``DESKEW_DEPTH`` = 3.

Top
---

===================== ======================================================================================
Unit                  Function
===================== ======================================================================================
``d2d_ahb_slave``     AHB-Lite slave on ``clk_fab``, 4 KB, ERROR while either side of the bridge is in reset
``d2d_cdc_bridge``    Request and acknowledge toggles through two-flop synchronizers between the clocks
``d2d_csr``           Registers, counters and interrupts, and the narrow bus to the partitions' registers
``d2d_sideband``      Sideband messages with CRC, acknowledge and resend, and the two mailboxes in ``fakeram7_256x32``
``d2d_train``         Parameter exchange, training, alignment, repair, spare enable and map commit
``d2d_retry``         Credits, ACK and NAK, replay pointers, timers and the retrain limit
``d2d_crc_combine``   TX combine and RX check of the four partial CRCs
``d2d_link_ctrl``     Reset synchronizer and equal reset pipelines, copies of the TX and RX word schedules
===================== ======================================================================================

Pipeline
--------

Every stage is one register. Each crossing between a partition and the top is one cycle from a register at one end to a register at the other, and the combine of the partial CRCs sits inside that cycle. The hop to the center column takes most of that cycle, so each partition shifts its own partial to its flit position before it leaves (R3 to R4 and T2 to T3), and the top only XORs the four terms with a constant and, on the receive side, tests the sum for zero.

===== ======================================================== ===== =====================================================
Stage RX                                                       Stage TX
===== ======================================================== ===== =====================================================
R1    Lane input register                                      T1    Fabric input register, accept is valid and ready
R2    Deskew FIFO write, scheduled read                        T2    Header type and sequence inserted (position 0)
R3    RX remap register                                        T3    Shifted TX partial CRC registered, leaves the partition
R4    Shifted RX partial CRC and header fields leave           T4    Top combines the TX CRC
R5    Top combines and checks, registers CRC good and match    T5    CRC inserted (position 3), retry-buffer write
R6    Delivery formed in each partition, ``fab_rx_valid``      T6    ACK insert, TX remap, output register at the pins
===== ======================================================== ===== =====================================================

The latency limits follow from this table. The RX path is 6 cycles from the last-arriving lane's word at the pins to ``fab_rx_valid``, against a limit of 6, because the last lane's word is written in R2 and read in the next cycle. The latency counts from the last-arriving lane that training finds good, spares included, because a commit under traffic can map any of them in on the same read schedule. The read schedule places its idle cycle by the gap phase that training measures, so this holds whichever word the PHY's empty cycle follows. The TX path is 6 cycles from the fabric accept to the word at the pins, CRC insertion included, against a limit of 6. A replay is 3 cycles from the registered read address to the pins, against a limit of 4. The CRC partials are combined and checked in the cycle after they leave the partitions.

Two controls take the same kind of crossing. The four ``m2t_tx_valid`` of a flit are compared in the top in the flit's T2 cycle and registered into ``t2m_tx_cancel``, so a cancel reaches every partition with the flit's T3. The ACK fields leave the top from two registers, one for position 0, which inserts them at T6, and one for position 3, which adds their CRC term at T6 in the same cycle.

A cancelled flit leaves the partitions' T3 stage as no flit at all, so its slot carries the idle flit with the idle CRC, and the combine paths carry no cancel logic.

The worst output bit of the CRC-32 of a 512-bit slice XORs 271 inputs, nine levels of two-input XOR. The position shift that follows it in the same stage adds an AND level and at most five XOR levels, because each shifted bit XORs at most 32 bits of the partial. If placed timing needs more room, the deskew read and the remap share R2, so that the tree spans R3 and R4 without changing the latency.

Clocks
------

============ ============ ============================= ===================================================
Clock        Period       Reaches                       Notes
============ ============ ============================= ===================================================
``clk_core`` 941.176 ps   Every partition and the top   Enters at the north center; 100 ps skew over all registers
``clk_fab``  1250 ps      AHB slave and bridge only     Asynchronous to ``clk_core``
Scan shift   10 ns        Both clocks                   ``scan_en`` high; one clock domain per chain
============ ============ ============================= ===================================================

The core clock trunk runs east and west on M6 in the north corridor and drops on M7 to each partition's clock pin. Inside a partition the trunk is on M5 and M6, with leaf drivers below. The top balances the four partition clock pins and its own leaves so that the skew over every core-clock register of the block is at most 100 ps, which is checked by flat timing across both levels.

Clock gates are ICG cells behind the wrapper ``d2d_clock_gate``. Their test enable is ``scan_en``, and each enable is forced on while its local reset is asserted so that the gated flip-flops see the reset. A lane whose enable is off has its logic gated, which is how a spare stands by cold until a map selects it (the reference paper on dynamic reconfiguration for GPGPU reliability, section III-A).

Resets
------

Both resets are asserted asynchronously and released through a synchronizer at the top. The AHB-Lite slave alone takes ``rst_fab_n`` directly, because it is the AHB-Lite HRESETn, which is released synchronously to ``clk_fab``, and a master may start a transfer in the first cycle after the release. Flip-flops use synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one. The core reset reaches every partition through register pipelines of equal depth, so all partitions leave reset in the same cycle. Each partition also gets the raw ``rst_core_n``, which forces ``fab_tx_ready``, ``fab_rx_valid`` and ``phy_tx_valid`` low through gates, as the top does with ``phy_sb_tx_valid``, so that no port accepts or presents a transfer while the reset is still on its way through the pipeline. The gates must bring these outputs low within two core cycles (1,882 ps) of the assertion at the pin, which the constraints hold as a maximum delay. The bound is shared between the levels: 330 ps are the output delay, 800 ps belong to the partition from its ``rst_core_n`` pin to its outputs, and the remaining 752 ps to the top's buffers from the port to the farthest partition pin. The far end samples them on its own clock, and the reset pipeline takes longer. What a reset of one domain alone does at the ports and registers is given in the interface document.

Test
----

The design has full scan. Each partition has 8 chains and the top has 4, each in one clock domain, on ``scan_in[35:0]`` and ``scan_out[35:0]``. Flip-flops are swapped for scan flip-flops after the floorplan and the chains are stitched by location after a first global placement. ``scan_en`` drives the clock gates' test enable and reaches every scan flip-flop through a buffer tree.

Budgets
-------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow and the fast corner. The budget of one core cycle is:

=========================================== ===========
Item                                        Value
=========================================== ===========
Period                                      941.18 ps
Setup uncertainty, 3% of the period         28.24 ps
Left for clock-to-output, logic and setup   912.94 ps
Late cell derate (5% OCV and 4% automotive) 1.09
Usable logic at nominal delay               about 837 ps
=========================================== ===========

The late clock-net derate is 1.08 and the early derate 0.95. Hold carries 8 ps of uncertainty and an extra 3% derate on the capture clock path. The SRAMs have a typical timing view only, and the kit's SS cells are about 1.45 times slower than its TT cells, so the SRAMs carry a derate of 1.5 at the slow corner, more than the 10% that is the least for a typical-only view. With the kit's 218 ps clock-to-output, a retry-buffer read therefore counts as 327 ps.

Port delays are 330 ps for the PHY lanes and sideband, 425 ps for the fabric slices and 690 ps for AHB-Lite, input and output, counted from the mean clock arrival at the registers. Every port is registered at its pin, so each port budget is one flip-flop and a buffer. For timing, every input is taken as driven by a ``BUFx4_ASAP7_75t_R`` and every output as loaded with 4 fF, which stands for the port buffer at the far end, whether in the PHY, the fabric or the top.

The static IR-drop limit is 3% of the supply per rail in all. Because the drops of the two levels add, it is split as 1% inside a partition and 2% at the top, with 3 mW for each 64x256 SRAM and 1.5 mW for each 256x32 SRAM.

SLVT cells are at most 35% of the cells of each level and of the whole block. Transitions are at most 70 ps on data nets and 40 ps on clock nets at every corner.

============ ========================================= =============
Level        Cells, planned                            SRAMs
============ ========================================= =============
Partition    about 26,000 (about 12,000 flip-flops)    2 x 64x256
Top, own     about 16,000                              2 x 256x32
Block        about 120,000                             10
============ ========================================= =============

The partition synthesizes to more than twice its planned size, because the function that it must hold is larger than the plan assumed. Synthesized from the frozen RTL with every module kept (``make partition-units``), it has 55,719 cells, 2.8% more than its flat netlist, which merges logic across module borders. They divide among its units as follows:

========================================== ======== ======= ===========
Unit                                       Cells    Share   Flip-flops
========================================== ======== ======= ===========
Deskew FIFOs and lane checkers, 68 lanes   23,484   42.1%   5,032
CRC trees, 2 x 512 bits                    10,803   19.4%   0
Pipeline registers, header and CRC fields  8,673    15.6%   4,224
Lane remap, RX and TX                      7,872    14.1%   1,422
Partition control and training             4,739    8.5%    900
Partition edge and retry slice             148      0.3%    31
========================================== ======== ======= ===========

The 68 lanes are the largest unit, at 345 cells each: 48 flip-flops for the deskew FIFO and its alignment, 26 for the pattern checker, a clock gate and about 270 gates. Most flip-flops of the kit have only an inverted output, so synthesis adds an inverter behind each register that keeps its polarity. The two CRC-32 trees take a fifth of the cells. Scan adds no cell at synthesis, since each flip-flop is swapped for its scan twin in place. The README gives the counts of the routed netlists, and the floorplan document derives the outline from them. No function is cut and no logic is added to meet a count.

RTL freeze and outline
----------------------

The RTL is frozen at the commit that carries this section. From here on, an RTL change needs a reason from a report, a review finding or a failing test, and each one is recorded with that reason. The outline is fixed with it, at a partition utilization of 52% (52.3% of standard-cell and SRAM area over the partition's core area in the frozen netlist):

=============================== ===============================================
Item                            Size
=============================== ===============================================
Die                             855.36 x 150.66 um, 128,868 um2, 5.68:1
Partition                       194.832 x 117.72 um, core 192.672 x 115.56 um
Channels between partitions     5.184 um
Center column                   55.296 um wide, between ``u_mod1`` and ``u_mod2``
Corridor                        24.3 um over the full width, along the north edge
Port strip                      8.64 um along the south edge, below the partitions
=============================== ===============================================

The floorplan document derives each size.

Verification
------------

The link protocol and the retry rules come with a SystemVerilog reference model, and the retry and map-commit protocols are model-checked (see the protocol models document). The top-level testbench drives the block through its ports only and models the far die, the PHY's latency and skew, and lane errors. Its runs cover training, sustained traffic with the throughput figures, lane errors with replay, a lane map committed under traffic, lane failure and repair, each reset alone, and the AHB-Lite registers and mailboxes. The design review's findings are each tied to a run in the design review document.
