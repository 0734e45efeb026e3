Mataram-D2D link protocol
=========================

This document defines what travels on the PHY lanes: the word schedule, the training pattern, the lane map and the flit with its CRCs. Two link ends that follow it interoperate, and the testbench's far-die model is written from it.

Word schedule
-------------

Each transmitter keeps a 16-bit link word count ``lwc`` that starts at zero and counts every word it sends. A word is sent in every cycle but one of each 17: the cycle after each word whose ``lwc[3:0]`` is 15 is a gap, with ``phy_tx_valid`` low on every lane. The gap therefore always follows the same words, whatever count the transmitter starts at, and 16 words pass in every 17 cycles. Every lane of one direction carries its word of the same ``lwc`` in the same cycle at the transmitter. The PHY delivers each lane with its own latency, so lanes arrive with skew, and each arriving word comes with its lane's valid bit. The PHY moves the words at 1 GHz, slower than the core clock, so the cycle without a word that each lane shows at the receiver once in 17 cycles can follow any word, not only the one whose ``lwc[3:0]`` is 15, and it can fall after a different word on each lane. The receiver places the idle cycle of its read schedule to match (see the partition timing in the interface document).

The receiver counts the words that it reads from its deskew FIFOs in its own ``lwc``. After alignment it equals the transmitter's count of the same word.

Training pattern
----------------

A lane that carries the training pattern sends, for the word with count ``lwc``:

============== ==============================================================
``lwc[7:0]``   Byte on the lane
============== ==============================================================
0              Marker, ``8'hBC``
1              ``lwc[15:8]``
2 to 255       The next byte of the lane's PRBS-23 sequence
============== ==============================================================

The PRBS-23 generator is a 23-bit register ``s`` with the polynomial x^23 + x^18 + 1. At each marker word it is loaded with the lane's seed, ``{p[6:0], 16'h5A5A}``, where ``p`` is the lane's physical position in its module (0 to 67). For each pattern byte it steps eight times, and step ``k`` (0 to 7) gives bit ``k`` of the byte: ``b = s[22] ^ s[17]``, then ``s = {s[21:0], b}``. It does not step at the marker word or at the word after it. The pattern is therefore a function of the lane and ``lwc`` alone, so a lane that starts later carries the same byte as one that has run all along.

A lane carries the pattern during training (``t2m_train``) and, under traffic, when it is enabled but no logical lane of the active map uses it, such as a spare that is being brought up.

Lane map
--------

Each module direction has 64 logical lanes and 68 physical lanes in two halves. Half 0 is physical lanes 0 to 33 at positions ``q = p``. Half 1 is physical lanes 34 to 67 at positions ``q = 67 - p``, so that both halves have their spares in the middle of the module, at positions 32 and 33. Logical lane ``l`` of a module is lane ``l`` of half 0 for ``l`` below 32 and lane ``l - 32`` of half 1 otherwise.

The map of a half is 14 bits, ``{b1[6:0], b0[6:0]}``: the positions of its bad lanes, with ``b0 < b1``, and 127 for none. The identity map is ``14'h3FFF``. Logical lane ``l`` of the half uses position ``l + shift``, where shift is 0 if ``l < b0``, 1 if ``l < b1 - 1``, and 2 otherwise. A half can therefore repair at most two bad lanes. The RX remap and the TX remap use the same rule, each with its own map.

Flit
----

A flit is 256 bytes. Module position ``m`` carries bytes ``64m`` to ``64m+63``, and logical lane ``l`` of a module carries byte ``l`` of its slice. One flit crosses the link in each word.

The header is bytes 0 to 3, read as a little-endian 32-bit value ``h``, and the flit CRC is bytes 252 to 255, a little-endian 32-bit value. The fabric must leave both at zero, and the receiver delivers them as zero.

============ ====================================================== ===================
Header bits  Field                                                  In the retry buffer
============ ====================================================== ===================
1:0          Type: 0 idle, 1 data                                   yes
9:2          Sequence number of a data flit, mod 256                yes
11:10        Reserved, zero                                         yes
19:12        ACK: the last in-order good data sequence received     no, as zero
20           ACK valid                                              no, as zero
21           NAK: replay from ACK + 1                               no, as zero
23:22        Reserved, zero                                         no, as zero
31:24        CRC-8 over bits 23:12                                  no, as zero
============ ====================================================== ===================

The flit CRC covers every header bit. An idle flit has type 0, sequence number 0 and zero payload. Its ACK fields are filled like those of any other flit, so its CRC field depends on them.

CRCs
----

All three CRCs are non-reflected, with no final XOR, and take their input most significant bit first.

The flit CRC is CRC-32 with the polynomial ``32'h04C11DB7`` and the initial value ``32'hFFFFFFFF``, over the flit's bytes in order 0 to 255, each from bit 7 to bit 0, with bytes 252 to 255 taken as zero.

Each module computes the partial ``C_m``, the same CRC with initial value zero over its own 64 bytes in the same order, with the same bytes taken as zero. Because the CRC is linear, the flit CRC is

    ``CRC = K ^ M(C_0, 1536) ^ M(C_1, 1024) ^ M(C_2, 512) ^ C_3``

where ``M(c, n)`` is ``c * x^n mod G``, the value that ``c`` takes after ``n`` zero bits, and ``K`` is ``M(32'hFFFFFFFF, 2048)`` (``32'hE55E964F``). Module position ``m`` applies its own shift ``M(C_m, 512 * (3 - m))`` before the partial leaves the partition, so the top only XORs the four terms with ``K``. Position 3 has no shift.

On the transmit side the ACK fields are inserted after the partials are formed, so position 0's partial takes header bits 31:12 as zero. Position 3 then XORs the term ``A`` into the CRC field, where ``A`` is the CRC-32 with initial value zero of a flit that is zero except for header bits 31:12. Because the CRC-8 and the reserved bits follow from ACK, ACK valid and NAK, ``A`` is a linear function of these 10 bits, and each of its bits is the XOR of at most 7 of them. For example, an idle flit with ACK ``8'h5A``, ACK valid 1 and NAK 0 carries the CRC field ``32'h2C89FDBC``, and one with all three zero carries ``K``.

On the receive side, every header bit enters position 0's partial, and position 3 also XORs the received CRC field into its term. The flit passes its check when ``K`` and the four terms XOR to zero.

The header CRC-8 uses the polynomial ``8'h07`` and initial value zero, over header bits 23 down to 12.
