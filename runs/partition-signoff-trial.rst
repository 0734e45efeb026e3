Partition sign-off trial
========================

Run ``partition-signoff-trial`` took the partition from an earlier placement (56,729 cells, outline 197.424 x 119.88 um, deskew depth 4) through the clock tree, routing, the final report and GDS with ``flow/backend.mk``, and then ran the sign-off command on it once as a whole, with 4 jobs, in 77 minutes. Its purpose was to find the back-end faults before the outline and the RTL settle, so the RTL it was judged against is newer than its netlist.

======================== ================ =================== ==============================================================
Stage                    Setup SS (ps)    Hold SS / FF (ps)   Other
======================== ================ =================== ==============================================================
Placement                +51.3            ideal clocks
Clock tree               +23.5            +22.3 / +9.9        1,439 tree buffers, 11 levels, latency 262 to 275 ps, 5,885 hold buffers
Global route             +10.7            +22.8 / +10.0       overflow 0, clock slew 37.8 ps
Detailed route                                                0 violations
Final                    +26.8            +21.6 / +8.7        90,293 cells, SLVT 9.1%, clock trunk 98.5% on M5 and M6
Sign-off                 +34.2            +21.5 / +8.4        skew 17.2 ps, latency 258 ps, IR drop 0.91%, power 66.7 mW
======================== ================ =================== ==============================================================

The verdict was SIGNOFF FAIL with 22 checks passed. Lock, design, bench, coverage, size, equivalence, structure, placement, macros, grid, routing, power, IR drop, DRC, LVS, corners, parasitics, slack, clocks, SDC, constrained and exceptions passed. These failed:

::

    FAIL  crossings    1 of 2 items passed
          fail unlisted/func: 17 crossings with no [[crossing]] entry: mod_pos[1] (asynchronous)
          to u_ctrl.position_3 (clk_core), rst_core_n (asynchronous) to u_tx_in.t1_valid (clk_core).
    FAIL  electrical   7 of 13 items passed
          fail slew/func/SS: 5740 pins over; worst u_tx_in.t1_data[78]$_DFF_P_/SE 0.4128 ns (at most 0.07)
    FAIL  gatesim      12 of 16 items passed
          fail synth/test=train_commit: fails from seed1: BENCH FAIL, after: ERROR 9112.8 ns, cycle 9674:
          DUT answers to MAP_REQ lost is 0, expected 1
          fail synth/test=registers: fails from seed1: BENCH FAIL, after: ERROR 8361.2 ns, cycle 8876:
          MB_DATA messages received is 0, expected 4
    FAIL  mutants      0 of 2 items passed
    FAIL  rtl          4 of 6 items passed
    ERROR record       0 of 1 items passed

Causes and fixes:

* The slew misses are all on the scan enable. Both modes hold ``scan_en`` and ``scan_mode`` by case analysis, so repair never buffered them, and one net drove about 12,000 SE pins. The clock-tree hook now builds a buffer tree for both nets, and the flow's own check went from 3,394 misses (worst 330 ps) to none on the same placement. Sign-off was not run again.
* The crossings are the position strap ``mod_pos``, which the top ties to a constant, and the raw core reset, which reached the TX sequence counter through the gated ``fab_tx_ready``. The RTL now counts accepts from the internal ready, so the raw reset reaches only the three gated port outputs. The strap and the raw reset still need their ``[[crossing]]`` entries.
* ``rtl`` failed because the RTL changed after this netlist was synthesized; equivalence with its own synthesized netlist passed.
* ``gatesim`` failed on two runs from random start states, on both netlists, while the same runs pass on the RTL. This is not explained yet and is listed as open.
* ``record`` has no ``runs/signoff.csv`` yet, because no run has been recorded.

The newest placement, on the outline of run ``deskew-outline``, stops at global route with 3 gcell edges over capacity, at 107% just west of the SRAM pins. It was not detail-routed.
