Partition crossing registers
============================

Run ``module-crossing`` holds every ``m2t_`` output register, and every ``t2m_`` input register that its pin reaches through buffers alone, in the rows below its pin during global placement (``flow/scripts/crossing_registers.tcl``), and frees them before the slew repair and legalization. 125 registers were held, each at its own pin.

Its first attempt, ``module-crossing-hook``, stopped in global placement on an error of the script itself (``dict incr`` returns the dictionary, not the count), so nothing was placed. The script was mended and run again.

Placed with the registers at their pins, the partition missed setup by 3.3 ps on two ends, both on ``t2m_csr_addr`` paths into ``u_ctrl.count_selected``. The ``t2m_rst_n`` and ``t2m_align_arm`` paths of run ``module-outline`` had moved out of the failing list, because the placer no longer pulled the cells on these nets towards far registers.

::

    u_ctrl.count_selected[7]$_DFF_P_/D  t2m_csr_addr[4]  -3.3 ps
    logic 218.5  buffers 239.3  wire 37.4  best wire 44.8

The remaining loss is in the buffers again, so the next runs add setup repair at placement (run ``module-repair``).

================== ========= =========
Figure             Before    After
================== ========= =========
WNS                -131.4 ps -3.3 ps
TNS                -618.3 ps -4.8 ps
Worst hold         not kept  -9.7 ps
``m2t_`` outputs    not kept  +63.0 ps
Design area        14,046    14,068 um2
================== ========= =========

Hold is judged with ideal clocks here and is repaired after the clock tree, so the figure is only a guide.
