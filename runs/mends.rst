Mends after release 1.0
=======================

Six defects of release 1.0 (commit ``55c185f``) were seen at the block's ports, and each is mended in the RTL with a bench case that fails on the release RTL and passes on the mend. Both levels were then laid out once more from the mended RTL and signed off again. The deskew skew tolerance, which misses the requirements by one word in its worst case, is stated as a miss in the README and the integration notes and is not changed.

Bench cases
-----------

Run ``mends-before`` is the bench of commit ``e4387b7`` with the RTL of release 1.0 put back (``git checkout 55c185f -- rtl/`` in a scratch worktree), runs ``lane_dead``, ``reset_core_fab``, ``train_commit``, ``remap`` and ``registers``. All five fail. A run stops at its twentieth error, so run ``lane_dead`` stopped before its case of a lane that arrives ``DESKEW_DEPTH`` cycles early, which was seen to fail on the release RTL only in a scratch build (``training failed with STATUS 0000034f instead of mapping the lane out``). Run ``mends-after`` is the same bench on the mended RTL, where all 12 runs pass.

========================================= ================================= =============================================================================================================
Defect                                    Run and phase                     First error in run ``mends-before``
========================================= ================================= =============================================================================================================
A stale TX_START acted on                 ``lane_dead``, ``lane_gated``     ``lane 156 dead: the training after a restart in READY failed, STATUS 0000034f with FAIL_CODE 3``
Slave OKAY without effect after a reset   ``reset_core_fab``, ``reset_fab`` ``write of ERR_THRESH at edge 1 after a 2-cycle fabric reset ended with OKAY, but ERR_THRESH reads 0000005a, not 0000006b``
Bridge halves out of step after a reset   ``reset_core_fab``, ``reset_fab`` ``ID reads 0000ffff at the first OKAY after a fabric reset at cycle 1 of a window read, expected d2d00001``
A dead lane places the read schedule      ``lane_dead``, ``lane_gated``     ``lane 156 mapped out: RX latency 8 cycles from the last good lane, above the limit of 6``
Lane register writes on a disabled lane   ``lane_dead``, ``skew_limit``     ``partition 1 RX_FIFO_ERR of lane A, switched off, after a write of 1 reads 0400, expected 0000``
A mapped-out lane reports lane errors     ``lane_dead``, ``lane_gated``     ``lane 156 mapped out: CNT_LANE_ERR after 2000 cycles of traffic is 2057, expected 0``
========================================= ================================= =============================================================================================================

The other errors of run ``mends-before`` are the existing checks that now expect the mended behaviour: mapped-out lanes off in ``train_commit``, ``remap`` and ``registers``, and the second alignment in ``lane_dead`` and ``registers``. Phase ``lane_gated`` also brings the dead lane back, maps it in by a commit under traffic and trains again, and on the release RTL the lane came back unlocked and 384 flits failed their CRC.

Mends
-----

* The trainer takes the far die's TRAIN, RX_READY and TX_START only in the states that wait for them, and answers them DONE without effect elsewhere (interface document, Requests and answers). A TX_START sent before a restart had armed ``rx_flit_on`` at the old W, the new RX word count met it during the next training, the pattern check stopped and no lane locked.
* The AHB-Lite slave is reset by ``rst_fab_n`` itself, which AHB-Lite releases synchronously to HCLK, so it takes an address phase at the first edge after the release and answers ERROR while the bridge is in reset. Its synchronized reset had held it idle with HREADYOUT high for two edges, so those transfers ended OKAY and were lost. The constraints now time ``rst_fab_n`` with the AHB-Lite input budget.
* The bridge keeps its core half in reset until a register access begun before a fabric reset has ended. A window access that waited behind the trainer's partition reads outlasted the reset and toggled the acknowledge after both halves had cleared their toggles.
* A partition raises ``m2t_mark_first`` at the third lane of a half that writes the watched marker, so up to two early lanes of a half no longer open the measurement. When the check finds a bad lane, the trainer turns the bad lanes off, aligns again on the others, turns every lane back on before the new read schedule starts, and judges every lane again (training document, Alignment). A dead lane had held its partition's ``mark_last`` back to the cap.
* A lane's FIFO error and pattern error count run on the free clock, so register writes and the arm clear them on a disabled lane. A disabled lane still records nothing, because every error term carries the lane's enable.
* The trainer gates every RX lane that the active maps do not use after each RX switch, and a commit under traffic brings up every lane that its new maps add, data lanes as well as spares. The far die's TX data lanes stay on and send the pattern where the TX map leaves them unused, so a mapped-out data lane can lock again under traffic.

