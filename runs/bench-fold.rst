Bench runs folded into the sign-off's 12
========================================

The testbench had 16 runs and the sign-off's bench takes at most 12, so ``reset_fab``, ``hold_timeout``, ``flit_edge`` and ``commit_stale_w`` ran only in the landing checks, and the sign-off's bench, gate-level simulation, coverage and mutants left them out. Each of the four is now a phase of one of the 12 runs, and both design files and ``tests/run_bench.sh`` list the same 12.

============== ========================================================
Run            Phases, in order, each an old run of that name
============== ========================================================
reset_core_fab ``reset_fab``, ``reset_core``
gap_flit_edge  ``gap_phase``, ``flit_edge``
commit_hold    ``commit_hold``, ``commit_stale_w``, ``hold_timeout``
============== ========================================================

The other nine runs are unchanged. Every phase runs its old test task unchanged. A later phase stops the sources, clears the far die's knobs and the channel's faults, sets the monitor counts that its checks read whole back to zero, and then resets both dies and trains again, as the old run did at its start. Each phase has its own watchdog, counted from its start, so the 45,000-cycle default and the raised limits of ``commit_hold`` (80,000), ``commit_stale_w`` (60,000) and ``hold_timeout`` (80,000) hold as before. The folded runs make the same checks as the runs that they replace: 4,194 checks in ``reset_core_fab`` against 1,606 and 2,588, 9,144 in ``gap_flit_edge`` against 8,684 and 457, and 76,546 in ``commit_hold`` against 18,765, 18,307 and 39,471. The few extra checks are those of the port rules during the reset at each phase start.

The first build of the folded bench failed at every phase start with ``fab_tx_ready 1111 during core reset (rising edge)`` and ``phy_tx_valid high during core reset (rising edge)``. The phase asserted the core reset at a rising edge, and the port checks at that edge ran before the outputs that the reset forces low had settled. The phase now starts 0.2 ns after the edge. Every other check passed in that build.

Run times
---------

Times are wall-clock seconds of each run in the simulator that the sign-off uses, built and run one at a time as ``tests/run_bench.sh`` builds and runs them, on a machine with a load average of about 9.6 from other builds. Before is commit ``55ed909``, after is commit ``cf93501`` (the port-check fix adds 0.2 ns a phase). Simulated time is the last logged time of the run.

============== ============ ============ ============ ============
Run            Before (s)   Before (ns)  After (s)    After (ns)
============== ============ ============ ============ ============
train_commit   5.3          12,913       5.7          12,913
workload       2.6          7,133        2.7          7,133
replay         8.1          16,187       6.8          16,187
lane_dead      3.3          10,690       3.9          10,690
remap          2.0          5,379        2.0          5,379
reset_core     3.4          9,382        see below
reset_fab      2.7          4,865        see below
reset_core_fab                           5.0          14,248
registers      6.4          14,418       6.4          14,418
reset_alone    4.9          16,040       7.1          16,040
gap_phase      5.5          12,998       see below
flit_edge      4.1          13,395       see below
gap_flit_edge                            10.8         26,394
commit_hold    5.2          13,459       26.7         59,816
commit_stale_w 5.5          12,745       see above
hold_timeout   13.7         33,609       see above
ack_garble     2.5          6,648        2.8          6,648
fab_mismatch   4.3          10,108       3.7          10,108
============== ============ ============ ============ ============

The sign-off's 12 runs took 53.5 s before (135,354 ns simulated) and 83.6 s after (199,973 ns), against 79.5 s for all 16 runs before. The folded bench therefore does not keep the sign-off's bench within its 40 s on this loaded machine, and neither did the old 12 runs. Each phase still trains from reset (about 4,500 cycles, 4.3 us), so sharing one training between ``reset_fab`` and ``reset_core``, and between ``gap_phase`` and the first training of ``flit_edge``, which uses the same delays and gaps, would save about 8.6 us simulated. ``hold_timeout`` takes 33.6 us alone, because it waits two hold timeouts of 8,192 cycles and two retrainings. The times on an unloaded machine were not measured. The sign-off's bench check passes with a note, not a failure, over 40 s: on commit ``9d78053`` it gave ``note: the runs took 82 s in all; over 40 s makes gatesim and mutants slow`` at the top and 86 s at the partition, with its runs side by side on the same loaded machine.

Fault checks
------------

Each folded scenario was run once on the fault that it was written for, in its new place. The faults were set in a scratch copy of the RTL, never in the committed tree, each behind a plusarg of that copy alone, and the copy was built with the folded bench of commit ``cf93501``:

================ ==================== ===============================================================================================
Phase            Plusarg              Fault in the scratch copy
================ ==================== ===============================================================================================
reset_fab        fault_fab_reset      ``rst_fab_n`` also resets the core domain (``u_link_ctrl`` takes ``rst_core_n & rst_fab_n``)
flit_edge        fault_edge_early     the early RX copy ends the pattern check at W - 1, one word early
hold_timeout     fault_hold_forever   ``hold_expired`` never rises, so a hold with no COMMIT_DONE never times out
commit_stale_w   fault_w_low8         COMMIT_DONE ends the hold on a match of W bits 7:0 alone, so W + 256 ends it
commit_stale_w   fault_done_lost      no COMMIT_DONE ever ends the hold (``done_match`` never rises)
================ ==================== ===============================================================================================

That bench predates the port-check fix, so every phase start also printed the two port-check lines, with or without a fault. Without a plusarg the copy gave those lines alone (2 in ``reset_core_fab`` and ``gap_flit_edge``, 4 in ``commit_hold``) and no other error. Each fault failed its run with BENCH FAIL and these first lines in the phase that it was written for:

* ``fault_fab_reset``, run ``reset_core_fab``, phase ``reset_fab`` (5 errors): ``ERROR 4537.6 ns, cycle 4817: DUT request 01000000001302b9 has tag 0, expected 13``, because the core's sideband restarted its tags, ``ERROR 4554.1 ns, cycle 4834: IRQ_ENABLE reads 00000000 after a first write that ended with ERROR``, ``ERROR 4555.3 ns, cycle 4836: ahb_irq low after the fabric reset with LINK_UP pending and enabled`` and ``ERROR 4837.6 ns, cycle 5135: link drops during the fabric reset is 1, expected 0``, then a failed drain. The flits that this phase lost are reported again in phase ``reset_core``.
* ``fault_edge_early``, run ``gap_flit_edge``: phase ``gap_phase`` passed, as it did on this fault when ``flit_edge`` was written, and phase ``flit_edge`` stopped at the error limit with ``ERROR 17335.3 ns, cycle 18403: the first training: partition 0 lane 0 RX_ERR_CNT is 0, expected 1`` and the same on every sampled lane that carries the flipped word.
* ``fault_hold_forever``, run ``commit_hold``: phases ``commit_hold`` and ``commit_stale_w`` passed, and phase ``hold_timeout`` gave ``ERROR 60996.6 ns, cycle 64752: DUT: link still up 16473 cycles after the commit started``.
* ``fault_w_low8``, run ``commit_hold``: phases ``commit_hold`` and ``hold_timeout`` passed, and phase ``commit_stale_w`` gave ``ERROR 20134.3 ns, cycle 21374: DUT sent data flit 50 at TX word 6628, 46 words after its TX switch at W 6582, before COMMIT_DONE``, ``STATUS.TX_HOLD clear in 38 of 39 reads after a COMMIT_DONE with a wrong W`` and ``DUT data flits during the hold is 477, expected 0``, and the same in its split case.
* ``fault_done_lost``, run ``commit_hold``: phase ``commit_hold`` failed its drain, and phase ``commit_stale_w`` gave ``ERROR 27204.0 ns, cycle 28879: STATUS.TX_HOLD still set 1002 cycles after the COMMIT_DONE with W 6582`` and, in its split case, ``no COMMIT_DONE with a wrong W reached the DUT during its hold``.

Coverage and mutants
--------------------

The sign-off's bench, coverage and mutants checks ran on commit ``9d78053`` with these commands, as working figures. The final figures come from a whole sign-off run.

.. code-block:: sh

   signoff run signoff/mataram_d2d.toml --only lock,design,bench,coverage --out build/so-top-bench -j 2
   signoff run signoff/d2d_module.toml --only lock,design,bench,coverage --out build/so-mod-bench -j 1
   signoff run signoff/d2d_module.toml --only mutants --out build/so-mod-mutants -j 2

Both levels gave ``SIGNOFF PARTIAL`` with lock, design, bench and coverage passed, and every one of the 12 runs passed.

===================== ==================== ========================== ==========================
Check                 Bar                  Before (old 12 runs)       After (folded 12 runs)
===================== ==================== ========================== ==========================
Top coverage          90% lines, branches  95.9% / 93.9% (top-pass)   96.0% (1,928 of 2,008) / 94.1% (876 of 931)
Partition coverage    90% lines, branches  99.8% / 99.6%              99.8% (559 of 560) / 99.6% (235 of 236)
Partition mutants     85% all, 70% control 90% / 85%                  93.3% (28 of 30) / 85% (17 of 20)
Top mutants           85% all, 70% control 93.3% / 90% (top-pass)     not run
===================== ==================== ========================== ==========================

