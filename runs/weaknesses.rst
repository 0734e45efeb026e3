Weaknesses of the frozen RTL
============================

Five weaknesses of the commit, fabric-error and deskew rules were open with no run to show them. Each now has its rule in the specification. Four have a new bench run, made on the frozen RTL (commit ``55ed909``) before anything else, and the fifth, what the fabric learns of discarded flits, is written from the RTL and two existing runs. The new runs were ``hold_wrong_w``, ``commit_w_reach``, ``fab_err_event`` and ``skew_limit``, and this record names them so. Each is now a phase of one of the sign-off's 12 runs (record Bench runs folded into the sign-off's 12, section Second fold): ``hold_wrong_w`` of ``train_commit``, ``commit_w_reach`` of ``commit_hold``, ``fab_err_event`` of ``fab_mismatch`` and ``skew_limit`` of ``lane_dead``. You repeat them with::

    tests/run_bench.sh train_commit commit_hold fab_mismatch lane_dead

and a bad input by running the bench that this script builds with ``+test=RUN +bad_input=VALUE``. The bad input ``counters`` also fails phase ``fab_mismatch`` of its run. Every figure below comes from seed 1.

================== ======================================== =========== =============================
Run                Rule                                     Frozen RTL  Bad input
================== ======================================== =========== =============================
``hold_wrong_w``   Hold of exactly 8,192 cycles on wrong W  PASS, 7.5 s ``hold_count``: FAIL
``commit_w_reach`` COMMIT_DONE compared on all 16 bits of W PASS, 3.6 s ``stale_w``: FAIL
``fab_err_event``  CNT_FAB_ERR counts one per error         FAIL, 6.2 s ``counters``: FAIL on the fix
``skew_limit``     Skew limit under the gap-phase rule      PASS, 5.5 s ``skew``: FAIL
================== ======================================== =========== =============================

Hold on a wrong W
-----------------

Rule (training document, Commit at a word): a COMMIT_DONE with any W but the awaited one changes nothing, the hold timer included. Without a matching one, ``tx_hold`` is high for exactly ``HOLD_TIMEOUT`` = 8,192 cycles and training restarts on the edge that ends the last of them.

Run ``hold_wrong_w``: the far die repairs a lane under traffic and then sends only COMMIT_DONEs with W XOR 1 and W + 256, a pair every 512 cycles, never the one with W (the far-die switch ``stale_only``). The hold is timed at the block's TX pins, because the bench reaches the block through its ports only. ``tx_hold`` rises two cycles before the word W is at the pins, and the restart lowers ACK valid in the headers at the pins three cycles after the last cycle of the hold. The first header without ACK valid must therefore be the first word at or after W + 8,192 cycles, and the last with it must come before. The pin cycle of W is the far die's read cycle of W less its receive latency, which the run measures on data flits.

Result on the frozen RTL: PASS. The word W left the pins in cycle 7031 and the first header without ACK valid in cycle 15223, which is 8,192 cycles later and a word slot. Thirty COMMIT_DONEs with a wrong W reached the block during the hold and none released it::

    6627.9 ns  DUT TX maps switched under traffic at W 6583, hold expected
    6633.6 ns  COMMIT_DONE for W 6582 reaches the DUT, which must keep its hold for W 6583
    6651.5 ns  COMMIT_DONE for W 6839 reaches the DUT, which must keep its hold for W 6583
   14436.5 ns  W 6583 at the pins in cycle 7031, last header with ACK valid in cycle 15222, first without in cycle 15223
   FIGURE hold_cycles 8192
   14436.5 ns  COMMIT_DONEs with W sent by the far die is 0 as expected
   18900.3 ns  drained: 2639 flits reached the far die, 10359 reached the fabric

Bad input ``hold_count`` expects a hold of 8,191 cycles::

    ERROR 14436.5 ns, cycle 15325: hold of 8192 cycles from W at the pins to the first header without ACK valid, expected 8191
    BENCH FAIL

COMMIT_DONE matched on the 16-bit W
-----------------------------------

Rule (training document, Commit at a word): a stale W cannot alias the awaited W. A hold ends within 8,192 cycles, 7,710 words, against a wrap of 65,536 words. An older COMMIT_DONE could meet a later hold only if the sideband delayed it by more than about 1,014 words (1,077 cycles), because the later W is picked 1,024 words ahead after the older one is answered. To alias, its W would in addition have to be 65,536 words older than the awaited one. The derivation is the argument, so no run can show an alias, and the run takes the nearest cases.

