Top with port buffers and the supply grid for the partitions
============================================================

Run ``top-route`` left the top with four kinds of miss: 4,896 lane nets without a wire, 9,004 ports without a buffer, hold at FF on those nets (-31 ps in sign-off), the reset output bound (-178 ps) and IR drop at the TX mailbox (6.6% and 8.8%). Runs ``top-port-strip`` and ``top-grid-1`` to ``top-grid-5`` took the top through the same back end on the partition of run ``partition-signoff`` and judged each change at global route or with the sign-off's power and IR checks (``--only power,ir``).

Port strip
----------

The partitions abutted the south edge, so a lane port met its partition pin with no wire and no room for a buffer. The partitions now stand 8.64 um higher, above a port strip of about 20 free rows, every port gets a buffer, and hold repair pads the inputs. The die grew to 855.36 x 150.66 um (5.68:1). The reset output bound was split between the levels at the same time: the partition's constraints hold its own arc to 800 ps, where it had taken 982 ps.

============================= =================== ===================
Figure                        ``top-route``       ``top-port-strip``
============================= =================== ===================
Setup at SS, core clock       +79.2 ps            +14.7 ps
Hold at SS and FF             -11.7 and -25.7 ps  +20.8 and +8.1 ps
Reset output bound            -163.6 ps           +108 ps (flow report)
Hold buffers                  217                 about 7,300
Global route overflow         1 edge              0 edges
Router violations             0                   0
Trunk on M6 and M7            99.1%               99.1%
============================= =================== ===================

The final report's ``path delay`` group reads -50.8 ps on the scan enable into the fabric-clock flip-flops. The flow leaves ``scan_en`` free so that shift paths get hold repair, and the functional mode holds it at 0, so sign-off does not see that path.

Supply grid
-----------

With the partitions' own runs loaded (59.77 mW each, 263.7 mW in all), the drop across the top's grid was well above the top's 2% share. The current map put the largest currents in the M8 straps next to their vias to M9 (7.9 mA) and then in M7 (4.0 mA). The table gives each grid and its result.

============== =========================================================== ================= ===========================
Run            Top grid                                                    Global route      IR drop, VDD and VSS
============== =========================================================== ================= ===========================
top-route      M7 10.8 um, M8 and M9 21.6 um                               1 edge over       6.6% and 8.8%, mailboxes alone loaded
top-port-strip M7 5.4 um, M8 and M9 21.6 um, mailbox straps doubled         0                 0.92% and 0.89% without the partitions; 2.70% and 2.63% with them, worst at ``u_mod1``
top-grid-1     M7 2.7 um everywhere, M8 and M9 10.8 um                     1 M6 edge over    not run
top-grid-2     M7 5.4 um, M8 and M9 10.8 um                                1 M3 edge over    not run
top-grid-3     M7 10.8 um, M8 and M9 10.8 um                               0                 5.04% and 6.06% at the TX mailbox; about 2.4% at the partitions
top-grid-4     M7 5.4 um and 2.7 um over the partitions, M8 and M9 10.8 um  1 M3 edge over    not run
top-grid-5     as top-grid-4, M7 offset moved by 2.7 um, route derate 5%   0                 1.08% and 0.69%
============== =========================================================== ================= ===========================

Each mailbox draws its current through its own pins and needs two M7 straps across it, so M7 at 10.8 um brought its drop back. M7 at 2.7 um across the whole top blocked the corridor's M6 tracks with the stacked supply vias. The partition grid therefore carries its own M7 straps at 2.7 um over each partition, while the core grid keeps 5.4 um elsewhere. The single overflowed edges of runs ``top-grid-2`` and ``top-grid-4`` lay at the north end of the center column, one track over beside a supply via stack, where the center column's clock leaves meet the corridor. Run ``top-grid-5`` moves the core grid's M7 straps by half a pitch, off that spot, and derates the signal layers by 5% instead of 10%, which the top's 9.3% use of its tracks allows. It has no overflow, and with every partition loaded by its own run the drop is 1.08% on VDD and 0.69% on VSS against the top's 2%. The grid of run ``top-grid-5`` is the one committed.
