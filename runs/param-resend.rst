A lost PARAM answer before a start, and a lane that places a decision and dies
==============================================================================

Two defects of the trainer of commit ``e7d57f5``, seen at the block's ports in simulation at ``DESKEW_DEPTH`` 3 and 6, are mended here (design review DR-42 to DR-45), with the two top layouts and the flow changes that the larger trainer needed. The partition's RTL did not change.

The defects
-----------

*A lost answer to the far die's PARAM, then a start of this die before the far die's resend.* A die that answered the far die's PARAM while idle (LINK_EN low), or while it waited in its exchange (the answer then carries WAITING), and lost that answer, started before the far die resent it: LINK_EN rose, or software wrote RETRAIN. The start cleared the trainer's record of the far PARAM. The far die resent its PARAM with the same tag 1,024 cycles after the first, and this die's sideband answered it from its memory of the last request carried out, without telling the trainer. The far die then had its answer and this die's new PARAM and went on, while this die waited in TRAIN_STATE 1 for a far PARAM that never came again, until the 65,536-cycle watchdog: STATUS read ``00004001`` 20,000 cycles after LINK_EN, and the link came up 65,390 to 65,740 cycles after the start, where the documents give a lost message the cost of one resend.

*A lane that places the last alignment's decision with its own marker and dies before that alignment's check.* With lane 29 of partition 1 silent from the start, the first decision is taken at the cap and the trainer aligns again without it. Lane 63 of partition 2, ``DESKEW_DEPTH`` - 1 cycles later than every other lane with its gap after word 3, then places the second decision, and it dies 20 to 220 cycles into that check. After a further alignment a check was final unless the cap had taken its decision, so the link came up with both lanes mapped out but the read schedule on the dead lane's marker: every flit reached ``fab_rx_valid`` 8 cycles (depth 3) or 11 cycles (depth 6) after the last good lane's word, against the 6 that the requirements allow.

The mends and their reviews
---------------------------

The first mend (commit ``abd6449``) had the sideband report a resent PARAM that it answers from memory (``ind_param_again``), and the trainer record the far PARAM from it; and it had the trainer note the RX lanes that were on in each measurement and align again after any check that finds one of them bad, up to four alignments. A reviewer who had no part in it worked cases on two dies running the RTL, in a scratch copy of the two-die unit test, and showed three faults:

* The resend record let two dies restart each other every 20 cycles without end, so that no state lasted long enough for the watchdog: with one lost answer and this die's start within a cycle of its sideband answering the resend, or with two lost messages and a start anywhere in the resend period, the link was never up in 150,000 cycles, where the RTL before came up in 6,589 to 7,613 (DR-44).
* A lane bad of its own that shows only a FIFO error with its marker found, early beyond its limit or dropping words, is kept on by the schedule-fault rule at every alignment, so it failed every check while on and every training with one ran four alignments (10,391 cycles against 6,583), and a word-dropping latest lane placed all four decisions (DR-45).
* Bench run ``lane_dead`` failed in its cases of lanes beyond the cap with code 2 instead of 3, since a check in which every lane failed aligned again with no lane on.

Commit ``666d207`` answered them. A far PARAM that restarts training no longer counts toward ending the new exchange: the restarted die waits for a later far PARAM, an answer with WAITING, or a resend answered from memory. A lane kept on for a schedule fault is kept only once in a row, unless the cap took the decision that it failed under. A later check aligns again only for a bad lane that was on in a partition whose ``mark_last`` came in the decision cycle, since only those can have placed it, and not when every lane failed. A second review then found one lost message on an ordinary retraining costing the watchdog under ``666d207``: the restarted die, with no record of the far PARAM, answered and dropped the far die's TRAIN, whose WAITING answer had been lost, and then waited in TRAIN_STATE 2 for it (73,210 cycles, 151 of 3,850 swept runs). Commit ``16b8293`` keeps two records, one that lets the far TRAIN count and is set by any far PARAM, and one that ends the exchange and which a restarting PARAM does not set. A third sweep of 4,112 runs on ``16b8293`` found no endless restart and no watchdog wait that the RTL before the mends did not have; nine waits that ``49b6ef7`` has too remain (DR-46, below).

Bench and unit cases
--------------------

Written by testbench authors other than the RTL's:

