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
rst_core_n     1     in        Core reset, asserted asynchronously, released through a synchronizer
rst_fab_n      1     in        Fabric reset, asserted asynchronously, released through a synchronizer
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
rst_core_n     1     in        Raw core reset; holds ``fab_tx_ready``, ``fab_rx_valid`` and ``phy_tx_valid`` low while asserted
t2m_rst_n      1     in        Synchronous core reset from the top's equal-depth pipeline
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
t2m_train        1     Training: every enabled TX lane sends the training pattern, and RX lane checkers count errors on every enabled lane
t2m_tx_go        1     Pulse: the TX slot counter and TX link word count start at slot 0 and count 0 in the next cycle
t2m_align_arm    1     Pulse: clear the marker records and watch for the next marker on every enabled RX lane
t2m_rx_rd_go     1     Pulse: the common FIFO read schedule starts; the next cycle reads slot 0, which holds a marker word
t2m_tx_ready     1     Fabric ready for the next cycle, registered into ``fab_tx_ready``
t2m_rp_rd        1     Replay: read the retry buffer at ``t2m_rp_addr``
t2m_rp_addr      6     Replay read address, the sequence number mod 64
t2m_tx_crc       32    Combined TX flit CRC of the flit at T4, inserted at T5 by position 3
t2m_tx_ack       8     ACK field for the header of the flit leaving T6
t2m_tx_ackv      1     ACK valid field
t2m_tx_nak       1     NAK field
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
m2t_rx_crc       32    R4: zero-initialised CRC-32 of the received slice; position 3 XORs in the received CRC field
m2t_rx_type      2     R4: header type (used from position 0)
m2t_rx_seq       8     R4: header sequence number
m2t_rx_ack       8     R4: header ACK field
m2t_rx_ackv      1     R4: header ACK valid
m2t_rx_nak       1     R4: header NAK
m2t_rx_hdr_ok    1     R4: the header CRC-8 is good
m2t_tx_valid     1     T1: the slice was accepted (fabric valid and ready)
m2t_tx_crc       32    T3: zero-initialised CRC-32 of the slice to transmit
m2t_mark_first   1     Pulse: the first enabled RX lane wrote the watched marker
m2t_mark_last    1     Pulse: the last enabled RX lane wrote the watched marker
m2t_lane_err     1     Pulse: an RX lane error (FIFO underflow or overflow, pattern error) in this cycle
m2t_csr_rvalid   1     Read data valid
m2t_csr_rdata    16    Read data
================ ===== ==============================================================

Partition timing
~~~~~~~~~~~~~~~~

The TX slot counter and TX ``lwc`` of every partition start from the same ``t2m_tx_go`` and the top keeps a copy of both, so every partition and the top agree in every cycle on whether the next cycle at the TX pins is a word slot or the gap.

The TX pipeline of a fabric flit runs as follows, where ``g`` is a cycle in which ``fab_tx_ready`` is high:

===== ===================================================================================
Cycle Work
===== ===================================================================================
g     ``fab_tx_valid`` and ``fab_tx_ready``: the slice is accepted (T1 register loads)
g+1   T2: position 0 inserts type 1 and the sequence number; ``m2t_tx_valid`` is high
g+2   T3: the TX partial CRC is registered and leaves on ``m2t_tx_crc``
g+3   T4: the top combines the four partials into ``t2m_tx_crc``
g+4   T5: position 3 inserts the CRC; the retry buffer is written at the sequence number mod 64
g+5   T6: position 0 inserts the ACK fields from ``t2m_tx_ack``, ``t2m_tx_ackv`` and ``t2m_tx_nak``; TX remap; the output register loads
g+6   The word is on ``phy_tx_data``
===== ===================================================================================

A replay read requested in cycle ``r`` (``t2m_rp_rd`` high) loads the output register at the end of cycle ``r + 1``, so the word is on the pins in cycle ``r + 2``, three cycles after the top registered the address. In each cycle whose next cycle is a word slot, the output register loads a new flit from T5 if one is there, else a replayed flit if one was read, else an idle flit. The top grants ready and issues replay reads so that no flit lands on a gap and no two land in one slot. A partition that finds both a new and a replayed flit for one slot sends the new flit and raises ``m2t_lane_err``; this is a design error and the testbench asserts that it never happens.

