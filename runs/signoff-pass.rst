Sign-off of both levels
=======================

Run ``partition-pass`` is the partition of the frozen RTL from a clean build folder (``make layout``'s partition steps, 4 threads, 6 minutes to its views), signed off whole with ``signoff run signoff/d2d_module.toml --record``. Its layout is the same as run ``partition-final``'s. Its back end ran at commit ``d5d4213``, and the later flow changes up to commit ``b78fe86`` (the top's pins, ties and repair settings, the scan stitch's tie rename) gave the partition the same placement database byte for byte. What changed since run ``partition-final`` is the testbench's checks for the mutants that survived there.

Partition
---------

The whole run took 49 minutes and gave ``SIGNOFF PASS d2d_module: 27 passed``; frozen, antenna, rebuilt, levels, goals, faults and record had nothing to judge.

============= ======== =========================================================================
Check         Result   Figures
============= ======== =========================================================================
slack         pass     setup +46.7 ps at SS, hold +20.1 ps at SS and +5.5 ps at FF, both modes
clocks        pass     skew 23.7 ps, latency 238 ps, clock slew 22.5 ps, port skew 12.0 ps
electrical    pass     worst slew 68.8 ps against 70 ps, every port buffered
ir            pass     0.54% (3.8 mV) on VDD, 0.35% on VSS, against 1%
power         pass     63.2 mW at TT on the workload run, of which 12.0 mW SRAMs and 10.6 mW clock
drc           pass     0 violations in 258 rules
lvs           pass     the GDS's metal and vias traced to the cells' pins
equiv, rtl    pass     6 and 7 items
bench         pass     15 items: 1,600 flits per 1,700 each way, RX 6, TX 6, replay 3
gatesim       pass     24 items
coverage      pass     99.8% of lines (559 of 560) and 99.6% of branches (235 of 236)
mutants       pass     27 of 30 (90%) and 17 of 20 in control logic (85%), against 85% and 70%
============= ======== =========================================================================

What the sign-off says it left out or estimated, in its own notes:

* DRC ran its deck on 48 of the die's 240 windows (another ``--seed`` draws others), and 21,349 markers in 10 rules that stock blocks break too are not judged.
* LVS: ASAP7 has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no device was extracted; the SRAMs are black boxes taken as their LEF pins.
* The RTL comparison rests 69 of its 36,602 compare points (``u_ctrl.m2t_csr_rdata``) on 20,000 random cycles rather than a proof. Both comparisons hold ``scan_en`` and ``scan_mode`` at 0 and leave the scan outputs out.
* Paths through the SRAMs are estimates, since their timing views are typical only, and so are the SRAMs' power and IR drop.
* The crossings check did not search the shift mode, and ``mod_pos`` is listed static with a reason and not verified.

The mutants that survive are the RX CRC bit that all four copies invert together, so the top's XOR cancels it (``u_rx_out.m2t_rx_crc[27]``), a FIFO pointer bit in a branch that only an underflowing alignment takes, a lane watch bit that only the fabric reset run reaches (not among the sign-off's 12 runs), a slot error term, and two stage-valid resets.

Top
---

The first layout of the top with the partitions' scan outputs connected missed the functional budget of ``scan_out`` and a sideband path, after a global route with one edge a track over. Runs ``top-scan-pins-1`` to ``top-scan-pins-5`` found the causes one at a time, each from the paths, the congestion report or the sign-off's item, and run ``top-pass`` has every fix.

=================== ====================================================================== ==========================================================================
Run                 What it showed                                                         Fix in the next run
=================== ====================================================================== ==========================================================================
``top-scan-pins-1`` The scan pins of all 36 chains stood at the north center, so 64 chain  Each partition chain's ``scan_in`` and ``scan_out`` straight above its
                    nets ran along the corridor; one M6 edge over at (452.6, 130.0). The   partition pin. The repair after the tree no longer times ``scan_en`` and
                    repair's worst end was ``scan_en`` into the scan enables (-44.9 ps),   ``scan_mode`` as data, which both modes hold constant.
                    which both modes hold constant
``top-scan-pins-2`` No functional setup miss at global route (+20.3 ps), but one M2 and    Placement density 0.45 at the top.
                    one M3 edge over at (426.4, 128.8), where the top's control logic
                    filled 63% of the corridor at the north end of the center column
``top-scan-pins-3`` No overflow, +26.6 ps in the flow. A check-only run passed slack,      The scan stitch renames a tie net that keeps a port's name.
                    electrical and LVS with the new GDS merge, and failed structure: the
                    tie net of ``scan_out[35:32]`` kept the name ``scan_out[32]``
``top-scan-pins-4`` Structure passes. The functional output delay of 0 ps that an earlier  The 330 ps budget back, since the scan nets now cross the corridor.
                    commit gave ``scan_out`` is refused by the constraint check