* Phase ``param_answer_lost`` of run ``train_commit``: the block's answer to a far PARAM of tag 4, 9 or 15 is lost and LINK_EN is written 68, 180 or 298 cycles later; or the block waits in its exchange, its WAITING answer to a far PARAM of tag 3, 7 or 12 is lost and RETRAIN is written 90, 480 or 850 cycles later. The link must be up within 16,024 cycles of the write (one training of 15,000 at most plus one resend), with one PARAM from each die, no far die restart, and traffic after it. On the RTL of ``e7d57f5`` each case ends ``link not up 16039 cycles after the DUT's training started (STATUS 00004001, TRAIN_STATE 1)`` at depth 3 and 6; on ``16b8293`` the link is up 4,724 to 5,506 cycles after the write.
* Phase ``dies_after_placing`` of run ``lane_dead``: the case above, with the lane dying 20, 120 or 220 cycles into the second check. On ``e7d57f5`` it fails with ``RX latency 8 cycles from the last good lane, above the limit of 6`` (11 at depth 6); on ``16b8293`` it trains in four alignments (about 10,250 cycles) and every flit takes 6 cycles.
* Two earlier cases of run ``lane_dead`` follow the new rule: lane 44 of partition 2, which loses the marker of its second aligning read, is now kept after one more alignment instead of being mapped out, and a lane that dies in the second lock wait takes four alignments and shows RX_MARK_MISS. Their new checks fail on ``e7d57f5``.
* The two-die unit test (``make unit``) gains the reviews' decisive cases: three LINK_EN cases and a RETRAIN case of the lost answer (the watchdog, 75,935 cycles, on ``49b6ef7``), a two-loss case and restarts 9 to 13 cycles after the far resend (never up on ``abd6449``), the lost WAITING answer after a restarting PARAM (the watchdog, 77,019 cycles, on ``666d207``), and a lane with a FIFO error at every check (four alignments on ``abd6449``, three at most now). All pass on ``16b8293`` in 10,393 to 11,459 cycles.

On ``16b8293`` all 12 bench runs pass at depth 3. At depth 6, from a scratch copy of the package, runs ``train_commit`` and ``lane_dead`` show only their known failures, phase ``skew_limit`` and ``replays is 2, expected 0``, and the new phases pass.

Layouts
-------

Only the top changed. Its synthesis grew from 17,943 to 20,160 cells (4,146 registers), for the lane masks of the new rules. Each layout below was judged with the sign-off's slack and electrical checks (``signoff run ... --only``), or with the route ECO's own timing where it says so.

=================== ========================= ================================================= ===============================================
Run                 Top RTL and flow          Sign-off checks                                   Outcome
=================== ========================= ================================================= ===============================================
``resend-first``    ``abd6449``               slack: setup -10.7 ps, ``fab_tx_valid[0]``        the valid's window, next row
``resend-second``   ``666d207``, clock pass   slack: setup +12.9 ps, hold +4.6 ps               the clock pass delayed nothing
``resend-third``    ``16b8293``               route ECO: setup about -15 ps on all four valids  the clock pass reached -9.2 ps; tree hook added
``resend-clock``    tree hook                 slack PASS +5.4 / +4.0 ps; slew: 7 pins, 86.5 ps  detoured nets in the north corridor
``resend-slew56``   repairs aim at 56 ps      slack PASS +5.4 / +4.4 ps; slew: 9 pins, 86.1 ps  kept, with the transition ECO
``resend-slew45``   repairs aim at 45 ps      setup -29.7 ps; slew: 3 pins, 83.5 ps             dropped
=================== ========================= ================================================= ===============================================