On the RX side, the FIFOs are read on the common schedule from ``t2m_rx_rd_go``: 16 reads then one idle cycle, the same pattern as the transmitter's gap. The word read in cycle ``d`` passes the remap into the R3 register at the end of ``d``, leaves as R4 on the ``m2t_rx_`` outputs at the end of ``d + 1``, is judged by the top into the ``t2m_rx_`` R5 bits at the end of ``d + 2``, and is delivered at the end of ``d + 3`` (R6), when ``fab_rx_valid`` is high if ``t2m_rx_crc_ok`` and ``t2m_rx_data`` are high and the sequence matched: ``t2m_rx_match_e1`` if the partition delivered a flit in the previous cycle, else ``t2m_rx_match_e``. The top updates E with the same rule in the same cycle.

The RX ``lwc`` of a partition is zero at the marker word read first after ``t2m_rx_rd_go`` (bits 7:0) and takes bits 15:8 from the next word, as the bitwise majority of physical lanes 0 to 4. It then counts every word read. An enabled lane that carries the pattern is checked against the pattern of its own position at the RX ``lwc``, the marker and the ``lwc[15:8]`` byte included, so a wrong count shows as pattern errors at the next marker.

A map switch is armed by writing the pending map and the switch word ``W`` and setting the arm bit. The TX remap uses the new map from the word whose TX ``lwc`` is ``W``, and the RX remap from the word whose RX ``lwc`` is ``W``.

Partition registers
~~~~~~~~~~~~~~~~~~~

The top reaches each partition's registers over the ``t2m_csr_`` bus. A request is one cycle with ``t2m_csr_valid`` high. A read returns ``m2t_csr_rvalid`` with the data exactly 2 cycles later. Registers are 16 bits, and unused bits read as zero. Lane masks hold physical lane ``16k + i`` in bit ``i`` of register ``k``.

============ ================= ====== ==============================================================================
Address      Name              Access Description
============ ================= ====== ==============================================================================
0x00 to 0x04 RX_LANE_ON        RW     RX lane enables; a disabled lane's logic is clock-gated. Reset: all lanes but the spares 32 to 35
0x08 to 0x0C TX_LANE_ON        RW     TX lane enables; a disabled lane's valid is low and its register is clock-gated. Reset as RX_LANE_ON
0x10         RX_MAP_H0         RO     Active RX map of half 0 (14 bits)
0x11         RX_MAP_H1         RO     Active RX map of half 1
0x12         TX_MAP_H0         RO     Active TX map of half 0
0x13         TX_MAP_H1         RO     Active TX map of half 1
0x14 to 0x17 *_PEND            RW     Pending maps, in the order of 0x10 to 0x13. Reset: identity
0x18         RX_SWITCH_W       RW     RX switch word
0x19         TX_SWITCH_W       RW     TX switch word
0x1A         SWITCH_CTRL       RW     Bit 0: arm the RX switch. Bit 1: arm the TX switch. Each clears when its switch is done. Writing bit 2 or bit 3 loads the pending RX or TX maps at once
0x1B         TX_SEQ            RW     Next TX sequence number; a write loads the counter
0x1C         RX_LWC            RO     RX link word count
0x1D         TX_LWC            RO     TX link word count
0x1E         STATUS            RO     Bit 0: the RX read schedule runs. Bit 1: the last arm saw every enabled lane's marker
0x20 to 0x24 RX_LOCK           RO     Per lane: 256 consecutive pattern words without error since ``t2m_rx_rd_go`` or the last lane enable
0x28 to 0x2C RX_FIFO_ERR       W1C    Per lane, sticky: a FIFO underflow or overflow. ``t2m_align_arm`` clears it
0x40 to 0x83 RX_ERR_CNT        RW     Per lane at 0x40 + p: pattern errors, 8 bits, saturating; a write or ``t2m_align_arm`` clears it
============ ================= ====== ==============================================================================

Pattern errors are counted only while the lane carries the pattern: during training, or while it is enabled and no logical lane of the active RX map uses it.
