Mataram-D2D training and repair
===============================

The trainer ``d2d_train`` brings the link up, finds bad lanes, computes the lane maps and commits them at an agreed word, both at training and under traffic. It talks to the far die through the sideband unit ``d2d_sideband`` and reaches the partition registers through ``d2d_csr``. The sequence at the sideband, the messages and the registers are given in the interface document. This document gives the trainer's states and the timing rules that you need to check it or to model a far die.

All cycle counts are ``clk_core`` cycles. A word count ``lwc`` is the one of the link protocol document, and ``W`` is always a word count of the direction concerned.

States
------

The trainer is one state machine. STATUS.TRAIN_STATE shows the phase below.

=========== ========== =====================================================================================
TRAIN_STATE Phase      Work
=========== ========== =====================================================================================
0           IDLE       CTRL.LINK_EN is low, or the core reset has just ended
1           PARAM      PARAM sent, waiting for its answer and for the far die's PARAM or an answer with WAITING, then the sequence clear if a SEQ_LOST flag is set
2           PATTERN    Lanes enabled, switches disarmed, TX pattern started, TRAIN exchanged
3           ALIGN      Settling (or disabling the bad lanes for a further alignment), marker arms and the start of the read schedule
4           CHECK      Waiting for lock, then reading the lock, FIFO error and error count registers
5           MAP        Computing the RX map of each half
6           COMMIT     Committing the RX maps at W and sending COMMIT_DONE (training)
7           READY      RX lanes set, RX_READY exchanged, TX spares set
8           START      TX_SEQ written, TX_START answered, waiting for TX word W
9           UP         ``link_up`` high
10          REPAIR     Committing the RX maps under traffic and sending COMMIT_DONE
15          FAIL       Training stopped with a failure code
=========== ========== =====================================================================================

Every state except IDLE, UP and FAIL has a watchdog of 65,536 cycles, restarted at each step of the sequence (each request sent, each answer, each wait), not only when TRAIN_STATE changes. When it expires the trainer restarts training. No step that works takes that long: the longest is a wait for a word W, at most 1,024 words.

The waits are constants of ``d2d_pkg``, which a far die model should take from there:

===================== ============ ============================================================
Constant              Value        Use
===================== ============ ============================================================
``SETTLE_CYCLES``     512 cycles   Pattern settling before the first arm
``READ_GO_DELAY``     268 cycles   Decision cycle to ``rx_rd_go``
``LOCK_CYCLES``       512 cycles   ``rx_rd_go`` to the lane check
``SPARE_LOCK_CYCLES`` 1,024 cycles RX lanes enabled under traffic to their lock check
``COMMIT_LEAD``       1,024 words  W ahead of the ``lwc`` when a commit or TX_START picks it
``COMMIT_MARGIN``     256 words    Least distance of W ahead of the ``lwc`` for an answer in time
``HOLD_TIMEOUT``      8,192 cycles Longest transmitter hold after a TX switch under traffic
===================== ============ ============================================================

Alignment
---------

The pattern is allowed to settle for 512 cycles after both TRAIN messages have been exchanged. The trainer then pulses ``align_arm`` and waits for the first ``mark_first`` of any partition. Because that arm may have fallen between the markers of two lanes, it waits 136 cycles, half a marker period, and arms again. The second arm is the one measured.

A partition raises ``mark_first`` when the third enabled lane of one of its halves has written the marker. A half can replace two lanes, so up to two early lanes of a half may be lanes that training maps out, and they do not start the measurement. The third lane is one that training keeps, or its half has three bad lanes and training fails with code 3.