*The valid's window.* ``fab_tx_valid`` enables the load of every T1 register of its partition, whose view gives the pin about 145 ps of setup at SS, and its window between setup at SS and hold at FF is 6 to 15 ps wide. The port budget counts from the mean clock arrival at the top's registers, while the tree meets each partition clock pin on the partition's insertion delay within its 40 ps skew target, so the four pins moved together by up to 15 ps against the budget from one layout to the next. The route ECO got a clock pass (commit ``d3c1561``) that steps the buffers clocking only one partition pin to the slow Vt, about 6 ps each, but in the third layout only one such buffer fed ``u_mod1`` and ``u_mod2``. The post-tree hook now times each partition's inputs on the placement's parasitics and puts a BUFx6f before any partition clock pin whose inputs have under 10 ps of setup, at most two, before the repairs pad the inputs' hold (commit ``dc41af6``). In the fourth layout it put two before each pin (``u_mod0`` -27.4 to +1.0 ps on the placement's estimate), and the sign-off read ``fab_tx_valid`` setup +5.4 to +8.6 ps and hold +4.0 to +8.7 ps.

*Transition.* The same layouts took 7 to 9 data pins over the 70 ps limit at SS, all at (440 to 475, 130 to 135) um, where the detailed router detoured short nets of the trainer to three to six times their placed length: ``_24054_`` (INVx2) drove 60 um of wire to three loads within 10 um of it. That corridor holds about 5,800 cells in 65 by 25 um. A quarter, then a tenth, of M2 to M5 and of M2 and M3 taken there at global route overflowed; ``PLACE_DENSITY`` 0.40 left a short on M4 at (459.7, 132.6) um; the repairs aiming at 45 ps inserted 3,046 buffers and lost 30 ps of setup. The flow now aims the repairs after global route at 56 ps, and the route ECO's slew pass sizes up the drivers of the pins still over the limit on the detailed route, before the fill, and routes the touched nets again (commit ``b7141c8``). On the 56 ps layout it sized up six drivers and the router ended with no violation.

Sign-off
--------

Runs ``param-resend-partition`` and ``param-resend-top`` are one ``make signoff`` at commit ``b7141c8`` on the build folder of the trials, whose synthesis was that of ``16b8293``; both levels were laid out again by it. The partition came out to the same DEF as before (md5 ``8f7be3cb``); the top's DEF is new (md5 ``db2cbed9``). The post-tree hook put two buffers before each partition clock pin, the slew pass sized up six drivers, the clock pass delayed nothing, and the hold pass stepped the port buffer of ``fab_tx_valid[1]`` from SL to L. It gave::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mataram_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    cell_counts: mataram_d2d: FAIL, 8 cells of no known kind, first {partition_clock_buffer_0 (BUFx6f_ASAP7_75t_L)} ...
    signoff: 1 of 11 steps failed

The cell count did not know the new clock buffers. It now counts them with the clock tree, and ``make cell-counts`` then passed on the same layouts (``runs/cell-counts.txt``); the other ten project steps passed in the run.

========================================== =================== ========================
Figure                                     ``fail-codes-*``    ``param-resend-*``
========================================== =================== ========================
Top setup at SS, sign-off                  +5.0 ps             +5.6 ps
Top hold at SS and FF, sign-off            +24.6 / +5.5 ps     +24.1 / +4.0 ps
Flat timing, func                          setup +5.3 ps       setup +6.1 ps, hold +3.9
Top synthesized cells                      17,943              20,154
Top placed cells, own                      49,996              56,020
Top data transition at SS                  56.7 ps             64.6 ps
Power at TT, block                         282.7 mW            285.4 mW
Coverage, top, lines and branches          97.8% / 95.4%       98.3% / 95.7%
Mutants caught, all and control, top       28/30, 18/20        28/30, 18/20
Mutants caught, all and control, partition 28/30, 17/20        27/30, 17/20
Bench in sign-off                          90 s and 88 s       125 s at both levels
========================================== =================== ========================

The partition's draw has a new survivor, 13, the read pointer of lane 44 on an aligning read without its marker: phase ``lane_dead`` caught it while lane 44 was mapped out with that fault's FIFO error, and now that the further alignment keeps lane 44, the fault's effect is cleared by that alignment. It is not traced further and has no better test yet. The top's survivors are the four of earlier runs.

The landing checks passed all 14 steps at ``b7141c8`` from a fresh clone with an empty ``HOME`` and ``CI_CORES=4``, in 42 min 50 s beside the layouts and this sign-off (run ``ci-param-resend``); at ``d8c934e`` they passed in 42 min 33 s.

Not run or not checked
----------------------

* DR-46, open: both dies get RETRAIN 16 to 20 cycles apart, the later one is restarted by the other's PARAM and by its own RETRAIN before its PARAM goes out, and the other's WAITING answer is lost. The far TRAIN is then dropped and the link waits for the watchdog (73,192 cycles). The RTL before the mends has it too, and it has no bench or unit case.
* The fourth check is final, so a lane that places the fourth decision and fails before its check leaves the schedule on its marker; a lane kept on for a schedule fault and dying after its aligning read in the third alignment leaves a capped fourth decision. Both need several lane faults in one training, and no case builds them.
* Phase ``param_answer_lost`` bounds the link-up at 16,024 cycles, three times a training, so a mend that wasted a few thousand cycles would pass it; the unit cases bound it at 12,440. The far die model records a TRAIN in its PARAM state and does not drop it on a later PARAM, unlike the interface document; it did no harm here.
* Phase ``dies_after_placing`` cannot see at the ports that lane 63 placed the second decision; the 8- and 11-cycle latencies on ``e7d57f5`` show it. The unit case of the restart window is hit by timing (9 to 13 cycles after the resend) and could pass a broken trainer if the sideband's latency changed.
* The new phases ran at depth 6 only from a scratch copy of the package, and the unit cases at depth 3 only.
