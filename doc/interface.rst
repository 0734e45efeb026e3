Mataram-D2D interface
=====================

This document gives what you see at the ports and registers of Mataram-D2D: the top level ``mataram_d2d`` and the hardened module partition ``d2d_module``. Every signal is active high unless its name ends in ``_n``. Bit 0 is the least significant bit of every bus, and byte ``j`` of a bus is bits ``8j+7`` to ``8j``.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
clk_core       1     in        Core clock, 1.0625 GHz (941.176 ps)
clk_fab        1     in        Fabric clock, 800 MHz, asynchronous to ``clk_core``
rst_core_n     1     in        Core reset, asserted asynchronously, released through a synchronizer; forces ``fab_tx_ready``, ``fab_rx_valid``, ``phy_tx_valid`` and ``phy_sb_tx_valid`` low within two core cycles (1,882 ps) of its assertion
rst_fab_n      1     in        Fabric reset and AHB-Lite HRESETn, asserted asynchronously, released synchronously to ``clk_fab``
scan_en        1     in        Scan shift enable, low in functional mode
scan_mode      1     in        Test mode, low in functional mode
scan_in        36    in        Scan chain inputs, bits ``8m+7:8m`` to partition ``u_mod<m>``, bits 35:32 to the top
scan_out       36    out       Scan chain outputs, numbered as ``scan_in``
============== ===== ========= ==========================================================

PHY lanes
~~~~~~~~~

The link has 272 physical lanes in each direction. Lane ``L = 68m + p`` belongs to module partition ``u_mod<m>`` at physical position ``p`` (0 to 67). Its word is byte ``L`` of the data bus.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
phy_rx_data    2176  in        Received lane words, one byte per lane
phy_rx_valid   272   in        One bit per lane: the lane's word is present in this cycle
phy_tx_data    2176  out       Transmitted lane words, one byte per lane
phy_tx_valid   272   out       One bit per lane: the lane's word is present; low on a gated lane and in the gap slot
============== ===== ========= ==========================================================

PHY sideband
~~~~~~~~~~~~

================ ===== ========= ========================================================
Port             Width Direction Description
================ ===== ========= ========================================================
phy_sb_rx_data   32    in        Received sideband word
phy_sb_rx_valid  1     in        Received word present; the receiver always accepts it
phy_sb_tx_data   32    out       Transmitted sideband word
phy_sb_tx_valid  1     out       Transmitted word present
phy_sb_tx_ready  1     in        The PHY takes the word in a cycle with valid and ready both high
================ ===== ========= ========================================================

Fabric flit slices
~~~~~~~~~~~~~~~~~~

Slice ``m`` belongs to partition ``u_mod<m>`` and carries flit bytes ``64m`` to ``64m+63``. Byte ``j`` of the slice (bits ``512m+8j+7`` to ``512m+8j``) is flit byte ``64m+j``.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
fab_tx_data    2048  in        Flit to transmit, four slices
fab_tx_valid   4     in        One bit per slice: the slice holds a flit
fab_tx_ready   4     out       One bit per slice: the slice is accepted in a cycle with valid
fab_rx_data    2048  out       Received flit, four slices; bytes 0 to 3 and 252 to 255 read as zero
fab_rx_valid   4     out       One bit per slice: a received data flit is delivered in this cycle
============== ===== ========= ==========================================================

AHB-Lite slave
~~~~~~~~~~~~~~

The slave is on ``clk_fab`` and decodes 4 KB.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
ahb_hsel       1     in        Slave select
ahb_haddr      12    in        Byte address
ahb_htrans     2     in        Transfer type; NONSEQ and SEQ start a transfer
ahb_hwrite     1     in        Write when high
ahb_hsize      3     in        Transfer size; only 32-bit transfers (2) are accepted
ahb_hwdata     32    in        Write data, one cycle after the address phase
ahb_hready     1     in        The previous transfer on the bus has ended
ahb_hrdata     32    out       Read data
ahb_hreadyout  1     out       The slave ends the data phase
ahb_hresp      1     out       ERROR response when high
ahb_irq        1     out       Interrupt, level, from the interrupt status and enable registers
============== ===== ========= ==========================================================

Partition ports
---------------

``d2d_module`` is hardened once and placed four times. Each copy is instantiated with no parameter override and learns its position from the strap ``mod_pos``. The top drives every ``t2m_`` input from a register and captures every ``m2t_`` output in a register, so each crossing is one cycle from register to register.

============== ===== ========= ==========================================================
Port           Width Direction Description
============== ===== ========= ==========================================================
clk_core       1     in        Core clock
rst_core_n     1     in        Raw core reset; holds ``fab_tx_ready``, ``fab_rx_valid`` and ``phy_tx_valid`` low while asserted, and reaches no register
t2m_rst_n      1     in        Synchronous core reset from the top's equal-depth pipeline; the partition registers it once more, so it acts one cycle after it arrives
scan_en        1     in        Scan shift enable
scan_mode      1     in        Test mode
scan_in        8     in        Scan chain inputs
scan_out       8     out       Scan chain outputs
mod_pos        2     in        Position strap, 0 to 3, tied at the top
phy_rx_data    544   in        Received words of physical lanes 0 to 67
phy_rx_valid   68    in        Received word present, per lane
phy_tx_data    544   out       Transmitted words of physical lanes 0 to 67
phy_tx_valid   68    out       Transmitted word present, per lane
fab_tx_data    512   in        Fabric slice to transmit
fab_tx_valid   1     in        Slice present
fab_tx_ready   1     out       Slice accepted when valid
fab_rx_data    512   out       Received slice
fab_rx_valid   1     out       Received data flit delivered
============== ===== ========= ==========================================================

