Release 1.0
===========

Release 1.0 is commit ``55c185f``. Both levels are signed off on it with the release bars of the sign-off (``signoff run signoff/LEVEL.toml --release``), under which any open item fails, the main figures must lie within 2% of the record ``runs/signoff.csv``, and any fault marked for releases is planted. The project lists no such fault.

The release runs are one ``make signoff RELEASE=1`` in a fresh clone. Its build folder started empty, and ``make layout`` at commit ``c240188`` built both levels in it. Commit ``55c185f`` changes only the sign-off's time-outs (below), so ``make signoff RELEASE=1 LAYOUT_STEPS=`` then took those layouts and ran the sign-off of each level, partition first, and the project's checks. The layouts are byte for byte those of the records: the partition's DEF (md5 ``3d8d7bd5``) is that of the closure's sign-off at commit ``ef07d07``, and the top's (md5 ``c4b2289c``) that of run ``record-top``, whose tree is aimed at 28 ps (record ``runs/top-clock-transition.rst``).

=========================== =========== ================ ============= =====================================================
Run                         Commit      Level            Call          Verdict
=========================== =========== ================ ============= =====================================================
``release-trial-partition`` ``b7bf17a`` ``d2d_module``   ``--release`` SIGNOFF PASS, 29 passed
``record-top``              ``fa17f1d`` ``mataram_d2d``  ``--record``  SIGNOFF PASS, 29 passed
``release-trial-top``       ``01421b2`` ``mataram_d2d``  ``--release`` SIGNOFF FAIL, 25 passed, the SS timing audit timed out
``release-1.0-partition``   ``55c185f`` ``d2d_module``   ``--release`` SIGNOFF PASS, 29 passed
``release-1.0-top``         ``55c185f`` ``mataram_d2d``  ``--release`` SIGNOFF PASS, 30 passed
=========================== =========== ================ ============= =====================================================

How it went
-----------