The partition's figures before are those of runs ``partition-pass`` and ``partition-mutants``. The partition's mutant draw is the same as in the last partition run on record, where mutant 1 (``rtl/d2d_mod_ctrl.sv:471: u_ctrl.watched[36] inverted``), the lane watch bit that only the fabric reset scenario reaches, survived. It is now caught by ``test=reset_core_fab``. The survivors left are the RX CRC bit 27 of ``d2d_rx_out``, the FIFO pointer bit in the ``marker_kept`` branch of ``d2d_rx_lane``, and in control logic the ``word_slot`` term of ``slot_error``, a lane reset of ``r1_valid`` and the reset of ``r3_valid`` in ``d2d_rx_remap``, as before. The top's coverage gained 3 lines and 2 branches from the four scenarios. The partition's one line and branch left uncovered is still ``rtl/d2d_mod_ctrl.sv:594``. The top's mutants check was not run in the time of this record (``signoff run signoff/mataram_d2d.toml --only mutants --out build/so-top-mutants -j 3``), so its figure is open.

The landing checks still run ``reset_fab``, ``hold_timeout``, ``flit_edge`` and ``commit_stale_w`` as runs of their own in their ``bench-extra`` step, which now fails with ``unknown test`` until that step is removed.

Second fold
-----------

The four runs that show the weaknesses of the commit, fabric-error and deskew rules (record Weaknesses of the frozen RTL) were again runs of their own, outside the sign-off's 12. Each is now a phase of one of the 12, and both design files and ``tests/run_bench.sh`` still list the same 12 runs.

============== ==========================================================================================
Run            Phases, in order
============== ==========================================================================================
train_commit   ``train_commit``, ``hold_wrong_w``, ``hold_timeout`` on the retraining that ends ``hold_wrong_w``
lane_dead      ``lane_dead``, ``skew_limit``
commit_hold    ``commit_hold``, ``commit_stale_w``, ``commit_w_reach`` on the training of ``commit_stale_w``
fab_mismatch   ``fab_mismatch``, ``fab_err_event`` on the training of ``fab_mismatch``
============== ==========================================================================================

The other eight runs are unchanged. ``hold_wrong_w`` and ``skew_limit`` reset and train as their old runs did, because their delays and gaps are set before reset. ``commit_w_reach`` and ``fab_err_event`` go on from the link that the phase before them left, which saves a reset and a training each. ``commit_w_reach`` runs its case 100 cycles after the second case of ``commit_stale_w``, so its link has the delays of that phase (partition 1 one cycle late to the block rather than partition 3). ``fab_err_event`` first writes zero to CNT_FAB_ERR and CNT_FAB_CANCEL and clears IRQ_STATUS, because its checks read those counts whole. A phase on the last phase's training still has its own watchdog, counted from its start.

``hold_timeout`` had two cases, each with every COMMIT_DONE lost: the far die's hold after a commit of the block, and the block's hold after a repair by the far die. The block's case checked that the link went down within ``HOLD_TIMEOUT`` + 8,000 cycles of the commit, that STATUS.TX_HOLD was read set during the hold, and after the retraining that no flit was lost. ``hold_wrong_w`` makes the same hold of the block, ended by the same timer, on COMMIT_DONEs with a wrong W instead of none, and times it to exactly 8,192 cycles at the pins. It reads STATUS.TX_HOLD set and drains without loss. The one check that it lacked, the link drop itself, was added with the message of the old check (``DUT: link still up N cycles after the commit started``). The block's case of ``hold_timeout`` was then dropped, and its far die case runs on the retraining that ends ``hold_wrong_w``. Its last check, that both transmitters switched under traffic, counts the block's hold of ``hold_wrong_w``. The hold timer of the trainer counts every cycle of ``tx_hold`` and only a COMMIT_DONE with W clears the hold, so a hold on which no COMMIT_DONE arrives at all reaches the timeout by the same path.

The folded runs make the checks of the runs that they replace, less those of the trainings they no longer repeat and of the block's case of ``hold_timeout``: 64,416 checks in ``train_commit`` against 24,955, 15,786 and 39,471 (both cases), 11,162 in ``lane_dead`` against 2,584 and 8,576, 46,525 in ``commit_hold`` against 76,544 (with ``hold_timeout``) and 9,486, and 7,226 in ``fab_mismatch`` against 4,559 and 2,695. Most checks are those of the scoreboard, one per flit.

Bad inputs and faults
~~~~~~~~~~~~~~~~~~~~~

Each bad input of the four scenarios fails its run in the phase that it was written for, on the folded bench of commit ``3edafac``:

============================== ==================== ==================================================================================================================
Run, bad input                 Phase                First error
============================== ==================== ==================================================================================================================
train_commit, ``hold_count``   ``hold_wrong_w``     ``hold of 8192 cycles from W at the pins to the first header without ACK valid, expected 8191``
commit_hold, ``stale_w``       ``commit_w_reach``   ``COMMIT_DONEs with a wrong W that reached the DUT during its hold is 2, expected 21``
fab_mismatch, ``counters``     both                 ``CNT_FAB_CANCEL, the mismatched flit and those after it is 5, expected 6``, then ``CNT_FAB_ERR after 1 errors of 4 and 4 cycles is 1, expected 2``
lane_dead, ``skew``            ``skew_limit``       ``RX_MAP1 after lane A 1 cycle early at 0x084 reads 3fff3f8a, expected 3fff3fff``
============================== ==================== ==================================================================================================================