Top to partition
~~~~~~~~~~~~~~~~

================ ===== ==============================================================
Port             Width Description
================ ===== ==============================================================
t2m_train        1     TX training: every enabled TX lane sends the training pattern
t2m_rx_train     1     RX training: the RX lane checkers count pattern errors on every enabled lane. It ends at the far die's first flit word (see Partition timing)
t2m_tx_go        1     Pulse: the TX slot counter and TX link word count start at slot 0 and count 0 in the next cycle
t2m_align_arm    1     Pulse: in the next cycle, clear the marker records and watch for the next marker on every enabled RX lane
t2m_rx_rd_go     1     Pulse: the common FIFO read schedule starts; the second cycle after it reads slot 0, which holds a marker word
t2m_rx_gap       4     Gap phase ``G`` of the read schedule (see Partition timing). Stable before ``t2m_rx_rd_go`` by the margin that the training document gives under Gap phase, and until the next ``t2m_align_arm``
t2m_tx_ready     1     Fabric ready for the next cycle, registered into ``fab_tx_ready``
t2m_rp_rd        1     Replay: read the retry buffer at ``t2m_rp_addr``
t2m_rp_addr      6     Replay read address, the sequence number mod 64
t2m_tx_crc       32    TX flit CRC of the flit at T4, ``K`` XOR the four ``m2t_tx_crc``, inserted at T5 by position 3. It covers header bits 31:12 as zero
t2m_tx_ack       8     ACK field for the header of the flit leaving T6. Position 0 inserts it and position 3 adds its CRC term, each from a register copy of its own
t2m_tx_ackv      1     ACK valid field, as ``t2m_tx_ack``
t2m_tx_nak       1     NAK field, as ``t2m_tx_ack``
t2m_tx_cancel    1     Cancels the flit at T3 in this cycle, the one accepted two cycles before (see Partition timing). High from the cycle after the first ``m2t_tx_valid`` mismatch until the link is down and no grant is open
t2m_rx_crc_ok    1     R5: the flit at R5 passed the flit CRC
t2m_rx_data      1     R5: the flit at R5 is a data flit with a good header CRC
t2m_rx_match_e   1     R5: its sequence number equals the expected number E
t2m_rx_match_e1  1     R5: its sequence number equals E + 1
t2m_csr_valid    1     Partition register access
t2m_csr_write    1     The access is a write
t2m_csr_addr     8     Partition register address
t2m_csr_wdata    16    Write data
================ ===== ==============================================================

Partition to top
~~~~~~~~~~~~~~~~

================ ===== ==============================================================
Port             Width Description
================ ===== ==============================================================
m2t_rx_valid     1     R4: a deskewed word was read for the flit at R4
m2t_rx_crc       32    R4: CRC term of the received slice, its zero-initialised CRC-32 shifted by ``512 * (3 - m)`` bits at position ``m``; position 3 XORs in the received CRC field
m2t_rx_type      2     R4: header type (used from position 0)
m2t_rx_seq       8     R4: header sequence number
m2t_rx_ack       8     R4: header ACK field
m2t_rx_ackv      1     R4: header ACK valid
m2t_rx_nak       1     R4: header NAK
m2t_rx_hdr_ok    1     R4: the header CRC-8 is good
m2t_tx_valid     1     T1: the slice was accepted (fabric valid and ready)
m2t_tx_crc       32    T3: CRC term of the slice to transmit, its zero-initialised CRC-32 shifted by ``512 * (3 - m)`` bits at position ``m``
m2t_mark_first   1     Pulse: the third enabled RX lane of one half (physical lanes 0 to 33 or 34 to 67) wrote the watched marker
m2t_mark_last    1     Pulse: the last enabled RX lane wrote the watched marker
m2t_gap_dist     4     Smallest gap distance of the lanes whose watched marker raised ``m2t_mark_last`` (see Partition timing)
m2t_lane_err     1     Pulse: an RX lane error (FIFO underflow or overflow, pattern error) in this cycle
m2t_rx_count     8     R4: bitwise majority of physical lanes 0 to 4 in the word at R4 (used from position 0)
m2t_csr_rvalid   1     Read data valid
m2t_csr_rdata    16    Read data, zero while ``m2t_csr_rvalid`` is low
================ ===== ==============================================================

Partition timing
~~~~~~~~~~~~~~~~

The partition registers ``t2m_rst_n``, ``t2m_align_arm``, ``t2m_rx_rd_go``, ``t2m_rx_gap``, ``t2m_rx_train`` and the ``t2m_csr_`` request once at its edge, because they fan out to every lane or steer the read schedule. Each of them therefore acts one cycle after it arrives. ``t2m_tx_go``, ``t2m_train`` at the TX lanes and the data-path inputs (``t2m_tx_ready``, ``t2m_rp_rd``, ``t2m_rp_addr``, ``t2m_tx_crc``, ``t2m_tx_cancel``, the ACK fields and the ``t2m_rx_`` R5 bits) are used in the cycle in which they arrive, and the latencies below count from there.

The TX slot counter and TX ``lwc`` of every partition start from the same ``t2m_tx_go`` and the top keeps a copy of both, so every partition and the top agree in every cycle on whether the next cycle at the TX pins is a word slot or the gap.

The TX pipeline of a fabric flit runs as follows, where ``g`` is a cycle in which ``fab_tx_ready`` is high:

===== ===================================================================================
Cycle Work
===== ===================================================================================
g     ``fab_tx_valid`` and ``fab_tx_ready``: the slice is accepted (T1 register loads)
g+1   T2: position 0 inserts type 1 and the sequence number; ``m2t_tx_valid`` is high
g+2   T3: the shifted TX partial CRC is registered and leaves on ``m2t_tx_crc``. ``t2m_tx_cancel`` high in this cycle cancels the flit
g+3   T4: the top XORs the four terms and ``K`` into ``t2m_tx_crc``
g+4   T5: position 3 inserts the CRC; the retry buffer is written at the sequence number mod 64
g+5   T6: position 0 inserts the ACK fields from ``t2m_tx_ack``, ``t2m_tx_ackv`` and ``t2m_tx_nak``, and position 3 XORs their CRC term into the CRC field; TX remap; the output register loads
g+6   The word is on ``phy_tx_data``
===== ===================================================================================

The ACK fields of a flit are chosen in its T6 cycle, after its CRC was formed with header bits 31:12 as zero. Position 3 therefore receives the same ``t2m_tx_ack``, ``t2m_tx_ackv`` and ``t2m_tx_nak`` as position 0 and XORs their term ``A``, defined in the link protocol document, into the CRC field in the same cycle. This applies to new, replayed and idle flits alike, so the CRC field of an idle flit is ``K`` XOR ``A`` and changes with its ACK fields.

A cancelled flit is dropped at the end of its T3 cycle in every partition. It is not written to the retry buffer, and the output register treats its slot as one without a new flit, so the slot carries an idle flit unless the top read a replay for it. ``m2t_tx_crc`` of a cancelled flit still leaves at T3, and ``t2m_tx_crc`` in its T5 cycle is not used. The partition's TX sequence count has already counted the flit, so it stays ahead of the top's until the top writes TX_SEQ, which the trainer does before TX_START.

A replay read requested in cycle ``r`` (``t2m_rp_rd`` high) loads the output register at the end of cycle ``r + 1``, so the word is on the pins in cycle ``r + 2``, three cycles after the top registered the address. In each cycle whose next cycle is a word slot, the output register loads a new flit from T5 if one is there, else a replayed flit if one was read, else an idle flit. The top grants ready and issues replay reads so that no flit lands on a gap and no two land in one slot. A partition that finds both a new and a replayed flit for one slot sends the new flit and raises ``m2t_lane_err``; this is a design error and the testbench asserts that it never happens.

On the RX side, the PHY delivers each lane's words on its own clock, so the cycle without a word that a lane shows once in 17 can follow any word. The gap distance of a lane is the number of words that it writes into its FIFO after the watched marker word and before its first cycle without a write, from 0 to 15 (a lane that writes 15 words after the marker has distance 15 whether or not the 16th follows). ``m2t_gap_dist`` is the smallest gap distance of the lanes whose marker write raised ``m2t_mark_last``, that is, of the lanes that wrote the watched marker in the cycle before ``m2t_mark_last``. It reads 15 from the third cycle after ``t2m_align_arm`` until the cycle after ``m2t_mark_last``, in which it reads 0. It then counts the cycles in which every one of those lanes writes a word, and stops at the first cycle in which one of them writes none or at 15. Its final value ``d`` therefore holds from ``d`` + 1 cycles after ``m2t_mark_last``, at most 16 cycles, until the third cycle after the next ``t2m_align_arm``.

The FIFOs are read on the common schedule from ``t2m_rx_rd_go``. The schedule reads the marker word at slot 0 and the following words up to the one whose RX ``lwc[3:0]`` is ``G`` (the value on ``t2m_rx_gap``). It then leaves one idle cycle, and from then on repeats 16 reads and one idle cycle, so every idle cycle follows the word whose ``lwc[3:0]`` is ``G``. With ``G`` = 15 the idle cycle follows the transmitter's gap.

Let a lane write its watched marker ``s`` cycles before the schedule reads slot 0, and let ``d`` be its gap distance. Its FIFO never underflows if ``s`` is at least 1, or at least 2 when ``d`` is less than ``G``. It never overflows if ``s`` is at most ``DESKEW_DEPTH``, or at most ``DESKEW_DEPTH`` - 1 when ``d`` is greater than ``G``. A lane whose gap differs from ``G`` thus costs one cycle of skew tolerance on one side. A full FIFO takes a write in a cycle in which it is read, so a lane overflows only when it writes while full in a cycle without a read. The bounds above are sufficient, not exact.

A lane that holds no marker among the last ``DESKEW_DEPTH`` words it wrote, or has written none since the last ``t2m_align_arm``, when the schedule reads slot 0 underflows at that read and sets its RX_MARK_MISS bit. The read returns no word and counts as a pattern error. Its FIFO then restarts empty but for the word written in the same cycle, and from then on it delivers the lane's words in the order written, so a lane that writes each word one cycle before the schedule reads it (``s`` = 1) is checked in step with the RX ``lwc`` and can lock.

The word read in cycle ``c`` passes the remap into the R3 register at the end of ``c``, leaves as R4 on the ``m2t_rx_`` outputs at the end of ``c + 1``, is judged by the top into the ``t2m_rx_`` R5 bits at the end of ``c + 2``, and is delivered at the end of ``c + 3`` (R6), when ``fab_rx_valid`` is high if ``t2m_rx_crc_ok`` and ``t2m_rx_data`` are high and the sequence matched: ``t2m_rx_match_e1`` if the partition delivered a flit in the previous cycle, else ``t2m_rx_match_e``. The top updates E with the same rule in the same cycle.

The RX ``lwc`` of a partition is zero at the marker word read first after ``t2m_rx_rd_go`` (bits 7:0) and takes bits 15:8 from the next word, as the bitwise majority of physical lanes 0 to 4. It then counts every word read. An enabled lane that carries the pattern is checked against the pattern of its own position at the RX ``lwc``, the marker and the ``lwc[15:8]`` byte included, so a wrong count shows as pattern errors at the next marker.

