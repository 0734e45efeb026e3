Testbench build
===============

Every build of the bench compiled one C++ file of 11 MB, the testbench module's, because the simulator inlines each test task where it is called and so wrote out the bus transfer at each of 673 register accesses. The sign-off builds the bench for its bench, coverage, gate-level and mutant checks, and in the landing checks the mutants' build set the total time. Commit ``f3c569e`` moves every register access into one process, so the file is now 5.0 MB and a build takes about 40% of its former time. The landing checks took 17 min 15 s (run ``ci-bus``, record Landing check time), against 25 min 5 s before. The runs make the same checks as before, and the bench's run time is about the same, because it is set elsewhere (see Run time below).

Changes
-------

* The testbench's ``reg_read`` and ``reg_write`` hand their address and data to one process, which makes the transfer on the bus master and reports an ERROR response as before. The bus master's own tasks do the same with one process of the master, so the accesses that tests make on the master directly (during resets, and with other sizes) stay small as well. Each access is now a few assignments and a wait for an event. Both processes stop the run with ``$error`` if a second access is asked for while one is running, which no run does.
* The PHY channel and the fabric driver present their words in the update region of the rising edge, as a flip-flop would, instead of 0.01 ns after it. A flip-flop of the block, behind a clock gate or not, still takes the old word at that edge, so every cycle sees the same words. Only while a test asks for a fabric mismatch or a split, which need the ready of the cycle, does the driver still wait 0.01 ns, and the tests now ask at a falling edge, so that the driver sees the request in the same cycle whatever the order of processes. This takes one of the 4.5 time steps of each core cycle away (34,103 to 26,543 evaluations in ``workload``).
* The channel no longer keeps the longest delay of each direction, which no test read, so setting a delay is no longer a loop over 272 lanes.

======================================== ================== ============ ============
Testbench module's C++                   Lines              Size (MB)    Bus transfers
======================================== ================== ============ ============
Before (``3d5d4e4``)                     164,009            11.1         673
Bus master's process only                114,323            7.7          673 (small)
Both processes (``f3c569e``)             72,072             5.0          1
======================================== ================== ============ ============

With the sign-off's options and four jobs, a build took 37 s to convert and 193 s to compile, against 109 s and 764 s before. The earlier build ran while the landing checks loaded the machine, so the like-for-like figure is the mutants step's own build in the landing checks: 1 min 21 s and 3 min 52 s in run ``ci-bus``, against 2 min 30 s and 10 min 19 s in run ``ci-parallel-2``.

Logs, faults and bad inputs
---------------------------

All 12 runs pass on both builds. Ten logs are the same as before line for line, with each note and its time, each error count, each FIGURE line and the closing count of checks. Two differ:

* ``fab_mismatch``: the mismatch and the two split events start one cycle later, because the test now asks for them at the falling edge after the cycle in which it asked before. The counts, figures and checks are as before (``bench_fab_err_count_1=1``, ``bench_fab_err_count_2=2``).
* ``reset_core_fab``: the first write after the core reset starts one fabric cycle later (9,447.8 ns against 9,446.5 ns), and the rest of the phase follows it by that much, with one check more (4,194 against 4,193). The test waits at each falling edge of the fabric clock for the write that the reset met in flight, and that write ends at such an edge. Before, it saw the end at the same edge, and now the end reaches it through the bus process one step later in the same edge, so it waits one more cycle. Either order is one that a simulator may choose.

The six faults of record Bench run time were set again in a scratch copy of the RTL, each behind its plusarg in that copy alone, and built with this bench. Without a plusarg, ``train_commit``, ``reset_core_fab``, ``gap_flit_edge``, ``commit_hold`` and ``fab_mismatch`` pass. Each fault fails its run with BENCH FAIL in its phase, with the first errors of that record:

===================== ============== ==================== =================================================================================================================================
Fault                 Run            Phase                First error in the phase
===================== ============== ==================== =================================================================================================================================
fault_fab_reset       reset_core_fab reset_fab            ``DUT request 01000000001302b9 has tag 0, expected 13``
fault_edge_early      gap_flit_edge  flit_edge            ``the first training: partition 0 lane 0 RX_ERR_CNT is 0, expected 1``
fault_hold_forever    train_commit   hold_wrong_w         ``DUT: link still up 20228 cycles after the commit started``
fault_w_low8          commit_hold    commit_stale_w       ``DUT sent data flit 50 at TX word 6628, 46 words after its TX switch at W 6582, before COMMIT_DONE``
fault_done_lost       commit_hold    commit_hold          ``drain: 6 flits to the far die and 0 to the fabric still missing after 6000 cycles``
fault_fab_err_cycles  fab_mismatch   fab_err_event        ``DUT request 01d00000000302ea has tag 13, expected 12``, then ``CNT_FAB_ERR after 1 errors of 4 and 4 cycles is 4, expected 1``
===================== ============== ==================== =================================================================================================================================

