Landing check time
==================

The landing checks (``make ci``, which ``.ci/run`` calls) ran their 14 steps one after another and took 62 to 73 minutes. They now run side by side, each step as soon as the steps it needs have passed. Run ``ci-parallel-2`` took 25 min 5 s on commit ``b40c9db``, with every step passing, on a machine that other jobs kept busy throughout.

Order of the steps
------------------

Synthesis comes before both early checks, the three equivalence checks and the partition's placement. The partition's placement comes before the top's placement, the partition's early check and the placed partition's equivalence, and the top's placement comes before the floorplan check. The bench, coverage, mutants and unit steps need nothing and start at once. The top's placement also waits for the top's early check. That check reads the partition's abstract when it exists, and the top's placement writes the abstract, so the check still runs without it, as it did in the sequential order.

Each sign-off run writes its own folder ``build/ci/NAME``, because a run empties its folder first, and the top's bench, mutants and early runs would otherwise share ``build/signoff/mataram_d2d``. Synthesis and the partition's placement are built once, by their own steps, before any step whose make target reads them starts, so no two make calls build the same file at the same time. Each step's log stays in ``build/ci/NAME.log``. A step whose needed step failed is not run and counts as failed, and the last line still gives the steps that passed and failed.

Cores
-----

Every step's thread count is pinned on its command line. A step starts when its share of ``CI_CORES`` (12 unless set, to leave 3 of the 15 cores to other work) is free, in the order of the list in ``scripts/ci_checks.sh``, so the mutants step, the longest, is started first. The share is the average number of cores the step kept busy, its CPU time over its time, in run ``ci-parallel-1``. The step ``bench-extra`` has gone since, and the step ``bench-four-state`` came later, with a share of 3 from its run on 3 threads. A sign-off run gets a ``-j`` above its share, because most of its time goes into simulator compiles that a single large file holds up, and its own pool lets a build start only when its cores are free. Run ``ci-strict`` (commit ``dc57740``) counted each step's whole thread count instead, with the top's bench at ``-j 3``: its bench build waited 9 min 44 s for its coverage build, and the synthesis chain, held to 4 cores, had reached only the partition's early check after 17 minutes, when the run was stopped.

================================== ============================================ =====
Step                               Threads                                      Share
================================== ============================================ =====
``top-mutants``                    sign-off ``-j 6``                            3
``top-bench``                      sign-off ``-j 8``                            2
``partition-bench``                sign-off ``-j 6``                            1
``top-early``, ``partition-early`` sign-off ``-j 4``                            2
``synthesis``                      4, set in the synthesis script               1
``partition-place``, ``top-place`` ``FLOW_THREADS=4``                           2
the three equivalence steps        4 in the checker and in the router           2
``floorplan-check``                1                                            1
``unit``                           simulator builds ``-j 3``, ``SIM_THREADS=3`` 2
``bench-four-state``               four-state simulator, ``SIM_THREADS=3``      3
================================== ============================================ =====

Results
-------

Both runs were made in a fresh clone with ``HOME=$(mktemp -d) bash .ci/run`` (its package install worked) and ``CI_CORES=12``. Start and end are minutes after the checks began, and CPU is the user and system time of each step's processes.

================================ ========================== ===== ===== ===== ======= =====
Step                             Needs                      Start End   Time  CPU (s) Cores
================================ ========================== ===== ===== ===== ======= =====
``top-bench``                    none                       0:00  14:28 14:28 1796    2.1
``partition-bench``              none                       0:00  14:10 14:10 875     1.0
``unit``                         none                       0:00  8:39  8:39  741     1.4
``bench-extra``                  none                       0:00  16:16 16:16 995     1.0
``top-mutants``                  none                       0:00  25:05 25:05 4032    2.7
``synthesis``                    none                       0:00  1:53  1:53  140     1.2
``top-early``                    synthesis                  4:44  9:40  4:56  491     1.7
``top-equivalence-rtl``          synthesis                  11:43 11:52 0:09  26      2.9
``partition-place``              synthesis                  1:53  4:44  2:51  183     1.1
``partition-early``              partition-place            8:39  14:30 5:51  808     2.3
``partition-equivalence-rtl``    synthesis                  11:08 11:43 0:35  71      2.0
``partition-equivalence-placed`` partition-place            11:52 11:59 0:07  20      2.9
``top-place``                    partition-place, top-early 9:40  11:08 1:28  121     1.4
``floorplan-check``              top-place                  11:08 11:19 0:11  8       0.7
================================ ========================== ===== ===== ===== ======= =====

