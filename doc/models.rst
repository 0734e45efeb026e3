Mataram-D2D protocol models
===========================

The retry protocol and the lane-map commit are checked with two Murphi models before their RTL is written. The message model ``retry_link`` holds two link ends with the words and sideband messages between them, and checks data, order, window ownership and progress. The pipeline model ``rx_pipeline`` runs the RX check from R4 to R6 and the TX credit, drain and replay schedule cycle by cycle, with only the stalls and bypasses of the retry document (Mataram-D2D link retry). Both are kept at the smallest sizes at which requests collide, and both are exhaustive at those sizes.

Running the models
------------------

You run both models with ``make model``. It needs the Debian package ``rumur`` and a C compiler, and it fails with a message when either is missing. Each verifier is generated, compiled with ``-O2 -mcx16``, and run with 4 threads and a limit of 300 seconds. A model that reaches the limit fails. Besides the two models, the run checks ``retry_link`` with two lost sideband messages (``commit_two_losses``, ``SB_LOSSES`` 2), and prints one verdict per run and a closing count:

.. code-block:: text

   model retry_link: PASS, 462575 states, 1707047 rules fired in 10 s
   model rx_pipeline: PASS, 32050 states, 111288 rules fired in 0 s
   model commit_two_losses: PASS, 463972 states, 1710300 rules fired in 11 s
   model: 3 passed, 0 failed

``make model-variants`` runs two configurations of ``retry_link`` that must produce a counterexample: the commit without the deadline rule (``commit_late_answer``, ``DEADLINE_ABORT`` false), and the commit without the hold of the far transmitter and with two lost sideband messages (``commit_no_hold``, ``HOLD`` false and ``SB_LOSSES`` 2). It fails if either passes, so you can see that the map checks are able to fail. Logs and traces go to ``build/murphi/``.

Results
-------

=========== ======= =================================================================== ============ ======== =======
Model       Part    Size                                                                States       Time     Verdict
=========== ======= =================================================================== ============ ======== =======
retry_link  retry   Window 2, sequence mod 4, 2 words in flight each way, 2 bad words   461,928      10 s     Pass
retry_link  commit  2 halves, 2 attempts, 16 words, 1 lost message                      647          < 1 s    Pass
retry_link  commit  The same with 2 lost messages                                       2,044        < 1 s    Pass
rx_pipeline RX      Sequence mod 4, any word in every cycle                             84           < 1 s    Pass
rx_pipeline TX      Window 3, 17-cycle word schedule                                    31,966       < 1 s    Pass
=========== ======= =================================================================== ============ ======== =======

Both parts of ``retry_link`` run in one verifier, so ``commit_two_losses`` takes as long as ``retry_link`` although its commit part alone takes less than a second.

Two larger runs of ``retry_link`` also passed, and neither is part of ``make model``. A window of 3 with sequence numbers mod 6 (``WINDOW``, ``SEQS`` and ``IDS`` set to 3, 6 and 12) took 2,121,708 states and 50 seconds. Three bad words, with the replay limit raised to match (``LOSSES`` 3, ``REPLAYS`` 4), took 2,495,740 states and 54 seconds.

Two larger commits passed as well, each in 12 to 13 seconds with the retry part. Three attempts with three lost messages (``ATTEMPTS`` 3, ``SB_LOSSES`` 3, ``LAST_WORD`` 24) took 9,891 commit states. Three halves, three attempts and four lost messages (``HALVES`` 3, ``LEAD`` 10, ``SB_DEPTH`` 3, ``ATTEMPTS`` 3, ``SB_LOSSES`` 4, ``LAST_WORD`` 30) took 49,103. Note that the lead must leave room for every round trip of an attempt before its deadline. With three halves and the lead of 8, an attempt without loss misses its deadline, and one lost message then splits the switch.

Message model
-------------

Retry
~~~~~

Each end has a transmitter and a receiver that follow the retry document, sections Transmitter and Receiver:

* A grant charges a credit. A grant is later either accepted, when the flit is written to the retry buffer at its sequence number mod the window, or returned unused.
* A valid NAK, or the replay timer, stops the grants. The drain sends the flits already granted, and the replay then resends Last ACK + 1 to the newest flit. An empty range resumes normal operation without counting a replay.
* A NAK taken during a drain is ignored. A NAK whose ACK equals the Last ACK at the start of the current replay is ignored while the hold-off runs. Any other NAK during a replay starts a new one.
* The receiver delivers a good data word whose sequence is E, drops a word behind E silently, and treats a bad word or a word ahead of E as an error event. An error event outside the NAK wait sets NAK in the next header only. The NAK timer sends it again.
* Every header carries ACK = E - 1.

