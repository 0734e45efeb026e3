Top clock transition
====================

The clock report of the closure's sign-off (runs ``release-partition`` and ``release-top``, commit ``ef07d07``) failed at the top by 0.14 ps: the input of the clock buffer ``clkbuf_4_0_0_clk_core`` saw 40.14 ps at SS against the 40 ps clock transition limit of the requirements. This record gives the cause and the two layouts that followed, both from the top's clock tree step onwards on the same placement and the same routed partition.

Cause
-----

The tree builder was aimed at 32 ps (``-max_slew 32``). Along the north corridor it left a chain of buffers one load each, ``clkbuf_2_0_0`` to ``clkbuf_5_0_0``, with nets of 66 to 72 um between them on M6 and M7. On the routed and extracted layout the net ``clknet_3_0_0_clk_core`` has 1,072 ohm and 12.8 fF, and the next one 1,052 ohm and 12.0 fF; the tree builder's wire estimate for the clock layers gives about 880 ohm for that length. Its driver is a BUFx12f, the largest buffer of the tree, so sizing could not help.

A probe on the same layout with the resistance of the two nets halved in the parasitics (``scripts/scale_spef_net.py``, the clock report's session) took the worst clock pin of the top to 32.9 ps, and with no resistance on the first net alone the next buffer's input still read 36.9 ps. The wire's resistance, not the driver, sets the transition.

Trial 1, wide trunk rule (not kept)
-----------------------------------

Run ``top-trunk-wide``: before global routing, every trunk net without a partition load whose pins span at least 50 um (nine nets, 58 to 71 um) was given a rule of double width and double spacing on M6 and M7. The router drew every segment of those nets at the default width (all of them marked as tapered in the DEF), the extracted resistance was unchanged (1,073 ohm), and the worst clock pin read 40.5 ps at ``clkbuf_5_0_0_clk_core/A``. The rule was taken out again.

Trial 2, tree aimed at 28 ps (kept)
-----------------------------------

Run ``top-slew28`` (commit ``fa17f1d``): the tree builder aims at 28 ps, everything else unchanged. It places buffers closer together along the corridor, and no trunk net of the top now reaches 40 ps.

========================================== ============================================================== ===============
Figure                                     Tree at 32 ps (``release-top``) Tree at 28 ps (``top-slew28``)
========================================== ============================================================== ===============
Worst clock transition at SS, top          40.1 ps (1 pin over)                                           37.3 ps
Worst clock transition at FF, top          34.4 ps                                                        31.0 ps
Worst data transition at SS, top           53.9 ps                                                        53.2 ps
Clock trunk on M6-M7, clk_core and clk_fab 99.1% and 97.2%                                                99.2% and 96.9%
Flat timing, func SS setup                 +30.1 ps                                                       +18.9 ps
Flat timing, hold at SS and FF             +20.1 / +6.9 ps                                                +20.1 / +7.2 ps
Core-clock skew over the block, SS late    40.9 ps                                                        34.3 ps
Flow's final report, setup and FF hold     not kept                                                       +24.1 / +9.3 ps
========================================== ============================================================== ===============

The transition and trunk figures are ``make clock-report`` and the flat figures ``make check-flat-timing`` on each layout. Flat setup lost 11 ps on the top's sideband paths, whose clock now arrives through a longer chain of the tree. The sign-off of this layout is in the record Release 1.0.
