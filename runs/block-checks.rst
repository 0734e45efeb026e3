Checks across both levels
=========================

Run ``block-checks`` put the final databases of runs ``partition-route`` and ``top-route`` through the four checks that sign-off does not make: flat timing, the SLVT share, the clock trunk and transitions, and the IR budget of both levels together. The databases were copied into ``build/`` at their usual places, so the checks ran with their default inputs. The IR check read the partition's sign-off trial and the top's partial sign-off run, with ``SIGNOFF_PARTITION=build/backend/d2d_module/signoff SIGNOFF_TOP=build/backend/signoff_top``.

Results
-------

=================================== ============================================ ========= =============
Check                               Figures                                      Verdict   Time
=================================== ============================================ ========= =============
``make check-vt-share``             SLVT 8.4% partition, 25.8% top, 9.4% block   PASS      2 s
``make clock-report``               trunk 97.2% on M5-M6 and 99.1% on M6-M7      FAIL      19 s
``make check-ir-budget``            VDD 7.52%, VSS 9.21% (3% per rail)           FAIL      1 s
``make check-flat-timing``          below, 4 sessions two at a time              FAIL      20 min 33 s
=================================== ============================================ ========= =============

Flat timing reads both netlists linked as one, the top's SPEF and the partition's once for each copy, with one corner and one mode a session. Skew is the spread of the rising clock arrival over the 48,334 core-clock registers (2,270 at the top, 11,516 in each partition), taken once with the late and once with the early derates.

====== ======= ============================ ============================== ==========================
Mode   Corner  Setup, WNS and TNS (ps)      Hold, WNS and TNS (ps)         Skew, late and early (ps)
====== ======= ============================ ============================== ==========================
func   SS      -180.4, -2,869.2             +2.8, 0                        37.7, 32.2
func   FF      +267.3, 0                    -13.9, -13,086.1               28.6, 22.8
shift  SS      +6,698.1, 0                  +2.8, 0                        37.7, 32.2
shift  FF      +6,907.1, 0                  -13.9, -13,086.1               28.6, 22.8
====== ======= ============================ ============================== ==========================

The setup miss is the reset output limit, ``rst_core_n`` to ``phy_tx_valid[262]`` through ``u_mod3``. Core-clock paths between registers have +29.6 ps at SS, within the partitions. The hold miss at FF is the unbuffered slice input ``fab_tx_data[669]`` into ``u_mod1/u_tx_in.t1_data[157]``. Hold in shift mode equals that in functional mode at the same endpoints, because the timer keeps the scan flip-flops' D checks, which their Liberty conditions on SE low, while the scan enable is held high.

Flat timing against the estimates
---------------------------------

================================ ======================= ===============================================
Figure                           Top with views          Flat
================================ ======================= ===============================================
Hold at FF                       -25.7 ps                -13.9 ps
Hold at SS                       -11.7 ps                +2.8 ps
Core-clock arrival at SS         422.5 to 521.0 ps       506.3 to 544.0 ps late, 422.6 to 454.8 ps early
================================ ======================= ===============================================

The top's final report counted the spread from the earliest early arrival to the latest late one, so 60 ps of its 98.5 ps were the difference between the clock derates. Flat, with one derate at a time, the partitions' registers still clock up to 32 ps after the top's, and the late spread is 37.7 ps. Hold reads 12 to 15 ps better flat than through the partition's timing views.

Transitions
-----------

The partition meets both limits, with 61.4 ps on data at SS (``rebuffer43853/A``) and 31.7 ps on clock (``u_tx_remap.valid[4]$_DFF_P_/CLK``). The top misses the data limit at SS on 13 pins of the unbuffered slice nets, worst 74.6 ps on ``fab_rx_data[1336]``, and meets it at FF (37.5 ps on ``scan_out[0]``). Its clock pins reach 33.0 ps at SS. ``runs/clock-transition-report.txt`` holds the whole report.

Not checked
-----------

* Both levels have one extraction, which serves SS and FF alike. No corner-specific SPEF exists yet, in the flow or in sign-off.
* The partition's IR figures (0.91% VDD, 0.38% VSS) are from the sign-off trial on an earlier placement, because the current partition has no sign-off IR run. The top's come from its partial sign-off run (6.61% VDD, 8.83% VSS), which wrote no report.
* Flat timing takes the port budgets from the mean clock arrival of every register of the block, while the top's own sign-off takes them from the top's registers alone.