Layout
------

The mends add a lane mask for each partition to the trainer, so the top's synthesized netlist grew from 12,047 to 16,780 cells (2,370 to 2,947 um2), and the partition's from 54,225 to 54,708 cells. Both levels were laid out again with the flow of release 1.0.

Run ``mends-layout-1`` stopped at the top's global route with one track of overflow on one M3 gcell edge at the center column, near (417, 133) um: 4 nets on a gcell that a supply via stack leaves 4 M3 tracks, of which the 5% derate rounds one away. The top's M3 derate is now 0, and run ``mends-layout-2`` routed both levels with no global-route overflow and no router violation. Its flow estimates were +21.4 ps of setup at the partition and +22.8 ps at the top (release 1.0: +37.6 and +24.1 ps). The first whole sign-off below laid both levels out again in a fresh clone, and both DEFs came out byte for byte those of ``mends-layout-2`` (partition md5 ``14f9e5f9``, top ``646237c1``).

Its clock report failed at the top on two counts. Two trunk buffers along the north corridor read 42.1 and 40.5 ps at their inputs at SS against the 40 ps limit (``clkbuf_5_0_0_clk_core/A`` and ``clkbuf_4_1_0_clk_core/A``), as at the closure's sign-off, where the tree had been aimed at 32 ps and the fix was to aim it at 28 (record Top clock transition). The extracted corridor wire has about a fifth more resistance than the tree builder's estimate, so the tree now aims at 24 ps. The fabric clock's trunk, only 62 um from its pin to the slave and bridge, had 4.2 um below M6, which made 93.1% on M6-M7 against the 95% target, because the global route held only the core clock's trunk to M6-M7. It now holds both. Run ``mends-layout-3`` laid the top out again with both changes, the partition unchanged:

::

    clock_report: trunk clk_fab: 3 nets, 62.7 um, 98.7% on M6-M7 (M2 0.1, M3 0.1, M4 0.3, M5 0.3, M6 52.4, M7 9.5)
    clock_report: transition SS clock: worst 31.2 ps at clkbuf_15_2_0_clk_core/A, limit 40 ps, 0 pins over
    clock_report: mataram_d2d: PASS, trunk clk_core 99.1%, clk_fab 98.7% on M6-M7, transitions SS 54.6/31.2 ps and FF 37.7/25.4 ps (data/clock)

Sign-off
--------

Runs ``mends-partition`` and ``mends-top`` are one ``make signoff`` at commit ``e4387b7`` in a fresh clone with an empty build folder. It took 67 minutes and gave ``SIGNOFF PASS d2d_module: 28 passed`` and ``SIGNOFF PASS mataram_d2d: 29 passed``, and 8 of the 9 project checks passed. The clock report failed at the top, as above (``signoff: 1 of 11 steps failed``).

Runs ``mends-clock-partition`` and ``mends-clock-top`` are the same at commit ``9ad855f``, with the top's tree and trunk changes. It took 75 minutes, laid the partition out as before and the top as in ``mends-layout-3`` (DEF md5 ``7041702d``), and its last lines read::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mataram_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 0 of 11 steps failed

============================== ================================= ======================= =======================
Figure                         Release 1.0 (``answers-*``)       ``mends-*``             ``mends-clock-*``
============================== ================================= ======================= =======================
Setup at SS, partition and top +46.7 and +18.9 ps                +44.4 and +27.2 ps      +44.4 and +30.4 ps
Hold at FF, partition and top  +5.5 and +7.2 ps                  +8.1 and +4.7 ps        +8.1 and +8.4 ps
Worst clock pin of the top, SS 37.3 ps                           42.1 ps                 31.2 ps
Fabric clock trunk on M6-M7    96.9%                             93.1%                   98.7%
IR drop, partition and top     0.54% and 1.14%                   0.43% and 1.12%         0.43% and 1.12%
Power at TT, block             278.5 mW                          277.0 mW                276.6 mW
Top's own placed cells         41,331                            48,342                  47,827
Coverage of the whole RTL      96.0% / 94.2%                     96.4% / 94.9%           96.4% / 94.9%
Mutants, partition and top     29 and 30 of 30                   27 and 28 of 30         27 and 28 of 30
Bench, partition and top runs  70 and 111 s                      68 and 61 s             71 and 69 s
============================== ================================= ======================= =======================