Each direction is an ordered channel that holds up to two words. Any word can arrive bad, at most twice in a run. A bad word is dropped whole, its ACK and NAK included, because the retry document uses a header only when both CRCs are good.

The following checks are made:

============================================= ================= =====================================================
Check                                         Kind              Fails on
============================================= ================= =====================================================
Delivered flit is the next one, exactly once  Assertion         A flit delivered twice, out of order, or a wrong one
Credits, open grants and unacked add to W     Invariant         A 65th flit (design review finding DR-6)
Accept writes a free retry-buffer entry       Assertion         The same
Sent word comes from the right buffer entry   Assertion         A replay of an overwritten entry
ACK never beyond the newest flit              Assertion         A far die that acknowledges unsent flits
Fewer than 3 replays without ACK progress     Assertion         A replay loop without loss (DR-7)
Every accepted flit is acknowledged           Liveness          Deadlock, or a state from which traffic cannot drain
============================================= ================= =====================================================

The liveness check requires that from every reachable state a state with nothing unacknowledged can be reached. It catches deadlock and forced loops, but not a loop that a timer could leave.

Map commit
~~~~~~~~~~

This die commits its RX maps and the far die its TX maps at one word W, as the training document (Mataram-D2D training and repair) gives it in section Commit at a word, with the responder rules of the interface document (Mataram-D2D interface), section Requests and answers:

* This die sends one MAP_REQ per half, each after the answer to the one before, all with one W.
* The far die refuses a W that is less than the margin ahead. Otherwise it writes the half's pending map, arms it, moves every armed half of the direction to the new W and answers DONE. A repeated request with the same tag gets the same answer and has no second effect.
* This die commits when every answer is DONE and arrived at least the margin before W. A late or refused answer starts a new attempt with a new W. After the last attempt the link retrains, and the check stops because the link is down and training disarms every switch.
* Both ends switch every armed half when their word count reaches W. An answer to an earlier request is dropped. Any other unexpected message is an error.

Under traffic the far die also holds its transmitter from its TX switch until this die confirms the commit:

* From the word of its TX switch on, the far transmitter sends only idle words. It issues no grant and no replay read, its replay timer is held, and it ignores NAKs.
* When this die's RX word count reaches the W of a completed commit, it sends COMMIT_DONE with that W. The request is answered and resent like every other request.
* The far die releases the hold when a COMMIT_DONE arrives with the W of its latest TX switch, and then replays the unacknowledged flits, if there are any. It answers every COMMIT_DONE with DONE, whether it releases the hold or not.
* A later attempt that arms the far die again moves the awaited W to its own W when that switch happens.
* A hold that lasts 8,192 cycles retrains the link with the retry state kept. The check stops there, as after the last failed attempt.

The commit part also carries the far die's data toward this die, one word per word count. Before each word the far transmitter can load a new flit, or a replayed one after a flit was lost, unless it is held. A loaded flit reaches the pins at the next word whatever happens in between, so a flit loaded just before a switch crosses at W with the new TX map.

The following checks are made. Each was run once with the changed rule of the last column and failed:

=============================================== ========= ==========================================================
Check                                           Kind      Fails on
=============================================== ========= ==========================================================
No data word crosses while the two maps differ  Assertion A grant after a switch that only the far die made
The hold ends only while the maps agree         Assertion A far die that releases the hold on a new MAP_REQ
A confirmed commit leaves no hold               Invariant A far die that never releases the hold
A flit lost at the switch is replayed           Liveness  A far die that sends no replay after the hold
One lost message never splits the switch        Invariant A commit without the deadline rule
=============================================== ========= ==========================================================

The first check covers new and replayed flits alike. Its only exception is a flit that was past its grant when the switch came, and such a flit must be replayed. A word that crosses with differing maps is taken to fail its CRC, so this die never accepts it, and the check at the far pins covers both ends. Idle words may cross with differing maps.

The last check is the deadline rule's own promise, which the hold does not replace. It applies only while at most one message has been lost, because two lost messages can split the switch (see Two lost messages at the deadline), and the first four checks then show that the split switch carries no data. Without the deadline rule one lost answer splits the switch, but the hold still keeps the data safe, so ``commit_late_answer`` fails on the last check only.

The W in COMMIT_DONE never decides in the model. A run that releases the hold on any COMMIT_DONE also passes, because only one commit runs and every COMMIT_DONE that arrives during a hold carries the W of the latest switch.

Sizes and what is left out
~~~~~~~~~~~~~~~~~~~~~~~~~~

