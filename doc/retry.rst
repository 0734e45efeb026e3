Mataram-D2D link retry
======================

Retry is go-back-N over a window of 64 data flits. Every data flit carries a sequence number, and the transmitter keeps each flit in its retry buffer at the address ``sequence mod 64`` until the far die acknowledges it. The receiver delivers data flits strictly in order and answers every word with a cumulative ACK. When it sees a bad flit or a gap in the sequence, it sends one NAK, and the transmitter resends every unacknowledged flit in order. A replay that makes no progress is repeated on a timer, and after a programmable number of such replays the link is retrained with the retry state kept.

The rules below are written for the link word count, the word schedule, the header fields and the CRCs of the link protocol document. All cycle numbers are ``clk_core`` cycles. You need them when you model the far die: a far die that follows the rules in the sections on the receiver and on the transmitter interoperates with Mataram-D2D.

Retry state
-----------

The top keeps the state of both directions in ``d2d_retry``. Each partition counts its own TX sequence numbers from its own accept, and the top keeps a copy.

============ ===== ===== =========================================================================
State        Width Reset Meaning
============ ===== ===== =========================================================================
TX sequence  8     0     Sequence number of the next accepted data flit
Last ACK     8     255   Last sequence number that the far die acknowledged
Unacked      7     0     Accepted data flits not yet acknowledged, 0 to 64
Credits      7     64    Free window entries, less the grants whose accept is still unknown
E            8     0     Expected receive sequence number
============ ===== ===== =========================================================================

The unacknowledged flits are therefore Last ACK + 1 to TX sequence - 1, mod 256. Because Last ACK starts at 255, an ACK of 255 from a far die that has received nothing moves nothing.

Sequence clear
~~~~~~~~~~~~~~

A die that was reset has lost its sequence numbers, so the far die's retry state no longer matches it. Each die therefore keeps a flag SEQ_LOST, which the core reset sets and which travels in PARAM and in the answer to PARAM (see the interface document). A flag received from the far die, in its PARAM or in the answer to this die's PARAM, is latched until this die's next clear, so a training restart in between loses nothing.

