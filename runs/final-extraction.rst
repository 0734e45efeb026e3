Final extraction and the flat port reference
============================================

Run ``final-rcx`` is the layout of both levels at commit ``1b86604``, with the final parasitics of each level extracted by OpenRCX from the routed DEF, as sign-off extracts them. The RTL and the rest of the flow were those of runs ``partition-pass`` and ``top-pass``.

Cause
-----

The router's own extractor gives the wires about 14% more capacitance than OpenRCX with the same rules (median 0.874 times the router's, over the partition's 90,672 nets). The timing views were written from the router's parasitics, so against the parasitics that sign-off times they were optimistic for hold by up to 10.4 ps in the partition and 15.6 ps at the top (run ``top-pass``, ``runs/model-accuracy.rst``). Flat timing read the same parasitics, and its FF hold of +4.5 ps on run ``top-pass`` read +2.0 ps with sign-off's.

Fix
---

``flow/scripts/extract_rcx.tcl`` reads the routed DEF with the platform's LEFs, gives each via layer the platform's resistance per cut and extracts with the platform's rules. Its SPEF replaces the router's as ``6_final.spef`` of each level, and the router's is kept as ``6_final.router.spef``. The views, the flat timing, the clock report and the accuracy check read it. On the partition of run ``partition-pass`` it gave the same SPEF as sign-off's, byte for byte but for the date line.

With views that carry the faster wires, the top's repair met hold at the partitions' inputs on the new layout, and flat timing then showed a second effect. Its port budgets came from the mean clock arrival over every register of the block, 46,436 of them in the partitions, while the top is signed off against the mean over its own registers, which lies about 30 ps later at FF. The top's sideband inputs were therefore timed against another reference than the one that the block is signed off to. Flat timing now reads the top's constraints with the budgets referred to the register that the top's own timing takes (``make flat-sdc``, written for the current layout by the generator of the standalone constraints).

=============================================== ========================================= ===========
Figure                                          Before                                    After
=============================================== ========================================= ===========
Views against the routed levels, most optimism  1.2 ps (router), 15.6 ps (sign-off SPEF)  1.1 ps
Flat FF hold, whole-block mean reference        +4.5 ps (router), +2.0 ps (sign-off SPEF) -5.0 ps
Flat FF hold, the top's reference               not run                                   +5.2 ps
Flat SS setup and hold                          +37.6 / +16.8 ps                          +21.0 / +20.1 ps
Top sign-off slack (``--only slack``)           +28.6 / +5.8 ps                           +20.5 / +8.0 ps
=============================================== ========================================= ===========

The "before" figures are those of runs ``partition-pass`` and ``top-pass``. The "after" figures are those of run ``final-rcx``, whose flat FF hold misses at the whole-block reference are the top's sideband inputs (``phy_sb_rx_data`` into ``u_sideband.pair``), 17 endpoints down to -5.0 ps. The accuracy check's comparison with sign-off's parasitics needs a sign-off run of the same layout and was not repeated on run ``final-rcx``.
