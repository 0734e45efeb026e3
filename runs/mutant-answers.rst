Surviving mutants and the far die reset check
=============================================

The sign-off's fixed draw of mutants had left five survivors in the partition and three at the top on the bench of commit ``68dbac5`` (record Testbench build). Each was set again in a scratch copy of the RTL, never committed: a partition mutant in its unit module, so in all four partitions as the partition's draw sets it, and a top mutant in the one instance that the top's draw names. With each of them all 12 runs passed on that bench, so none had been missed for another reason. The bench now catches three of them, and the other five change nothing at any port or register that the specification defines. The same work traced the far die reset check of run ``reset_alone``, whose count could be off by one.

Survivors caught
----------------

The three new cases run in the retraining of phase ``lane_dead`` and add no cycle to any run.

* Top survivor 27 keeps the lock of lane 38 of partition 1 over a lane restart. Every restart in the bench had been followed by a pattern error before the lock was read, because the far die started its TX word count again at each training, so the old read schedule read wrong words up to the first arm. The interface document allows a far die to keep its count, and the far die now does so in this retraining. The lanes then check good pattern words up to the arm, only the arm's restart can clear their lock, and the existing check at the start of CHECK sees the mutant.
* Top survivor 101 leaves the top's copy of the RX read schedule running after the first arm. Between that arm and ``rx_rd_go`` only the trainer's answer to a MAP_REQ for the block's RX side reads the count, so the bench sends such a request 300 cycles after the first arm, with W 512 words behind the far die's TX ``lwc``, and expects REFUSED (interface document, Sideband messages). The mutant's count runs on and takes a zero upper byte from the stopped partitions, so it answers DONE. No Mataram-D2D sends this request, but the specification defines it and its answer for any far die.
* Partition survivor 13 loads the wrong read pointer when a lane aligns with no marker kept. No document said what such a lane reads afterwards, so the interface document, section Partition timing, now gives what the RTL does: the read underflows and counts one pattern error, and the FIFO restarts empty but for the word written in that cycle, so the lane then delivers its words in order and can lock. In the retraining the channel corrupts, on lane 44 of partition 2 (one of the latest lanes, one cycle ahead of the read), the marker word that its aligning read takes. The bench finds that marker from the partition's STATUS through the register window. It then expects the lane mapped out, with RX_FIFO_ERR and RX_LOCK set and RX_ERR_CNT exactly 1, read within the phase's existing 300 cycles of traffic.

============ ============================================== ====================================================================================================
Survivor     Change                                         First error in ``lane_dead`` with the mutant (scratch copy, commit ``1dc885b``)
============ ============================================== ====================================================================================================
Top 27       lane restart held at 0 in the lock's clear     ``partition 1 RX_LOCK2 reads 00000040 at the start of CHECK, expected 0``
Top 101      ``align_arm`` held at 0 where it stops rx_on   ``MAP_REQ for the DUT's RX side at W 6328 during ALIGN answered 8600103fff18b8fa, expected REFUSED``
Partition 13 write pointer bit 1 inverted at an empty align ``partition 2 RX_LOCK of lane 44 reads efff, expected 1000 in the bits of 1000``
============ ============================================== ====================================================================================================

Both scratch builds pass ``lane_dead`` with no mutant set. The new bad input ``+bad_input=map_req`` puts W 512 words ahead and fails the run on the RTL, and ``+bad_input=counters`` now also spoils the expected count of lane 44.

Survivors that no port shows
----------------------------

A scratch copy of the bench hashed every output of the top at every falling edge (PHY TX lanes, fabric RX data and valid in every cycle and in valid cycles alone, fabric ready, sideband, bus, interrupt and scan outputs) and counted the cycles in which each mutated term differed.

* Partition 3 inverts bit 27 of ``m2t_rx_crc`` in all four partitions. Its one load is the top's XOR of the four partial CRCs, so the four inversions cancel in every cycle. Every hash is equal in all 12 runs.
* Partition 94 drops the gap slot term of ``slot_error``. The top grants new and replayed flits only in slots that avoid the gap, counted from the same ``tx_go`` as the partitions, and no flit met the gap slot in 48 partition runs. Every hash is equal.
* Partition 99 leaves the input valid of lane 14 unreset. The lane clock stays open during reset, so the register follows ``rx_valid`` and adds one write during or just after a core reset. That only turns the FIFO ring, whose pointers are always set relative to each other, and the next marker rewrites the entries before any read. Every hash is equal.
* Partition 102 inverts the reset of the remap's R3 valid. Its one load, ``m2t_rx_valid``, is left open at the top. It differs in 6,069 cycles of each partition in ``workload`` with every hash equal.
* Top 97 holds the kept-marker term of lane 23 of partition 2 at 1. It acts only when that lane aligns with no marker kept, five times in ``registers``, where the lane lies one word beyond the skew tolerance. Its FIFO error, error count and lock read as on the RTL. The only port that differs is ``fab_rx_data`` byte 151, in 2,161 cycles with ``fab_rx_valid`` low, where the interface document defines no value. RX_ERR_CNT of that lane reads 1 instead of 0 for 150 ns between the two arms of a retraining, which the RTL also shows on any lane whose read in the first arm's cycle fails, so a check of it would rest on that one-cycle timing and not on a rule. It stays a survivor.

The last point also showed that the training document, section Retraining, was wrong to say that no lane records an error after the first arm: the read in the arm's own cycle is still judged. The section now says so.

Far die reset check
-------------------