Run ``commit_w_reach``: during one hold the far die sends, before the COMMIT_DONE with W, COMMIT_DONEs with W XOR 1, W + 256, W XOR each of the 16 single bits, W - 1,024 (the nearest W of an earlier commit) and W - 65,535 (one word short of a wrap). STATUS.TX_HOLD is read 64 times during the hold.

Result on the frozen RTL: PASS::

    6627.9 ns  DUT TX maps switched under traffic at W 6583, hold expected
    6937.8 ns  COMMIT_DONE for W 39351 reaches the DUT, which must keep its hold for W 6583
    6955.7 ns  COMMIT_DONE for W 5559 reaches the DUT, which must keep its hold for W 6583
    6973.6 ns  COMMIT_DONE for W 6584 reaches the DUT, which must keep its hold for W 6583
    7473.8 ns  COMMIT_DONE for W 6583 reaches the DUT, which ends its hold
    7485.3 ns  20 COMMIT_DONEs with a wrong W reached the DUT, 64 STATUS reads during the hold, 0 of them with TX_HOLD clear
    7996.6 ns  COMMIT_DONEs with a wrong W answered DONE is 20 as expected

Bad input ``stale_w`` puts W itself among the wrong words, so the hold ends early::

    ERROR 7184.1 ns, cycle 7626: COMMIT_DONEs with a wrong W that reached the DUT during its hold is 2, expected 21
    BENCH FAIL

One count per fabric error
--------------------------

Rule (interface document, Discarded flits, and the retry document, Fabric protocol error): CNT_FAB_ERR and IRQ_STATUS.FAB_ERR count one per fabric protocol error, however many cycles the slices keep differing before the cancel ends.

Run ``fab_err_event``: the fabric holds slice 3's valid low for 4 accepted cycles, twice, with a retrain between. CNT_FAB_ERR must read 1 after the first error and 2 after the second, and CNT_FAB_CANCEL the flits accepted from each first split cycle until the link went down.

Result on the frozen RTL: FAIL. The counter counts every differing cycle, and the trainer restarts on each of them, so the PARAM of the first restart is cancelled in the slot and its tag is never sent::

    ERROR 4571.5 ns, cycle 4853: DUT request 01f00000000302d1 has tag 15, expected 14
    ERROR 4601.6 ns, cycle 4885: CNT_FAB_ERR after 1 errors of 4 and 4 cycles is 4, expected 1
    ERROR 9139.3 ns, cycle 9702: DUT request 01f00000000302d1 has tag 15, expected 14
    ERROR 9167.8 ns, cycle 9732: CNT_FAB_ERR after 2 errors of 4 and 4 cycles is 8, expected 2
    13721.5 ns  CNT_FAB_CANCEL, the flits of both errors is 11 as expected

The cause is in the top's link control (``d2d_link_ctrl``): ``fab_err`` is registered from ``tx_valid_q`` in every cycle in which the four slices differ, and it feeds both the counter and the trainer's restart. The cancel that the first differing cycle starts (``tx_cancel``) is not consulted. The smallest fix registers ``tx_cancel`` once more and raises ``fab_err`` only while that copy is low, which keeps the timing of ``fab_err`` that the retry document gives::

    --- rtl/d2d_link_ctrl.sv (frozen)
    +++ rtl/d2d_link_ctrl.sv (fix)
       logic [3:0]  tx_valid_q;
       logic        tx_cancel;
    +  logic        tx_cancel_q;
     ...
           tx_valid_q <= '0;
    +      tx_cancel_q <= 1'b0;
           fab_err <= 1'b0;
     ...
           tx_valid_q <= m2t_tx_valid;
    -      fab_err <= (tx_valid_q != 4'h0) && (tx_valid_q != 4'hF);
    +      tx_cancel_q <= tx_cancel;
    +      fab_err <= (tx_valid_q != 4'h0) && (tx_valid_q != 4'hF) && !tx_cancel_q;

With the fix on a copy of the RTL, outside the repository:

=================================== ==================== ====================
Figure, run ``fab_err_event``       Frozen RTL           With the fix
=================================== ==================== ====================
CNT_FAB_ERR after the first error   4                    1
CNT_FAB_ERR after the second error  8                    2
PARAM tags skipped                  1 per error          0
CNT_FAB_CANCEL                      11                   11
Run                                 FAIL                 PASS
=================================== ==================== ====================

With the fix, the other 19 runs of the bench (the 16 of the README and the three new ones above) also pass, and bad input ``counters`` fails as it must. The unit test of the top's retry unit waits only for the first ``fab_err`` of a split, which the fix keeps.

