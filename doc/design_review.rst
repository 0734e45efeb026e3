Mataram-D2D design review
=========================

Before any design work, the plan was reviewed against the requirements by reviewers who had no part in writing it and who were given only the requirements and the plan. Their task was to break it. They worked concrete cases through it step by step, recomputed its area, pin, wire and timing budgets across boundaries and corners, followed its clock and power plans and its protocol hazards, and reported only faults that they could show with a failing case. The plan was then fixed, and the specification carries every fix below.

Each finding is closed by the test or run named in its row. A row is open until that test or run passes. Where a protocol model covers part of a row, the state gives the model's result and what is still open. The models, their sizes and their counterexamples are given in the protocol models document (Mataram-D2D protocol models).

.. list-table::
   :header-rows: 1
   :widths: 6 8 32 28 26 14

   * - Finding
     - Severity
     - Failing case
     - Fix
     - Covered by
     - State
   * - DR-1
     - Critical
     - Each partition read its deskew FIFOs when its own lanes had a word. With the lanes of ``u_mod3`` two words later than the rest, R5 combined flit k from three partitions with flit k - 2 from ``u_mod3``, so every CRC failed and the four RX ``lwc`` copies started apart. A per-cycle condition across the link instead costs two hops and 8 cycles of RX latency.
     - One read schedule for the whole link, set once at training from the latest marker of every partition. A FIFO never stalls the read, and a missing word is a lane error. Skew is judged across all 272 lanes.
     - Testbench runs with a different skew per partition, and a map commit that removes the only late lane of a partition.
     - Closed: bench run ``train_commit`` passes
   * - DR-2
     - Critical
     - Two ``fakeram7_64x256`` (33.25 x 46.8 um, pins on the west edge only) stacked are 93.6 um tall, more than the 88 um partition. Flip-flops, SRAMs and CRC trees need about 17,500 um2 at 52%, not 12,300, and the row of partitions came to 625 um on a 600 um die.
     - Partition about 175 x 100 um with both SRAMs stacked R0 at the east edge facing the TX datapath, die about 780 x 125 um, all re-derived from the first synthesis.
     - Floorplan check in CI (macro fit, orientation, halos, utilization) and the placement picture.
     - Closed: the outline is re-derived from synthesis (see DR-18) and the floorplan check passes on the placed partition
   * - DR-3
     - Critical
     - About 300 ``t2m_`` and ``m2t_`` wires per partition, 600 beside the top column, had 437 tracks in a 12 um corridor.
     - Corridor about 24 um wide, at most 200 signals per partition, and a narrow register bus for maps, counters and status.
     - Top global route without overflow, and the floorplan check counts crossing wires against tracks.
     - Closed: the top's global route has no overflow and the router no violation (run ``top-final``), with 417 and 388 wires west and east of the column on 885 M4 and M6 tracks
   * - DR-4
     - High
     - R4 to R5 at SS with RVT cells (250 um hop, 6 XOR levels, 32-bit compare, delivery and the E update) came to about 1,190 ps against 941 ps.
     - Position 3 folds the received CRC into its partial. R5 registers only CRC good and the matches against E and E + 1, delivery is formed at R6 in each partition, and this cone uses low-Vt cells.
     - Placed timing of R4 to R5 at SS, the pipeline model, and back-to-back data flits in the testbench.
     - Closed: R4 to R5 has +65.8 ps at SS in flat timing of the routed levels (run ``top-final``), and the pipeline model and bench run ``workload`` pass
   * - DR-5
     - High
     - The TX sequence number came from the top, two hops away, so the second of two back-to-back flits left with the number of the first, and sustained traffic became a stream of NAKs.
     - Each partition counts its TX sequence numbers from the common accept, and the top keeps a copy.
     - Testbench far die checks every sequence number under sustained traffic.
     - Closed: bench run ``workload`` passes
   * - DR-6
     - High
     - Ready went through two registered hops and the accept came back through one, so with ACKs withheld 67 flits were accepted, flits 65 to 67 overwrote unacknowledged entries, and a later replay sent the wrong flit forever.
     - Credits are charged when ready is granted and returned when a grant goes unused.
     - Testbench run with ACKs withheld and then a NAK, the message model and the pipeline model.
     - Closed: both models and bench run ``replay`` pass
   * - DR-7
     - High
     - NAK was set in every header until the expected flit came, so NAKs still in flight after a short replay restarted it, and a duplicate taken for a gap drove a loop that never left replay.
     - One NAK per error event, sent again only by the NAK timer. A NAK with the same ACK within a hold-off after the start of a replay is ignored, and flits behind E are dropped without a NAK.
     - The message model with two headers in flight, and a testbench run with one error at long PHY latency that counts exactly one replay.
     - Closed: the message model and bench run ``replay`` pass
   * - DR-8
     - High
     - The bridge toggles were reset on their own side only. A core-only reset left the request toggle set, so a write answered with ERROR was carried out after the reset. A fabric-only reset made the core side perform an access with the reset address and data.
     - Both halves of the bridge are held in reset while either domain is in reset, and the slave answers ERROR, without raising a request, until both are out.
     - Testbench: each reset alone in the middle of an access, and an access in the first cycle after each reset ends.
     - Closed: both phases of bench run ``reset_core_fab``, ``reset_core`` and ``reset_fab``, pass
   * - DR-9
     - High
     - The marker gave the receiver ``lwc`` only mod 256, so after a missed first marker its count was 3,072 off, and a commit at W decoded 3,072 words with the wrong map.
     - The word after each marker carries ``lwc[15:8]``, and the receiver loads the full count and checks it at every later marker.
     - Testbench with the far die starting at a non-zero count and a corrupted first marker, followed by a commit.
     - Closed: bench run ``train_commit`` passes
   * - DR-10
     - High
     - A lost MAP_ACK left one die switched and the other not. Every flit then failed its CRC and the replays never ended. A data lane that died under traffic ended the same way.
     - Sideband messages carry a CRC and are acknowledged and resent, and a repeated request is answered alike. A limit on replays without ACK progress retrains the link with the retry state kept.
     - Testbench drops a MAP answer, and testbench kills a data lane under traffic and checks that no flit is lost or duplicated. The message model.
     - Closed: the message model and bench runs ``train_commit`` and ``lane_dead`` pass, with the deadline rule in the training sequence
   * - DR-11
     - Medium
     - The map of one direction is 112 bits, so a MAP_REQ with W did not fit a 64-bit message.
     - One MAP_REQ per half, all with the same W.
     - Testbench repair that changes several halves at one W. The message model commits two halves at one W.
     - Closed: the message model and bench run ``train_commit`` pass
   * - DR-12
     - Medium
     - The reset reached the partitions through the pipeline about 4 cycles after ``rst_core_n`` fell, so the ports kept accepting flits that were then lost, and gated spare flip-flops never saw their synchronous reset and stayed unknown.
     - The raw ``rst_core_n`` also forces the handshake outputs inactive at once, and every clock-gate enable is forced on during reset.
     - Testbench reset in the middle of traffic, and the four-state reset simulation.
     - Closed: bench runs ``reset_core_fab`` and ``workload`` and the four-state reset check pass
   * - DR-13
     - Medium
     - The rule "shift past the bad lanes at or before it" moved lane 5 onto bad lane 6 when lanes 5 and 6 were bad, and lane 31 onto bad spare 32 when lanes 31 and 32 were bad.
     - Shift by 0 if l < b0, by 1 if l < b1 - 1, else by 2.
     - Remap cases {5, 6}, {31, 32} and {32, 33}, and their mirrors in half 1.
     - Closed: bench run ``remap`` passes
   * - DR-14
     - Medium
     - Registering both ends of each crossing made every hop between a partition and the top two cycles, so RX and TX became 7 stages.
     - Each crossing is one cycle from register to register, with the combine inside that cycle.
     - Latency figures printed by the testbench and held by the goals.
     - Closed: bench run ``workload`` gives RX 6, TX 6 and replay 3
   * - DR-15
     - Medium
     - The worst CRC-32 output bit XORs 271 inputs in 9 levels, about 920 ps at RVT from R3 to R4.
     - Low-Vt cells on the tree, or the deskew read and the remap share R2 so that the tree spans R3 and R4.
     - Placed timing at SS.
     - Closed: the RX tree (R3 to R4) has +37.6 ps and the TX tree (T2 to T3) +55.3 ps at SS in flat timing of the routed levels (run ``top-final``)
   * - DR-16
     - Medium
     - The SRAMs have a typical view only, and the kit's SS cells are about 1.45 times slower than TT, so the 10% derate of sign-off understates the replay path.
     - A derate of 1.5 on the SRAMs at the slow corner in the project's constraints.
     - Placed timing of the replay path at SS.
     - Closed: the replay read into the TX output register has +124.5 ps at SS with the 1.5 derate, in flat timing of the routed levels (run ``top-final``)
   * - DR-17
     - Low
     - The replay timer ran whenever the ACK stood still, so it fired on an idle, fully acknowledged link, and the empty replay range could be read as a full wrap.
     - The timer runs only while flits are unacknowledged.
     - Testbench idle period after traffic with no replay, and the liveness check of the message model.
     - Closed: the message model and bench run ``replay`` pass
   * - DR-18
     - High
     - The outline was sized from a first netlist of 60,748 cells. The netlist with the shared pattern generators has 50,981 cells and 7,455 um2 of standard cells, which with scan and the SRAMs fill only 46.1% of the 203.04 x 122.04 um core, against the required 52%.
     - Re-derive the outline from the netlist of the current RTL, pre-shifted partials included, at 52%.
     - Floorplan check in CI (utilization) and the floorplan document.
     - Closed: the partition is 194.832 x 117.72 um at 52.0% (run ``deskew-outline``)
   * - DR-19
     - High
     - With the partials shifted inside the partition, R3 to R4 holds the 9-level CRC tree, an AND level and up to 5 more XOR levels, about 15 levels behind the field masks. At the review's 100 ps a level that is about 1,530 ps.
     - Low-Vt cells on the cone. If placed timing still misses, the deskew read and the remap share R2 and the tree is split over R2 to R3 and R3 to R4, as DR-15 allows.
     - Placed timing of R3 to R4 at SS. The synthesis estimate gives the path 4.6 ps of slack.
     - Closed: R3 to R4 has +37.6 ps at SS in flat timing of the routed levels (run ``top-final``)
   * - DR-20
     - Medium
     - If the TX tree were moved to T1 to T2 to make room for the shift, it would cover the fabric's bytes 0 to 3 and 252 to 255 instead of the header and the zeroed CRC field, and every copy of such a flit, replays included, would fail its CRC.
     - Not taken: the TX tree stays after T2, where the header and the zeroed field are already in place, and T2 to T3 meets the clock at the estimate with the shift.
     - The partition loop test checks each TX partial against a serial CRC of the slice at T2.
     - Closed, the option was not taken
   * - DR-21
     - Low
     - The requirements plan about 26,000 cells per partition and 120,000 in all. The netlists have 53,570 cells per partition and 225,960 in all after synthesis, and 78,382 and 333,801 after placement, and the plan did not say so.
     - The specification states the size against the plan and its causes.
     - The specification and the README.
     - Closed
   * - DR-22
     - High
     - The core reset of one die alone restarted its TX sequence at 0 while the far die kept E = 40 through the retrain. Flits 0 to 39 arrived behind E and were dropped without a NAK, the far headers still acknowledged 39, and that ACK freed them at the reset die. With E = 100 no ACK fell in the window and the link replayed and retrained for ever.
     - Each die carries SEQ_LOST in PARAM from its core reset on. When either end's flag is set at the end of the exchange, both clear their retry state before traffic, count the discarded unacknowledged flits in CNT_SEQ_LOST and raise SEQ_LOST.
     - Bench run ``reset_alone`` (each die reset alone in mid-traffic), unit tests of the sideband and retry units.
     - Closed: ``reset_alone`` lost 43 flits on the RTL before the rule and passes with it
   * - DR-23
     - High
     - Words arrive at 1 GHz in the 1.0625 GHz domain, so a lane's empty cycle can follow any word. Two partitions with equal marker arrival but gaps after words 8 and 0 gave a read schedule that underflowed the later one on words 1 to 8 of every 16. A testbench that skewed lanes by whole words with a common gap could not show it.
     - Each partition reports the smallest gap distance among its latest lanes, the top takes the smallest among the partitions with the latest marker, and the read schedule places its idle cycle after that word (``t2m_rx_gap``).
     - Phase ``gap_phase`` of bench run ``gap_flit_edge``, with gaps after different words per lane and whole-word skew on top, and the partition loop test.
     - Closed: ``gap_phase`` failed training with FIFO errors on every lane of partition 1 before the rule. With it the schedule and CRCs passed, and the run's last miss, the end of the RX pattern check, which followed the block's own TX training instead of the far die's first flit word, is fixed by ``t2m_rx_train``. The phase passes, and the run's phase ``flit_edge`` holds the end of the check to the exact word
   * - DR-24
     - High
     - The last MAP_ACK of a commit under traffic was lost, so the initiator gave the attempt up while the far transmitter stayed armed, and the next attempt's request came too late. The far die switched alone at W, and every flit and replay failed until the retry limit retrained the link. Acknowledge and resend cannot make both ends agree by a fixed word.
     - A transmitter whose map switches under traffic sends only idle flits until COMMIT_DONE with its W arrives from the initiator, then replays. Without it within 8,192 cycles it retrains, keeping the retry state.
     - Bench run ``commit_hold`` in both roles, the message model with two lost messages and the variant ``commit_no_hold`` that must fail.
     - Closed: ``commit_hold`` sent data flits during the hold on the RTL before the rule, with 1,538 words failing their CRC in each role, and passes with it
   * - DR-25
     - High
     - ACK, ACK valid and NAK were covered only by the header's CRC-8, because the flit CRC took header bits 31:12 as zero. Garbled header lanes let about one header in 2,048 carry a false ACK inside the window, which freed a flit that the far die never received.
     - The flit CRC covers header bits 31:12. Position 3 adds their CRC term to the CRC field at T6, for new, replayed and idle flits alike, and position 0 no longer masks them out on RX.
     - Bench run ``ack_garble`` (random header bits 31:12 on 1,000 words), the CRC unit test.
     - Closed: ``ack_garble`` lost 111 flits on the RTL before the rule and passes with it
   * - DR-26
     - High
     - The top's IR drop was judged with the mailboxes and the top's own cells alone. The last routed top gave the four partitions no power in its supply analysis, so 24 mW of retry SRAMs and about 267 mW of partition logic were missing from the top's grid.
     - The top's sign-off names the partition's whole run, whose power each copy then draws from the top's grid, and the top's M7 straps stand twice as dense over the partitions.
     - The top's IR drop check, with the power of each partition copy in its instance list.
     - Closed: with each copy loaded by its own run (63.2 mW), the top's drop read 2.70% and 2.63% on the earlier grid and reads 1.14% on VDD and 0.73% on VSS on the present one (run ``top-final``)
   * - DR-27
     - High
     - A cycle with ``fab_tx_valid`` 1, 1, 1, 0 let three partitions count a flit that the fourth did not. Retraining kept the state, so the fourth partition wrote every later slice one address lower, and every replay joined slices of different flits and failed for ever.
     - The top compares the four accepts and cancels a split flit, and every flit after it until the link is down, in every partition before T5. The top counts no cancelled flit, counts them in CNT_FAB_CANCEL, and reloads TX_SEQ of every partition before TX_START.
     - Bench run ``fab_mismatch`` (a split accept, then a bit error that needs a replay), unit tests of the retry unit.
     - Closed: ``fab_mismatch`` left 60 flits undelivered after 7 replays on the RTL before the rule and passes with it

   * - DR-28
     - High
     - Software retrained 0 to 24 cycles after READY, before the far die's TX_START arrived. The stale TX_START armed ``rx_flit_on`` at the old W, the next training's RX word count met it, the pattern check stopped and training failed with code 3.
     - The far die's TRAIN, RX_READY and TX_START count only in the states that wait for them, and a restart clears what was recorded of them.
     - Bench run ``lane_dead``, phase ``lane_gated`` (two restarts in READY with the far die's TX_START on its way).
     - Closed: ``lane_gated`` failed with FAIL_CODE 3 on release 1.0 and passes
   * - DR-29
     - High
     - A write of ERR_THRESH whose address phase came at the first or second ``clk_fab`` edge after a fabric reset ended OKAY and was lost, because the slave's synchronized reset held it idle with HREADYOUT high.
     - The slave is reset by ``rst_fab_n``, the AHB-Lite HRESETn, which is released synchronously, and answers ERROR while the bridge is in reset.
     - Bench run ``reset_core_fab``, phase ``reset_fab`` (16 resets of 2 to 5 cycles, edges 1 and 2).
     - Closed: every case ended OKAY without effect on release 1.0 and ends with ERROR now
   * - DR-30
     - High
     - A fabric reset during a window read that waited behind the trainer's partition reads let the read's late acknowledge toggle after both halves had cleared their toggles, so the next ID read returned the old read's data.
     - The core half of the bridge stays in reset until an access begun before the fabric reset has ended.
     - Bench run ``reset_core_fab``, phase ``reset_fab`` (a reset 0 to 3 cycles into a window read).
     - Closed: 5 of 12 cases failed on release 1.0 and all pass
   * - DR-31
     - High
     - One lane ``DESKEW_DEPTH`` cycles early opened the measurement, so every other lane underflowed and training failed with code 3. A dead lane held its partition's ``mark_last`` back to the cap, so flits reached the fabric 8 cycles after the last good lane's word.
     - ``mark_first`` rises at the third lane of a half. A check that finds a bad lane turns the bad lanes off, aligns again on the others and judges every lane on that schedule.
     - Bench run ``lane_dead``, phase ``lane_gated`` (an early lane, a dead lane and the RX latency).
     - Closed: both failed on release 1.0 and pass, with RX latency 6
   * - DR-32
     - Medium
     - A W1C write of RX_FIFO_ERR and a write of RX_ERR_CNT had no effect on a disabled lane, whose clock the enable gates.
     - Both registers run on the free clock, and every error term carries the lane's enable.
     - Bench run ``lane_dead``, phase ``skew_limit``.
     - Closed: fails on release 1.0 and passes
   * - DR-33
     - Medium
     - A data lane that training mapped out stayed enabled, so CNT_LANE_ERR counted 2,057 errors in 2,000 cycles of traffic and IRQ_STATUS.LANE_ERR was set.
     - The trainer gates every RX lane that the active maps do not use, and a commit brings up every lane that its new maps add.
     - Bench run ``lane_dead``, phase ``lane_gated``.
     - Closed: fails on release 1.0 and passes
   * - DR-34
     - High
     - Partitions 0 to 2 send their markers in cycle 0 with gap distance 0, partition 3 in cycle 2 with gap distances 1 to 14, within the skew limits, and one lane of partition 3 is dead. The cap takes the decision at cycle 2 with G = 15, so partition 3's lanes underflow and are found bad. The second alignment turns them off, is capped again, and every lane of partition 3 is mapped out, so training fails with code 3, as it did on release 1.0 after the first alignment.
     - Each lane reports in RX_MARK_MISS whether its aligning read found a marker written since the arm. The second alignment keeps on every bad lane whose FIFO error came with its marker found, and turns off the others, so that the decision follows the last good lane.
     - Bench run ``lane_dead``, phase ``dead_beside_late`` (this case with partition 1, and a late lane of one half beside a dead lane of the other), at ``DESKEW_DEPTH`` 3 and 6.
     - Closed: fails on commit ``ff30b4c`` and passes
   * - DR-35
     - High
     - A far die's RX_READY recorded while this die aligned a second time, followed by a restart of the far die, must not count in the next training.
     - The trainer clears its records of the far die's TRAIN, RX_READY and TX_START at every restart, and the training document says so.
     - No bench case of its own. Phase ``lane_gated`` covers a stale TX_START.
     - Open: rests on the RTL's reading, not on a test
   * - DR-36
     - Medium
     - A lane turned on again for the second check must not be judged more leniently than the others, as it would be if it stayed in bring-up, with errors held clear until lock, up to the check.
     - A lane enabled again leaves its bring-up at ``t2m_rx_rd_go``, as every lane restarts there, and the training document says so.
     - No bench case of its own.
     - Open: rests on the RTL's reading, not on a test
   * - DR-37
     - Low
     - The training document's Bridge resets section lacked the new condition that the interface document gives, so a model written from it would release the core half during an access.
     - The section now gives the condition.
     - Reading.
     - Closed
   * - DR-38
     - High
     - Every lane of partition 1 is 2 cycles late within its limits, and its lane 16 dies in the lock wait after the first alignment. The check finds it bad with its marker found, so it stays on for the second alignment, writes no marker there, and the cap takes the decision with G = 15. Every lane of partition 1 underflows, and the final check fails training with code 3.
     - The trainer aligns again after every decision taken at the cap, up to four alignments, with the lanes that the last check chose.
     - Bench run ``lane_dead``, phase ``dies_in_check``: lanes that die in the first lock wait, in the second, and between the two alignments, at ``DESKEW_DEPTH`` 3 and 6.
     - Closed: fails on commit ``a1dac04`` and passes
   * - DR-39
     - High
     - The far die starts training while this die's LINK_EN is low, and this die answers its PARAM. LINK_EN rises 8 to 2,050 cycles later, and the start clears the far PARAM. The far die, still waiting for this die's PARAM, goes on when it arrives and never sends its own again, so this die waits in TRAIN_STATE 1 for the 65,536-cycle watchdog. A far PARAM answered while this die is in FAIL is lost in the same way at RETRAIN.
     - A die in TRAIN_STATE 1 whose own PARAM is answered sets WAITING in its answer to the far die's PARAM, and that answer stands for its PARAM. The record of the far PARAM is still cleared at every start, so a PARAM of a training that the far die has left never counts.
     - Bench run ``train_commit``, phases ``param_before_enable``, ``param_in_fail`` and ``retrain_param_count``.
     - Closed: fails on commit ``a1dac04`` and passes
   * - DR-40
     - Medium
     - This die answers the far die's PARAM while its own PARAM is still unanswered, and is then reset alone. Its reset clears the record, and the far die goes on with this die's new PARAM and sends no other, so this die waits for a watchdog.
     - The WAITING answer of DR-39 covers it: the far die still waits in its exchange and says so.
     - Bench run ``train_commit``, phase ``param_before_enable``, its core reset case.
     - Closed: fails on commit ``a1dac04`` and passes
   * - DR-41
     - Medium
     - Every lane is on time, and one lane loses the marker word that the measurement watches. The cap takes the decision, the check finds no bad lane, and the link comes up with an RX latency of 8 cycles from the last lane.
     - The rule of DR-38: a decision taken at the cap is always followed by another alignment.
     - Bench run ``lane_dead``, phase ``watched_marker_lost``.
     - Closed: fails on commit ``a1dac04`` and passes
   * - DR-42
     - Low
     - The answer to the far die's PARAM is lost and this die restarts training before the far die resends it. The resend keeps its tag, so this die's sideband answers it again without telling the trainer, and this die waits for a watchdog while the far die goes on.
     - The sideband reports a resent PARAM that it answers from its memory, and the trainer records the far PARAM from it, since the far die resends only while it waits in that exchange. The lost answer costs one resend. See DR-44 for the rule that this needs.
     - Bench run ``train_commit``, phase ``param_answer_lost``: LINK_EN rising, and RETRAIN, between the lost answer and the resend.
     - Closed: fails on commit ``e7d57f5`` and passes
   * - DR-43
     - Medium
     - A lane that places the second alignment's decision with its own marker, the latest lane once a dead lane is off, dies 20 to 220 cycles into that alignment's check. The check finds it bad and was taken as final, so the link comes up with both lanes mapped out and the schedule on the dead lane's marker: every flit reaches the fabric ``DESKEW_DEPTH`` - 1 cycles later than the 6 cycles from the last good lane.
     - The trainer notes the lanes that were on in each measurement and the partitions whose ``mark_last`` came in the decision cycle, and aligns again after a check that finds bad a lane that was on in one of them, unless every lane failed, up to four alignments. A lane that places the fourth decision and fails before its check is left, since the fourth check is final.
     - Bench run ``lane_dead``, phase ``dies_after_placing``, at ``DESKEW_DEPTH`` 3 and 6.
     - Closed: fails on commit ``e7d57f5`` and passes
   * - DR-44
     - High
     - With the mend of DR-42 alone, this die starts within a cycle of its sideband answering the far die's resent PARAM from memory, or its new PARAM is lost too. The far die goes on with this die's old PARAM and is restarted by the new one, keeps that PARAM as received and goes on again, and this die does the same, every 20 cycles. No state lasts long enough for the watchdog, so the link never comes up.
     - A PARAM that restarts a die does not count for the new training. The restarted die waits for a later PARAM or for the far die's answer with WAITING, which the far die gives because it has its own answer.
     - Two-die unit test (``make unit``): a lost answer and a lost PARAM after a restart, and restarts 9 to 13 cycles after the far resend. Never up in 150,000 cycles on commit ``abd6449``, up within one training and two resends now. A lost WAITING answer after a restarting PARAM, which waited for the watchdog on commit ``666d207``, is a case of it too.
     - Closed
   * - DR-45
     - Medium
     - With the mend of DR-43 alone, a lane that is bad of its own but shows only a FIFO error with its marker found, early beyond its limit or dropping words, is kept on at every alignment and fails every check. Every training with such a lane runs four alignments (10,391 cycles against 6,583), and a word-dropping latest lane places all four decisions.
     - A lane is kept on for a schedule fault only once in a row, unless the decision that it failed under was taken at the cap.
     - Two-die unit test (``make unit``): a lane with a FIFO error and its marker found at every check trains in three alignments at most, where commit ``abd6449`` took four.
     - Closed
   * - DR-46
     - Low
     - Both dies get RETRAIN 16 to 20 cycles apart. The later die is restarted by the other's PARAM and then by its own RETRAIN before its own PARAM goes out, so the second start clears its record of the far PARAM. The other die's WAITING answer to its PARAM is lost, so the other die's TRAIN reaches it with no record and is answered and dropped; it goes on with the WAITING answer that the resend draws from memory and waits in TRAIN_STATE 2 for a TRAIN that is not sent again, until the watchdog (73,192 cycles).
     - None yet. It needs two RETRAINs within a few cycles and a lost message, and the watchdog ends it. The RTL before the mends of DR-42 to DR-45 has it too.
     - Two-die sweep of the review only; no bench or unit case.
     - Open

Rows DR-28 to DR-33 are defects of release 1.0 that simulations showed at the block's ports after the release, each with a bench case that failed on the release RTL. Rows DR-34 to DR-37 come from a review of those mends by reviewers who had no part in them, who read only the requirements and the documents. Rows DR-38 and DR-39 are defects of the RTL that carried those mends, seen at the block's ports in simulation. Rows DR-40 to DR-42 come from a review of their mends by a reviewer who had no part in them and read only the requirements and the documents. That review also showed that a first form of the mend of DR-39, which kept the far PARAM across a start, let two dies whose LINK_EN toggle around each other's start restart each other without end, so that form was dropped. Row DR-43 is a defect of the RTL that carried their mends, seen at the block's ports in simulation, and DR-42 was mended with it. Rows DR-44 to DR-46 come from reviews of those two mends by a reviewer who had no part in them, who worked the cases on two dies running the RTL and swept one lost message over the restart exchange; DR-44 and DR-45 were fixed before the mends were laid out, and DR-46, which the earlier RTL shares, is open.

Rows DR-18 to DR-21 come from a second review, by reviewers who had no part in the design, of three later changes to the plan: the outline re-derived from the first synthesis, the CRC partials shifted to their flit position inside the partitions, and the training pattern built from eight shared generators per direction. The third change showed no fault.

Rows DR-22 to DR-27 come from a third review of the plan and the requirements, which worked cases by reading alone. Each case was first given a test and run on the design as it stood. Every one failed there, and each fix is at its cause.

The first review also corrected the plan where it placed the clock trunk on M4 (the trunk runs east and west on M6 and north and south on M7 at the top), and it noted that the kit's don't-use list bars the scan flip-flops and clock gates, which the flow therefore overrides.

Findings of the protocol models
-------------------------------

The message model found one fault that the review did not. The training sequence ends a commit attempt only when a late or refused answer arrives, while the far die arms a half before it answers. A lost answer near the end of an attempt can therefore leave the far die switched alone at W. The model passes when the attempt is also given up as soon as the RX ``lwc`` is within the margin of W with answers missing, and the first MAP_REQ of the next attempt is sent at once. Two lost messages at that moment can still leave the ends on different maps, which the retry limit then repairs by retraining. The training sequence now carries the change, and bench run ``train_commit`` passes with a dropped answer.