Run ``reset_alone`` resets the far die alone under traffic and checks that no flit the block saw acknowledged is lost. The far die delivers a flit and acknowledges it in the word of the same rising edge, and its reset masks ``snk_valid`` at once, while the testbench's sink samples at the falling edge. A reset in the high half of a cycle thus hid a flit that the far die had received and acknowledged. With the reset 500 ps later than the run's own instant, flit ``1000069b`` (sequence 105) was delivered at 10,309.719 ns and the reset followed at 10,309.750 ns. ACK 105 reached the block in cycle 10,950, and the check read 28 lost against 27 unacknowledged, while the block's CNT_SEQ_LOST read 27. Over 39 instants of the reset in 50 ps steps, 18 failed in this way, each between a rising edge and the sink's sample.

The testbench now takes such a flit as received at the reset, found as the front of the expected queue, so a reset exactly on an edge cannot count it twice. A second check makes the count exact: the block loses its unacknowledged flits less those that the far die had received before its reset, taken from the far die's E at the reset and the block's last ACK. The interface document (section Discarded flits) says only that some discarded flits may have reached the far die's fabric, so this is the exact form, and the ``<=`` check is kept beside it.

============================================ ==================== ============================================
Far die reset instant                        Before               After
============================================ ==================== ============================================
0 to 1,900 ps in 50 ps steps (39 instants)   18 fail, 28 and 27   all pass
2,000 to 17,000 ps in 250 ps steps (61)      not run              all pass (27/27, 26/26, and 26 of 27 thrice)
============================================ ==================== ============================================

In three instants the far die's ACK had no word to ride in, so 1 of 27 unacknowledged flits had been received and 26 were lost, which the exact check expects. With the fix switched off in a scratch copy, the new check fails at both kinds of instant, and ``+bad_input=counters`` fails it on the RTL. At the run's own instant nothing changes but one line: ``DUT flits lost, of 27 unacknowledged with 0 of them received by the far die is 27 as expected``. The mirror check of the block's own reset (fabric flits lost against the far die's discards) was swept over 38 instants and always passed, but it is not exact, because the block's ACK trails its delivery by a few cycles, and it stays as it was.

Four-state runs
---------------

``make bench-four-state`` runs the 12 runs in the four-state simulator. The bench script had judged each such run failed, because the simulator prints a warning after BENCH PASS, and it now skips the simulator's warning lines when it reads the last line. All 12 runs pass in 2 min 19 s on 4 threads at commit ``5ffd411``, while ``+bad_input=rx_flit`` still fails ``workload``. The landing checks now run them as a step of their own, ``bench-four-state``, which passed all 12 on the bench of commit ``1dc885b`` in 5 min 56 s on 3 threads of a loaded machine (run ``ci-answers``).

Logs and run time
-----------------

On the RTL all 12 runs pass at commit ``1dc885b``, and ten logs are the same as at commit ``5ffd411`` line for line. In ``reset_alone`` one line is added and the checks rise from 9,505 to 9,506. In ``lane_dead`` the link comes up after the retraining 98 ns later (10,478.8 ns against 10,380.8 ns), because the far die keeps its word count, and the rest of the run follows it by about that much, to an end at 22,812.8 ns against 22,709.0 ns. Its log gains the notes of the three cases and has 11,152 checks against 11,162, since waits on the marker replace some status reads, each counted as a check. No other run takes more simulated time.

Whole sign-off
--------------

Runs ``answers-partition`` and ``answers-top`` are one ``make signoff`` at commit ``a6a2f43`` in a fresh clone whose build folder started empty. It laid both levels out in 13 minutes, with the landing checks running beside it, and both DEFs came out byte for byte those of release 1.0 (partition md5 ``3d8d7bd5``, top ``c4b2289c``). It then ran the sign-off of each level with ``--record`` and the project's 9 checks, and its last line read ``signoff: 0 of 11 steps failed`` after 2 h 36 min in all.

The verdict lines of the run's log::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mataram_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 0 of 11 steps failed

====================================== ======================================================= ========================================================
Item                                   ``answers-partition``                                   ``answers-top``
====================================== ======================================================= ========================================================
Result                                 ``SIGNOFF PASS d2d_module: 28 passed`` (47 min)         ``SIGNOFF PASS mataram_d2d: 29 passed`` (77 min)
Setup at SS, hold at SS and FF         +46.7 ps, +20.1 / +5.5 ps                               +18.9 ps, +27.2 / +7.2 ps
Static IR drop, power at TT            0.54% VDD, 63.19 mW                                     1.14% VDD, 0.73% VSS, 278.48 mW
Coverage, lines and branches           99.8% / 99.6%                                           96.0% / 94.2%
Mutants caught, all and control        29 of 30, 17 of 20                                      30 of 30, 19 of 20
Survivors                              3, 94, 99, 102                                          97
Bench note                             70 s for the 12 runs                                    111 s for the 12 runs
====================================== ======================================================= ========================================================

The survivors are those of the section Survivors that no port shows, and no other. The sign-off wrote ``runs/signoff.csv`` again with the same figures as before. The project's checks gave the figures of release 1.0: flat timing setup +18.9 ps and hold +20.1 / +7.2 ps with a skew of 34.3 ps at SS, SLVT 11.7%, 9.7% and 11.5%, IR 1.68% VDD and 1.08% VSS across the levels, the views within 1.52 ps, the clock report's SS transitions 68.8 / 31.6 ps and 53.2 / 37.3 ps, and the floorplan, scan, four-state reset and cell count checks passing. The bench notes differ from the 88 s and 89 s of runs ``bench-case-partition`` and ``bench-case-top`` by more than the new cases could add, since no run takes more than 104 ns of simulated time longer. The cause of the spread was not found.

Not checked
-----------

* The scratch mutants were written by hand from the sign-off's descriptions, and a survivor was called unobservable from output hashes and the RTL, not from a proof.
* The hashes cover the 12 runs only, so a stimulus outside them might still show survivors 94, 99 or 97.
* Run times come from a machine shared with other work, where runs with unchanged logs varied by up to 30%.
