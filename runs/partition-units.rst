Partition cells by unit
=======================

The partition's own synthesis is flat, so its netlist does not say which unit a cell belongs to. ``make partition-units`` synthesizes the frozen RTL of ``d2d_module`` again with every module kept, with the same libraries, barred cells, register policy and constraints as the level's synthesis, and counts the cells and area of each module. The modules are gathered into units as in the table, and the result is written to ``runs/partition-units.txt``. The figures below were made with the scripts of commit ``f420e4e`` (the synthesis script of commit ``c9617fd``), against the flat netlist of run ``partition-pass``.

========================================== ======== ====== ========== ====== =========== =================================
Unit                                       Cells    Share  Area (um2) Share  Flip-flops  Modules
========================================== ======== ====== ========== ====== =========== =================================
Deskew FIFOs and lane checkers, 68 lanes   23,484   42.1%  3,265.6    41.3%  5,032       ``d2d_rx_lane``, ``d2d_clock_gate``
CRC trees, 2 x 512 bits                    10,803   19.4%  1,474.7    18.6%  0           ``d2d_crc512``
Pipeline registers, header and CRC fields  8,673    15.6%  1,449.2    18.3%  4,224       ``d2d_tx_in``, ``d2d_tx_insert``, ``d2d_rx_out``
Lane remap, RX and TX                      7,872    14.1%  1,076.3    13.6%  1,422       ``d2d_rx_remap``, ``d2d_tx_remap``
Partition control and training             4,739    8.5%   625.5      7.9%   900         ``d2d_mod_ctrl``
Partition edge: pulse copies, test enable  125      0.2%   18.5       0.2%   30          ``d2d_module``'s own cells
Retry slice, beside its 2 SRAMs            23       0.0%   1.9        0.0%   1           ``d2d_retry_buf``
Scan                                       0        0.0%   0          0.0%   0           none in synthesis
Sum of units                               55,719   100%   7,911.6    100%   11,609
========================================== ======== ====== ========== ====== =========== =================================

The two SRAMs of the retry slice (3,034.8 um2) are not among the cells. Scan adds no cell at synthesis, because the chains are stitched in the layout, where each flip-flop is swapped for its scan twin in place. The training checkers sit in two units: the pattern checker of each lane is part of ``d2d_rx_lane``, and the marker watch, read schedule and pattern basis are in ``d2d_mod_ctrl``. The lane module's registers split by name into 48 for the deskew FIFO and its alignment and 26 for the pattern checker (``mismatch``, ``check_due``, ``error_count``, ``lock_count``, ``lock``), which is 3,264 and 1,768 over the 68 lanes. Its gates are not split, since both parts are one module.

The units add up to 55,719 cells, 1,496 (2.8%) more than the flat netlist's 54,223. Both netlists hold the same 11,609 registers, so the whole difference is combinational logic. The flat run merges and restructures logic across module borders, which the ports of a kept module prevent. The shares are therefore those of the kept hierarchy, and the flat netlist is smaller by 2.8% in all, not in each unit alike.

Each lane holds 74 flip-flops, a clock gate and about 270 gates, among them the inverters that synthesis adds behind registers, because most flip-flops of the kit have only an inverted output.

What is open: the gates of the lane module are not divided between its deskew FIFO and its pattern checker, and the per-unit counts come from a synthesis that the layout does not use.
