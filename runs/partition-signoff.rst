Partition sign-off
==================

Run ``partition-signoff`` is the first whole sign-off run of the partition on a layout of its present flow: commit ``b77249e``, with the reset output bound split between the levels and repair that rebuilds no logic. The RTL is that of the landing before the protocol rules of design-review findings DR-22 to DR-27. The run took 73 minutes with 4 cores (``signoff run signoff/d2d_module.toml -j 4 --record``).

Two runs led up to it. A first whole run on the layout of run ``partition-route`` was stopped after 45 minutes, because that layout predates the partition's ``m2t_rx_count`` port and its power, IR and comparison checks could not read it. It showed that the electrical and crossings misses of the trial were gone. Its comparison of the routed netlist with the synthesized one also ended undecided on 64 registers, the CRC partials at R4 and T3:

::

    error registers: 64 of 11516 registers' next states are undecided: u_rx_out.m2t_rx_crc[0], ...

Timing repair had rebuilt parts of the 512-bit XOR trees. With repair that swaps no pins, which also keeps every cone's form, the comparison passed in 145 s on its own (``--only equiv``), and the routed partition kept its timing.

Results
-------

==================== ========================= ============================================
Check                Result                    Figures
==================== ========================= ============================================
slack                pass                      setup +38.8 ps at SS, hold +23.7 ps at SS and +7.9 ps at FF
clocks               pass                      skew 25.1 ps, latency 234 ps, clock slew 22.7 ps
ir                   pass                      2.5 mV, 0.36% against 1%
power                pass                      59.8 mW, of which 12.0 mW SRAMs and 10.0 mW clock
drc, lvs, routing    pass
equiv, rtl           pass                      85 of 36,367 points of the RTL comparison rest on 20,000 random cycles
bench, gatesim       pass                      1,600 flits per 1,700 each way, RX 6, TX 6, replay 3
coverage             pass
mutants              open                      23 of 30 (76.7%) and 13 of 20 in control logic (65%), against 85% and 70%
crossings,           fail                      only because their rows were still pending: nothing failed under them
electrical, gatesim,
rtl, record
==================== ========================= ============================================

The verdict was ``SIGNOFF FAIL``, 22 checks passed. Every real miss is the mutants check. The five stale pending rows were removed after the run, which leaves the mutants check as the only item open on this layout. The run was not repeated to show it. The figures are in ``runs/signoff.csv``.

The seven surviving mutants are a lane watch bit, an RX CRC output bit, a FIFO write term and a pointer bit, a register read address bit and the reset term of a spare's clock-gate enable. The top-level testbench reaches the partition only through the block's ports, and none of its runs distinguishes these.

Not checked
-----------

The run judged the RTL before the protocol rules. The RTL with the rules went through synthesis, placement, routing and the final report of both levels (partition setup +11.6 ps, hold +24.3 and +9.6 ps, top setup +9.4 ps, hold +12.1 and +1.8 ps), but not through a whole sign-off run.
