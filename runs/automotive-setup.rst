Automotive setup and integration figures
========================================

The automotive setup became one command, ``make automotive``, which builds the run-time copy of the kit for each level and prints every automotive item with its value before and after. It now also reads the derates and transition limits of the constraints and checks them against the automotive margins. On the stock kit it printed 12 items and wrote a copy whose files are byte for byte those that runs ``partition-pass`` and ``top-pass`` used, apart from the folder named in each level's ``automotive.mk``. The layouts are therefore unchanged.

::

  automotive_setup: late cell derate, setup: 1.05 (5% OCV) -> 1.09 in automotive.sdc
  automotive_setup: late clock net derate, hold capture: 1.05 -> 1.08, with clock cells at 1.09
  automotive_setup: data transition limit: 320 ps (kit Liberty) -> 70 ps in automotive.sdc
  automotive_setup: clock transition limit: 320 ps (kit Liberty) -> 40 ps in automotive.sdc
  automotive_setup: d2d_module clock nets above the leaf drivers: M4-M6 -> M5-M6
  automotive_setup: mataram_d2d clock nets above the leaf drivers: M4-M7 -> M6-M7
  automotive_setup: d2d_module clock gate falling arc: when : "(ENA) + (!ENA * SE)"; -> no condition, 90 arcs in 9 SEQ libraries

``make automotive-bad`` runs the setup on a linked copy of the kit whose RVT SS sequential library has lost the clock gate's arc condition. It failed as it must:

::

  automotive_setup: FAIL, ICGx1_ASAP7_75t_R has no falling arc under the condition when : "(ENA) + (!ENA * SE)"; in asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
  automotive-bad: the kit without the clock gate arc was refused

``make integration-figures`` read the layouts and sign-off reports of runs ``partition-pass`` and ``top-pass`` and wrote ``runs/integration-figures.txt`` in about two and a half minutes, with the four power sessions two at a time on one thread each. ``make integration-figures-bad`` saw each of its four scripts fail on a bad input:

::

  clock_insertion: FAIL SS, constraints: Error: no_fab.sdc, 29 STA-2204
  top_database: FAIL, .../flow/d2d_module/6_final.odb holds d2d_module, not mataram_d2d
  workload_power: FAIL d2d_module SS, missing ACTIVITY .../integration_bad/missing.tcl
  workload_power: FAIL d2d_module TT, only 5.86% of the pins have a recorded activity (at least 99%)
  integration_figures: FAIL, .../integration_bad/signoff/report.json has no power check

The routed top holds 8,489 hold buffers by their name, of which 8,262 are on port nets. The README's figure of about 7,200 on the port nets was not made by a script and differs from this count. The sign-off reports power at TT only. The project's own power session gives 281.6 mW (402 mA at 0.70 V) for the block at TT, 1.2% over the sign-off's 278.2 mW, and 241.9 mW (384 mA at 0.63 V) at SS, with leakage 3.1 times that of TT. The SRAMs are counted at their typical Liberty at both corners.
