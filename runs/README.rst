Layout runs
===========

These are the placement runs of the partition ``d2d_module`` and the top ``mataram_d2d`` that decided something about the floorplan or the flow. Each has a record in this folder, and the pictures of the last run are in ``pictures/``. You repeat the last run with ``make flow-place check-floorplan``, which synthesizes both levels if the RTL has changed.

Figures are from the placement estimate at the slow corner, with the automotive derates, the clock uncertainty, the scan flip-flops and the clock gates, and with ideal clocks. WNS is the worst setup slack (positive where met), hold is with ideal clocks, overflow is that of global placement at its end, and area is the placed design area, the top's including the four partitions' outlines. Runs ``partition-signoff-trial``, ``partition-route`` and ``top-route`` were routed: their hold is at the fast corner (the sign-off's for the trial, the final report's for the others), their overflow that of global route in gcell edges, their DRC count the router's, and their area the die's. The WNS of run ``top-route`` is that of the reset output limit, and its core clock setup slack is +79.2 ps. The other runs have no DRC count beyond the legal placement. From run ``partition-signoff`` on, routed figures are those of the flow's final report at SS for setup and FF for hold, unless the record gives the sign-off's, and the top's area is the die's, 855.36 x 150.66 um.

======================== ============ ================================= ========= =========== ========= ======== ======= ==========
Run                      Level        Stage reached                     WNS (ps)  TNS (ps)    Hold (ps) Overflow DRC     Area (um2)
======================== ============ ================================= ========= =========== ========= ======== ======= ==========
module-outline           d2d_module   detailed placement                -131.4    -618.3      not kept  0.099    n/a     14,046
module-crossing-hook     d2d_module   stopped in global placement       none      none        none      none     n/a     none
module-crossing          d2d_module   detailed placement                -3.3      -4.8        -9.7      0.099    n/a     14,068
top-corridor             mataram_d2d  detailed placement                -185.1    -1,008.6    -5.7      0.099    n/a     98,088
module-repair            d2d_module   detailed placement                +52.6     0           -9.6      0.099    n/a     14,383
top-repair               mataram_d2d  detailed placement                +64.5     0           -5.5      0.100    n/a     98,172
outline-check            d2d_module   floorplan check failed            +51.3     0           not kept  0.100    n/a     not kept
outline-check            mataram_d2d  detailed placement                +48.4     0           not kept  0.099    n/a     not kept
flow-place-1             d2d_module   detailed placement, check passed  +58.0     0           -9.5      0.100    n/a     14,628
flow-place-1             mataram_d2d  detailed placement, check passed  +51.4     0           -2.8      0.098    n/a     98,931
top-stock-rc             mataram_d2d  detailed placement                +66.4     0           -2.7      0.099    n/a     98,900
flow-place               d2d_module   detailed placement, check passed  +50.1     0           -8.2      0.100    n/a     14,615
flow-place               mataram_d2d  detailed placement, check passed  +54.2     0           -5.8      0.100    n/a     98,930
deskew-outline           d2d_module   detailed placement, check passed  +69.2     0           -8.4      0.100    n/a     13,952
deskew-outline           mataram_d2d  detailed placement, check passed  +58.6     0           -8.7      0.100    n/a     95,200
partition-signoff-trial  d2d_module   sign-off, SIGNOFF FAIL             +34.2     0           +8.4      0 (grt)  0       23,667
partition-route          d2d_module   views                             +21.1     0           +9.7      0 (grt)  0       22,936
top-route                mataram_d2d  GDS, not signed off               -163.6    -6,032.2    -25.7     1 (grt)  0       121,478
partition-signoff        d2d_module   sign-off, SIGNOFF FAIL             +38.8     0           +7.9      0 (grt)  0       22,936
top-port-strip           mataram_d2d  GDS, power and IR checked         +14.7     0           +8.1      0 (grt)  0       128,868
top-grid-1               mataram_d2d  global route, overflow            none      none        none      1 (grt)  n/a     128,868
top-grid-2               mataram_d2d  global route, overflow            none      none        none      1 (grt)  n/a     128,868
top-grid-3               mataram_d2d  GDS, power and IR checked         not kept  not kept    not kept  0 (grt)  0       128,868
top-grid-4               mataram_d2d  global route, overflow            none      none        none      1 (grt)  n/a     128,868
top-grid-5               mataram_d2d  GDS, power and IR checked         not kept  not kept    not kept  0 (grt)  0       128,868
partition-final          d2d_module   sign-off, see its record          +37.6     0           +8.4      0 (grt)  0       22,936
top-final                mataram_d2d  sign-off, see its record          +11.1     0           +9.6      0 (grt)  0       128,868
partition-mutants        d2d_module   mutants only, 90% and 85%, pass   n/a       n/a         n/a       n/a      n/a     n/a
partition-pass           d2d_module   sign-off, SIGNOFF PASS            +37.6     0           +8.4      0 (grt)  0       22,936
top-scan-pins-1          mataram_d2d  global route, overflow            -44.9     -4,981.3    not kept  1 (grt)  n/a     128,868
top-scan-pins-2          mataram_d2d  global route, overflow            +20.3     0           not kept  2 (grt)  n/a     128,868
top-scan-pins-3          mataram_d2d  GDS, checks only                  +26.6     0           not kept  0 (grt)  0       128,868
top-scan-pins-4          mataram_d2d  GDS, constraints refused          +26.6     0           not kept  0 (grt)  0       128,868
top-scan-pins-5          mataram_d2d  GDS, checks only                  +2.9      0           not kept  0 (grt)  0       128,868
top-pass                 mataram_d2d  sign-off, see its record          +31.8     0           +6.3      0 (grt)  0       128,868
top-trunk-wide           mataram_d2d  GDS, clock report failed          +26.9     0           +9.6      0 (grt)  0       128,868
top-slew28               mataram_d2d  GDS, checks passed                +24.1     0           +9.3      0 (grt)  0       128,868
mends-layout-1           d2d_module   GDS                               +21.4     0           +9.6      0 (grt)  0       22,936
mends-layout-1           mataram_d2d  global route, overflow            none      none        none      1 (grt)  n/a     128,868
mends-layout-2           mataram_d2d  GDS, clock report failed          +22.8     0           +6.9      0 (grt)  0       128,868
mends-layout-3           mataram_d2d  GDS, sign-off, see its record     +20.7     0           +8.4      0 (grt)  0       128,868
dies-param-partition     d2d_module   sign-off, SIGNOFF PASS            +49.0     0           +9.2      0 (grt)  0       22,936
dies-param-top           mataram_d2d  sign-off, SIGNOFF PASS            +5.0      0           +5.5      0 (grt)  0       128,868
fail-codes-partition     d2d_module   sign-off, SIGNOFF PASS            +49.0     0           +9.2      0 (grt)  0       22,936
fail-codes-top           mataram_d2d  sign-off, SIGNOFF PASS            +5.0      0           +5.5      0 (grt)  0       128,868
resend-first             mataram_d2d  GDS, slack check failed           -10.7     -23.0       +8.7      0 (grt)  0       128,868
resend-second            mataram_d2d  GDS, slack check passed           +12.9     0           +4.6      0 (grt)  0       128,868
resend-third             mataram_d2d  GDS, route ECO's timing only      -15.5     not kept    not kept  0 (grt)  0       128,868
resend-clock             mataram_d2d  GDS, slew check failed            +5.4      0           +4.0      0 (grt)  0       128,868
resend-slew56            mataram_d2d  GDS, slew check failed            +5.4      0           +4.4      0 (grt)  0       128,868
resend-region-25         mataram_d2d  global route, overflow            none      none        none      160      n/a     128,868
resend-density           mataram_d2d  detailed route, a short left      none      none        none      0 (grt)  1       128,868
resend-slew45            mataram_d2d  GDS, slack and slew failed        -29.7     -88.2       +3.4      0 (grt)  0       128,868
resend-region-10         mataram_d2d  global route, overflow            none      none        none      10 (grt) n/a     128,868
======================== ============ ================================= ========= =========== ========= ======== ======= ==========