The partition's figures are the same in both runs, because its layout is. Flat timing of both levels in ``mends-clock-*`` reads setup +28.2 ps at SS and hold +8.4 ps at FF, with 41.7 ps of core-clock skew, and the IR budget across the levels reads 1.55% on VDD and 1.07% on VSS.

The draw of mutants on the mended RTL leaves new survivors that were not traced in this work: partition 1 and 12, top 24, 29, 98 and 102 (README, section What is closed and what is open).

Landing checks
--------------

Run ``ci-mends`` is ``.ci/run`` at commit ``9ad855f`` in a fresh clone with an empty ``HOME`` and ``CI_CORES=6``, beside the sign-off. 13 of its 14 steps passed in 20 min 29 s. The equivalence of the synthesized top with its RTL ended undecided (exit 2), which fails the step::

    Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found

The checker reported the partition bus write data ``u_csr.csr_wdata`` as the points it could not relate. With the trainer of release 1.0 and every other mend, the same step proves the top equal in a scratch build, and with the mended trainer and the release's slave and bridge it stays undecided, so the mended trainer is what the checker cannot follow. A longer search (up to 1,500 s on 6 threads), naming both resets for 16 cycles, and the other modes of the checker all ended undecided too. The sign-off's own RTL check proved the final top netlist equal to the RTL in runs ``mends-top`` and ``mends-clock-top``, with 9 of 19,547 compare points on random cycles, so the step's failure is a limit of the landing check and stays open.

What is not checked
-------------------

* The sign-off's crossing check takes the entry for ``rst_fab_n`` into the slave's registers on its written reason and does not verify it. An assertion of ``rst_fab_n`` close to a ``clk_fab`` edge can leave the slave's registers partly reset for one cycle, while AHB-Lite holds the master in reset too. No test covers it.
* The bridge now waits for the access that was running at a fabric reset, so the time to its release depends on the longest register access. The documents give no bound for it.
* The bench's RX latency figure is taken from the latest of all lanes, bad ones included, so its dead-lane case is right only because every other lane has the same delay, and the case of a late lane is not built. A stale TRAIN or RX_READY has no case of its own, only the stale TX_START.
* The slave's check that an OKAY transfer at the first edges really took effect runs only on the release RTL, because every such transfer now ends with ERROR.

The top's equivalence and its second layout
-------------------------------------------

Run ``ci-mends`` left the top's RTL equivalence undecided. The trainer's lane word of a lane mask read ``padded[16*k +: 16]`` from an 80-bit vector with a 3-bit register number, so numbers 5 to 7 read past its end and those bits were undefined in the RTL. The lane word now reads zeros past the 68 lanes (commit ``8731b65``), and the proof ends equivalent in seconds with the job unchanged. The top's synthesized netlist is 16,663 cells (16,657 in the sign-off's count); the partition's netlist and layout are unchanged.

The first layout of the top at that commit stopped at global route with five M2, M4 and M6 gcell edges one track over, around (460, 135) um in the center column, each with free tracks. With no derate on any signal layer (commit ``776aaac``), the top routed with no overflow and no router violation.

================================ ====================================================================
Run                              Result
================================ ====================================================================
``lane-word-partition``          SIGNOFF PASS, 28 passed; setup +44.4 ps, hold +8.1 ps; same DEF as ``mends-clock-partition``
``lane-word-top``                SIGNOFF PASS, 29 passed; setup +21.4 ps, hold +9.8 ps, 465,808 um of wire, 277.1 mW
project checks                   ``signoff: 0 of 11 steps failed`` (flat timing SS setup +20.5 ps, hold +25.9 / +9.2 ps, skew 52.9 ps)
``ci-lane-word``                 14 passed, 0 failed, 870 s, 12 cores, empty ``HOME``
================================ ====================================================================

All four runs are at commit ``ff30b4c``, from an empty build folder.

A dead lane beside late lanes
-----------------------------

Design review DR-34 stayed open after commit ``ff30b4c``. With every RX lane of one partition ``DESKEW_DEPTH`` - 1 cycles late, their gaps after words 1 to 14, and one of them dead, training failed with ``STATUS 0000034f`` (FAIL_CODE 3). With one late lane and a dead lane of the other half, the link came up with both mapped out (RX_MAP0 ``3f853f81`` where ``3fff3f81`` is due). The dead lane held its partition's ``mark_last`` back, so the first decision took the cap with G = 15 and the late lanes, with ``s`` = 1 and ``d`` < G, underflowed. The second alignment turned off every lane that the first check found bad, the late lanes with the dead one, so its decision followed the earlier partitions and the late lanes underflowed again on that schedule. A late bad lane inside the cap does the same to early good lanes through overflow.