Let the partition read the far die's first flit word, the word whose RX ``lwc`` is the W of the far die's TX_START, in cycle ``r``. ``t2m_rx_train`` is low from cycle ``r - 1``, so the checkers see it low from cycle ``r``. The word read in ``r`` is therefore the first one that they skip, and the word read before it is the last one that they check. This holds whether the far die's first flit word arrives before or after this die's own first flit word leaves, because ``t2m_rx_train`` does not depend on this die's own W. When training starts or restarts, ``t2m_rx_train`` rises or falls in the same cycle as ``t2m_train``.

A map switch is armed by writing the pending map and the switch word ``W`` and setting the arm bit. The TX remap uses the new map from the word whose TX ``lwc`` is ``W``, and the RX remap from the word whose RX ``lwc`` is ``W``.

Partition registers
~~~~~~~~~~~~~~~~~~~

The top reaches each partition's registers over the ``t2m_csr_`` bus. A request is one cycle with ``t2m_csr_valid`` high. A read returns ``m2t_csr_rvalid`` with the data exactly 2 cycles later. Registers are 16 bits, and unused bits read as zero. Lane masks hold physical lane ``16k + i`` in bit ``i`` of register ``k``.

============ ================= ====== ==============================================================================
Address      Name              Access Description
============ ================= ====== ==============================================================================
0x00 to 0x04 RX_LANE_ON        RW     RX lane enables. A disabled lane's logic is clock-gated, so it sets no FIFO error, counts no pattern error and raises no ``m2t_lane_err``, but a write or ``t2m_align_arm`` still clears its RX_FIFO_ERR and RX_ERR_CNT. Enabling a lane restarts it as the training document gives under Commit at a word. Reset: all lanes but the spares 32 to 35
0x08 to 0x0C TX_LANE_ON        RW     TX lane enables; a disabled lane's valid is low and its register is clock-gated. Reset as RX_LANE_ON
0x10         RX_MAP_H0         RO     Active RX map of half 0 (14 bits)
0x11         RX_MAP_H1         RO     Active RX map of half 1
0x12         TX_MAP_H0         RO     Active TX map of half 0
0x13         TX_MAP_H1         RO     Active TX map of half 1
0x14 to 0x17 ``*_PEND``        RW     Pending maps, in the order of 0x10 to 0x13. Reset: identity
0x18         RX_SWITCH_W       RW     RX switch word
0x19         TX_SWITCH_W       RW     TX switch word
0x1A         SWITCH_CTRL       RW     Bit 0: arm the RX switch. Bit 1: arm the TX switch. Each clears when its switch is done. Writing bit 2 or bit 3 loads the pending RX or TX maps at once. The switch registers are the trainer's: software must not arm a switch while training runs or the link is up
0x1B         TX_SEQ            RW     Next TX sequence number; a write loads the counter
0x1C         RX_LWC            RO     RX link word count
0x1D         TX_LWC            RO     TX link word count
0x1E         STATUS            RO     Bit 0: the RX read schedule runs. Bit 1: since the last arm, every lane that is enabled now has written its marker
0x20 to 0x24 RX_LOCK           RO     Per lane: 256 consecutive pattern words without error since ``t2m_rx_rd_go`` or the last lane enable. A pattern error clears it until 256 more words pass without error
0x28 to 0x2C RX_FIFO_ERR       W1C    Per lane, sticky: a FIFO underflow or overflow. ``t2m_align_arm`` clears it
0x30 to 0x34 RX_MARK_MISS      RO     Per lane, sticky: the aligning read found no marker (Partition timing). ``t2m_align_arm`` clears it
0x40 to 0x83 RX_ERR_CNT        RW     Per lane at 0x40 + p: pattern errors, 8 bits, saturating; a write or ``t2m_align_arm`` clears it
============ ================= ====== ==============================================================================

Pattern errors are counted only on an enabled lane that carries the pattern, which it does while ``t2m_rx_train`` is high or while no logical lane of the active RX map uses it.

Top registers
-------------

You reach the registers of the top, the two mailboxes and the partition registers through the AHB-Lite slave. Every transfer must be a 32-bit access (``ahb_hsize`` = 2) to an address that is a multiple of 4. Any other size or alignment ends with an ERROR response and has no effect. Every transfer inserts wait states while it crosses to the core clock, so you will see ``ahb_hreadyout`` low for a few cycles in each data phase.

============== ===================================================================================
Address        Region
============== ===================================================================================
0x000 to 0x3FC Top registers. An address that the table below does not list reads as zero and ignores writes
0x400 to 0x7FC TX mailbox, word ``a`` at ``0x400 + 4a``, read and write
0x800 to 0xBFC RX mailbox, word ``a`` at ``0x800 + 4a``, read only
0xC00 to 0xFFC Window on the registers of the partition that CTRL.PART_SEL selects: partition register ``r`` at ``0xC00 + 4r``, in bits 15:0
============== ===================================================================================

A write to a read-only register or field, or to the RX mailbox, is ignored and ends with OKAY. Counters (access WC) are 16 bits, stop at 0xFFFF, and clear on any write.