================================ =======================================================================
Record                           Runs
================================ =======================================================================
``module-outline.rst``           ``module-outline``
``module-crossing.rst``          ``module-crossing-hook``, ``module-crossing``
``top-corridor.rst``             ``top-corridor``, ``top-stock-rc``
``placement-repair.rst``         ``module-repair``, ``top-repair``
``outline-check.rst``            ``outline-check``, ``flow-place-1``
``design-review-paths.rst``      ``deskew-outline``
``deskew-outline.rst``           ``deskew-outline``
``partition-signoff-trial.rst``  ``partition-signoff-trial``
``partition-route.rst``          ``partition-route``
``top-route.rst``                ``top-route``
``block-checks.rst``             ``block-checks``, the flat timing, SLVT, clock and IR checks of both levels
``partition-signoff.rst``        ``partition-signoff``
``top-port-strip.rst``           ``top-port-strip``, ``top-grid-1`` to ``top-grid-5``
``final.rst``                    ``partition-final``, ``top-final``, ``partition-mutants``, the frozen RTL's layout and sign-off
``signoff-pass.rst``             ``partition-pass``, ``top-scan-pins-1`` to ``top-scan-pins-5``, ``top-pass``, both levels' sign-off
``automotive-setup.rst``         the automotive setup and the integration figures of ``partition-pass`` and ``top-pass``
``model-accuracy.rst``           the timing views of ``partition-pass`` and ``top-pass`` against the routed levels, and the hand-off
``ci-time.rst``                  ``ci-strict``, ``ci-parallel-1``, ``ci-parallel-2``, ``ci-bus``, ``ci-case``, ``ci-answers``, ``ci-rebuild``, ``ci-idle``, the landing checks side by side
``cell-counts.rst``              placed cells by kind of ``partition-pass`` and ``top-pass``, and where the top's hold buffers sit
``partition-units.rst``          the synthesized partition by unit
``bench-fold.rst``               the bench's scenarios folded into the sign-off's 12 runs, with their faults
``bench-time.rst``               where the bench's run time goes, and the testbench changes that cut it
``weaknesses.rst``               the runs and rules of the weaknesses of the frozen RTL, and the fabric error fix
``final-extraction.rst``         ``final-rcx``, the final parasitics by OpenRCX and the flat port reference
``mends.rst``                    the mends after release 1.0 and their layouts, last ``dies-param-partition`` and ``dies-param-top``
``closure-signoff.rst``          ``release-partition``, ``release-top``, one ``make signoff`` of both levels at one commit
``top-clock-transition.rst``     ``top-trunk-wide``, ``top-slew28``, the top's clock transition and its tree
``release-1.0.rst``              ``release-trial-partition``, ``record-top``, ``release-trial-top``, ``release-1.0-partition``, ``release-1.0-top``
``bench-build.rst``              the testbench build, what bounds the bench's run time, ``bench-build-partition``, ``bench-build-top``, ``bench-case-partition``, ``bench-case-top``
``mutant-answers.rst``           the surviving mutants answered or shown unobservable, the exact far die reset check, the four-state runs, ``answers-partition``, ``answers-top``
``mends.rst``                    the mends after release 1.0 and their bench cases, ``mends-before``, ``mends-after``, ``mends-layout-1`` to ``mends-layout-3``, ``mends-partition``, ``mends-top``, ``mends-clock-partition``, ``mends-clock-top``
``failure-codes.rst``            the bench cases of training failure codes 1 and 2, ``fail-codes-partition``, ``fail-codes-top``
``param-resend.rst``             the mends of a lost PARAM answer before a start and of a lane that places a decision and dies, ``resend-first`` to ``resend-region-10``, ``param-resend-partition``, ``param-resend-top``
================================ =======================================================================

In run ``deskew-outline`` the partition has 53,570 cells from synthesis and 78,382 placed (taps excluded), 12.8% of them SLVT, and the top 11,680 and 20,273, 13.7% SLVT. The specification allows 35%. From the netlist to the placed DEF with 4 threads the partition took 64 s and the top 43 s by the steps' logs, and the whole ``make flow-place check-floorplan`` took 148 s. It differs from run ``flow-place`` by the deskew depth of 3 words and the outline derived again for it. Run ``flow-place-1`` differs from ``flow-place`` only by the control RTL of the partition.

``signoff.csv`` is written by the sign-off command (``signoff run ... --record``) and holds the figures of the last recorded whole run of each level, here runs ``fail-codes-partition`` and ``fail-codes-top`` at commit ``4ef1ec1``, whose figures equal those of runs ``dies-param-*`` on the same layouts.