========================= ============ ===================================================================
Item                      Model        Design
========================= ============ ===================================================================
Window                    2            64
Sequence numbers          mod 4        mod 256
Words in flight           2 each way   Set by the PHY latency and the pipelines
Data directions           1            2
Halves per commit         2            8
Margin, W ahead           3, 8 words   256, 1,024 words
Sideband latency          1 word       A few tens of cycles
Grant to pins             1 word       8 cycles
Hold timeout              Last word    8,192 cycles
========================= ============ ===================================================================

The model was cut down in these points, and you should read its result with them in mind:

* Data flows from end 0 to end 1 only, and end 1 sends idle words whose headers carry its ACK and NAK. With data in both directions the run reached 32.6 million states and was cut at 300 seconds. The two directions share only the header fields, which are filled afresh in every word, so the second direction adds states but no new ordering of the retry rules.
* The model is untimed. Both timers fire only when both channels are empty and the far end has no NAK or newer ACK waiting, because both timeouts are far above the round trip. A header lost on the link leaves its ACK owed, because the next word repeats it.
* The hold-off lasts exactly one round trip: a same-ACK NAK is ignored until a header arrives that the far receiver sent after it saw the first replayed word. Every word carries a one-bit replay epoch and its echo for this, which the design does not have. This covers every hold-off from the round trip up to the far die's NAK timeout, which is the range that the retry document allows.
* Retrain is not modeled. The model instead asserts that the retrain limit is never reached by replays without progress when at most two words are lost.
* Training, the fabric protocol error and the TX_SEQ reload are left out.
* In the commit part a lost message is resent at any later time, because the resend timer (1,024 cycles) is longer than the margin. One lost message in the model therefore stands for any number of losses that delay an attempt.
* The commit part carries the far die's data as words only. Sequence numbers, ACKs and NAKs are left to the retry part, and a replay can start at any word outside the hold, which stands for the NAK, the replay timer and the replay at release.
* The last word stands for every later word, and the hold timeout fires only there, because 8,192 cycles are longer than every commit of the model.
* Only one commit runs, so no COMMIT_DONE of an earlier commit can arrive during a hold.
* This die's data toward the far die is left out of the commit part. While the maps differ, the far die's idle words fail their CRC here, so the ACKs in them are lost and this die's replay timer runs.
* The NAK count of this die's receiver is left out. While the maps differ, every word fails its CRC here, so the receiver sends a NAK every NAK timeout (512 cycles) without a delivery and reaches the retrain limit of 8 after 3,584 cycles. A split switch therefore retrains the link long before the hold timeout, unless this die commits, confirms and receives a flit within that time. Four attempts can take 2,304 words (2,448 cycles) from the first W to the last, and one lost COMMIT_DONE after that costs 1,024 cycles more, which leaves about 100 cycles for the sideband and the replay.

Pipeline model
--------------

RX check
~~~~~~~~

Each rule is one clock cycle. R4 holds a gap, an idle word, a bad word or a good data word with any sequence number. The top registers at R5 the bits of the retry document's R5 table, computed against the E of that cycle, and two more bits for the error event: ahead of E and ahead of E + 1. R6 delivers from ``match_e1`` when a flit was delivered in the previous cycle and from ``match_e`` otherwise, and E is updated by the same rule in the same cycle. A reference judges every word in arrival order against its own E, and the model checks at R6 that delivery and error events agree with it.

TX schedule
~~~~~~~~~~~

The pipeline to the pins is 8 cycles from a grant and 3 cycles from a replay read, with the 17-cycle word schedule. The fabric answers 2 cycles after the grant and the top sees the accept 4 cycles after it, when an unused grant returns its credit. ACKs arrive in any cycle and cover any number of flits that have reached the pins. A NAK (or the replay timer) can come in any cycle outside a drain. Grants are issued in the NAK's cycle and stop after it. The drain lasts 6 cycles, and the replay then issues one read per word slot. The model checks that no flit lands on the gap, that no slot gets a new and a replayed flit, that the range is complete when the drain ends, that every replay read comes after the write of its entry, that credits stay between 0 and the window with credits, open grants and unacked adding to the window, and that no more than the window's flits are ever accepted and unacknowledged.

Findings
--------

Commit ends on answers only
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first training sequence ended an attempt only when a late or refused answer arrived. The far die arms a half before it answers, so a lost answer leaves that half armed while this die waits for its resend. If no answer comes before W, the far die switches alone at W. In the model one lost answer does it, because the resend is unbounded. In the design, with a lead of 1,024 words and a resend every 1,024 cycles, one lost answer can be enough.

The model passes when this die also gives up the attempt as soon as its RX ``lwc`` is within the margin of W with answers missing. It then frees its request slot and sends the next attempt's first MAP_REQ at once, and that request moves every armed half of the far die to the new W. The interface document already gives the far die this rule, so only the trainer changed, and the training document now states the deadline. Note that the answer to the abandoned request then arrives unexpected and is counted in CNT_SB_UNEXP.

