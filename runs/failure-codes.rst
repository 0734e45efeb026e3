Training failure codes at the ports
===================================

No bench run read STATUS.FAIL_CODE 1 or 2. The trainer stops with code 2 when no marker comes within 1,024 cycles of either arm, and with code 1 when the far die's answer to PARAM gives another protocol version (interface document, Training failure codes). The bench's trainings either came up or failed with code 3, so a trainer that stopped in FAIL without setting code 1 or 2 passed all 12 runs. It then reads the code that it held before, 0 after the core reset. The bench also had no far die that answers with another version, so the code 1 failure was never reached at all. The RTL is unchanged by this work.

Bench cases
-----------

Three testbench commits add the cases, and the interface document now states what FAIL_CODE reads after a failure (section Training failure codes): TRAIN_FAIL clears when training starts again, and FAIL_CODE keeps the latest failure's code until the core reset.

* Phase ``no_marker`` of run ``lane_dead`` trains twice from a core reset, with FAIL_CODE checked to read 0 first. In the first case every lane to the block is dead with its valid low, so the first arm finds no marker. In the second the lanes stop once partition 0's STATUS shows that the first arm found its marker, 22 cycles after that marker reached the pins and before the second arm. Each case expects TRAIN_STATE 15, TRAIN_FAIL, FAIL_CODE 2 and the TRAIN_FAIL interrupt. The arms cannot be seen at the ports, so ``ahb_irq`` is timed from pin events: 1,536 to 1,568 cycles after the TRAIN exchange for the first arm (1,545 seen), and 1,160 to 1,192 cycles after the first arm's marker for the second (1,169 seen), which a timeout of the first arm cannot give. RETRAIN then brings the link up.
* Phase ``param_version`` of run ``train_commit`` releases the far die after the block has left its core reset with FAIL_CODE 0, and the far die answers the block's PARAM with version 3. Training must stop in TRAIN_STATE 15 with TRAIN_FAIL, FAIL_CODE 1 and the TRAIN_FAIL interrupt, and stay in FAIL. With version 2 again, RETRAIN brings the link up within one training.
* After each recovery STATUS must read TRAIN_STATE 9 with LINK_UP, TRAIN_FAIL clear and FAIL_CODE still 2 or 1.

Each fault below was set in a scratch copy of the trainer and never committed, and the runs named were built with the new cases. The table gives each run's first error line. The code 1 fault gives a second, the same STATUS 200 cycles later, and the cleared code fails run ``train_commit`` in the same way with code 1 expected.

=================================================== ================ ========================================================================================================================
Fault in the trainer                                Before           First error with the new cases (run)
=================================================== ================ ========================================================================================================================
No code 2 at the second arm's timeout               all 12 runs pass ``lane_dead``: ``no marker after the second arm: STATUS 0000004f, ... FAIL_CODE 0, expected ... FAIL_CODE 2``
No code 2 at the first arm's timeout                all 12 runs pass ``lane_dead``: ``no marker after the first arm: STATUS 0000004f, ... FAIL_CODE 0, expected ... FAIL_CODE 2``
No code 1 at a PARAM answer of another version      all 12 runs pass ``train_commit``: ``far die answers PARAM with version 3: STATUS 0000404f, ... FAIL_CODE 0, expected ... FAIL_CODE 1``
FAIL_CODE cleared when training starts              all 12 runs pass ``lane_dead``: ``no marker, retrained: STATUS 00000039, ... FAIL_CODE 0, expected UP ... FAIL_CODE 2 kept``
=================================================== ================ ========================================================================================================================

Without a fault all 12 runs pass. The phases add about 8,400 cycles to run ``lane_dead`` and 5,900 ns of simulated time to run ``train_commit``, most of it in the two recovery trainings.

Sign-off
--------

Runs ``fail-codes-partition`` and ``fail-codes-top`` are one ``make signoff`` at commit ``4ef1ec1``. The RTL and the layout scripts are those of runs ``dies-param-*``, and both levels were laid out again to the same DEFs (md5 ``8f7be3cb`` and ``0da46bac``), so every layout figure is unchanged, and ``runs/signoff.csv`` and the other records of the layouts came out the same. It gave::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mataram_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 0 of 11 steps failed

========================================== ================ ================
Figure                                     ``dies-param-*`` ``fail-codes-*``
========================================== ================ ================
Bench in sign-off, partition and top       90 s and 102 s   90 s and 88 s
Coverage, lines and branches, top          97.1% / 95.1%    97.8% / 95.4%
Mutants caught, all and control, top       28/30, 18/20     28/30, 18/20
Mutants caught, all and control, partition 28/30, 17/20     28/30, 17/20
========================================== ================ ================

The top's draw leaves the same four survivors (26, 31, 98 and 102, listed in the README), which the new cases do not reach. The code 2 and code 1 branches are now run, so the top's line and branch coverage rose. The bench times are within the spread that whole runs show (README, Open).

The landing checks passed all 14 steps at ``4ef1ec1`` from a fresh clone with an empty ``HOME`` and ``CI_CORES=8``, in 24 min 11 s beside the top's sign-off (run ``ci-fail-codes``). The mutants step set that time and every other step had ended by 13:18.

Not run or not checked
----------------------

* The new phases ran at ``DESKEW_DEPTH`` 3 only, not from a depth-6 copy of the package.
* The arm times are inferred from the pins. A much slower sideband receive path could break the upper bound of the first case without a trainer fault.
* The interface document does not say what partition STATUS bit 1 reads after a reset and before the first arm. The second case takes it as 0, and its timing check from the TRAIN exchange would catch a record that read 1 there.
* STATUS is read after a recovery only once the link is up, so a trainer that cleared TRAIN_FAIL on reaching UP instead of at the start would pass.
* The far die answers with version 3 only, and a far PARAM request that gives another version has no defined outcome in the specification and no case.