Run ``ci-parallel-1`` (commit ``3a7de1f``) gave the top's bench 3, synthesis 2, the partition's bench 2 and the extra bench runs 2. The extra bench runs then waited for a free share until 13:35 and ended last, at 28:09, after the mutants (27:04). Run ``ci-parallel-2`` gave the shares of the table above, and the extra bench runs started at once.

================================ ============== ================= =================
Step                             Sequential (s) ci-parallel-1 (s) ci-parallel-2 (s)
================================ ============== ================= =================
``top-bench``                    600            953               868
``partition-bench``              508            896               850
``unit``                         255            503               519
``bench-extra``                  622            874               976
``top-mutants``                  988            1624              1505
``synthesis``                    63             127               113
``top-early``                    173            335               296
``top-equivalence-rtl``          9              10                9
``partition-place``              72             184               171
``partition-early``              208            421               351
``partition-equivalence-rtl``    32             37                35
``partition-equivalence-placed`` 5              7                 7
``top-place``                    66             105               88
``floorplan-check``              8              10                11
================================ ============== ================= =================

The sequential figures are those of the last clean landing run. Every step took 1.0 to 2.6 times as long side by side, and most of that is the load of other jobs. The one-minute load average had a median of 14.1 on 15 cores during ``ci-parallel-1`` and 11.0 during ``ci-parallel-2`` (peak 25.6), while the checks themselves kept 6.3 and 6.8 cores busy on average.

Critical path
-------------

The total is set by the mutants step alone. Before its first mutant runs it reads the RTL (1 min 23 s in ``ci-parallel-2``), draws and writes the mutated design (1 min 12 s), turns it into C++ (2 min 30 s) and compiles it (10 min 19 s), mostly on one core. Of the 13 object files of that compile, 12 were done after 1 min 18 s, and the last, the testbench module's own C++ (``mataram_d2d_tb``, a single 10 MB file), took 10 minutes alone, so more threads do not shorten it. The same file holds up the top's bench and coverage builds and the extra bench runs' build. The mutant runs and proofs take the rest. Every other chain ends well before it: the synthesis chain (synthesis, both placements, both early checks, the equivalence steps and the floorplan check) by 14:30, the top's bench by 14:28 and the extra bench runs by 16:16.

The whole run used 10,307 s (2 h 52 min) of CPU time, which on 12 free cores is 14 min 19 s. With the machine to itself, the mutants step took 16 min 28 s in the sequential run, which is about the least that the checks can take until the mutants' compile gets shorter.

Smaller testbench build
-----------------------

Commit ``f3c569e`` cut the testbench module's C++ from 11.1 MB to 5.0 MB (record Testbench build), and the step ``bench-extra`` had gone before. Run ``ci-bus`` on that commit, in a fresh clone with ``HOME`` empty, ``CI_CORES=12`` and the machine otherwise idle but for one simulator build in its first nine minutes, passed all 13 steps in 17 min 15 s. The mutants step still ends last, but its build of the bench now takes 5 min 13 s (1 min 21 s to convert, 3 min 52 s to compile) against 12 min 49 s in ``ci-parallel-2``. After that build come its mutant runs (7 min) and its proofs (2 min 40 s), and every other step has ended by 8:25.

================================ ========================== ===== ===== ===== ======= =====
Step                             Needs                      Start End   Time  CPU (s) Cores
================================ ========================== ===== ===== ===== ======= =====
``top-mutants``                  none                       0:00  17:15 17:15 3720    3.6
``top-bench``                    none                       0:00  6:07  6:07  1003    2.7
``partition-bench``              none                       0:00  5:11  5:11  473     1.5
``unit``                         none                       0:00  6:12  6:12  685     1.8
``synthesis``                    none                       0:00  1:25  1:25  135     1.6
``partition-place``              synthesis                  1:25  2:59  1:34  178     1.9
``top-early``                    synthesis                  1:25  6:09  4:44  508     1.8
``partition-early``              partition-place            2:59  8:25  5:26  779     2.4
``top-place``                    partition-place, top-early 6:09  7:20  1:11  123     1.7
``floorplan-check``              top-place                  7:20  7:28  0:08  7       0.9
``partition-equivalence-rtl``    synthesis                  6:07  6:38  0:31  75      2.4
``top-equivalence-rtl``          synthesis                  6:12  6:23  0:11  28      2.5
``partition-equivalence-placed`` partition-place            6:23  6:28  0:05  17      3.4
================================ ========================== ===== ===== ===== ======= =====