Test: the testbench far die arms every MAP_REQ, but drops its answers from the third MAP_REQ of an attempt on until the RX ``lwc`` of the block is within 256 words of W. Expect the block to send a MAP_REQ with a new W before W, no word decoded with different maps at W (no flit CRC error), and the commit done at the new W. The bench's ``train_commit`` run covers the case of one dropped answer, and the far-die loop test ``commit_deadline`` covers a lost MAP_REQ. A run that drops answers from the third MAP_REQ on is not in the bench, because the far die can drop only one answer.

Two lost messages at the deadline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With the deadline rule above and two lost messages, the far die can still switch alone. Trace: MAP_REQ for half 0 is lost and resent late. Its answer arrives in time and MAP_REQ for half 1 goes out. At the deadline this die starts a new attempt, and its MAP_REQ is lost. The old MAP_REQ for half 1 is refused, and the far die switches half 0 at the old W. No sideband protocol with a deadline can rule this out over a lossy channel. The training document's recovery holds: every flit fails its CRC, the replays make no progress, the retry limit retrains the link, and the retry state survives.

The transmitter hold after a TX switch under traffic (see the training document) closes this gap in the design. The end whose TX maps switched alone sends only idle flits until the initiator's COMMIT_DONE names the switch word, so no data flit is decoded with maps that the other end does not use. The message model does not have the hold.

Test: drop the answer to the last MAP_REQ of an attempt and then the first MAP_REQ of the next attempt. Expect the switched transmitter to send only idle flits until COMMIT_DONE, the commit done at the next attempt's W, and every flit delivered exactly once and in order. Bench run ``commit_hold`` does this in both roles.

Margin against sideband latency
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The replacement request must reach the far die before the old W. The model fails with a margin of 2 words against a one-way latency of 1 word, and passes with 3. The margin must therefore exceed the one-way latency of one MAP_REQ by at least one word. With 256 words against a few tens of cycles this holds by far.

RX delivery and the ahead test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With delivery formed from ``match_e`` alone, a data word followed in the next cycle by a second copy of the same sequence delivers both. Back-to-back words E and E + 1 would lose the second. The E + 1 rule of the retry document passes.

The R5 table of the retry document gives no bit for "ahead of E", which the NAK decision needs, and the test must use the E that already counts the previous delivery. The model registers "ahead of E" and "ahead of E + 1" and selects between them like the match bits. Holding the sequence number one more cycle and comparing it with E in the R6 cycle is equivalent. A test against the E of the R5 cycle alone fails in the model for a word half the sequence range past that E, just after a delivery. With a window of 64 and sequence numbers mod 256 such a word cannot come from a far die that follows the rules.

Test: send data words E, E, E + 1 and E + 2 in four consecutive word slots, as a replay that starts at the flit just delivered would. Expect E, E + 1 and E + 2 delivered once each, the repeat dropped without a NAK, and no error event.

Drain length
~~~~~~~~~~~~

With a drain of 4 cycles the first replay read comes in the cycle in which the last drained flit is written, so it reads the old entry. With 2 or 3 cycles the range is taken before the top has seen the last accept. A drain of 5 cycles passes, so the 6 cycles of the retry document leave one cycle of margin.

Test: take a NAK in a cycle in which a grant is issued and the fabric accepts that flit. Expect the replay to start with the flit at Last ACK + 1 and to include the drained flit with its own payload.

NAK wait on an idle link
~~~~~~~~~~~~~~~~~~~~~~~~

A bad idle word after the last delivered flit starts a NAK wait that only the next delivered flit ends. The far transmitter answers each NAK with an empty drain, and the NAK timer sends another one every ``cfg_nak_timeout``. When traffic resumes and its first word is bad, no NAK goes out at once, and recovery waits for the NAK timer. This is correct but slow, and the testbench should expect it.

Test: after all traffic is acknowledged, corrupt one idle word, wait 3,000 cycles, then send data whose first word is corrupted. Expect a NAK at each NAK timeout while idle, no replay counted, and the corrupted word replayed after at most one NAK timeout.

Retry rules
~~~~~~~~~~~

The retry rules of the retry document gave no counterexample at these sizes. The ACK validity rule of the retry document, which ignores an ACK beyond the window, is never needed with a far die that follows the rules. To see that the checks can fail, these changed rules were run once, and each failed:

============================================= =====================================================
Changed rule                                  Result
============================================= =====================================================
NAK in every header during the wait (DR-7)    Replays without progress reach the retrain limit
Credit charged at accept (DR-6)               Window invariant fails
Empty replay range taken as a replay (DR-17)  Liveness fails
Delivery from ``match_e`` only (DR-4)         A flit delivered twice
Credit charged when the top sees the accept   Credit invariant fails
Drain of 4 cycles instead of 6                Replay read before its write
============================================= =====================================================