Let cycle 0 be the cycle in which the trainer sees the first ``mark_first`` after the second arm. The trainer collects ``mark_last`` of all four partitions until all four have come or cycle ``DESKEW_DEPTH`` - 1 has passed. The decision cycle ``t`` is the cycle of the last ``mark_last`` if all four came by then, else ``DESKEW_DEPTH`` - 1, and the decision is then said to be taken at the cap. This is the rule of the specification: the latest marker of the link, capped at the earliest ``mark_first`` plus ``DESKEW_DEPTH`` - 1. A lane that is later than the cap underflows its FIFO, and a lane that is earlier than its limit under Gap phase overflows it, so both are found bad below. When the cap is reached, every lane that wrote its marker before the third lane that raised the first ``mark_first`` is read more than ``DESKEW_DEPTH`` cycles after that write, so it overflows even where its skew is within those limits. If no ``mark_first`` comes within 1,024 cycles of either arm, training fails with code 2.

``rx_rd_go`` is high in cycle ``t + READ_GO_DELAY``, with ``READ_GO_DELAY`` = 268 in ``d2d_pkg``. The value reads the next marker, 272 cycles after the measured one, one cycle after the latest lane wrote it. It rests on these latencies:

====================================================================== ======
Step                                                                   Cycles
====================================================================== ======
Marker written into the FIFO to ``m2t_mark_last`` high                 1
``m2t_mark_last`` to the trainer's ``mark_last`` (top register)        1
Trainer's ``rx_rd_go`` to ``t2m_rx_rd_go`` (top register)              1
``t2m_rx_rd_go`` to the read of slot 0                                 2
====================================================================== ======

A marker written in cycle ``w`` is seen by the trainer in ``w + 2``, and the next one is written in ``w + 272``. The read must come in cycle ``w + 273``, which is ``t + 271``. It comes three cycles after ``rx_rd_go``, so ``READ_GO_DELAY`` is 268. If a partition's latencies differ from the table, ``READ_GO_DELAY`` must change by the same amount.

A bad lane can place the decision. A dead lane holds its partition's ``mark_last`` back until the cap, and a late lane inside the cap moves the decision to its own marker, so the good lanes are read later than they need to. A bad lane can also fail good lanes through the schedule that it placed. Under the cap G is 15, so the latest good lanes underflow, and after a late bad lane the early good lanes can overflow. When the check finds a bad RX lane, the trainer therefore aligns once more: both arms, the measurement, ``rx_rd_go``, the lock wait and the check. TRAIN_STATE goes from 5 back to 3 for it. For this second alignment it disables in RX_LANE_ON every bad lane except those whose only fault the schedule can cause, a FIFO error on a lane whose aligning read found its marker (RX_MARK_MISS low). A dead lane, a lane later than the cap and a lane that lost its marker show RX_MARK_MISS, and a lane with pattern errors alone shows no FIFO error, so they are all disabled. A lane is kept on this way only once in a row: if it fails the next check too, it is disabled for the alignment after, unless that check's decision was taken at the cap, under which the schedule can fail it again. So a lane that is bad of its own, early beyond its limit or dropping words, places no second decision. Because ``mark_last`` covers only enabled lanes, the decision then follows the last good lane. In cycle ``t`` + 40 of this second measurement, after its gap phase is taken, the trainer enables every lane again, so that every lane restarts at ``rx_rd_go`` and aligns on the new schedule, and the second check judges every lane. A lane enabled again leaves its bring-up at ``t2m_rx_rd_go``, so its errors count from the same read as every other lane's.

A lane can also stop writing its marker later: it dies after the first alignment's marker or after the first check, or it loses the marker word that the measurement watches. Such a lane is on in that measurement, so its partition's ``mark_last`` does not come and the decision is taken at the cap, where the good lanes can fail or are read later than they need to. The trainer therefore aligns again, in the same way, after every decision taken at the cap, with the lanes that the last check chose, up to four alignments in all. A lane can also place a decision with its own marker, as the latest lane, and then die or drop words before that alignment's check. The check finds it bad, but the read schedule is still on its marker, so the good lanes are read later than they need to. The trainer therefore notes the lanes that were on in each measurement and the partitions whose ``mark_last`` came in the decision cycle, since only their lanes can have placed it. The first check is final when it finds no bad lane. A later check is final when the decision was not taken at the cap and it finds bad no lane that was on in one of those partitions, or when every lane failed, since an alignment with no lane on can only fail with code 2. The fourth check is always final, so a lane that places the fourth decision and fails before its check still leaves the schedule on its marker. At a final check, a half with three bad lanes stops training with code 3.