Commit ``4f19dc5`` mends the cause. Each RX lane flags an aligning read that finds no marker written since the arm, and the partition holds the flags in the new register RX_MARK_MISS (0x30 to 0x34, cleared by the arm). A lane forgets its last marker at an arm, so a lane that stopped writing since its last marker shows a miss too. The trainer reads RX_MARK_MISS after RX_ERR_CNT and, for the second alignment, turns off only the bad lanes that show no FIFO error or a miss. A lane whose FIFO error came with its marker found stays on, and the second decision follows it when it is the last good lane.

Phase ``dead_beside_late`` of run ``lane_dead`` (commit ``3c4c3e9``) builds both cases: all of partition 1 late with its lane 41 dead, then lane 62 of partition 0 late beside its dead lane 1. It expects only the dead lane mapped out, no FIFO error and lock on every other lane, one training, and flits 6 cycles after the last good lane's word on every flit. On the RTL of ``ff30b4c`` it fails at ``DESKEW_DEPTH`` 3 and 6::

    ERROR ... late partition 1, lane 41 dead: STATUS 0000034f, TRAIN_STATE 15, LINK_UP 0, TRAIN_FAIL 1, FAIL_CODE 3, expected UP and no failure
    ERROR ... late lane 62, lane 1 dead: RX_MAP0 at 0x080 reads 3f853f81, expected 3fff3f81
    ERROR ... late lane 62, lane 1 dead: RX latency 4 cycles from the last good lane on some flits, expected 6 on every flit

On the mended RTL run ``lane_dead`` passes at depth 3 (``33981 checks, 0 errors``), and at depth 6, built from a scratch copy of the package, the phase passes with the link up after one training and an RX latency of 6 on every flit in both cases. At depth 6 the run still fails in its earlier phase ``skew_limit``, which expects a lane 2 cycles early to be mapped out, as it is at depth 3 only. The other 11 runs and the unit tests pass unchanged.

Layout
~~~~~~

The partition grew by 68 flags and their read select, and the top's trainer by a lane mask per partition for the second alignment's choice. Both levels were laid out again from the RTL, with no ECO script or patch of an earlier layout to keep, since none was used before.

The first whole sign-off of the new layouts (run ``dead-late-first``) gave SIGNOFF PASS for the partition and failed the top's hold at FF on all four ``fab_tx_valid`` inputs::

    FAIL  slack        32 of 36 items passed, 111 s
            fail hold/func/FF: -0.013764 ns (at least 0), fab_tx_valid[1] to u_mod1/fab_tx_valid; 4 of 12047 endpoints miss, by 0.02311 ns in all

``fab_tx_valid`` enables the load of every T1 register and feeds the TX sequence count, so the partition's view gave the pin 117 ps of setup and 99 ps of hold at FF (150 ps at SS), and the top's hold repair took its buffers back because they would have left less than its 10 ps of setup. The partition now pads the valid's short paths itself, with a minimum input delay before the mean clock arrival, and the top closes what is left with a scripted ECO on its routed database that swaps a failing input port buffer to a slower Vt of the same footprint, checked one corner at a time.

=========================== ========================================== ==========================================
Partition budget            Top in the flow, worst                     Outcome
=========================== ========================================== ==========================================
0 ps (``dead-late-first``)  hold -13.2 ps at FF on ``fab_tx_valid[1]`` sign-off FAIL, hold -13.8 ps
30 ps                       setup -0.85 ps on ``fab_tx_valid[3]``      pin setup at SS 117 to 151 ps, dropped
20 ps (trial)               setup -30.6 ps on ``fab_tx_valid[1]``      dropped
15 ps                       hold -1.71 ps, setup +20.2 ps              kept, with the ECO
15 ps and the ECO           hold +1.63 ps, setup +14.1 ps              signed off below
=========================== ========================================== ==========================================

The ECO's log on the routed top::

    top_route_eco: fab_tx_valid[1] input2101 L -> R, hold at FF -1.1 -> 1.1 ps
    top_route_eco: fab_tx_valid[1] input2101 at R, setup at SS 14.5 ps
    top_route_eco: 0 inputs miss hold at FF

The hold budget of the partition's valid does not scale: the repair's buffers land on the shared trunk or beside it from one run to the next, so 20 ps cost more setup than 30. The ECO leaves ``fab_tx_valid[1]`` about 1 ps of hold at FF, the thinnest margin of the block.