Every bad input of the testbench fails its run: ``rx_flit``, ``tx_flit`` and ``figures`` (``workload``), ``window`` (``replay``), ``reset_ports`` (``reset_core_fab``), ``partition`` (``registers``), ``hold_count`` (``train_commit``), ``stale_w`` (``commit_hold``), ``counters`` (``fab_mismatch``) and ``skew`` (``lane_dead``). The four-state simulator also passes ``remap`` on this bench, and ``reset_alone`` with the case of commit ``68dbac5`` below.

Run time
--------

The sign-off's bench note reads 97 s for the 12 runs at commit ``3d5d4e4`` on an otherwise idle machine (``signoff run signoff/mataram_d2d.toml --only bench -j 4``). The sign-off builds with its own models of the kit's clock gate and its own clock and reset probes, and that build ran ``workload`` in 3.7 to 3.8 s where the project's build with the same options took 2.9 to 3.1 s. Sampled with ``perf`` on the sign-off's own build, ``train_commit`` spends its time here:

============================================================ =======
Part of run time (``train_commit``, sign-off's build)        Share
============================================================ =======
Partition model (four ``d2d_module`` copies)                 49.3%
Scheduling: dispatch of the active region                    14.6%
Scheduling: dispatch of the update region                    5.9%
Scheduling: triggers                                         5.1%
Testbench and the top's RTL, which the simulator merges      21.4%
Other                                                        3.7%
============================================================ =======

The partitions and the scheduling of their 544 lane clock gates take about three quarters of the time, which is 73 s of the 97 s, or about 0.31 ms for each of the 239,400 core cycles. The 12 runs train the link 31 times. A training takes about 4,500 cycles, which the trainer's constants set (settling, alignment, lock, and two waits for a word 1,024 words ahead). The 30 trainings that the bench times take 3,441 to 4,706 cycles each and 134,035 in all, 56% of the cycles, and the 31st, in ``registers``, runs while the test reads registers. The trainings alone therefore take more than 41 s in the partition model and the scheduler, before any traffic and with a testbench that costs nothing. Three of them start a phase only to give it a new link (``hold_wrong_w``, ``commit_stale_w`` and ``reset_core``), and going on from the last phase's link instead would save about 13,500 cycles, some 6%. The 40 s aim cannot be reached without fewer scenarios, a shorter training in the RTL, or fewer clock gates, and the last two would change the signed-off design.

Removing the time step changed little. ``workload`` took 2.58 s against 2.76 s (mean of three runs of each build in turn), and the 12 runs side by side took 89.0 s against 88.7 s, within the 15% by which rounds differ on this machine.

Surviving mutants
-----------------

The sign-off's mutant draw is fixed, and it left five survivors in the partition and four at the top in the release runs, the same four at the top in run ``ci-bus``. Two of the top's were set again in the scratch copy, in every instance rather than in the one drawn:

* Survivor 21, ``phy_sb_tx_valid`` without its gate on ``rst_core_n``. No run asserted the core reset while the sideband sent a word, so nothing could see the gate. Commit ``68dbac5`` adds ``phy_sb_tx_valid`` to the checks of the gated outputs at every clock edge of a core reset, and ends run ``reset_alone`` with a core reset of the block alone, asserted 0.2 ns after the falling edge at which the first word of a sideband answer is seen (the far die's side sends an MB_DATA request to time it). No word of the answer may reach the channel. The case passes on the RTL (9,505 checks) and takes 4,300 ns more, the other eleven runs' logs are unchanged, and with the mutant the case fails at once: ``phy_sb_tx_valid 1 during core reset (reset assertion)``, then at the next edges, and the sign-off's own mutant is caught in run ``bench-case-top``.
* Survivor 27, a lane restart that leaves the lane's lock (lane 38 of partition 1). The bench already checks that lane 38 shows no lock just after it is enabled again, and the mutant passes it. It also passed the same check with the lane's words stopped while it was enabled again, which was not kept. By the RTL, the restarted lane aligns at the next marker slot of the read schedule whether a marker was kept or not, checks that read, and the error of that read clears the lock as the restart would have.

The new case was first placed before the block's first core reset in ``reset_alone``. It passed there, but it moved the rest of the run by 10 ns, and the far die's reset that follows then lost 28 of the block's flits against 27 unacknowledged, which fails the check that no acknowledged flit is lost. The block's own count agreed with the testbench's (CNT_SEQ_LOST 27). The counts and the far die's code point to a flit that the far die delivered and acknowledged in the cycle in which its reset, asserted 0.2 ns after the rising edge, masked the delivery before the testbench's sink sampled it at the falling edge, which was not traced flit by flit. That would be the far die losing a flit it had already acknowledged, as a die in reset may, and not a loss by the block, so the check can be off by one in that cycle. The case was moved to the end of the run, where it changes nothing before it, and the check stays as it is with this weakness listed.

The other survivors were judged from the RTL alone, without a run: in the partition, an RX CRC bit inverted in all four copies, which the top's XOR of the four partials cancels, a FIFO pointer bit that only an underflowing alignment reads, a slot error term and the resets of two stage-valid registers; at the top, the kept-marker term of the late lane 23 of partition 2, whose FIFO error the bench checks and which a later read underflows in any case, and the arm that stops the top's copy of the RX read schedule, which the next ``rx_rd_go`` restarts anyway.

The record Surviving mutants and the far die reset check later set each of these in a scratch copy and traced it: three are now caught and five are shown to change no defined port or register, and the far die reset check is made exact.

Sign-off
--------

Both levels were signed off whole on the bench of commit ``f3c569e``, with ``make signoff LAYOUT_STEPS=`` on the release layouts (the same DEFs as release 1.0) in the project's build folder, with simulator builds and, in its second half, the function checks of commit ``68dbac5`` running beside it. Both give SIGNOFF PASS, and all 9 of the project's checks pass (``signoff: 0 of 11 steps failed``, 1 h 55 min). Every figure of the record is that of release 1.0 but the top's power, 278.481 mW against 278.482 mW, since the fabric driver's words now change at the edge and not 0.01 ns after it.

=============== ========================= =========================== =============================
Level           Run                       Verdict                     Bench note
=============== ========================= =========================== =============================
``d2d_module``  ``bench-build-partition`` ``SIGNOFF PASS``, 28 passed ``the runs took 96 s in all``
``mataram_d2d`` ``bench-build-top``       ``SIGNOFF PASS``, 29 passed ``the runs took 85 s in all``
=============== ========================= =========================== =============================

The sign-off's own build of the bench took 419 s from the start of the partition's run to the end of its 12 runs, against 1,262 s in run ``release-1.0-partition``, and its gate-level simulation and mutants 1,634 s and 1,733 s, against 2,396 s and 2,485 s. Those runs were made on a machine loaded in other ways, so the comparison is rough.

The case of commit ``68dbac5`` changes only the testbench, so the checks that run it were made again on that commit, in a clone whose build folder links the same layouts (``signoff run ... --only lock,design,bench,coverage,mutants,gatesim``):

=============== ======================== ========== ============= ================== ==========
Level           Run                      Bench      Coverage      Mutants caught     Gate-level
=============== ======================== ========== ============= ================== ==========
``d2d_module``  ``bench-case-partition`` pass, 88 s 99.8% / 99.6% 28 of 30, 17 of 20 pass
``mataram_d2d`` ``bench-case-top``       pass, 89 s 96.0% / 94.1% 29 of 30, 18 of 20 pass
=============== ======================== ========== ============= ================== ==========

Each verdict reads SIGNOFF PARTIAL, as every run with ``--only`` does. The top's mutants rose from 28 to 29 of 30, since survivor 21 now fails the new case (see Surviving mutants), and the partition's figures are those of run ``bench-build-partition``.

Not checked
-----------

* The gain of each change in run time was not measured apart from the others, and the run-time figures come from a machine shared with other work.
* The four-state simulator ran ``remap`` and ``reset_alone`` only.
* The profile is of one run, ``train_commit``. The shares of record Bench run time for ``workload`` are close to it.