Gap phase
---------

The PHY's cycle without a word can follow any word of a lane, so the read schedule places its idle cycle after the word whose RX ``lwc[3:0]`` is the gap phase G, and each partition reports the gap distance of its latest lanes on ``m2t_gap_dist``. Partition timing in the interface document defines both and the skew that a lane then tolerates.

The trainer notes which partitions' ``mark_last`` came in the decision cycle ``t``. In cycle ``t + 32``, when every gap distance has settled, it takes G as the least ``m2t_gap_dist`` of those partitions, or 15 if none of them had its ``mark_last`` in cycle ``t`` (the cap was reached). G reaches ``t2m_rx_gap`` of every partition two cycles later and is held until the next measurement, so it is stable from 235 cycles before ``t2m_rx_rd_go`` until after the next ``align_arm``. The top's copy of the RX word schedule follows the same G, and with G = 15 both schedules are the fixed ones of the link protocol document. The RX latency from the last-arriving lane stays 6 cycles.

The skew that a lane tolerates follows from the rule for ``s`` and ``d`` in the partition timing. The latest lanes write their watched marker one cycle before the schedule reads slot 0 (``s`` = 1), and their gap distances are at least G, because G is the least of them. A lane that writes its marker ``k`` cycles earlier has ``s`` = 1 + ``k``. With ``DESKEW_DEPTH`` = 3 its limits are:

=========================================== ================================== ====================
Early lane                                  Tolerated                          In cycles and words
=========================================== ================================== ====================
Gap after word G or before it (``d`` <= G)  ``DESKEW_DEPTH`` - 1 cycles early  2
Gap after a later word (``d`` > G)          ``DESKEW_DEPTH`` - 2 cycles early  1
=========================================== ================================== ====================

The worst-case skew tolerance is therefore 1 cycle, one word, between the marker of the latest lane and that of an early lane whose empty cycle comes after a later word than G. The cause is the schedule's idle cycle, which follows word G of the 17-cycle word schedule. Such a lane still writes words G + 1 to ``d`` while the schedule idles, so between its own gap and the schedule's it holds one word more than its marker skew. The skew between the earliest and the latest marker of the link is also capped at ``DESKEW_DEPTH`` - 1 = 2 cycles by the decision cycle (see Alignment). A lane beyond its limit overflows its FIFO, and the check below finds it bad through RX_FIFO_ERR, so its half's map moves it onto a spare like any failed lane. A half with three such lanes stops training with code 3. Phase ``skew_limit`` of bench run ``lane_dead`` trains with a lane 1 cycle early and a later gap as a good lane, and a retraining with the same lane 2 cycles early maps it out.

Bad lanes and maps
------------------

The trainer waits 512 cycles after ``rx_rd_go`` for the checkers to lock. A lane locks after 256 checked words, which take 272 cycles from the marker read that ``rx_rd_go`` starts, so the wait leaves 240 cycles of margin. It then reads RX_LOCK, RX_FIFO_ERR, RX_ERR_CNT and RX_MARK_MISS of all four partitions, one register address at a time. An RX lane is bad when it has not locked, has a FIFO error, or has an error count above ERR_THRESH. Every lane is enabled at each check, spares included, so every lane is judged.

The map of a half takes the positions of its first two bad lanes, in position order ``q`` of the link protocol document, as ``b0`` and ``b1``, with 127 for none. At the final check, a half with a third bad lane stops training with code 3. The maps are written to RX_MAP.

The spares that a half's map selects are the positions 32 and 33 that some logical lane uses. The logical lanes take the first 32 good positions, so position 32 is used when it is good and at least one bad lane lies below it, and position 33 when it is good and both bad lanes lie below it. A bad spare at 33 alone therefore selects no spare.