Sign-off
~~~~~~~~

Run ``dead-late-first`` at commit ``a9a7da2`` is the failing sign-off above. The next whole sign-off, at commit ``9fcd9c8`` with the partition budget and the ECO, gave SIGNOFF PASS at both levels, and its mutants step left two survivors in the new marker miss: a lane whose aligning read never flags a miss (partition 3, lane 28) and a lane whose marker counts as kept without one (partition 2, lane 23). Phase ``dead_beside_late`` now reads RX_MARK_MISS after each training and adds two trainings with all but three lanes of each half beyond the cap (commit ``a1dac04``). Each mutant, set in a scratch copy for that lane of every partition, fails the phase::

    ERROR 76412.8 ns, cycle 81118: lanes 0 to 2 of each half on time, the rest beyond the cap: partition 0 RX_MARK_MISS fff8 efff ffe3 ffff 000f, expected the late lanes

Runs ``dead-late-partition`` and ``dead-late-top`` are one ``make signoff`` at commit ``a1dac04``, which laid both levels out again as at ``9fcd9c8`` and gave::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mataram_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 0 of 11 steps failed

================================ ========================= =========================
Figure                           ``lane-word-*``           ``dead-late-*``
================================ ========================= =========================
Partition setup at SS, hold      +44.4 ps, +8.1 ps at FF   +49.0 ps, +9.2 ps at FF
Top setup at SS, hold            +21.4 ps, +9.8 ps at FF   +11.4 ps, +1.1 ps at FF
Flat timing, SS setup, FF hold   +20.5 ps, +9.2 ps         +11.8 ps, +1.1 ps
Synthesized cells, partition     54,706                    54,690
Synthesized cells, top           16,657                    17,933
Power at TT, partition and block 62.3 mW, 277.1 mW         63.7 mW, 283.2 mW
Mutants, top, all and control    28 of 30, 17 of 20        28 of 30, 18 of 20
Sign-off bench, partition, top   71 s, 69 s                69 s, 69 s
================================ ========================= =========================

Not checked: the bench runs at ``DESKEW_DEPTH`` 6 only from a scratch copy of the package, where phase ``skew_limit`` fails as it was written for depth 3. The hand-off was not gathered on these layouts, and the integration notes keep the figures of runs ``mends-clock-partition`` and ``mends-clock-top`` but for the block's hold slack.

A lane that dies in training, and an early far PARAM
----------------------------------------------------

Two defects were seen at the block's ports in simulation of the RTL of commit ``a1dac04``, the RTL of runs ``dead-late-partition`` and ``dead-late-top``, at ``DESKEW_DEPTH`` 3 and 6.

A lane that died after the first alignment still placed the second decision. With every lane of one partition ``DESKEW_DEPTH`` - 1 cycles late and within its limits, a data lane of that partition that stopped 20 to 220 cycles into the first lock wait was found bad with a FIFO underflow and its marker found, so the second alignment kept it on. It wrote no marker there, its partition's ``mark_last`` never came, and the cap took the decision with G = 15. Every live lane of the partition underflowed, and the final check failed training with ``STATUS 0000034f`` (FAIL_CODE 3). The choice of lanes for the second alignment covered only lanes that were dead from the start, while the cause is that any lane without a marker can take the decision to the cap. Commit ``5776069`` notes whether each decision was taken at the cap and aligns again after every such decision, with the lanes that the last check chose, up to four alignments. A review of the mend found a second case of the same cause (design review DR-41): one lane that loses the marker word that the measurement watches sends the decision to the cap with no lane bad, and the link came up with an RX latency of 8 cycles. The same rule covers it.

A far PARAM that arrived before this die started was forgotten. The far die's PARAM, answered while LINK_EN was low or while the trainer was in FAIL, was cleared by the start, and the far die, which waits in its exchange for this die's PARAM, never sends its own again, so the link came up only after a 65,536-cycle watchdog. A first form of the mend kept the record across a start until the far die's exchange could be seen to have ended. It passed the bench, but the review showed two dies whose LINK_EN toggle around each other's start restarting each other without end, because no die can see when the far die leaves a training. It was dropped before it landed. Commit ``5776069`` instead has a die in TRAIN_STATE 1, whose own PARAM is answered, set WAITING (payload bit 13) in its answer to the far die's PARAM, and that answer stands for the far PARAM. The record is still cleared at every start. The same answer mends the review's case of a core reset after this die answered the far PARAM (DR-40). A lost PARAM answer followed by a restart within the resend time still waits for the watchdog (DR-42, open).