On commit ``8670dc2``, with the bench case of commit ``68dbac5``, a fresh clone with ``HOME`` empty passed all 13 steps in 16 min 56 s in the same way (run ``ci-case``), the mutants step again last.

The landing check of the previous release, on commit ``c240188`` with ``CI_CORES=8`` beside a whole sign-off run, took 33 min 32 s. The 20 minutes are now met on an idle machine. What bounds the time is the mutants step: its build of the bench, then the mutant runs, whose length follows the bench's own run time (record Testbench build).

Four-state step
---------------

Commit ``53d2168`` adds the step ``bench-four-state``, the 12 runs in the four-state simulator on 3 threads. Run ``ci-idle`` on commit ``a6a2f43``, in a fresh clone with ``HOME`` empty, ``CI_CORES=12`` and the machine otherwise idle, passed all 14 steps in 18 min 39 s (18 min 47 s with the package install). The new step ended at 4:05 and kept 4.6 cores busy against its share of 3, so the partition's placement and the top's early check, which wait for a free share, started at 4:05 instead of at the end of synthesis (2:11). Every step of that chain still ended by 12:02, and the mutants step alone set the total, 1 min 24 s more than in run ``ci-bus``. Its mutant runs follow the bench's run time, which varies between runs with the same logs (record Testbench build), so the difference was not traced further.

================================ ========================== ===== ===== ===== ======= =====
Step                             Needs                      Start End   Time  CPU (s) Cores
================================ ========================== ===== ===== ===== ======= =====
``top-mutants``                  none                       0:00  18:39 18:39 3550    3.2
``top-bench``                    none                       0:00  8:06  8:06  1287    2.6
``partition-bench``              none                       0:00  7:06  7:06  606     1.4
``unit``                         none                       0:00  9:30  9:30  971     1.7
``bench-four-state``             none                       0:00  4:05  4:05  1138    4.6
``synthesis``                    none                       0:00  2:11  2:11  183     1.4
``partition-place``              synthesis                  4:05  5:47  1:42  210     2.1
``top-early``                    synthesis                  4:05  8:44  4:39  514     1.8
``partition-early``              partition-place            5:47  12:02 6:15  900     2.4
``top-place``                    partition-place, top-early 8:44  10:09 1:25  153     1.8
``floorplan-check``              top-place                  10:09 10:18 0:09  8       0.9
``partition-equivalence-rtl``    synthesis                  8:06  8:45  0:39  86      2.2
``top-equivalence-rtl``          synthesis                  8:45  8:56  0:11  28      2.5
``partition-equivalence-placed`` partition-place            8:56  9:02  0:06  21      3.5
================================ ========================== ===== ===== ===== ======= =====

On the same commit, run ``ci-rebuild`` (``CI_CORES=8``, beside a whole sign-off that laid both levels out from an empty build folder) passed all 14 steps in 24 min 41 s, and run ``ci-answers`` on commit ``1dc885b`` (``CI_CORES=8``, beside a whole sign-off) in 27 min 7 s. A first try of run ``ci-rebuild`` cleared the whole environment instead of ``HOME`` alone, and its synthesis failed at once for want of the flow's install path, which the environment gives, so that try is not counted.

Open
----

* Run ``ci-parallel-2`` did not reach 20 minutes on the shared machine: the mutants step alone took 25 min 5 s, against 16 min 28 s in the sequential run. Run ``ci-bus`` did, on an idle machine. On a loaded one the checks take longer, as the earlier runs show.
* The shares come from one run on a loaded machine, and a step that keeps more cores busy than its share makes the others slower, not wrong.
* The lock check reported N/A in both runs, which were made in a clone under ``/tmp``. It was not compared with a run in the project's own folder.
