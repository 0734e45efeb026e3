Final layout of the frozen RTL
==============================

Runs ``partition-final`` and ``top-final`` took the frozen RTL, with the protocol rules of design-review findings DR-22 to DR-27 and the end of the RX pattern check at the far die's first flit word, from a clean build folder to GDS with ``make layout``'s steps, and then through a whole sign-off run of each level, partition first (``signoff run signoff/NAME.toml -j 6 --record``). The flow is that of commit ``b564a7a``: port strip, every top port buffered, repair without rebuilt logic, the reset bound split between the levels, and the top grid of run ``top-grid-5``.

Partition
---------

The whole run took 84 minutes and gave ``SIGNOFF OPEN``: 26 checks passed and the mutants check is the only one open.

============= ======== =========================================================================
Check         Result   Figures
============= ======== =========================================================================
slack         pass     setup +46.7 ps at SS, hold +20.1 ps at SS and +5.5 ps at FF
clocks        pass     skew 23.7 ps, latency 238 ps, clock slew 22.5 ps
electrical    pass     worst slew 68.8 ps against 70 ps
ir            pass     0.54% (3.8 mV) against 1%
power         pass     63.2 mW, of which 12.0 mW SRAMs and 10.6 mW clock
drc, lvs      pass
equiv, rtl    pass
bench         pass     1,600 flits per 1,700 each way, RX 6, TX 6, replay 3
gatesim       pass     from three random start states and from all ones
coverage      pass     99.5% of lines and 98.7% of branches of the partition's RTL
mutants       open     22 of 30 (73.3%) and 13 of 20 in control logic (65%), against 85% and 70%
============= ======== =========================================================================

The testbench then gained checks for the surviving mutants, from the specification, and run ``partition-mutants`` (``signoff run signoff/d2d_module.toml --only mutants`` on the same RTL) caught 27 of 30 (90%) and 17 of 20 in control logic (85%), which passes both bars. The whole run was not repeated, so the partition's whole verdict on record stays ``SIGNOFF OPEN``. The survivors left are the RX CRC bit that all four copies invert together, so the top's XOR cancels it, a FIFO pointer bit in a branch that only an underflowing alignment takes, and a lane watch bit that only the fabric reset run reaches, which is not among the sign-off's 12 runs.

Top
---

The whole run of the top started before the partition's run had written its report, so its power and IR checks stopped with ``there is no file build/signoff/d2d_module/report.json``. Those two were run again on the same layout once the report existed (``--only power,ir,levels``). The whole run had not ended when these records were written: its DRC, mutants, levels and record checks were still running, and their results are not in this record.

============== ======== ===========================================================================
Check          Result   Figures
============== ======== ===========================================================================
slack          pass     only the stale pending row failed (the hold and reset-bound misses of run ``top-route`` are gone)
parasitics     pass     only the stale pending row failed (every lane net now has a wire)
clocks         pass     16 of 16 items
crossings      pass     8 of 8, with the bridge and reset crossings listed
structure      pass     with the 32 constant scan outputs allowed, an allowance withdrawn since
equiv, rtl     pass
bench, gatesim pass     16 and 24 items
coverage       pass     at least 90% of lines and branches over the whole RTL
power          pass     each partition copy counts with the 63.2 mW of its own run
ir             pass     1.14% on VDD and 0.73% on VSS against 2%, 277.8 mW in all with every partition copy loaded
electrical     open     33 pins over the 70 ps slew limit, worst ``scan_out[0]`` at 194 ps (SS)
lvs            fail     ``d2d_module is not drawn as in its library``
============== ======== ===========================================================================

The slew miss showed a fault of the top's RTL: it left every partition's ``scan_out`` open and tied ``scan_out[31:0]`` low, so one tie net drove 32 ports across the corridor and the partitions' 32 chains could not be shifted out at the block's ports. The RTL now connects them (a change after RTL freeze, with this run as its reason). A first layout with the change, whose global route had one M3 edge a track over at the north end of the center column and was routed regardless to see the effect, has one scan output pin at 71.7 ps, but misses the functional output budget of ``scan_out`` by 23.6 ps and one sideband path by 39 ps. The scan outputs carry data only in shift mode, so their budget belongs to the shift mode's constraints alone. That layout is not the one of this record.

The LVS miss comes from the GDS merge. The top's GDS and the partition's both hold cells of the same name (vias, fillers, decaps), and the merge adds the partition's copy to the top's cell, so those cells hold every shape twice and the ``d2d_module`` cell no longer matches its library (for example ``VIA_VIA12`` has 6 shapes where the library has 3).

Flat timing and the project's checks
------------------------------------

``make check-flat-timing`` linked both final netlists, read the top's SPEF and the partition's once for each copy, and passed all four sessions (each about 25 s in the router):

====== ======= ==================== ==================== ==============================
Mode   Corner  Setup (ps)           Hold (ps)            Core-clock skew, late / early
====== ======= ==================== ==================== ==============================
func   SS      +11.1, TNS 0         +20.5, TNS 0         31.8 / 27.5 ps over 48,852 registers
func   FF      +231.2, TNS 0        +6.9, TNS 0          24.7 / 19.2 ps
shift  SS      +6,692.8, TNS 0      +20.5, TNS 0         31.8 / 27.5 ps
shift  FF      +6,917.1, TNS 0      +6.9, TNS 0          24.7 / 19.2 ps
====== ======= ==================== ==================== ==============================

The same linked netlists give the design review's paths at SS: R4 to R5 +65.8 ps, the RX CRC tree +37.6 ps, the TX CRC tree +55.3 ps and the replay read into the TX output register +124.5 ps. Both levels use the flow's extraction, one SPEF for both corners.

``make check-vt-share`` passed (SLVT 11.7% partition, 9.6% top, 11.5% block of 395,278 cells), ``make clock-report`` passed (trunk 97.0% on M5-M6 and 99.2% on M6-M7, worst transitions 68.9 and 54.4 ps on data, 34.8 ps on clocks, at SS), ``make check-floorplan`` passed at both levels (partition utilization 52.3%), ``make check-scan`` shifted all 12 chains (8 in the partition, 4 of the top's own) and ``make check-reset-x`` found no control output unknown after reset.

Not checked
-----------

The scan check shifts the partition's chains in the partition's netlist and the top's own chains in the top's, not the partitions' chains through the top's ports. That is how the missing connection below went unseen until the top's sign-off.