Bench cases
~~~~~~~~~~~

Commit ``e7d57f5`` adds phases ``dies_in_check`` and ``watched_marker_lost`` to run ``lane_dead`` and phases ``param_before_enable``, ``param_in_fail`` and ``retrain_param_count`` to run ``train_commit``, and the far die model sets and checks WAITING. On the RTL of ``a1dac04`` they fail as follows, at depth 3 and with the same lines at depth 6::

    ERROR ... lane 16 of partition 1 dies in the first lock wait: STATUS 0000034f, TRAIN_STATE 15, LINK_UP 0, TRAIN_FAIL 1, FAIL_CODE 3, expected UP and no failure
    ERROR ... partition 1 RX_FIFO_ERR set on good lanes, 67 of them from lane 0 (RX_FIFO_ERR ffff ffff ffff ffff 000f)
    ERROR ... lane 12 of partition 3 loses the measured marker: RX latency 8 cycles from the last good lane, above the limit of 6
    ERROR ... LINK_EN 8 cycles after the far PARAM's answer: link not up 15015 cycles after the DUT's training started (STATUS 00004001, TRAIN_STATE 1)
    ERROR ... far PARAM while the DUT is in FAIL: link not up 15015 cycles after the DUT's training started (STATUS 00000301, TRAIN_STATE 1)
    ERROR ... core reset while the far die waits with its PARAM answered: link not up 15014 cycles after the DUT's training started (STATUS 00004001, TRAIN_STATE 1)

The case of a lane dying in the second lock wait passes there too, as it should, since that check is final with the lane mapped out. On ``5776069`` all 12 runs pass. At depth 6, from a scratch copy of the package, the new phases pass, while phase ``skew_limit`` of run ``lane_dead`` and the replay count of run ``train_commit`` (``replays is 2, expected 0``) fail as they do on ``a1dac04``.

Layout
~~~~~~

Only the top's RTL changed: the trainer gained a cap flag, a count of alignments and the WAITING bit, and the sideband unit the bit's input. The package's new constant changes no partition logic, so the partition was synthesized and laid out to the same DEF as before (md5 ``8f7be3cb``). The top was synthesized and laid out again from its RTL with the same flow, and its route step ran the port buffer hold ECO as in every top layout::

    top_route_eco: 0 inputs miss hold at FF
    top_route_eco: 0 port buffers swapped

No input needed the ECO this time, so the script changed nothing. It stays in the top's route step, where every layout of the top runs it.

Sign-off
~~~~~~~~

Runs ``dies-param-partition`` and ``dies-param-top`` are one ``make signoff`` at commit ``e7d57f5`` (``bc0524e`` after it changes only documents), which gave::

    SIGNOFF PASS d2d_module: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS mataram_d2d: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    signoff: 0 of 11 steps failed

================================ ========================= =========================
Figure                           ``dead-late-*``           ``dies-param-*``
================================ ========================= =========================
Partition setup at SS, hold      +49.0 ps, +9.2 ps at FF   +49.0 ps, +9.2 ps at FF
Top setup at SS, hold            +11.4 ps, +1.1 ps at FF   +5.0 ps, +5.5 ps at FF
Flat timing, SS setup, FF hold   +11.8 ps, +1.1 ps         +5.3 ps, +5.1 ps
Synthesized cells, top           17,933                    17,943
Top's own placed cells           51,223                    49,996
Power at TT, block               283.2 mW                  282.7 mW
Mutants, top, all and control    28 of 30, 18 of 20        28 of 30, 18 of 20
Sign-off bench, partition, top   69 s, 69 s                90 s, 102 s
================================ ========================= =========================

The top's worst setup path is again a ``fab_tx_valid`` input into its partition, now ``fab_tx_valid[3]`` at +5.0 ps, and its worst hold is ``fab_tx_valid[1]`` at +5.5 ps at FF. The five new phases add about 20 s to the sign-off's bench. The partition's surviving mutants are of the kinds listed before (an RX CRC bit that the top's XOR cancels, a write term of lane 2's overflow, the slot error term, two resets of a valid), and the top's four are those of run ``dead-late-top`` under new numbers (26, 31, 98 and 102).

Not checked: the bench runs at ``DESKEW_DEPTH`` 6 only from a scratch copy of the package. The hand-off was not gathered on these layouts, and the integration notes keep the figures of runs ``mends-clock-partition`` and ``mends-clock-top`` but for the block's hold slack.