Decisions
---------

These points are not fixed by the retry or training documents, and the models take them as follows:

* At the deadline the trainer frees its request slot for the next attempt. The interface document frees it otherwise only on a matching answer or a restart of training.
* The far die's TX ``lwc`` and this die's RX ``lwc`` are treated as one word count. In the design the far TX count leads by the link latency, which only makes the far die's refusal earlier.
* An answer with the current tag but another half or W is treated as an error, because the interface document does not say what the requester does with it. It never occurs.
* The hold-off is taken as at least the round trip and below the far die's NAK timeout, as the retry document requires. A shorter hold-off was not checked.

Testbench
---------

The top-level testbench drives the block through its ports against the far-die model ``d2d_far_die``, a second link end written from the link protocol, retry and training documents. Both take flits, CRCs, patterns, maps and sideband messages from the reference package ``d2d_ref_pkg``. You run every run with ``make bench``, or some of them with ``tests/run_bench.sh NAME...``. Each run prints its progress and ends with BENCH PASS or BENCH FAIL, and each ERROR line names the cycle. The runs are listed in ``tests/run_bench.sh``, and the ``plusargs`` of both design files list the same 12, which is as many as the sign-off's bench takes.

Some runs hold several phases in sequence. Each later phase stops the sources, takes back the far die's knobs and the channel's faults, restarts the counts that its checks read whole, resets both dies and trains again, so its checks are those it made as a run of its own. A phase has its own watchdog of 45,000 cycles, which a phase that needs longer raises, and the log names each phase as it starts.

The protocol models above have no sequence clear, transmitter hold, gap phase or cancel, so the runs below are the only check of these rules.

Far die
~~~~~~~

The far die follows the rules of the block, including these:

* The flit CRC covers header bits 31:12. The far die keeps each flit in its retry buffer with zero ACK fields and the CRC of that flit. When it inserts the ACK fields into a new, replayed or idle flit, it XORs their CRC term (``header_crc_term``) into the CRC field. Its receiver checks the whole flit.
* Its reset sets its SEQ_LOST flag, which it sends in PARAM and in its answer to PARAM. When it ends the parameter exchange with its own flag or the block's flag set, it clears its retry state, counts the unacknowledged flits that it discards and clears its own flag. The block's flag is latched until that clear.
* When its TX maps switch while its link is up, it sends only idle flits, ignores NAKs and stops its replay timer until a COMMIT_DONE with the switch word arrives. It then replays what is unacknowledged. A later switch moves the awaited word, and a hold of ``HOLD_TIMEOUT`` cycles restarts training.
* After the RX switch of each of its own commits it sends COMMIT_DONE with W and waits for the answer.
* A PARAM with tag 0 leaves its retry state alone. An earlier far die cleared it there, which no document gives, and that hid the flits lost after a reset of the block alone.
* On request it sends a data flit whose header CRC-8 is inverted while its flit CRC stays good. The copy in its retry buffer is clean, so the replay carries a good header.
* On request it sends, after the RX switch of a commit under traffic, one COMMIT_DONE each with W xor 1, W + 256 and the W of every failed attempt of that commit. It waits for their answers and 512 cycles more, and then sends the COMMIT_DONE with W.
* On request it keeps its TX word count over a retraining. The interface document lets a far die restart the count but does not require it.

The PHY channel delays each lane by whole cycles. It can also give a lane a gap point ``g``, so that the words of each 16-word group after word ``g`` arrive one cycle late and the lane's empty cycle follows word ``g``, as when the 1 GHz PHY clock slips against the core clock. It can replace chosen bits of chosen lanes with random bits in a share of the words, and it can drop sideband messages that match a mask.

Checks
~~~~~~

=========================================== ==========================================================================
Check                                       Fails on
=========================================== ==========================================================================
Scoreboard, both directions                 A flit lost, repeated, corrupted or never sent. Flits that a reset or a cancel may take are named by the run, and each of them may arrive once, in order, or be lost
Window                                      An accept with 64 flits unacknowledged by the ACKs that the far die really sent
Transmitter hold                            A data flit from a transmitter whose TX map switched under traffic, before a COMMIT_DONE with the switch word. The block may still send what it granted or read before the switch, in the first 8 words
Ports in reset                              ``fab_tx_ready``, ``fab_rx_valid`` or ``phy_tx_valid`` high while ``rst_core_n`` is low
Registers, counters and figures             A value that the interface document or the run's own count does not give
=========================================== ==========================================================================