======= ============== ====== ============= ===========================================================================
Address Name           Access Reset         Fields
======= ============== ====== ============= ===========================================================================
0x000   ID             RO     0xD2D0_0001   Block identifier
0x004   CTRL           RW     0x0000_0001   Bit 0 LINK_EN: the trainer may train and hold the link. Bit 1 RETRAIN: writing 1 retrains the link, reads 0. Bit 2 COMMIT: writing 1 commits the RX maps of RX_MAP under traffic, reads 0. Bits 5:4 PART_SEL: partition of the window
0x008   STATUS         RO     0x0000_4000   Bits 3:0 TRAIN_STATE (see the training document). Bit 4 LINK_UP. Bit 5 RX_FLIT_ON. Bit 6 TRAIN_FAIL. Bit 7 COMMIT_BUSY. Bits 11:8 FAIL_CODE. Bit 12 MB_TX_BUSY. Bit 13 MB_RX_FULL. Bit 14 SEQ_LOST: this die's own flag, set by the core reset. Bit 15 TX_HOLD: the transmitter is held after a TX switch under traffic
0x00C   IRQ_STATUS     W1C    0             One sticky bit per event, listed in the next table
0x010   IRQ_ENABLE     RW     0             Same bits. ``ahb_irq`` is high while any bit is set in both registers
0x014   ERR_THRESH     RW     0             Bits 7:0: a lane whose pattern error count exceeds this value when training checks the lanes is bad
0x018   RETRY_TIMERS   RW     0x0200_0400   Bits 15:0 REPLAY_TIMEOUT, bits 31:16 NAK_TIMEOUT (the retry document)
0x01C   RETRY_LIMITS   RW     0x0000_8008   Bits 7:0 RETRAIN_LIMIT, bits 15:8 HOLDOFF (the retry document)
0x020   RETRY_STATE    RO     0             Bits 7:0 TX sequence, bits 15:8 expected sequence E, bits 22:16 unacknowledged flits
0x040   CNT_CRC_ERR    WC     0             Received words that failed the flit CRC or the header CRC-8
0x044   CNT_NAK_SENT   WC     0             NAKs sent
0x048   CNT_NAK_RCVD   WC     0             Valid NAKs received
0x04C   CNT_REPLAY     WC     0             Counted replays
0x050   CNT_RETRAIN    WC     0             Retrain requests from the retry limit
0x054   CNT_SEQ_DROP   WC     0             Good data flits dropped for their sequence number: behind E, or ahead of E outside the NAK wait
0x058   CNT_FAB_ERR    WC     0             Fabric protocol errors, one count per error however many cycles its slices differ (see Discarded flits)
0x05C   CNT_LANE_ERR   WC     0             Cycles in which any partition reported a lane error while the link was up
0x060   CNT_SB_CRC     WC     0             Sideband messages dropped for a bad CRC-8
0x064   CNT_SB_UNEXP   WC     0             Sideband messages dropped as unexpected
0x068   CNT_SB_RESEND  WC     0             Sideband requests resent after a timeout
0x06C   CNT_SEQ_LOST   WC     0             Unacknowledged TX flits discarded by sequence clears, Unacked added at each clear
0x070   CNT_FAB_CANCEL WC     0             Cancelled flits that the fabric had presented in at least one slice
0x080   RX_MAP0        RW     0x3FFF_3FFF   RX maps of partition 0: bits 13:0 half 0, bits 29:16 half 1
0x084   RX_MAP1        RW     0x3FFF_3FFF   Partition 1, as RX_MAP0
0x088   RX_MAP2        RW     0x3FFF_3FFF   Partition 2
0x08C   RX_MAP3        RW     0x3FFF_3FFF   Partition 3
0x090   TX_MAP0        RO     0x3FFF_3FFF   TX maps of partition 0 in use, as RX_MAP0. They change within 8 cycles after the TX switch at W
0x094   TX_MAP1        RO     0x3FFF_3FFF   Partition 1
0x098   TX_MAP2        RO     0x3FFF_3FFF   Partition 2
0x09C   TX_MAP3        RO     0x3FFF_3FFF   Partition 3
0x0A0   MB_TX_CTRL     RW     0             Bits 7:0 LAST: index of the last word to send. Bit 8 START: writing 1 sends words 0 to LAST, reads as MB_TX_BUSY
0x0A4   MB_RX_STATUS   RO/W1C 0             Bits 7:0 LAST of the message received. Bit 8 FULL, write 1 to release the RX mailbox
======= ============== ====== ============= ===========================================================================

The trainer writes RX_MAP with the maps that it computed. It writes TX_MAP with the maps that the far die sends when the TX switch at their W is done, so a lane that TX_MAP no longer uses carries no flit byte. Maps use the encoding of the link protocol document. A write to RX_MAP while STATUS.COMMIT_BUSY is set, or while the link is not up, is ignored.

=== ============= ===============================================================================
Bit Event         Set when
=== ============= ===============================================================================
0   LINK_UP       ``link_up`` rises
1   LINK_DOWN     ``link_up`` falls
2   TRAIN_FAIL    Training stops with a failure code
3   COMMIT_DONE   A commit under traffic switched at its word W and its COMMIT_DONE was answered
4   COMMIT_ABORT  A commit under traffic ended without a switch, or CTRL.COMMIT was ignored
5   MB_TX_DONE    The far die answered the MB_DONE of the TX mailbox
6   MB_RX_FULL    An MB_DONE filled the RX mailbox
7   FAB_ERR       A fabric protocol error was seen
8   RETRAIN       The retry limit asked for a retrain
9   SB_ERR        A sideband message was dropped for its CRC or as unexpected
10  LANE_ERR      A partition reported a lane error while the link was up. A lane that is being brought up reports none until it locks
11  SEQ_LOST      The retry state was cleared because this die or the far die had lost its sequence state
=== ============= ===============================================================================

Discarded flits
~~~~~~~~~~~~~~~

