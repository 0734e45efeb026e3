Bench run time
==============

The sign-off's bench builds the testbench once in the simulator and runs the 12 runs from that build, side by side. Its note adds the CPU seconds that the simulator reports for each of the 12 runs, and holds the sum against 40 s because gate-level simulation and mutants repeat every run many times. The 12 runs simulate 225,318 ns (239,400 core cycles), so 40 s asks for about 5.6 us simulated a second. The bench ran at 2.4 to 2.6 us a second, and the note read 82 to 104 s on a loaded machine.

You repeat the measurements below with the simulator options of the sign-off, which it chooses itself: ``--timing --x-initial unique --x-assign unique --output-split-cfuncs 1000``, one thread, no trace, and the C++ compiled at ``-O1``. The design file can only add defines and a timescale, so no build option is the project's to set. The bench uses no DPI and no trace, neither it nor the RTL has an assertion, and a run prints 23 to 156 lines.

.. code-block:: sh

   verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL -DUNIT_DELAY= \
     --cc --main --exe --prefix Vbench --top-module mataram_d2d_tb -o bench --x-initial unique --x-assign unique \
     --output-groups 4 --output-split-cfuncs 1000 -Mdir build/base/obj -f tb/bench.f
   make -C build/base/obj -f Vbench.mk -j 3 OPT_FAST=-O1 OPT_GLOBAL=-O1
   build/base/obj/bench +verilator+seed+1 +test=train_commit +period_ns=0.941176
   perf record -F 499 -o train_commit.data build/base/obj/bench +verilator+seed+1 +test=train_commit +period_ns=0.941176
   perf report -i train_commit.data --no-children --sort symbol -g none

Compile and run
---------------

At commit ``fa17f1d`` one build took 114 s to convert and 780 s to compile with three jobs, and the 12 runs then took 85.9 s of CPU in all. Almost all of the compile is one C++ file of 11 MB, the testbench module's, which holds the whole test sequence as one coroutine of 163,418 lines: every test task and each of its hundreds of register accesses is inlined into it. The changes of this record left the build as it was (87 s and 766 s on a less loaded machine). The sign-off compiles this file again for its bench, gate-level simulation and mutants, so it costs more than the 12 runs. Keeping the test tasks out of line, so that the file would split, was tried with the simulator's ``no_inline_task`` pragma on every task of the testbench and the bus master. The simulator refuses it for a task that reads a module variable, which every one of them does::

   %Error-IMPURE: tb/mataram_d2d_tb.sv:839:18: Unsupported: External variable referenced by non-inlined function/task: 'reg_write'
   %Error-IMPURE: tb/d2d_ahb_master.sv:118:18: Unsupported: External variable referenced by non-inlined function/task: 'ahb.read32'

A single process that makes every bus transfer for the test tasks would keep the transfer code once. It was not tried here, and record Testbench build gives its result at a later commit: the file fell to 5.0 MB.

Where the run time goes
-----------------------

The simulator's own profile needs a build of its own, so the runs were sampled with ``perf record`` on a build with the sign-off's options. Shares are of the samples of one run. The partition model is the four ``d2d_module`` copies with their CRC trees, and scheduling is the simulator's work at each time step to find and call what an event triggered. The active region has 553 triggers, of which 544 are the lane clocks of the partitions' clock gates, and every one is looked at in every time step.

===================================== ============ ============ ============ ============
Share of run time                     train_commit workload     train_commit workload
                                      before       before       after        after
===================================== ============ ============ ============ ============
Partition model                       41.2%        45.8%        46.7%        47.0%
Scheduling, triggers and calls        25.5%        25.0%        28.0%        29.7%
Far die                               21.3%        16.4%        9.0%         9.9%
PHY channel                           4.2%         4.1%         5.4%         5.6%
Other testbench processes             6.2%         6.6%         6.7%         6.1%
Simulator run time and C++ library    2.8%         2.1%         3.1%         2.7%
===================================== ============ ============ ============ ============