You can see each check fail with ``+bad_input=`` and one of ``rx_flit``, ``tx_flit``, ``window``, ``reset_ports``, ``figures``, ``counters`` or ``partition``, which spoils the expected value of the check. ``partition`` spoils the partition register checks of ``registers``. The scoreboard, the window check and the hold check were also seen to fail on the RTL before the rules below.

Test plan
~~~~~~~~~

============== ===========================================================================================================
Run            What it does and checks
============== ===========================================================================================================
train_commit   Phase ``train_commit``: training with skew per partition, a late lane and a corrupted first marker, a commit under traffic with a lost answer, and a repair by the far die with a lost answer. Phase ``hold_wrong_w``: the far die repairs a lane under traffic and sends only COMMIT_DONEs with a wrong W. The block shows STATUS.TX_HOLD, holds for exactly ``HOLD_TIMEOUT`` cycles, timed at its TX pins, and retrains, and no flit is lost. Phase ``hold_timeout``, on that retraining: a commit of the block whose every COMMIT_DONE is lost, so the far die's hold times out and the link retrains, and no flit is lost. Phase ``param_before_enable``: the far die starts training while the block's LINK_EN is low, and LINK_EN rises 8, 600 and 2,050 cycles after the block answered its PARAM; in a fourth case the block's PARAM goes unanswered, the far die waits with its own PARAM answered, and the block is reset alone. Phase ``param_in_fail``: the far die restarts while the block is in FAIL with code 3, and RETRAIN follows. Phase ``retrain_param_count``, on that training: RETRAIN with the link up. Each case brings the link up within 15,000 cycles, with one PARAM from the block and one exchange at the far die, and the far die's answer carries WAITING exactly where the interface document sets it. Phase ``param_version``: the block leaves its core reset with FAIL_CODE 0 while the far die is held in reset, and the far die then answers its PARAM with version 3. Training stops in TRAIN_STATE 15 with TRAIN_FAIL and FAIL_CODE 1, IRQ_STATUS.TRAIN_FAIL is raised and drives ``ahb_irq``, and the block stays in FAIL. With version 2 again, RETRAIN brings the link up within one training. TRAIN_FAIL is then clear and FAIL_CODE still reads 1 with LINK_UP set, and traffic follows. Phase ``param_answer_lost``: the block's answer to the far die's PARAM, of a non-zero tag, is lost, and the block starts before the far die's resend: LINK_EN written 68, 180 or 298 cycles after the far PARAM while the block was idle, or RETRAIN written 90, 480 or 850 cycles after it while the block waited in its exchange and answered with WAITING. Each case brings the link up within 16,024 cycles of the write (one training and one resend), with one PARAM from each die and no restart of the far die, and traffic then flows with nothing lost
workload       Saturated traffic both ways: throughput, TX, RX and replay latency, and one replay
replay         CRC errors both ways at long PHY latency, a lost NAK, a bad header CRC-8 under a good flit CRC, an error in a replay, a full window, and an idle link that must not replay. The bad header counts in CNT_CRC_ERR and is answered with one NAK and one replay
lane_dead      Phase ``lane_dead``: a data lane dies under traffic, and the retry limit retrains round it. The far die keeps its TX word count, so the lanes check good pattern words on the old read schedule until the first arm, and no lane of partition 1 may show lock at the start of CHECK. A MAP_REQ for the block's RX side whose W lies behind the RX ``lwc`` that the first arm stopped is refused. The first check of that retraining finds the dead lane bad, so it aligns twice, and in the second alignment lane 44 of partition 2, one of the latest lanes, loses the marker word that its first read takes, so its FIFO underflows and restarts empty (interface document, Partition timing). Lane 44 was on in a partition whose ``mark_last`` came in the decision cycle, so that check is not final: exactly one more alignment and check run before UP, RX_MAP2 stays the identity, and lane 44 is on and locked with no FIFO error, marker miss or pattern error, also after the traffic that follows, while the dead lane is mapped out. Phase ``skew_limit``: a lane 1 cycle early with its gap after a later word than the others trains as a good lane, and 2 cycles early it is mapped out at a retraining, with no CRC error and no lane error in traffic after either training. Phase ``lane_gated``, on that training: a retraining with every lane to the block at one delay and one data lane with no valid, then one with lane 229 ``DESKEW_DEPTH`` cycles earlier than the rest. The dead or early lane is mapped out and off in RX_LANE_ON, and traffic after each training shows no lane error, no LANE_ERR interrupt, no CRC error and an RX latency of at most 6 cycles from the last good lane. Between the two trainings the dead lane comes back and a commit under traffic maps it in, and it is on, locked and free of pattern errors after that commit and after the second training. Each training is first restarted in READY, a few cycles after the block's RX_READY leaves, while the far die's TX_START takes 24 cycles to arrive, and that TX_START must change nothing in the training that follows. Phase ``dead_beside_late``: every lane of partition 1 ``DESKEW_DEPTH`` - 1 cycles late with its gap after words 1 to 14 and its lane 41 dead, then lane 62 of partition 0 as late beside its dead lane 1. Each trains once with only the dead lane mapped out, no FIFO error and lock on every other lane, RX_MARK_MISS set on the dead lane alone, and an RX latency of exactly 6 cycles from the last good lane. Two more trainings keep three lanes of each half on time and every other lane ``DESKEW_DEPTH`` + 1 cycles late; each fails with code 3, and RX_MARK_MISS reads 1 on exactly the late lanes. Phase ``dies_in_check``: the first case of ``dead_beside_late`` with every lane alive at first, and one data lane of the late partition dying 20 to 210 cycles into the first lock wait (lane 16 of partition 1, lane 60 of partition 0), into the second lock wait, or between the two alignments. Each trains once with only the dead lane mapped out and an RX latency of exactly 6 cycles from the last good lane; the lane that dies in the second lock wait takes four alignments, being kept on for the third and having no marker there, and RX_MARK_MISS then reads 1 on it alone. Phase ``watched_marker_lost``: every lane on time, and lane 12 of partition 3 loses the marker that the second arm's measurement watches. The trainer aligns a second time, every map stays the identity, and the RX latency is exactly 6 cycles. Phase ``no_marker``: every lane to the block is dead, with its valid low, from a core reset on, so the first arm finds no marker. Training must stop in FAIL with TRAIN_FAIL and FAIL_CODE 2, and ``ahb_irq``, with only TRAIN_FAIL enabled, rises ``SETTLE_CYCLES`` + 1,024 cycles after the TRAIN exchange at the sideband pins, within 32 cycles of latency. After a second core reset the lanes carry the pattern until partition 0 records the first arm's marker and then stop, before the second arm. Training must again stop with FAIL_CODE 2, and ``ahb_irq`` rises 136 + 1,024 cycles after that marker reached the pins, which only a timeout of the second arm gives. FAIL_CODE reads 0 at the start of each case, so a code that was not set shows. The lanes then come back, and a RETRAIN from FAIL brings the link up with every map the identity. TRAIN_FAIL is then clear and FAIL_CODE still reads 2 with LINK_UP set. Phase ``dies_after_placing``: lane 29 of partition 1 has no valid from the start, so the first decision is taken at the cap, and lane 63 of partition 2, ``DESKEW_DEPTH`` - 1 cycles late with its gap after word 3, places the second decision and dies 20, 120 or 220 cycles into the second check. Each case trains with both lanes mapped out and off in RX_LANE_ON, no FIFO error on any other lane, lock on every lane in use, and 3,000 cycles of traffic with no lane or CRC error and an RX latency of at most 6 cycles from the last good lane
remap          Bad lane pairs found by training in both directions, then traffic over the maps
reset_core_fab Phase ``reset_fab``: fabric reset alone, and the link and traffic go on. Lane 36 of partition 0 arrives a word after every other lane, inside the tolerance, and training keeps every RX map at the identity. Phase ``reset_core``: core reset of the block and the far die together, in mid-access and mid-traffic
registers      Reset values, access rules, the partition window during training and both mailboxes. In partition 0 it also checks the following: no lane locks before its 256th checked word, three corrupted words count exactly 3 in RX_ERR_CNT of lanes 3 to 67, the active and pending maps read back, and gated TX spares keep their words. With every lane switched off under traffic, no lane error is counted and every TX lane keeps its word with valid low until the enables are written back and the link retrains. Three losses of three words on 60 lanes each set RX_FIFO_ERR, which clears on a write of 1 and stays clear
reset_alone    Core reset of the block alone at far E = 40, then a reset of the far die alone at far TX sequence 100, then a core reset of the block alone in the cycle of the first word of a sideband answer. Every flit accepted after the link went down at the end that was not reset arrives once and in order, both ends clear their retry state, and SEQ_LOST, its interrupt and CNT_SEQ_LOST show the clear and the discarded flits. Across the far die's reset the block loses exactly those unacknowledged flits that the far die had not received. A flit that the far die received and acknowledged at the rising edge before its reset counts as received, although the reset masks it before the sink samples it. No word of the cut answer leaves the block, and ``phy_sb_tx_valid`` is low at every clock edge of every core reset
gap_flit_edge  Phase ``gap_phase``: lane gaps after words 8, 0 and 15 in three partitions at one delay, with the fourth and some lanes a word early, then a retrain with other gaps. Training finds no bad lane, and traffic runs without FIFO, CRC or lane errors at an RX latency of at most 6 cycles. Phase ``flit_edge``: the far die flips its last pattern word before its first flit word, in one training where that word reaches the block before the block's own first flit word leaves and one where it comes after. Each RX lane that carries the word counts exactly one pattern error, so the check ends neither a word early nor a word late, and CNT_LANE_ERR counts the word only in the second order
commit_hold    Phase ``commit_hold``: a commit under traffic whose last answer and the next attempt's first MAP_REQ are lost, first with the block as initiator, then with the far die repairing a lane. No flit is lost or corrupted, and the transmitter that switched alone sends only idle flits until COMMIT_DONE. Phase ``commit_stale_w``: the far die repairs a lane and sends COMMIT_DONE with W xor 1 and W + 256 before the one with W, then repeats this after a split switch and adds the W of every failed attempt, the W of the block's first switch among them. The block keeps STATUS.TX_HOLD set and sends only idle flits until the COMMIT_DONE with its latest switch word, answers every COMMIT_DONE with DONE, does not retrain, and no flit is lost. Phase ``commit_w_reach``, on the same training: the far die sends COMMIT_DONE with W xor each single bit, W - 1,024 and W - 65,535 before the one with W, and the block keeps its hold until the one with W
ack_garble     Random bits on header bits 31:12 of 1,000 words to the block, while some of its flits to the far die are corrupted. No false ACK frees a flit, and every flit arrives once and in order
fab_mismatch   Phase ``fab_mismatch``: one flit with ``fab_tx_valid`` 1, 1, 1, 0 of slices 0 to 3, then a bit error after the retrain. The error is counted, the link recovers, the flits accepted after the mismatch are cancelled and counted in CNT_FAB_CANCEL, and every other flit arrives once. Phase ``fab_err_event``, on the same training: two fabric errors, each with slice 3 low for 4 accepted cycles. CNT_FAB_ERR counts 1 and then 2, and CNT_FAB_CANCEL the flits of both errors
============== ===========================================================================================================