Two events discard TX flits that the fabric port has already accepted: a sequence clear and a fabric protocol error. The fabric learns of each through a counter and an interrupt, and never which flits they were. The block carries no tag of the fabric's own and no sequence number at the fabric port, and it has no per-flit acknowledgement towards the fabric. This is a missing feature and stays open.

A fabric protocol error is a cycle in which the four ``fab_tx_valid`` slices that the port accepts differ (with ``fab_tx_ready`` high). The error starts at the first such cycle and lasts until the link is down and no grant is open, and CNT_FAB_ERR and IRQ_STATUS.FAB_ERR count it once, however many cycles the slices keep differing in that time. Training then restarts. Every flit accepted from the first differing cycle until ``link_up`` returns is cancelled, because no flit is accepted while the link is down. Each of them that the fabric presented in at least one slice adds one to CNT_FAB_CANCEL. The fabric sees all of them as accepted, and none reaches the far die.

A sequence clear at the end of the parameter exchange (see the retry document) discards Unacked, the flits that the far die had not acknowledged. Flits are acknowledged in order and none is accepted while the link is down, so they are the last Unacked flits that the port accepted before ``link_up`` fell. Unacked is added to CNT_SEQ_LOST and IRQ_STATUS.SEQ_LOST is raised. Some of them may still have reached the far die's fabric, and the block cannot tell which. After a core reset of this die, CNT_SEQ_LOST gains nothing: the reset clears Unacked, the counters and the retry buffer, so the flits accepted before the reset and not yet acknowledged are lost without a count, and the fabric learns only of the reset.

Training failure codes (STATUS.FAIL_CODE):

==== ==============================================================================================
Code Failure
==== ==============================================================================================
1    The far die's answer to PARAM gave another protocol version
2    No marker was seen within 1,024 cycles of an arm
3    A half of some partition has more than two bad lanes in the RX direction
==== ==============================================================================================

STATUS.TRAIN_FAIL is set when training stops with a failure and cleared when training starts again. FAIL_CODE keeps the code of the latest failure until the core reset, so after a later training that succeeds it still reads that code with LINK_UP set. It reads 0 when no training has failed since the core reset.

Mailboxes
~~~~~~~~~

To send a message to the far die, you write its words to the TX mailbox and then write MB_TX_CTRL with START set and LAST equal to the index of the last word. The top sends one MB_DATA per word, in order from word 0, and then one MB_DONE. MB_TX_BUSY stays set until the MB_DONE is acknowledged, when MB_TX_DONE is raised. A write of START while MB_TX_BUSY is set is ignored.

The far die's MB_DATA messages write the RX mailbox, and its MB_DONE sets FULL and LAST and raises MB_RX_FULL. You then read the words and write 1 to FULL to release the mailbox. While FULL is set, MB_DATA and MB_DONE are answered BUSY and have no effect, so the far die resends them until you release the mailbox.

Requests can meet on one mailbox as follows:

* An AHB write to the TX mailbox while MB_TX_BUSY is set is ignored and ends with OKAY. AHB reads of the TX mailbox always return the stored word.
* An AHB read of the RX mailbox while FULL is clear returns the stored word, old or new, and the order against a MB_DATA to the same word is free.
* The sideband engine and an AHB access share each SRAM's one port cycle by cycle. The sideband engine goes first, and the AHB access waits, so it takes longer but never fails.

Sideband messages
-----------------

Each message is 64 bits and crosses the PHY sideband as two 32-bit words: bits 63:32 first, then bits 31:0. The two words of one message are sent in consecutive cycles in which ``phy_sb_tx_ready`` is high.

========= ============ =====================================================================
Bits      Field        Meaning
========= ============ =====================================================================
63:56     OPCODE       Message type. Bit 63 is set in every response
55:52     TAG          Request number. A response carries the tag of its request
51:48     STATUS       Zero in a request. In a response: 0 DONE, 1 REFUSED, 2 BUSY
47:8      PAYLOAD      Fields of the message type
7:0       CRC          CRC-8, polynomial ``8'h07``, initial value zero, over bits 63 down to 8, non-reflected, no final XOR
========= ============ =====================================================================

The receiver pairs words strictly: a received word is the first word of a message unless a first word is held, in which case the two form a message. A first word that has waited 64 cycles without its second word is dropped and not counted. A message with a bad CRC-8 is dropped and counted in CNT_SB_CRC, and both of its words are consumed.

=========== ====== ========================================================================================================
Request     OPCODE Payload fields (message bit positions)
=========== ====== ========================================================================================================
PARAM       0x01   15:8 protocol version (2), 19:16 ``DESKEW_DEPTH``, 20 SEQ_LOST, 21 WAITING (answer only, zero in the request)
TRAIN       0x02   None. The sender's TX lanes carry the training pattern from now on
RX_READY    0x03   None. The sender's RX side is aligned and its RX maps are committed
TX_START    0x04   23:8 word W: the sender's first TX word that is not pattern
SPARE_ON    0x05   47 direction, 45:44 partition, 27:24 spares to enable (bit ``i`` is physical lane ``32 + i``)
MAP_REQ     0x06   47 direction, 45:44 partition, 40 half, 37:24 map, 23:8 word W
COMMIT_DONE 0x07   23:8 word W: the sender's RX maps switched at W
MB_DATA     0x08   47:40 word index, 39:8 word
MB_DONE     0x09   47:40 index of the last word
=========== ====== ========================================================================================================

Direction 1 names the recipient's TX side and direction 0 its RX side. The response to each request has OPCODE ``0x80`` plus the request's opcode and carries the request's tag and payload, except PARAM's response, which carries the responder's own version, depth and SEQ_LOST flag, and WAITING. SEQ_LOST is set by the core reset and cleared when the die clears its retry state (see the retry document). REFUSED and BUSY are defined below. Any other opcode, a response whose opcode and tag do not match the request in flight, and a response while no request is in flight, are counted in CNT_SB_UNEXP and dropped.