After its RX switch at W the trainer writes RX_LANE_ON of every partition so that exactly the lanes that the active RX maps use are enabled. A bad data lane and a spare that no logical lane uses are therefore gated and report no lane error. Every lane is enabled again at the start of PATTERN, so every training checks it afresh.

Commit at a word
----------------

A commit changes the RX maps of this die and the TX maps of the far die at one word W. The trainer sets W to its RX ``lwc`` plus 1,024 and sends one MAP_REQ per half, in the order partition 0 half 0, partition 0 half 1, up to partition 3 half 1, each after the answer to the one before. An answer is late when it arrives with W less than 256 words ahead of the RX ``lwc``.

An attempt ends at once on a REFUSED or late answer, and also when the RX ``lwc`` comes within 256 words of W while an answer is still missing. In the second case the trainer frees its request slot, so the missing answer later arrives unexpected. The next attempt starts at once with a new W, and its first MAP_REQ moves every armed half of the far die to that W. After the fourth failed attempt the trainer restarts training.

When all eight answers are DONE and in time, the trainer writes the pending RX maps of every partition, RX_SWITCH_W and the RX arm bit of SWITCH_CTRL. When the RX ``lwc`` reaches W it sends COMMIT_DONE with W. When that request is answered, it disables the lanes that the new maps no longer use (see Bad lanes and maps), and the commit is done. Under traffic, IRQ_STATUS.COMMIT_DONE is raised and COMMIT_BUSY falls once these writes have ended, a few tens of cycles after the answer. The far die arms its TX switch before it answers, so both ends switch at word W.

As responder, the trainer writes the pending map, the switch word and the arm bit of a MAP_REQ into the partitions. It keeps a copy of the pending TX maps, and in the 8 cycles after its TX switch at W it writes all eight halves to TX_MAP, so TX_MAP never shows a map before the lanes use it. If ``link_up`` is high at that switch, it raises ``tx_hold`` in the next cycle, records W as the awaited W and starts the hold timer. A COMMIT_DONE whose W equals the awaited W in all 16 bits lowers ``tx_hold``. A COMMIT_DONE with any other W is answered DONE and changes nothing, the hold timer included. Without a matching COMMIT_DONE, ``tx_hold`` is high for exactly ``HOLD_TIMEOUT`` cycles (8,192), and training restarts on the clock edge that ends the last of them, so ``link_up`` is low from the next cycle. Another switch during the hold records its own W and starts the timer again.

The far die refuses W when it is less than 256 words ahead of its TX ``lwc``. If an attempt ends after some halves were armed at the far die, those halves keep the old W until the next attempt's first MAP_REQ replaces it. That request leaves at least 256 words before the old W, which is far more than the sideband latency. Should it still come too late, for example because it is lost, the far die's TX switches alone, and under traffic its transmitter hold keeps data flits off the wrong map until a later attempt's switch is confirmed or the hold times out and the link is retrained. No flit is lost, because the retry state survives the retrain. Each attempt picks a W 1,024 words ahead, so the attempts that remain switch well inside ``HOLD_TIMEOUT``.

COMMIT_DONE names the switch by its W alone, and W is a 16-bit link word count that wraps every 65,536 words, which is 69,632 cycles at 16 words in 17 cycles. A COMMIT_DONE from an earlier switch still cannot release a later hold, for these reasons:

* A hold ends within ``HOLD_TIMEOUT`` = 8,192 cycles of its latest switch, in which the count moves 7,710 words. That is 57,826 words short of a wrap, so during one hold a W equal to the awaited W always names the same word.
* The initiator sends COMMIT_DONE only with the W of its own RX switch, and resends it until it is answered. It starts no later commit before that answer, so the last copy of a COMMIT_DONE leaves no later than the later commit picks its W, and that W is ``COMMIT_LEAD`` = 1,024 words ahead of the initiator's RX ``lwc``. The responder's TX ``lwc`` is ahead of that RX ``lwc`` only by the lane latency, about 10 words. A copy could therefore meet the later hold only if the sideband took more than about 1,014 words (1,077 cycles) to deliver it.
* The sideband delivers a message within a few tens of cycles, and it must never take as long as 1,000 cycles.