Results of the runs for the protocol rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first five of these runs were made on the RTL before the sequence clear, the gap phase, the hold, the ACK term and the cancel, with a far die of the old rules, and each failed as follows. ``gap_phase`` was then a run of its own and is now the first phase of run ``gap_flit_edge``. Phase ``hold_timeout``, now of run ``train_commit``, needs the hold and was written after it.

============ =============================================================================================================
Run          First error on the RTL before the rules
============ =============================================================================================================
reset_alone  ``cycle 9152: far die received flit 1000005d: 43 flits lost before it``, then 33 flits to the fabric and 39 to the far die never arrive
gap_phase    ``cycle 2110: link not up``, training failed with code 3, every lane of partition 1 with a FIFO error
commit_hold  ``cycle 7087: far die sent data flit 120 at TX word 6643 during its hold`` and ``cycle 12107: DUT sent data flit 241 at TX word 11356, 8 words after its TX switch at W 11348``. No flit was lost, but 1,538 words failed their CRC in each role until the next attempt's W
ack_garble   ``cycle 5579: fab_tx_ready accepted flit 339 with only 274 acknowledged``, then 111 flits to the far die never arrive
fab_mismatch ``cycle 16669: drain: 60 flits to the far die still missing``, after 7 replays from sequence 26 without progress
============ =============================================================================================================