The far die's flit CRCs ran bit by bit through the model's functions: a CRC-32 over 2,048 bits for each received word and each new data flit, and two header terms of 2,048 bits each for every word sent. Two of those loops alone took 12.7% of ``train_commit``::

   8.51%  Vbench_mataram_d2d_tb___act_sequent__TOP__mataram_d2d_tb__16
   6.68%  Vbench_mataram_d2d_tb___act_sequent__TOP__mataram_d2d_tb__16(Vbench_mataram_d2d_tb*)::{lambda()#212}::operator()
   5.99%  Vbench_mataram_d2d_tb___act_sequent__TOP__mataram_d2d_tb__16(Vbench_mataram_d2d_tb*)::{lambda()#35}::operator()

Both lambdas are loops of ``crc32_bit``, with its XOR of the polynomial 04C11DB7, and the first line is the far die's clock process. The rest of the testbench is spread over the per-lane loops of the far die (deskew, spreading and gathering 272 lanes), the channel's 544 delay lines, the monitors and the scoreboard, each about 3% of a run or less.

Changes
-------

* The far die takes its CRCs from a byte table and one term per header bit (``crc_table`` and ``header_terms``), both built at time zero from the model's own ``crc32_byte`` and ``header_crc_term``. The CRC is linear, so the results are the model's. Against the model, 3,000 random flits and 3,032 headers gave 18,032 equal results and no difference.
* The channel keeps the arrival of each word place's last lane, which the lane monitor asks for in every cycle, and finds it again only after a delay or a gap point changed.
* The split of a fabric error event (phase ``fab_err_event``) was a process that woke 0.02 ns after every rising edge to look for a split. The fabric driver now waits the same 0.01 ns after its own drive only while a split is asked for, which takes an empty time step out of every cycle. A split is asked for only at a rising edge, so it starts in the same cycle as before.

Every run's log is the same as before, line for line: each note and its time, each error count, each FIGURE line and the closing count of checks. The times below are the least user CPU seconds of three rounds on the shared machine, at a load average of 9 to 14: two with each run of both builds side by side, and one with the two one after the other. The 12 runs take 13% less CPU.

============== ============ ============ ============
Run            Time (ns)    Before (s)   After (s)
============== ============ ============ ============
train_commit   46,528       20.4         15.0
workload       7,133        2.9          2.7
replay         16,187       6.1          5.5
lane_dead      22,709       8.2          7.2
remap          5,379        1.8          1.8
reset_core_fab 14,248       5.0          4.7
registers      14,418       5.6          5.4
reset_alone    16,040       6.7          5.7
gap_flit_edge  26,394       8.8          8.5
commit_hold    30,030       12.1         10.5
ack_garble     6,648        2.1          1.6
fab_mismatch   19,604       6.3          5.9
All 12         225,318      85.9         74.5
============== ============ ============ ============

Faults and bad inputs
---------------------

The faults of record Bench runs folded into the sign-off's 12 were set again in a scratch copy of the RTL, each behind its plusarg in that copy alone, and built with the bench of this record. Without a plusarg ``train_commit`` passes. Each fault fails its run with BENCH FAIL in the phase that it was written for, with the errors of that record at the times that it gives:

===================== ============== ==================== ===============================================================================================================================================================
Fault                 Run            Phase                First errors in the phase
===================== ============== ==================== ===============================================================================================================================================================
fault_fab_reset       reset_core_fab reset_fab            ``DUT request 01000000001302b9 has tag 0, expected 13``
fault_edge_early      gap_flit_edge  flit_edge            ``the first training: partition 0 lane 0 RX_ERR_CNT is 0, expected 1``
fault_hold_forever    train_commit   hold_wrong_w         ``DUT: link still up 20228 cycles after the commit started``
fault_w_low8          commit_hold    commit_stale_w       ``DUT sent data flit 50 at TX word 6628, 46 words after its TX switch at W 6582, before COMMIT_DONE``
fault_w_low8          commit_hold    commit_w_reach       ``STATUS.TX_HOLD clear in 62 of 64 reads after a COMMIT_DONE with a wrong W``
fault_done_lost       commit_hold    commit_hold          ``drain: 6 flits to the far die and 0 to the fabric still missing after 6000 cycles``
fault_done_lost       commit_hold    commit_stale_w       ``far die received flit 100015f3: 5 flits lost before it, from flit 100015ee``, then ``STATUS.TX_HOLD still set 1002 cycles after the COMMIT_DONE with W 6582``
fault_fab_err_cycles  fab_mismatch   fab_err_event        ``DUT request 01d00000000302ea has tag 13, expected 12``, then ``CNT_FAB_ERR after 1 errors of 4 and 4 cycles is 4, expected 1``
===================== ============== ==================== ===============================================================================================================================================================

The bad inputs ``hold_count`` (``train_commit``), ``stale_w`` (``commit_hold``), ``counters`` (``fab_mismatch``) and ``skew`` (``lane_dead``) each fail their run with logs equal to those of the bench before the change.

Sign-off
--------

The sign-off's bench check passes at both levels on this record's bench, with the figures of the bench before it (``bench_hold_cycles=8192``, 1,600 flits each way, latencies of 6, 6 and 3 cycles, fabric error counts 1 and 2). Both runs were made while other builds loaded the machine, so their notes are higher than the times above. Each run reads SIGNOFF PARTIAL, as every run with ``--only`` does:

.. code-block:: sh

   signoff run signoff/mataram_d2d.toml --only bench --out build/so-bench -j 2
   signoff run signoff/d2d_module.toml --only bench --out build/so-bench-mod -j 1

=========== ================================ =======================================================================
Level       Verdict                          Note
=========== ================================ =======================================================================
mataram_d2d PASS, 16 of 16 items passed      ``the runs took 97 s in all; over 40 s makes gatesim and mutants slow``
d2d_module  PASS, 15 of 15 items passed      ``the runs took 94 s in all; over 40 s makes gatesim and mutants slow``
=========== ================================ =======================================================================

The same check on a copy of commit ``fa17f1d`` (``--out build/so-bench-base``) also passed, with ``the runs took 114 s in all`` at a load average of about 15. The two builds of the sign-off, run side by side run by run in two rounds at a load average of 14 to 17, took 106.5 s and 92.6 s of CPU, the least of each run, which is 13% less after the change as in the table above.

What is left
------------

The 40 s is not met: the 12 runs take about 75 s of CPU at a load average of 9 to 14, and 93 s at 14 to 17. The partition model and the simulator's scheduling of its triggers take about three quarters of every run, and the RTL and the sign-off's simulator options are fixed, so the testbench alone cannot bring the runs under 40 s. The testbench's processes are now about a fifth of a run, so no change to them can save more than about 15 s. Running the 12 side by side does not lower the note, which adds the runs' CPU seconds, and the sign-off already runs them so.

Not checked or not measured:

* The gains of the channel's arrival cache and of the split's time step were not measured alone. Each change needs a build of about 15 minutes, and they are inside the 13% measured with the CRC tables.
* The times come from a machine shared with other builds, so a run can differ by 15% from one round to the next (``registers`` took 5.4 to 6.4 s after the change with the same log).
* The far die's tables follow the model's CRC functions only while the header term stays linear, as every CRC is.
* The channel's arrival cache is marked stale only by ``set_delay`` and ``set_gap_point``. A later test that wrote the channel's ``delay`` or ``gap_point`` arrays directly would time ACKs and latencies on old values. No test does so now.
* The split of ``fab_err_event`` now starts only if ``split_left`` is set 0.01 ns after the rising edge as well as 0.02 ns after it. A split asked for between the two would start a cycle later. The test asks for it at the rising edge.
* The four-state simulator's bench runs (``tests/run_bench.sh --four-state``) and the landing checks' own build of the bench (``make bench``) were not repeated.
* The simulator's own profiler was not used, because it needs a build of its own, and ``perf`` on the build with the sign-off's options was used instead.