An older COMMIT_DONE therefore arrives before the hold that it could be mistaken for, whatever its W, and a wrong W during a hold can only come from a far die that breaks the protocol. To share the awaited W's 16 bits it would in addition have to name a switch at least 65,536 words older, whereas the W of the nearest earlier commit can be as close as 1,024 words. Phase ``commit_w_reach`` of bench run ``commit_hold`` sends, during one hold, a COMMIT_DONE with W XOR each single bit, with W - 1,024 and with W - 65,535 (one word short of a wrap), and the hold is kept until the one with W arrives.

Under traffic the trainer brings up only the added lanes of each partition, the data lanes and spares that the new maps use and the active maps do not. A lane that the active map uses carries flits, not the pattern, so its checker cannot show lock under traffic. The trainer takes the active lanes from the maps of its last RX switch, because RX_MAP already holds the new maps during a commit.

The trainer first sends one SPARE_ON per partition, naming only the added spares of that partition (none, where the new maps add none), so that the far die's TX spares carry the pattern. The far die's TX data lanes need no message, because they stay enabled and a position that its TX map does not use sends the pattern. The trainer then enables the added lanes in its RX partitions, waits 1,024 cycles and reads RX_LOCK of all five lane registers. An added lane that has not locked ends the commit with COMMIT_ABORT before any MAP_REQ is sent, and the added lanes are disabled again before COMMIT_BUSY falls. The lock bits of the other lanes are ignored. A lane that both maps use keeps its enable at both ends and is never restarted.

As responder, the trainer enables the TX spares that a SPARE_ON names, in addition to those already on, and leaves every other spare as it is. The named spares carry the pattern until the TX switch at W. A model of the far die must do the same. Note that a SPARE_ON can name no spare at all, and never names a spare that the recipient's active TX maps use.

An added lane is brought up as follows. The partition restarts a lane when it is enabled, and until the lane locks it reports no lane error, holds its FIFO error and error count clear, and restarts the lane after every error. The lane therefore aligns on the first marker that it really receives, even if its far end came on late. Its first marker read comes within 272 cycles, a stale alignment can cost one more marker period, and the lock takes 272 cycles, so 1,024 cycles leave about 200 cycles of margin.

Retraining
----------

A retrain runs the whole sequence again from PARAM and keeps the retry state. The far die may restart its TX ``lwc`` at zero, as this die does at ``tx_go``, so nothing that rests on the old word count is kept:

* Every lane is enabled again and every switch is disarmed at the start of PATTERN.
* The first ``align_arm`` stops the RX read schedule of every partition and of the top, and restarts every RX lane: its alignment, FIFO count and lock. It also clears the FIFO errors and error counts. The read in the arm's own cycle is still judged one cycle later, so a lane whose read there fails shows an error count of 1 until the second arm clears the counts again. After that cycle no lane is read, so none records an error, until ``rx_rd_go`` starts the schedule again with the RX ``lwc`` at zero.
* The RX maps are computed afresh from the check, and the commit uses a new W.
* A TRAIN, RX_READY or TX_START of the far die counts only in the states that wait for it (interface document, section Requests and answers), so one that the far die sent before the restart has no effect. A restart also clears what the trainer had recorded of the far die's PARAM, TRAIN, RX_READY and TX_START.
* A far die can send its PARAM, and have it answered, before this die starts training. It then waits in its parameter exchange for this die's PARAM and does not send its own again. Its answer to this die's PARAM therefore sets WAITING, and that answer stands for the far die's PARAM. A far die past its exchange restarts on this die's PARAM, answers without WAITING and sends a new PARAM, so a PARAM of a training that it has left never counts. The PARAM that restarts a die does not count for its new training either. The die that sent it has its answer and waits, so it answers the restarted die's PARAM with WAITING. Were it counted, a die that went on with the other's old PARAM, after a lost message, could restart the other with its new one while the other did the same, every few tens of cycles and without end, since the watchdog restarts only on a state that lasts.
* The answer to a far PARAM that this die took before it started can be lost. The far die then resends that PARAM after 1,024 cycles with the same tag, and the sideband answers it from its memory. The sideband still reports the resend, and the trainer records the far PARAM from it, because the far die resends only while it waits in that exchange. The lost answer costs one resend.