The faults of the first fold were set again in a scratch copy of the RTL of commit ``6f1d4e7``, with the folded bench of commit ``3edafac``, each behind a plusarg of that copy alone. The copy also carries the fabric error count of the frozen RTL behind ``fault_fab_err_cycles``, which raises ``fab_err`` in every differing cycle as before the fix. Without a plusarg, run ``train_commit`` of the copy passes. Each fault fails its run with BENCH FAIL:

* ``fault_hold_forever``, run ``train_commit``: phase ``hold_wrong_w`` gives ``ERROR 36530.3 ns, cycle 38779: DUT: link still up 20228 cycles after the commit started`` and ``hold not timed: W at the pins in cycle 20740, first header without ACK valid in cycle 0``. The timeout is now checked in this phase.
* ``fault_fab_err_cycles``, run ``fab_mismatch``: phase ``fab_mismatch`` passes, because its error lasts one cycle, and phase ``fab_err_event`` gives ``DUT request 01d00000000302ea has tag 13, expected 12`` and ``CNT_FAB_ERR after 1 errors of 4 and 4 cycles is 4, expected 1``, then 8 against 2 after the second error, as the old run did on the frozen RTL.
* ``fault_w_low8``, run ``commit_hold``: phase ``commit_stale_w`` fails as before (``DUT sent data flit 50 at TX word 6628, 46 words after its TX switch at W 6582, before COMMIT_DONE``), and phase ``commit_w_reach`` adds ``STATUS.TX_HOLD clear in 62 of 64 reads after a COMMIT_DONE with a wrong W``.
* ``fault_done_lost``, run ``commit_hold``: phase ``commit_hold`` fails its drain, and phase ``commit_stale_w`` gives ``STATUS.TX_HOLD still set 1002 cycles after the COMMIT_DONE with W 6582`` and ``no COMMIT_DONE with a wrong W reached the DUT during its hold``, as before.

``fault_fab_reset`` and ``fault_edge_early`` act on runs that this fold leaves unchanged and were not run again.

Run times of the second fold
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Times are wall-clock seconds of each run in the simulator that the sign-off uses, one run at a time as ``tests/run_bench.sh`` runs them. Before is commit ``6f1d4e7`` with 16 runs, with a load average of 1.4 at the start and 7.0 at the end. After is commit ``3edafac``, with a load average of 6.4 at the start and 8.1 at the end. Other builds of the testbench and two sign-off runs shared the machine during both. Simulated time is the last logged time of the run.

============== ============ ============ ============ ============
Run            Before (s)   Before (ns)  After (s)    After (ns)
============== ============ ============ ============ ============
train_commit   6.0          12,913       22.6         46,528
hold_wrong_w   8.4          18,900       see above
workload       3.2          7,133        3.6          7,133
replay         7.0          16,187       7.0          16,187
lane_dead      4.9          10,690       9.6          22,709
skew_limit     5.1          12,024       see above
remap          2.3          5,379        2.4          5,379
reset_core_fab 6.5          14,248       5.8          14,248
registers      6.9          14,418       6.6          14,418
reset_alone    7.7          16,040       7.4          16,040
gap_flit_edge  11.9         26,394       10.9         26,394
commit_hold    29.6         59,816       16.3         30,030
commit_w_reach 3.4          7,997        see above
ack_garble     3.0          6,648        2.7          6,648
fab_mismatch   4.2          10,108       6.4          19,604
fab_err_event  5.7          13,720       see above
============== ============ ============ ============ ============

The 16 runs took 115.8 s before (252,614 ns simulated, of which 93.2 s and 199,973 ns in the 12), and the folded 12 take 101.3 s (225,318 ns). The fold saves 27.3 us of simulated time: the block's hold of ``hold_timeout`` with its retraining (about 15 us), and the resets and trainings of ``hold_timeout``, ``commit_w_reach`` and ``fab_err_event``. ``train_commit`` is now the longest run, at 46.5 us, because it waits for two hold timeouts of 8,192 cycles. The bench simulates about 2.2 us a second on this machine under this load, so the 225 us of the 12 runs need about 100 s, and the sign-off's 40 s is not met. Sharing the trainings of ``reset_fab`` and ``reset_core``, or of ``gap_phase`` and ``flit_edge``, would change their stimulus, because each phase sets its own delays before its reset, and was not done. The cost of the testbench's own processes was not profiled.