When a die ends the parameter exchange (its PARAM answered and the far die's PARAM received) with its own flag or a received flag set, it clears its retry state in the next cycle, long before any flit:

* TX sequence 0, Last ACK 255, Unacked 0, credits 64 and E 0,
* the receiver's NAK wait, NAK timer, count of NAKs without progress and any NAK not yet sent.

In the same cycle it adds Unacked, the flits that it discards, to CNT_SEQ_LOST, raises IRQ_STATUS.SEQ_LOST and clears its own flag. The TX_SEQ write before TX_START then loads 0 into every partition. Without a flag, a retrain keeps the retry state.

Transmitter
-----------

Credits and grants
~~~~~~~~~~~~~~~~~~

A credit is charged in the cycle in which ready is granted, before the fabric has answered. A grant decided in cycle ``a`` is registered into ``t2m_tx_ready`` and raises ``fab_tx_ready`` in cycle ``a + 2``. The top sees the registered ``m2t_tx_valid`` in cycle ``a + 4``. If the fabric did not present a flit, the credit is returned in that cycle. An accepted flit keeps its credit until an ACK covers it. At any time the credits, the grants still open and the unacknowledged flits add up to exactly 64, so a 65th flit can never overwrite an unacknowledged entry however long the ready loop is.

A flit granted in cycle ``a`` reaches the TX pins in cycle ``a + 8`` whether it comes or not. A grant is issued only when all of the following hold:

* the transmitter is in normal operation (no drain, replay, hold or retrain in progress),
* at least one credit is free,
* ``link_up`` is high, and the pin cycle ``a + 8`` is a word slot.

In steady traffic ``fab_tx_ready`` is therefore low in exactly one cycle of every 17, the one whose flit would fall on the gap, and no flit is ever lost to the gap. Because ``link_up`` rises just before the first flit word reaches the pins (see the section on the word schedule copies), the first granted flit always lands on a flit word, after a few idle flits.

Replay
~~~~~~

A replay is started by an accepted NAK, by the replay timer, or by the return of ``link_up`` after a retrain. It runs as follows:

1. Grants stop in the cycle after the start. For 6 cycles (the drain) the flits already granted finish their way through the partitions. Each is sent and written to the retry buffer, and the TX sequence reaches its final value.
2. At the end of the drain the range Last ACK + 1 to TX sequence - 1 is taken. If it is empty, normal operation resumes at once and the start is not counted as a replay.
3. Otherwise one buffer read is issued for each word slot, in sequence order, with no idle flit between two replayed flits. A read decided in cycle ``d`` raises ``t2m_rp_rd`` in ``d + 1`` and puts the flit on the pins in ``d + 3``, so a read is issued only when pin cycle ``d + 3`` is a flit word slot.
4. When the last flit of the range has been read, grants resume in the next cycle. A new flit then reaches the pins 8 cycles after its grant, so it can never meet a replayed flit in one slot.

Relative to the cycle ``n`` in which the top takes a NAK, the last new flit reaches the pins in cycle ``n + 8`` and the first replayed flit in cycle ``n + 10`` at the earliest. The first buffer read is at least 2 cycles after the T5 stage of the last drained flit, so it always reads the flit that was written.

The ACK and NAK fields of a replayed flit are inserted fresh at T6, like those of a new flit, and position 3 XORs their CRC term into the CRC field read from the buffer (see the CRCs section of the link protocol document). A replay therefore never carries an old ACK or NAK, nor a CRC formed for one. The rest of the header comes from the buffer unchanged.

ACKs taken during a drain or a replay update Last ACK, the credits and Unacked as usual. A replay that has started still resends its whole range, and the far die drops the flits that it already holds.

Hold after a TX switch
~~~~~~~~~~~~~~~~~~~~~~

A TX map switch under traffic holds the transmitter until the far die confirms the switch (see the sequence in the interface document). The trainer raises ``tx_hold`` in the cycle after its TX word schedule copy reaches the word W, three cycles before that word is at the pins. From that cycle no grant and no replay read is issued, a NAK is ignored, the replay timer does not run, and a replay or drain in progress is abandoned. ACKs are taken as usual. When ``tx_hold`` falls with ``link_up`` high, a replay starts at once (drain first), as after a retrain, so the flits that were sent across the switch are resent if the far die has not acknowledged them.

Received ACK and NAK
~~~~~~~~~~~~~~~~~~~~

The top takes the ACK fields from the header at position 0 in the cycle after R5. A header is used only when flits are on (``rx_flit_on``), the word was read, the flit CRC and the header CRC-8 are both good, and ACK valid is set. The ACK is then valid when ``ACK - Last ACK`` (mod 256) is at most Unacked. A header that fails any of these checks is ignored, NAK included.

A valid ACK that moves Last ACK returns one credit for each newly acknowledged flit, reduces Unacked by the same number, restarts the replay timer, and clears the count of replays without progress.

A valid NAK starts a replay, with these exceptions:

* A NAK taken during a drain is ignored, because the replay that follows already starts from the newest ACK.
* A NAK whose ACK equals the Last ACK at the start of the current replay is ignored while the hold-off runs. The hold-off is loaded from ``cfg_holdoff`` when a replay starts (end of its drain) and counts down once per cycle. It absorbs the NAKs that the far die sent before it saw the replay.
* Any other NAK during a replay ends that replay and starts a new one from the newest ACK.

Replay timer
~~~~~~~~~~~~

The replay timer counts cycles only while flits are unacknowledged and the transmitter is in normal operation. It is cleared when Unacked is zero, when an ACK moves Last ACK, and while a drain or a replay runs. When it reaches ``cfg_replay_timeout`` a replay starts. An idle link whose flits are all acknowledged therefore never replays, and an empty range can never be taken for a full window.

Retrain limit
~~~~~~~~~~~~~

Every replay that is counted (step 2 above) adds one to the count of replays without progress, and every ACK that moves Last ACK clears it. The receiver keeps a second count, of NAKs without progress: every NAK that it sends adds one, and every delivered flit clears it. When either count reaches ``cfg_retrain_limit``, ``retrain_req`` is pulsed and that count is cleared. A replay that reaches the limit goes on until ``link_up`` falls.

The receiver's count is needed because a dead lane that still delivers bytes lets about one flit in 256 through by chance. Those flits carry ACKs, so the far die's transmitter sees enough progress to keep clearing its own count, and the link would never be retrained from that side.

While ``link_up`` is low, no grant or buffer read is issued, and replays, timers and the hold-off are abandoned. When ``link_up`` returns, a replay starts at once (drain first), so the unacknowledged flits reach the pins ahead of any new flit.

The following survive a retrain unless a sequence clear takes place: TX sequence, Last ACK, Unacked, credits, E, the retry buffers and the sequence counters in the partitions. The replay in progress, the replay timer, the hold-off and the count of replays without progress are cleared while ``link_up`` is low. The receiver's NAK wait, its NAK timer, its count of NAKs without progress and a NAK not yet sent are cleared while ``rx_flit_on`` is low.

Receiver
--------

R5 check and delivery
~~~~~~~~~~~~~~~~~~~~~

The four partitions' R4 outputs are judged in the top in one cycle and registered at R5. Only these bits cross back to the partitions:

=================== =======================================================================
R5 bit              Set when
=================== =======================================================================
``t2m_rx_crc_ok``   Flits are on, R4 holds a read word, and the combined flit CRC is zero
``t2m_rx_data``     Flits are on, R4 holds a read word, the type is data (1) and the header CRC-8 is good
``t2m_rx_match_e``  Flits are on, R4 holds a read word, and the sequence number equals E
``t2m_rx_match_e1`` Flits are on, R4 holds a read word, and the sequence number equals E + 1
=================== =======================================================================

E in this table is the value of E in the cycle in which R5 is registered. A flit is delivered at R6 when ``t2m_rx_crc_ok`` and ``t2m_rx_data`` are set and its sequence matches. The match is ``t2m_rx_match_e1`` when a flit was delivered in the previous cycle and ``t2m_rx_match_e`` otherwise, because E has not yet counted that flit when the next one is judged. The top updates E by the same rule in the same cycle as the partitions deliver, so back-to-back flits need no bypass.

A received word falls into exactly one of these cases:

============================================ ================================================
Word                                         Action
============================================ ================================================
Both CRCs good, data, sequence E             Delivered, E advances, the NAK wait ends
Both CRCs good, data, sequence ahead of E    Dropped, error event
Both CRCs good, data, sequence behind E      Dropped without a NAK
Both CRCs good, idle or reserved type        Discarded
Flit CRC or header CRC-8 bad                 Dropped, error event
============================================ ================================================

A sequence ``s`` is ahead of E when ``s - E`` (mod 256) is 1 to 127 and behind it when ``s - E`` is 128 to 255. Words are judged only while ``rx_flit_on`` is high. During training the R4 words carry the pattern and are neither delivered nor counted.

ACK generation
~~~~~~~~~~~~~~

The ACK field of every outgoing header is E - 1, the last in-order data sequence received, and ACK valid is set in every header while ``rx_flit_on`` is high. Both are inserted at T6 at position 0, from registers that the top loads every cycle, so they are never older than one cycle. A second copy of the same registers reaches position 3, which adds the CRC term of the ACK fields to the flit CRC in the same cycle. ACKs are not coalesced or delayed: every flit, idle or data, new or replayed, carries the newest ACK.

NAK generation
~~~~~~~~~~~~~~

An error event outside the NAK wait schedules one NAK and starts the wait. The NAK is set in the header of the next flit word on the TX pins, with ACK = E - 1, and in no other header. During the wait, further error events send nothing. The wait ends when a flit with sequence E is delivered, and a NAK not yet sent is then cancelled.

The NAK timer runs during the wait once the NAK has been sent. When it reaches ``cfg_nak_timeout``, the NAK is sent again in the same way and the timer restarts. A lost NAK is therefore repaired by the NAK timer, and a lost replay by the replay timer of the far die.

Timers and limits
-----------------

Each limit is a field of the top registers RETRY_TIMERS and RETRY_LIMITS. A value of zero turns the timer or limit off.

==================== ========================= ===== =====================================================
Register bits        Signal                    Reset Meaning
==================== ========================= ===== =====================================================
RETRY_TIMERS[15:0]   ``cfg_replay_timeout``    1024  Cycles without ACK progress, while flits are unacknowledged, before a replay
RETRY_TIMERS[31:16]  ``cfg_nak_timeout``       512   Cycles after a NAK before it is sent again, while the wait lasts
RETRY_LIMITS[7:0]    ``cfg_retrain_limit``     8     Replays without ACK progress, or NAKs without a delivery, that request a retrain
RETRY_LIMITS[15:8]   ``cfg_holdoff``           128   Cycles after a replay start in which a NAK with the same ACK is ignored
==================== ========================= ===== =====================================================

The hold-off must cover the round trip from the replay's first flit to the far die's NAK that was already on its way, and must stay below the NAK timeout of the far die, so that a resent NAK after a failed replay is honoured.

Events and status
-----------------

``d2d_retry`` gives ``d2d_csr`` one pulse per event and the state as levels, which RETRY_STATE shows. The cancel event comes from ``d2d_link_ctrl`` and the clear from the trainer.

=================== =============================================================================
Signal              Meaning
=================== =============================================================================
``ev_crc_err``      A received word failed the flit CRC or the header CRC-8
``ev_nak_sent``     A NAK was set in an outgoing header
``ev_nak_rcvd``     A valid NAK was received, whether taken or ignored
``ev_replay``       A counted replay started
``ev_retrain``      Either retrain limit was reached (with ``retrain_req``)
``ev_seq_drop``     A data flit with good CRCs was dropped for its sequence: behind E, or ahead of E outside the NAK wait
``ev_tx_cancel``    A cancelled flit at T3 had been presented in at least one slice
``seq_clear``       The retry state was cleared (from the trainer)
``tx_seq``          TX sequence
``rx_expected``     E
``unacked``         Unacked
=================== =============================================================================

Flits ahead of E dropped during the NAK wait are not counted in ``ev_seq_drop``, because the error event that started the wait is already counted. Flits behind E always are. The count therefore shows lost and repeated flits, not the flits that a CRC error discards behind it.

Fabric protocol error
---------------------

The four slices of a flit must be presented in the same cycle. The top compares the four ``m2t_tx_valid`` as they arrive, in the T2 cycle of the flit, and from the first cycle in which they differ it drives ``t2m_tx_cancel`` high to every partition until ``link_up`` is low and no grant is open (``t2m_tx_ready`` and the three cycles of grants behind it are all clear). A partition that sees ``t2m_tx_cancel`` in cycle ``c`` cancels the flit at T3 in ``c``, so the flit that showed the mismatch and every later one is cancelled in all four partitions alike. A cancelled flit is never written to the retry buffer, and its slot carries the partitions' idle flit with the idle CRC. The top's ``t2m_tx_crc`` for that flit is not used, so the top leaves it as it is and keeps the cancel off the combine path.

The top counts no cancelled flit in its TX sequence or Unacked and returns its credit. Each cancelled flit that the fabric presented in at least one slice adds one to CNT_FAB_CANCEL. The top also registers the four ``m2t_tx_valid`` once more and raises ``fab_err`` for one cycle when they first differ while no cancel is in force. That cycle is counted once in CNT_FAB_ERR and raises IRQ_STATUS.FAB_ERR, and the trainer restarts training. Further differing cycles before the cancel ends belong to the same error and count no more. The fabric sees the cancelled flits as accepted, so they are lost, and the fabric must recover them.

The partitions' sequence counters count their own accepts and may then differ from the top's. The trainer writes the top's TX sequence to TX_SEQ of every partition before TX_START, so every later flit is written to the same retry-buffer address in all four partitions.

Word schedule copies
--------------------

``d2d_link_ctrl`` keeps the top's copies of the word schedules. They run ahead of the partitions, so that a decision taken on a copy in one cycle takes effect on the right word.

================ =====================================================================================
Signal           Meaning in cycle ``x``
================ =====================================================================================
``tx_slot_word`` The partitions' TX slot in cycle ``x + 2`` is a word slot, so the word reaches the pins in ``x + 3``
``tx_lwc``       The TX ``lwc`` of that word
``rx_word``      R4 holds a read word in cycle ``x + 1``
``rx_lwc``       The RX ``lwc`` of that word
================ =====================================================================================

The TX copy starts 1 cycle after ``tx_go`` at slot 1 and count 1, and the RX copy reaches slot 0 three cycles after ``rx_rd_go``. The RX copy leaves its idle cycle after the word whose ``rx_lwc[3:0]`` equals the gap phase G, exactly as the partitions' read schedule does (see the training document). The RX copy takes ``lwc[15:8]`` from ``m2t_rx_count`` of position 0 in the word after each marker while flits are off. That is the same vote over physical lanes 0 to 4 that the partitions load, so the copy equals their RX ``lwc`` even when a lane under logical lane 0 is bad. Training takes the W of its commit from the copy before its map takes effect, so a copy from logical lane 0 alone would send a wrong W in that case.

With these offsets, the trainer's rule for ``link_up`` (the edge after ``tx_slot_word`` and ``tx_lwc`` = ``tx_flit_w``) makes the word with TX ``lwc`` = ``tx_flit_w`` the first one without the pattern, and its rule for ``rx_flit_on`` makes the first checked R4 word the far die's first flit word.
