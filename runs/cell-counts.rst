Placed cells by kind
====================

``make cell-counts`` reads the final database of each level through the router and counts its placed cells by kind, and ``runs/cell-counts.txt`` is the table it writes. It reads the layouts under ``build/`` or those of the build folder that ``CHECKS_INPUT`` names, and fails on a missing database, a cell that is not placed or a cell of no known kind (``make cell-counts-bad`` sees it fail on a missing partition database). The figures below are those of runs ``partition-pass`` and ``top-pass``, counted with the scripts of commit ``f420e4e``.

Physical-only cells are the taps, the decaps and the fill, which carry no signal. Ties drive logic and count as logic. Repair and port buffers are told apart by the names that the repair gives them, and flip-flops and clock gates by their cells. The SRAMs and the partition copies at the top are not counted.

============================================= =========== ========= =========
Kind                                          Partition   Top own   Block
============================================= =========== ========= =========
Logic, ties included                          40,747      9,607     172,595
Flip-flops                                    11,609      2,552     48,988
Clock gates                                   136         0         544
Clock-tree buffers                            1,248       203       5,195
Setup repair (``rebuffer``)                   25,021      10,316    110,400
Hold repair (``hold``)                        6,689       8,489     35,245
Slew and length repair (``load_slew``, ...)   1,083       260       4,592
Port buffers (``input``, ``output``)          2,329       8,774     18,090
Placed, without physical-only                 88,862      40,201    395,649
Taps                                          2,186       3,163     11,907
Decaps                                        36,758      86,573    233,605
Fill                                          38,024      23,648    175,744
Placed, with physical-only                    165,830     153,585   816,905
============================================= =========== ========= =========

The block is the top and its four partition copies. The top's 125 ties are among its logic. In the partition, 14,998 of the setup repair's cells are inverters and the rest buffers. The partition's logic and registers (52,492 with the clock gates) are 3.2% fewer than its 54,223 synthesized cells, and the clock tree, the repairs and the port buffers add 36,370 cells to them, of which the setup repair alone is 25,021.

Hold buffers of the top
-----------------------

The top holds 8,489 hold buffers. Its repair log of run ``top-pass`` shows that 1,261 were inserted after the clock tree and 7,228 after global route. The count traces each hold buffer through the chain of repair and port buffers that it sits in, back to the driver and forward to the loads:

=============================================== ======= ==============
Signal that the buffer delays                   Buffers Path
=============================================== ======= ==============
``phy_tx_data``, partition pin to port          3,397   output
``fab_rx_data``, partition pin to port          3,358   output
``phy_tx_valid``, partition pin to port         471     output
``fab_rx_valid``, partition pin to port         5       output
``phy_rx_data``, port to partition pin          474     input
``fab_tx_data``, port to partition pin          436     input
``phy_rx_valid``, port to partition pin         60      input
``phy_sb_rx_data`` and ``scan_in``, port to top 61      input
Top register or logic to top register or logic  226     inside the top
Top logic to an SRAM's write data               1       inside the top
=============================================== ======= ==============

So 7,231 hold buffers (85%) sit on the partitions' PHY and fabric outputs between the partition pin and the top's port, 1,031 on inputs and 227 inside the top. Every one of these outputs is registered in its partition at the pin, so each path is one register's clock-to-output, the partition's output buffer, the wire across the port strip and the top's port buffer.

The constraints give each output a minimum output delay of 0 ps, counted from the mean clock arrival at the registers (the specification, section Budgets). Hold at the port therefore requires the data to change no earlier than that arrival plus the hold uncertainty of 8 ps, with the late derate on that clock path. The launching register sits inside the partition, behind the top's clock tree to the partition's clock pin and the partition's own tree, which its timing view gives as a range of about 126 to 150 ps at FF, so the launch takes the early end of both. At FF the flat timing of both levels puts the partitions' registers at 258.5 to 278.3 ps of early arrival and the top's at 316.8 to 328.3 ps of late arrival (``make check-flat-timing``, session func FF), so a partition output leaves 40 to 70 ps ahead of the edge that the port is held to, which its short path does not cover. The inputs, launched at the mean arrival itself, needed 1,031.

Most of them buy margin rather than fix a miss. The top's repair keeps a hold margin of 10 ps, and its log after global route reads::

   [INFO RSZ-0046] Found 460 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |   3.245 |   0.000 | phy_tx_valid[66]
       final |     173 |    7228 |            0 |    +0.6% |   4.524 |   0.000 | u_link_ctrl.t2m_rx_rd_go\[1\]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 7228 buffers, ...

No hold check failed before this repair (worst +3.2 ps), but 460 endpoints were under the margin. The repair spent its whole buffer limit and left the worst endpoint at +4.5 ps. The sign-off of run ``top-pass`` then found hold met at +16.4 ps at SS and +5.8 ps at FF.

What is open
------------

* The count says which hold buffers were inserted after the clock tree and which after global route only from the repair log, since both steps use the same name.
* The hold repair after global route stopped at its buffer limit with endpoints still under its 10 ps margin. A smaller margin on the output ports, or a later reference for their minimum delay, would save most of the 7,228 buffers, and neither was tried.
* The name patterns are those of the router's repair in run ``top-pass``. A later run whose repair names its buffers otherwise stops the count with a cell of no known kind rather than counting it as logic.

On the release layouts
----------------------

On the release layouts of runs ``release-1.0-partition`` and ``release-1.0-top``, whose top tree is aimed at 28 ps (record ``runs/top-clock-transition.rst``) and whose partition is the layout of ``partition-pass``, ``runs/cell-counts.txt`` gives 41,331 placed cells at the top without physical-only cells and 153,424 with them, and 396,779 and 816,744 for the block. The partition's counts are unchanged.

The top now holds 9,836 hold buffers, 4,302 inserted after the clock tree and 5,534 after global route by its repair log, and most of them sit on inputs:

======================================== ======= ==============
Signal that the buffer delays            Buffers Path
======================================== ======= ==============
``phy_rx_data``, port to partition pin   3,594   input
``fab_tx_data``, port to partition pin   3,504   input
``phy_rx_valid``, port to partition pin  452     input
``phy_tx_data``, partition pin to port   1,011   output
``fab_rx_data``, partition pin to port   809     output
``phy_tx_valid``, partition pin to port  142     output
Other ports, into the top or a partition 101     input
Top register or logic to top register    202     inside the top
Top logic to an SRAM                     21      inside the top
======================================== ======= ==============

The tree aimed at 28 ps clocks the top's own registers earlier than before against the partitions' (at FF, late arrival 316.5 to 323.4 ps at the top and 311.8 to 343.2 ps in the partitions, ``make integration-figures``). The mean that the port budgets count from is the top's own, 295.1 ps at FF in the sign-off, so an input launched at that mean reaches a partition register whose clock comes up to 48 ps later, and the inputs now take the buffers that the outputs took before. The repair log after global route found 1,668 endpoints under its 10 ps margin and inserted 5,534 buffers, without reaching its buffer limit this time. The sign-off of run ``record-top`` found hold met at +27.2 ps at SS and +7.2 ps at FF.