On the RTL with the rules and the far die above, every run passed but ``gap_phase``, which passes since the end of the RX pattern check was fixed (next section).

Failures after the rules
~~~~~~~~~~~~~~~~~~~~~~~~

``fab_mismatch`` failed on the first RTL with the cancel. The flit accepted in the cycle before the mismatched one left with a bad CRC (``cycle 4866, RX word 4541 fails its CRC, header 6b112065, tag 10000119``), and because its retry-buffer entry held the same CRC, every replay of it failed. ``d2d_crc_combine`` selected ``K`` with the cancel of the flit at T3 for the sum of the flit at T4. The select has since been removed, and the run passes.

``gap_phase``: the read schedule, the FIFOs and the CRCs pass, but 5 cycles of lane errors are counted while ``link_up`` is high. The far die's flits reach the block a few cycles before the block's own TX leaves the pattern, and the RX pattern check follows the block's TX training (``t2m_train``) rather than ``rx_flit_on``, so every RX lane reports pattern errors in those cycles. This does not depend on the gap phase. The fix gives the partitions ``t2m_rx_train``, which the top lowers from an early copy of the RX word schedule so that the check ends at the far die's first flit word (see Link up in the training document). Phase ``flit_edge`` of run ``gap_flit_edge`` holds that edge to the exact word in both orders.