Requests and answers
~~~~~~~~~~~~~~~~~~~~

Each end has one request in flight at a time. It resends the request unchanged, with the same tag, every 1,024 cycles until it gets the response. The only exception is a MAP_REQ whose commit attempt ends at the margin (see Training and repair), which is dropped unanswered. After a BUSY answer it sends the request again 1,024 cycles later as a new request, with a new tag. The first request after a core reset has tag 0, and later requests take tags 1 to 15 in turn, wrapping from 15 to 1. A request that a restart cancels before it is sent keeps its tag, so the tags on the sideband can skip.

The responder remembers the opcode, tag and response of the last request that it carried out. A request with the same opcode and a non-zero tag gets that response again and has no second effect, but for one: a resent PARAM still tells the recipient's trainer that the far die's PARAM has come, since the far die resends it only while it waits in that exchange. It does not restart the trainer or latch SEQ_LOST again. A request answered BUSY is not remembered, so its resend is judged again. A resend that arrives while the first copy is still being carried out is dropped. A request with tag 0 is always carried out, which lets a die that was reset start afresh.

Responders carry out requests as follows:

=========== ======================================================================================================
Request     Effect at the recipient
=========== ======================================================================================================
PARAM       Records that the far die has started training, drops any TRAIN recorded before it, and latches its SEQ_LOST flag until the recipient's next retry-state clear. If the recipient's trainer is past the parameter exchange (TRAIN_STATE 2 to 10), it restarts training, and this PARAM does not count in the new exchange. Answered DONE, with WAITING set when the recipient is in TRAIN_STATE 1, its own PARAM answered, and waits only for the far die's PARAM
TRAIN       Records that the far die's pattern runs, in TRAIN_STATE 2, or in TRAIN_STATE 1 once the far die's PARAM has arrived since training last started. Answered DONE
RX_READY    Records that the far die's RX side is ready, in TRAIN_STATE 2 to 7. Answered DONE
TX_START    Stores W in TRAIN_STATE 7 to 10, and ``rx_flit_on`` rises at the RX word W. Answered DONE
SPARE_ON    Enables the spares in the named direction and partition, in addition to those already on. Answered DONE after the partition register is written
MAP_REQ     Writes the pending map of the half and the switch word W, and arms the switch of that direction. REFUSED, with no effect, when W is less than 256 or more than 32,767 words ahead of the recipient's own ``lwc`` of that direction, or when the direction is RX and the recipient's own commit is in progress. Otherwise answered DONE after the arm
COMMIT_DONE Releases the transmitter hold when W is the W of the recipient's latest TX switch, and has no effect otherwise. Answered DONE
MB_DATA     Writes the word to the RX mailbox. BUSY while RX FULL is set
MB_DONE     Sets FULL and LAST. BUSY while RX FULL is set
=========== ======================================================================================================

A TRAIN, RX_READY or TX_START that arrives in any other state is answered DONE and has no effect. The far die may have sent it before a restart, and it must not count for the next training.

Requests from the trainer go ahead of mailbox requests, and a response goes ahead of any request, one message at a time.

Training and repair
-------------------

The trainer of each die runs the same sequence, so two copies of Mataram-D2D connected to each other train. The training document gives the state machine and the timing rules. The sequence seen at the sideband is:

#. After the core reset, or when training restarts, the die sends PARAM with its SEQ_LOST flag. It goes on when its PARAM is answered with version 2 and it has received the far die's PARAM since it started, a resend of a PARAM that it answered before included, or the answer has WAITING set. A far PARAM that restarted it does not count. If its own flag, the flag of the far die's PARAM or the flag of the answer is set, it clears its retry state at this point (see the retry document).
#. It enables every TX and RX lane, spares included, disarms the map switches, starts its TX word count at zero with every lane sending the pattern, and sends TRAIN. It goes on when its TRAIN is answered and it has received the far die's TRAIN. From a restart until the TX word count starts at zero, what the TX lanes carry is free.
#. It aligns its RX lanes on the markers, starts the common read schedule, lets the checkers lock, and finds the bad RX lanes: no lock, a FIFO error, or more errors than ERR_THRESH. If it finds a bad lane, it disables the bad lanes that the read schedule cannot have failed, aligns once more on the others, enables every lane again before the read schedule starts and checks every lane once more. It aligns again in the same way after a later check that finds bad a lane that may have placed that alignment's decision, and after every alignment whose decision was taken at the cap, up to four alignments (training document, section Alignment).
#. It computes the RX map of every half. A half with more than two bad lanes stops training with failure code 3.
#. It commits its RX maps: one MAP_REQ with direction 1 per half, eight in all, with one W of its RX ``lwc`` plus 1,024. When every answer is DONE and arrived at least 256 words before W, it arms its own RX switch at W. It gives this W up on a REFUSED or late answer, or when its RX ``lwc`` comes within 256 words of W with an answer missing, and then sends the first MAP_REQ of a new attempt with a new W at once. After four attempts it restarts training. When its RX ``lwc`` reaches W, it sends COMMIT_DONE with W and goes on when that is answered.
#. After its RX switch at W it enables exactly the RX lanes that its maps use, and sends RX_READY. It goes on when its RX_READY is answered and it has received the far die's RX_READY, and then sets its TX spare enables to the spares that its TX maps select.
#. It writes TX_SEQ of every partition with the top's TX sequence, and sends TX_START with W equal to its TX ``lwc`` plus 1,024. If the answer arrives later than 256 words before W, it restarts training. From TX word W on its lanes carry flits, and ``link_up`` is high.