Link up
-------

The trainer lowers ``train_mode`` and raises ``link_up`` on the clock edge that ends the cycle in which ``tx_slot_word`` is high and ``tx_lwc`` equals ``tx_flit_w``. It raises ``rx_flit_on`` on the edge that ends the cycle in which ``rx_word`` is high and ``rx_lwc`` equals the W of the far die's TX_START. The top aligns its copies of the word schedules so that these edges fall on the right words at the pins and at R4.

The RX pattern check ends at the same word W, on an edge three cycles before the one that raises ``rx_flit_on``. The top keeps a second copy of the RX word schedule that runs three cycles ahead of ``rx_word``, and lowers ``t2m_rx_train`` on the edge that ends the cycle in which that copy is at the word whose ``lwc`` equals W. The partitions register it once, so their checkers stop at the read of W. ``t2m_rx_train`` rises with ``t2m_train`` at the start of training and falls with it when training restarts. Otherwise it falls only on that edge, or when ``rx_flit_on`` rises if TX_START arrived too late for the early copy, so it does not depend on the order in which the two dies' first flit words arrive. ``t2m_train`` still ends the TX pattern at this die's own W.

Before TX_START, whose W is the TX ``lwc`` plus 1,024, the trainer writes TX_SEQ of every partition with the top's TX sequence. This repairs the partitions' counters after a fabric protocol error and changes nothing otherwise.

Sideband engine
---------------

``d2d_sideband`` holds one request slot and one response slot. The transmitter sends the response slot first, then the request slot, and moves the two words of a message in consecutive accepted cycles. Its request slot is fed by the trainer first and by the mailbox engine second. A new request takes the next tag, and the slot is freed by a matching answer, or by the trainer when it restarts training or ends a commit attempt at the margin. A mailbox request answered BUSY waits 1,024 cycles and is then sent as a new request, so a full mailbox at the far die never holds up the trainer.

The receiver registers the pair of words, checks the CRC-8 in the next cycle and acts on the message in the cycle after that. A request for the trainer (PARAM, TRAIN, RX_READY, TX_START, SPARE_ON, MAP_REQ and COMMIT_DONE) is passed to the trainer, and its answer goes out when the trainer reports it done. A resend of the last request carried out gets the stored answer and is not passed on, except that a resent PARAM raises ``ind_param_again`` for one cycle, so that the trainer records the far PARAM (see Retraining). Mailbox requests are carried out in the sideband unit. Each MAP_REQ and MB_DATA exchange takes a few tens of cycles, so a commit of eight halves takes a few hundred cycles, well inside the 768 words that the margin allows. A lost message costs a resend after 1,024 cycles, which no attempt can absorb, so the attempt ends at the margin and the next one starts.

Bridge resets
-------------

The fabric half and the core half of the bridge hold each other in reset so that a toggle left over from a reset can never be taken as a request:

* The core half enters reset when the core reset or the synchronized fabric reset is asserted. It leaves reset only when both are released, it has seen the fabric half in reset for two cycles, and no register access begun before the fabric reset is still running.
* The fabric half enters reset when the fabric reset or the synchronized core-half reset is asserted. After the fabric reset it stays in reset until it has seen the core half enter and then leave reset.

Each half therefore leaves reset with its toggles at zero and the other half's toggles already at zero, and the fabric half always leaves last. The AHB slave answers ERROR while the fabric half is in reset.