The partition's first release run (``release-trial-partition``) passed at commit ``b7bf17a``. The top's layout changed after it, so its record was written again (``record-top``, the top's rows of ``runs/signoff.csv``), and the top's first release run at commit ``01421b2`` failed on time alone. Its timing audit of the functional mode at SS runs on one core, and in run ``record-top`` its checks ended about 55 minutes after the slack check that starts it. In run ``release-trial-top`` the machine also ran the landing checks on 8 cores and a layout on 4, and the audit was stopped at the one-hour time-out::

   clocks error 3858.1
       error run openroad had not finished after 60 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   FAIL  record       19 of 20 items passed, 0 s
           fail measured: 4 recorded figures were not measured: excepted_endpoints, exceptions, max_delays_ns, timed_endpoints

The clocks, constraints, constrained-endpoint and exceptions checks read that audit, so all four failed with it, and the record check missed the four figures that it writes. Every other check passed (25), with the same figures as run ``record-top``. Commit ``55c185f`` sets ``patience = 3`` in both levels' sign-off configurations, which triples every tool's time-out and changes no bar, and the release runs ran with nothing else on the machine.

Partition
---------

The run took 57 minutes and gave ``SIGNOFF PASS d2d_module: 29 passed``, with the figures of the record.

============= ======== =========================================================================
Check         Result   Figures
============= ======== =========================================================================
slack         pass     setup +46.7 ps at SS, hold +20.1 ps at SS and +5.5 ps at FF, both modes
clocks        pass     skew 23.7 ps, latency 238 ps, clock slew 22.5 ps at TT, port skew 12.0 ps
electrical    pass     worst data slew 68.8 ps at SS against 70 ps
ir            pass     0.54% (3.8 mV) on VDD, against 1%
power         pass     63.2 mW at TT on the workload run
drc           pass     0 violations in 258 rules, on 48 of 240 windows
lvs           pass     the GDS's metal and vias traced to the cells' pins
equiv, rtl    pass     11,609 registers; 64 of 36,602 compare points rest on random cycles
bench         pass     15 items, the 12 runs in 95 s
coverage      pass     99.8% of lines and 99.6% of branches
mutants       pass     28 of 30 (93.3%) and 17 of 20 in control logic (85%)
goals         pass     die area 22,936 um2, at most 22,936
record        pass     24 figures within 2% of the record
============= ======== =========================================================================

Top
---

The run took about an hour and gave ``SIGNOFF PASS mataram_d2d: 30 passed``, its levels check reading the partition's PASS in the same build folder and its record check finding every figure of run ``record-top`` again.

============= ======== =========================================================================
Check         Result   Figures
============= ======== =========================================================================
slack         pass     setup +18.9 ps at SS, hold +27.2 ps at SS and +7.2 ps at FF, both modes
clocks        pass     skew 9.9 ps, latency 477 ps, clock slew 21.4 ps at TT, port skew 5.0 ps
ir            pass     1.14% (8.0 mV) on VDD, 0.73% on VSS, against 2%, each partition at 63.2 mW
power         pass     278.5 mW at TT on the workload run, the block
lvs, drc      pass     0 violations in 258 rules on 276 of 1,376 windows
rtl           pass     6 of 17,237 compare points on random cycles
bench         pass     16 items, the 12 runs in 102 s
coverage      pass     96.0% of lines and 94.1% of branches, whole RTL
mutants       pass     28 of 30 (93.3%) and 18 of 20 in control logic (90%)
levels        pass     the partition's report says PASS
goals         pass     bench figures, and die area 128,869 um2 at most 128,869
record        pass     24 figures within 2% of run ``record-top``
============= ======== =========================================================================

Project checks
--------------

The project's checks of ``make signoff`` ran on the same layouts in the same build folder, and all 9 passed (``signoff: 0 of 11 steps failed``). The clock report, cell counts, view accuracy and integration figures in ``runs/`` were then written again from that build folder, with ``CHECKS_INPUT`` naming it.

============================== ======== ===============================================================================
Check                          Result   Figures
============================== ======== ===============================================================================
``check-floorplan``            pass     25 passed
``check-scan``                 pass     48 chains, the block's 36 through its ports
``check-reset-x``              pass     no control output unknown after reset
``check-vt-share``             pass     SLVT partition 11.7%, top 9.7%, block 11.5%
``clock-report``               pass     transitions SS partition 68.8 / 31.6 ps, top 53.2 / 37.3 ps (data / clock)
``check-ir-budget``            pass     VDD 1.68%, VSS 1.08%, at most 3% per rail
``check-flat-timing``          pass     setup +18.9 ps, hold +20.1 / +7.2 ps, skew 34.3 ps at SS
``check-model-accuracy``       pass     no arc optimistic by more than 2 ps
``cell-counts``                pass     block 396,779 cells, 816,744 with physical-only
============================== ======== ===============================================================================

What was not run or is estimated
--------------------------------

The sign-off's own notes, at both levels: DRC ran on 48 of the partition's 240 windows and 276 of the top's 1,376, and 21,349 and 496,525 markers in rules that stock blocks break too are not judged; ASAP7 has no LVS deck, so no device was extracted, and the top's LVS does not look inside the partitions (their own run does); 64 of 36,602 (partition) and 6 of 17,237 (top) compare points of the RTL comparison rest on 20,000 random cycles; the SRAMs have typical timing views only, so paths through them, their power and their IR drop are estimates; activity comes from a run without cell delays, so glitch power is left out; the top times the partitions by their views, and flat timing of both levels is the project's own check. The crossings check did not search the shift mode.

The bench's 12 runs took longer than the 40 s that the sign-off holds them to, which it passes with a note (record ``runs/bench-time.rst``).

Hand-off
--------

``make handoff`` in the same clone at commit ``55c185f`` gathered 49 files, with ``commit: 55c185f`` in its manifest, and read each level's two constraint files alone on the gathered netlist, cells and, at the top, the partition's view (``standalone_sdc_check: PASS`` four times). The manifest names run ``record-top`` for the top's layout, whose DEF the release run signed off, and the SPEF of each level is the release run's extraction. The standalone constraints in the hand-off are those committed at ``01421b2``, written from the layouts and parasitics of the trial runs, which are the release layouts.