``top-scan-pins-5`` Sign-off slack +8.6 ps (sideband CRC, 15 XOR levels; +2.9 ps in the    One tie per constant partition input; 10 ps of setup kept in the
                    flow), and a 78 ps slew on the buffer chain of one tie that drove 124  top's repairs.
                    partition inputs across the die
=================== ====================================================================== ==========================================================================

Run ``top-pass`` (commit ``b78fe86``) placed the top on the published views of run ``partition-pass`` (4 threads, about 5 minutes from synthesis to the merged GDS) and was signed off whole with ``signoff run signoff/mataram_d2d.toml --record`` after the partition's run, so that the top's power, IR and levels checks read the partition's report. The whole run took 53 minutes and gave ``SIGNOFF PASS mataram_d2d: 29 passed``; frozen, antenna, rebuilt, faults and record had nothing to judge.

============= ======== ===========================================================================
Check         Result   Figures
============= ======== ===========================================================================
slack         pass     setup +28.6 ps at SS, hold +16.4 ps at SS and +5.8 ps at FF, both modes
clocks        pass     latency 495 ps, port skew 7.2 ps (core) and 1.3 ps (fabric), clock slew 20.9 ps
electrical    pass     worst slew 57.0 ps against 70 ps, every port buffered
power         pass     278.2 mW at TT on the workload run, each partition copy at its own 63.2 mW
ir            pass     1.14% (8.0 mV) on VDD and 0.73% on VSS against 2%, worst at ``u_mod0``
drc           pass     0 violations in 258 rules
lvs           pass     0 shorts, 0 of 50,016 nets open, every port labelled
equiv, rtl    pass     6 and 7 items
bench         pass     16 items, the goals' figures as in the partition's run
gatesim       pass     24 items
coverage      pass     95.9% of lines (1,925 of 2,008) and 93.9% of branches (874 of 931) of the whole RTL
mutants       pass     28 of 30 (93.3%) and 18 of 20 in control logic (90%)
levels        pass     the partition's run says PASS on the same GDS and RTL
goals         pass     throughput 1,600 and 1,600 per 1,700, latency RX 6, TX 6, replay 3
============= ======== ===========================================================================

What the sign-off says it left out or estimated at the top:

* The partitions are timed by their Liberty views, not flat, and LVS traces them to their pins without checking inside (their own run does). Flat timing is the project's own check below.
* DRC ran on 276 of the die's 1,376 windows, and 500,929 markers in 15 rules that stock blocks break too are not judged.
* The RTL comparison rests 8 of its 17,234 compare points (``u_sideband.crc_good`` and ``u_sideband.tx_message``) on 20,000 random cycles rather than a proof.
* The mailbox SRAMs are black boxes with typical timing only, and their power is Liberty's and the configured 1.5 mW each.
* The crossings check did not search the shift mode, and it checks the crossings' structure only, leaving Gray coding, pulse widths and data stability to the bench.

The four mutants that survive are a lane's restart term in its lock logic, a lane marker bit stuck at 1, the partition reset term in the sideband valid gate, and the training's align arm as the condition of ``rx_on``.

Project checks on the final layouts
-----------------------------------

Each was run on the layouts of runs ``partition-pass`` and ``top-pass`` and has been seen to fail on a bad input.

======================= ======== ============================================================================
Check                   Result   Figures
======================= ======== ============================================================================
``check-flat-timing``   pass     func SS setup +37.6 ps, hold +16.8 ps; func FF hold +4.5 ps (port to partition
                                 register); shift passes too; core-clock skew 32.7 ps late, 31.3 ps early at SS
``check-vt-share``      pass     SLVT partition 11.7%, top 11.3%, block 11.6%, against 35%
``clock-report``        pass     trunk 97.0% on M5-M6 in the partition, 99.1% on M6-M7 at the top; worst
                                 transitions at SS 68.9 / 33.5 ps (partition) and 58.4 / 35.8 ps (top), data / clock
``check-ir-budget``     pass     VDD 0.54% + 1.14% = 1.68%, VSS 0.35% + 0.73% = 1.08%, against 3%
``check-scan``          pass     8 partition chains, 4 top chains, and all 36 chains of the block shifted
                                 through the top's ports on the routed netlists
``check-reset-x``       pass     no control output unknown after reset
``check-floorplan``     pass     utilization 52.3%, channels 5.184 um, pins over their partition pins
======================= ======== ============================================================================

Flat FF hold from the fabric ports into the partitions' first registers is +4.5 ps, while the top's sign-off, which reads the partition's view, finds no hold path under +5.8 ps (a scan path of the top's own). Flat timing is known to lose 4 to 6 ps inside a block. The margin is positive but thin.