A commit under traffic runs step 5 alone. You start it by writing the new maps to RX_MAP and then CTRL.COMMIT. The commit brings up only the added lanes, the lanes that the new maps use and the active maps (RX_MAP_H0 and RX_MAP_H1 of the partition) do not. A lane that the active map uses carries flits, so it cannot show lock, and it keeps its enable at both ends without a restart. Before the MAP_REQs, the die sends SPARE_ON with direction 1 to the far die for each partition, naming only the added spares of that partition, possibly none. After the four answers it enables the added lanes in its own RX partitions. After 1,024 cycles it checks RX_LOCK of the added lanes, and one that has not locked gives up the commit with COMMIT_ABORT and the added lanes are disabled again. The lock bits of the other lanes are ignored. Until it locks, a lane that is being enabled reports no lane error and keeps its FIFO error and error count clear. After the switch, the lanes that the new maps no longer use are disabled. The far die's TX map follows the MAP_REQs, and TX_MAP shows it once it has switched.

A die whose TX maps switch while ``link_up`` is high holds its transmitter from that switch until a COMMIT_DONE with the same W arrives, and sends only idle flits meanwhile (the retry document gives the transmitter's rules). A switch at a later W, from a later attempt's MAP_REQs, moves the awaited W to that one. If no matching COMMIT_DONE arrives within ``HOLD_TIMEOUT`` cycles of the latest switch, the die restarts training. No data flit is therefore decoded with a map that the other end does not use, except the flits that were already between the grant and the pins at W. Those fail their CRC at a far die that did not switch, and the replay after the hold resends them.

Training restarts, with the retry state kept, on any of: CTRL.RETRAIN, a rise of CTRL.LINK_EN, a retrain request from the retry limit, a fabric protocol error, a PARAM from the far die while past the exchange, a transmitter hold that has lasted ``HOLD_TIMEOUT`` cycles, and a training step that has waited 65,536 cycles. When it restarts, ``link_up`` and ``rx_flit_on`` fall at once and the die sends PARAM. Every armed switch is disarmed in step 2, and in step 3 the first arm stops the RX read schedule and restarts every RX lane, so the far die may restart its TX ``lwc`` at zero. Clearing CTRL.LINK_EN takes the link down in the same way and holds the trainer idle. After a failure, the trainer answers requests but restarts only on CTRL.RETRAIN or a rise of LINK_EN.

Requests can meet on the maps and the trainer as follows:

* A write to RX_MAP while a commit or training runs is ignored, so the commit always uses the maps that were there when it started.
* CTRL.COMMIT while a commit runs, or while the link is not up, is ignored and raises COMMIT_ABORT.
* A restart of training during a commit gives the commit up with COMMIT_ABORT. Training then computes every map afresh.
* A MAP_REQ for a half that already has a switch armed replaces the map and W of its direction, for every half of that direction. This is how a requester's retry with a new W takes effect.

Resets
------

Each reset alone acts as follows. ``rst_core_n`` must be held low for at least 8 cycles of ``clk_core``, and ``rst_fab_n`` for at least two cycles of ``clk_fab``, while the clock runs.

=================== =========================================================================================================
Reset               Effect
=================== =========================================================================================================
``rst_core_n`` only Every core-domain register returns to its reset value: the top registers and counters, the maps, the retry state, the partitions, and the link, which goes down. The mailbox SRAMs keep their words, but MB_RX_STATUS shows the RX mailbox empty. The AHB slave keeps running and answers every transfer with ERROR from at most 8 ``clk_fab`` cycles after ``rst_core_n`` falls until the bridge is out of reset. After the release the trainer starts at once with a PARAM of tag 0 and SEQ_LOST set, so the far die retrains too, and both dies clear their retry state at the end of the parameter exchange
``rst_fab_n`` only  The AHB slave and both halves of the bridge reset. ``ahb_irq`` is low from at most 3 ``clk_fab`` cycles after ``rst_fab_n`` falls until both halves of the bridge are out of reset. The core domain is untouched: the link, the registers and traffic go on. From the first rising edge of ``clk_fab`` at which ``rst_fab_n`` is low until it rises, the slave holds ``ahb_hreadyout`` high and ``ahb_hresp`` low and takes no transfer
=================== =========================================================================================================

The core reset reaches the partitions through the synchronizer and the reset pipeline, so their registers reset a few cycles after ``rst_core_n`` falls. In the cycles between, ``fab_tx_ready`` is already low at every port. A flit that the fabric presents in these cycles is not accepted at the port, and no sequence number, retry entry or counter that outlasts the reset counts it. The fabric must present it again after the reset. The partition's own ready register can still be high in these cycles, so the partition may load the flit into its TX pipeline. That copy never reaches the far die, because ``phy_tx_valid`` is low, and the reset clears everything that it reached. Note that the raw reset gates only the ports, so it never reaches a register through logic.

The slave leaves reset with ``rst_fab_n``, so it takes a transfer whose address phase is at the first rising edge of ``clk_fab`` after the release. From then on, every transfer gets ERROR until both halves of the bridge are out of reset. That takes at most 16 ``clk_fab`` cycles after the later of the two releases, or after the end of a register access that was running when the fabric reset asserted, because the bridge lets that access finish first. A transfer in its data phase when the core reset asserts ends with ERROR, or with OKAY if the core domain carried it out before its reset acted. One in its data phase when the fabric reset asserts is abandoned, because AHB-Lite resets the master with the slave. Whether either took effect is free. The first transfer that gets OKAY after the bridge is out of reset is carried out exactly once.
