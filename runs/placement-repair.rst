Setup repair at placement
=========================

Runs ``module-repair`` and ``top-repair`` add setup repair to the placement step (``flow/scripts/post_resize.tcl``). It runs once the slew repair has buffered the design and before legalization, at the slow corner with the automotive derates, the 28.24 ps setup uncertainty, the scan flip-flops and the clock gates in place. Everything else is as in runs ``module-crossing`` and ``top-corridor``.

In the partition the repair started from -3.3 ps on two ends and stopped at +41.9 ps. It resized 65,880 cells, most of them to another Vt, and replaced 7,112 of the slew repair's buffers with 5,991 better ones, for 2.2% of cell area.

::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.347 |       -5.5 |      2
       1s |       0 |   30178 |        0 |      0 |    20 |    +4.5% |   19.125 |        0.0 |      0
    final |    7112 |   65880 |     5991 |      0 |    33 |    +2.2% |   41.894 |        0.0 |      0

At the top the repair started from -80.8 ps on 18 ends, all ``t2m_`` hops with the new partition view, and sizing alone brought them to +28.5 ps. The chains on the hops stayed, but with larger buffers each stage carries its wire at less delay.

::

        0 |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -80.781 |     -369.8 |     18
       1s |       0 |    6320 |        0 |      0 |     3 |    +0.1% |   28.476 |        0.0 |      0
    final |       0 |    7802 |        0 |      0 |     3 |    +0.1% |   52.066 |        0.0 |      0

================ =============== =============== =============== ===============
Figure           Partition       Partition       Top             Top
                 before          after           before          after
================ =============== =============== =============== ===============
Worst setup      -3.3 ps         +52.6 ps        -185.1 ps       +64.5 ps
TNS              -4.8 ps         0               -1,008.6 ps     0
Worst hold       -9.7 ps         -9.6 ps         -5.7 ps         -5.5 ps
SLVT share       11.6%           12.1%           9.7%            11.0%
Design area      14,068 um2      14,383 um2      98,088 um2      98,172 um2
================ =============== =============== =============== ===============

The design area of the top includes the four partitions' outlines. Hold is judged with ideal clocks and is left to the repair after the clock tree.

What this does not show: the placement estimate has no clock tree, so the skew and the insertion delay under the 8% clock net derate are still to come, and the partition's view is taken from its placed database. The margin of about 50 ps at both levels is what the tree and routing may take.