Bad input ``counters`` expects one count more. The run already fails on the frozen RTL, so the bad input was seen failing on the fix::

    ERROR 4601.6 ns, cycle 4885: CNT_FAB_ERR after 1 errors of 4 and 4 cycles is 1, expected 2
    ERROR 9167.8 ns, cycle 9732: CNT_FAB_ERR after 2 errors of 4 and 4 cycles is 2, expected 3
    BENCH FAIL

The fix is in the RTL since commit ``debef7f``, with a comment that gives its reason. On that RTL phase ``fab_err_event`` of run ``fab_mismatch`` passes, ``make unit`` passes (4 of 4 runners), and the top's synthesized netlist is proved equal to the RTL (``make eq-mataram_d2d``: ``Verdict: EQUIVALENT (exit 0)``). The partition's RTL did not change. Both levels were then laid out and signed off again from an empty build folder (record Closure sign-off of both levels).

Discarded flits
---------------

Rule (interface document, Discarded flits): the fabric learns of flits discarded by a sequence clear through CNT_SEQ_LOST and IRQ_STATUS.SEQ_LOST, and of cancelled flits through CNT_FAB_CANCEL, CNT_FAB_ERR and IRQ_STATUS.FAB_ERR. It is never told which flits. This is a missing feature and stays open. The section was written from the RTL (``d2d_csr`` adds Unacked to CNT_SEQ_LOST at ``seq_clear``, and ``d2d_link_ctrl`` counts ``ev_tx_cancel`` for each cancelled flit presented in a slice) and from runs ``reset_alone`` and ``fab_mismatch``, which check both counters. No new run was made, because the rule adds no behaviour beyond those two runs.

Skew limit under the gap-phase rule
-----------------------------------

Rule (training document, Gap phase): with ``DESKEW_DEPTH`` = 3 an early lane tolerates 2 cycles of marker skew, and 1 cycle when its empty cycle comes after a later word than the gap phase G. A lane beyond its limit overflows its FIFO and is found bad at training, so its half's map moves it onto a spare.

Run ``skew_limit``: every lane to the block has delay 4 and its gap after word 4, so G is 4. Lane A (partition 1, position 10 of half 0) has its gap after word 12. Lane B (partition 3, position 17 of half 1) is 2 cycles early with its gap after word 1, and lane C (partition 2, position 20 of half 0) 2 cycles early with its gap after word 4. The first training has lane A 1 cycle early, the retraining 2 cycles early. Each training is followed by 1,500 cycles of traffic in both directions.

Result on the frozen RTL: PASS. With lane A at the limit, every RX_MAP is the identity, no FIFO error is set, and traffic runs with no CRC or lane error. One cycle further, RX_MAP1 moves lane A onto the spare, its FIFO error is set, and traffic runs with no CRC error::

    5875.3 ns  lane A 1 cycle early: DUT CRC errors is 0 as expected
    5887.8 ns  lane A 1 cycle early: DUT CNT_LANE_ERR is 0 as expected
   11892.8 ns  lane A 2 cycles early: DUT CRC errors is 0 as expected
   11905.3 ns  lane A 2 cycles early: CNT_LANE_ERR 1440 under traffic

Bad input ``skew`` puts lane A 2 cycles early in the first training::

    ERROR 4291.6 ns, cycle 4556: RX_MAP1 after lane A 1 cycle early at 0x084 reads 3fff3f8a, expected 3fff3fff
    ERROR 4347.8 ns, cycle 4615: partition 1 RX_FIFO_ERR of lane A after lane A 1 cycle early reads 0400, expected 0000 in the bits of 0400
    ERROR 5887.8 ns, cycle 6250: lane A 1 cycle early: DUT CNT_LANE_ERR is 1439, expected 0
    BENCH FAIL

What is left open
-----------------

* The fabric is never told which flits a sequence clear or a cancel discarded.
* A data lane that training maps out stayed enabled on release 1.0, because the trainer never disabled data lanes, so a lane mapped out for its skew counted 1,440 lane errors in about 1,600 cycles of traffic in run ``skew_limit``. The trainer now gates every lane that the active maps do not use, and the phase expects 0 (record Mends after release 1.0).
* On release 1.0 a single lane more than 2 cycles early made every other lane late and training failed with code 3. A partition now opens the measurement at the third lane of a half, and phase ``lane_gated`` maps such a lane out (record Mends after release 1.0).
* The hold in run ``hold_wrong_w`` is timed through the pins. The internal ``tx_hold`` was also timed once with a probe inside the top, which the mutants check cannot take because it replaces the top with a netlist. That probe read ``tx_hold`` high from cycle 7029 to 15220 (8,192 cycles) and ``link_up`` low from cycle 15221.
