Closure sign-off of both levels
===============================

Runs ``release-partition`` and ``release-top`` are one ``make signoff`` at commit ``ef07d07``, in a fresh clone with an empty build folder and 4 threads for the layout. The layout of both levels, the sign-off of each level with ``signoff run signoff/LEVEL.toml --record`` (partition first, so that the top's power, IR and levels checks read its report) and the project's checks all ran in it.

The first call of ``make signoff`` in that folder was at commit ``a20dfdd``, with the release bars as well as the record. It built both layouts from the empty folder, and sign-off then refused the two together (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``), so the Makefile now runs either one. The second call, at commit ``d7dac7c``, laid the partition and the top out again to the same DEFs, byte for byte, and its partition run failed only the bench check: two new bench figures were printed as ``name=value`` (``FIGURE hold_cycles=8192``), not as the name and number that sign-off reads. Commit ``ef07d07`` changed those two lines of the testbench, and the third call, at that commit (whose other changes were documents), took the layouts of the second (``LAYOUT_STEPS`` empty, since no design or flow file had changed) and ran the two sign-offs and the project's checks. The layouts are the same as those of the flow's run ``final-rcx`` with the fabric error fix (top DEF md5 ``00841d53``, partition DEF md5 ``3d8d7bd5``).

Partition
---------

The partition's run took 57 minutes (the timing audits at SS ran 45 minutes on one core each) and gave ``SIGNOFF PASS d2d_module: 28 passed``. Frozen, antenna, rebuilt, levels, faults and record had nothing to judge, and the goal on the die area was read: 22,936 um2 against at most 22,936. The partition's RTL and layout are those of run ``partition-pass`` (same DEF), so its layout figures are the same. What changed is the testbench, now with every scenario inside the 12 runs.

============= ======== =========================================================================
Check         Result   Figures
============= ======== =========================================================================
slack         pass     setup +46.7 ps at SS, hold +20.1 ps at SS and +5.5 ps at FF, both modes
clocks        pass     skew 23.7 ps, latency 238 ps, clock slew 22.5 ps, port skew 12.0 ps
electrical    pass     worst slew 68.8 ps against 70 ps
ir            pass     0.54% (3.8 mV) on VDD, 0.35% on VSS, against 1%
power         pass     63.2 mW at TT on the workload run
drc           pass     0 violations in 258 rules
lvs           pass     the GDS's metal and vias traced to the cells' pins
equiv, rtl    pass     11,609 registers and 1,245 outputs each
bench         pass     15 items: 12 runs, 1,600 flits per 1,700 each way, RX 6, TX 6, replay 3
gatesim       pass     24 items, each run from three random start states and all ones
coverage      pass     99.8% of lines (559 of 560) and 99.6% of branches (235 of 236)
mutants       pass     28 of 30 (93.3%) and 17 of 20 in control logic (85%), against 85% and 70%
goals         pass     die area 22,936 um2, at most 22,936
============= ======== =========================================================================

The lane watch bit that only the fabric reset reached is now caught, since ``reset_fab`` is a phase of run ``reset_core_fab``. The survivors are the RX CRC bit that all four copies invert together (the top's XOR cancels it), a FIFO pointer bit that only an underflowing alignment reads, a slot error term and two stage-valid resets.

Top
---

The top's run took 57 minutes and gave ``SIGNOFF PASS mataram_d2d: 29 passed``, its levels check reading the partition's PASS in the same build folder. Frozen, antenna, rebuilt, faults and record had nothing to judge. The goals on the bench figures and the die area were read: 1,600 flits per 1,700 each way, RX and TX latency 6, and 128,869 um2 against at most 128,869.

============= ======== =========================================================================
Check         Result   Figures
============= ======== =========================================================================
slack         pass     setup +30.4 ps at SS, hold +27.1 ps at SS and +7.0 ps at FF, both modes
clocks        pass     skew 6.1 ps, latency 479 ps, clock slew 21.0 ps, port skew 3.8 ps
ir            pass     1.14% (8.0 mV) on VDD, 0.73% on VSS, against 2%, each partition copy at 63.2 mW
power         pass     277.5 mW at TT on the workload run, the block
lvs, drc      pass     0 violations in 258 rules on 276 of 1,376 windows
rtl           pass     6 of 17,237 compare points on random cycles
bench         pass     16 items, the 12 runs in 99 s
coverage      pass     96.0% of lines (1,930 of 2,010) and 94.1% of branches (876 of 931), whole RTL
mutants       pass     28 of 30 (93.3%) and 18 of 20 in control logic (90%)
levels        pass     the partition's report says PASS
goals         pass     bench figures and die area
============= ======== =========================================================================

What the sign-off says it left out or estimated, in its own notes, at both levels: DRC ran on 48 of 240 windows (partition) and 276 of 1,376 (top), and markers in rules that stock blocks break too are not judged; ASAP7 has no LVS deck, so no device was extracted; 69 of 36,602 (partition) and 6 of 17,237 (top) compare points of the RTL comparison rest on 20,000 random cycles; the SRAMs have typical timing views only, so paths through them, their power and IR drop are estimates; activity comes from a run without cell delays, so glitch power is left out; the partitions are timed at the top by their views, and LVS at the top does not look inside them (their own run does).

Project checks
--------------

The project's checks ran on the same layouts, in the same build folder.

==================== ======== ============================================================================
Check                Result   Figures
==================== ======== ============================================================================
check-floorplan      pass     utilization 52.3%, channels 5.184 um, pins and chains as planned
check-scan           pass     36 chains of the block shifted through the top's ports
check-reset-x        pass     no control output unknown after reset
check-vt-share       pass     SLVT partition 11.7%, top 10.5%, block 11.6%, at most 35%
clock-report         FAIL     top clock transition 40.14 ps at SS at ``clkbuf_4_0_0_clk_core/A``, limit 40
check-ir-budget      pass     VDD 1.68%, VSS 1.08% across the levels, at most 3% per rail
check-flat-timing    pass     setup +30.1 ps, hold +20.1 / +6.9 ps, skew 40.9 ps (SS) and 34.1 ps (FF)
check-model-accuracy pass     views within 1.14 ps of the routed levels, sign-off's parasitics and the flow's
cell-counts          pass     394,414 placed cells without physical-only, 817,124 with them
==================== ======== ============================================================================

The clock report's trunk figures are 97.0% on M5-M6 in the partition and 99.1% (core clock) and 97.2% (fabric clock) on M6-M7 at the top, and the worst data transitions 68.8 ps (partition) and 53.9 ps (top) at SS. Its one miss is the input of a top clock buffer at the end of the 72.8 um trunk net ``clknet_3_0_0_clk_core`` on M6 and M7, which a BUFx12f, the largest buffer that the tree uses, drives: 40.14 ps at SS against 40 ps. Sign-off's own clocks and electrical checks pass, with a clock slew of 21.0 ps at the registers. The tree needs a shorter segment there, which means a new top layout and its sign-off, and the miss stays in the pending list.

Hand-off
--------

``make handoff HANDOFF_RUN_d2d_module=release-partition HANDOFF_RUN_mataram_d2d=release-top`` in the same build folder, at commit ``9aebdda`` (records only since ``ef07d07``), gathered 49 files in a minute and read each standalone constraint file alone on the gathered netlists and views. The standalone constraints are those committed from run ``top-pass``: their reference registers were chosen on that layout and were not chosen again on these.
