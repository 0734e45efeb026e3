# Tool rules for synthesis and equivalence

include $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)/scripts/content.mk

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= /usr/local/bin/laypnr
ROUTER_EXE ?= $(LAYPNR)
POPPY ?= poppy
STA ?= sta

# four-state simulation, with the cells' timing off for netlists
SIM_THREADS ?= 4
SIM_FOUR_STATE ?= $(POPPY) sim --threads $(SIM_THREADS)
SIM_GATE_FLAGS ?= +nospecify

ASAP7_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYN_DIR := build/syn
SYN_REAL_DIR = $(realpath build)/syn

# RTL, package first
RTL_FILES ?= rtl/d2d_pkg.sv $(filter-out rtl/d2d_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# slow-corner cells of every Vt, then the SRAMs
SYN_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach family,AO INVBUF OA SEQ SIMPLE,$(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(family)_$(vt)_SS_nldm_2?????.lib*))) \
            $(ASAP7_LIB_DIR)/fakeram7_64x256.lib $(ASAP7_LIB_DIR)/fakeram7_256x32.lib

comma := ,
quoted = $(subst $(eval) ,$(comma) ,$(foreach word,$(1),'$(word)'))

.PHONY: syn syn-d2d_module syn-mataram_d2d syn-check syn-check-d2d_module syn-check-mataram_d2d \
        eq

syn: syn-d2d_module syn-mataram_d2d
syn-check: syn-check-d2d_module syn-check-mataram_d2d
eq: eq-d2d_module eq-mataram_d2d

# synthesis, the partition alone and the top with the partition as a black box
# Each run synthesizes a copy of the RTL, which the equivalence check reads again, so
# that an edit made during a run cannot set the netlist and its reference apart.
syn-d2d_module: $(SYN_DIR)/d2d_module/synth.v
syn-mataram_d2d: $(SYN_DIR)/mataram_d2d/synth.v

$(eval $(call content_rule,syn-d2d_module,$(RTL_FILES) constraints/d2d_module.func.sdc constraints/automotive.sdc tools/synth.tcl))
$(SYN_DIR)/d2d_module/synth.v: $(call content_stamp,syn-d2d_module)
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(RTL_FILES) $(@D)/rtl/
	@printf '$(@D)/rtl/%s\n' $(notdir $(RTL_FILES)) > $(@D)/files.f
	$(GATESYN) tools/synth.tcl d2d_module constraints/d2d_module.func.sdc $(@D) $(@D)/files.f > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

$(eval $(call content_rule,syn-mataram_d2d,$(RTL_FILES) constraints/mataram_d2d.func.sdc constraints/automotive.sdc tools/synth.tcl))
$(SYN_DIR)/mataram_d2d/synth.v: $(call content_stamp,syn-mataram_d2d)
	@rm -rf $(@D)/rtl && mkdir -p $(@D)/rtl && cp $(RTL_FILES) $(@D)/rtl/
	@printf '$(@D)/rtl/%s\n' $(notdir $(RTL_FILES)) > $(@D)/files.f
	$(GATESYN) tools/synth.tcl mataram_d2d constraints/mataram_d2d.func.sdc $(@D) $(@D)/files.f d2d_module > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

# synthesis of the partition with every module kept, counted by module
# The level's own netlist is flat, so this run gives the count of each unit. The
# result is not used for layout.
SYN_UNITS_DIR := $(SYN_DIR)/d2d_module_units
SYN_UNITS_THREADS ?= 2

.PHONY: syn-units
syn-units: $(SYN_UNITS_DIR)/units.rpt

$(SYN_UNITS_DIR)/units.rpt: $(RTL_FILES) constraints/d2d_module.func.sdc constraints/automotive.sdc tools/synth_units.tcl
	@rm -rf $(@D) && mkdir -p $(@D)/rtl && cp $(RTL_FILES) $(@D)/rtl/
	@printf '$(@D)/rtl/%s\n' $(notdir $(RTL_FILES)) > $(@D)/files.f
	SYN_THREADS=$(SYN_UNITS_THREADS) $(GATESYN) tools/synth_units.tcl d2d_module constraints/d2d_module.func.sdc $(@D) $(@D)/files.f \
	  > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E 'FLOW-04[0-2]' $(@D)/synth.log

# automotive setup over the kit
AUTOMOTIVE_LIBS := build/automotive/d2d_module/asap7/lib/NLDM

$(AUTOMOTIVE_LIBS): scripts/automotive_setup.tcl
	tclsh scripts/automotive_setup.tcl build/automotive

# timing of the synthesized netlists, every mode at SS and FF
# The top is linked flat with the synthesized partition.
syn-check-d2d_module: $(SYN_DIR)/d2d_module/synth.v $(AUTOMOTIVE_LIBS)
	@set -e; for mode in func shift; do for corner in SS FF; do \
	  LIB_DIR=$(AUTOMOTIVE_LIBS) LEVEL=d2d_module NETLIST=$< SDC=constraints/d2d_module.$$mode.sdc CORNER=$$corner \
	  REPORTS=$(SYN_DIR)/d2d_module/timing/$$mode.$$corner \
	  $(STA) -no_splash -exit scripts/synth_timing.tcl > $(SYN_DIR)/d2d_module/timing.$$mode.$$corner.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/d2d_module/timing.$$mode.$$corner.log; exit 1; }; \
	  grep '^synth_timing\|^worst\|^tns' $(SYN_DIR)/d2d_module/timing.$$mode.$$corner.log; done; done

syn-check-mataram_d2d: $(SYN_DIR)/mataram_d2d/synth.v $(SYN_DIR)/d2d_module/synth.v $(AUTOMOTIVE_LIBS)
	@set -e; for mode in func shift; do for corner in SS FF; do \
	  LIB_DIR=$(AUTOMOTIVE_LIBS) LEVEL=mataram_d2d NETLIST=$< BLOCK_NETLISTS=$(SYN_DIR)/d2d_module/synth.v SDC=constraints/mataram_d2d.$$mode.sdc CORNER=$$corner \
	  REPORTS=$(SYN_DIR)/mataram_d2d/timing/$$mode.$$corner \
	  $(STA) -no_splash -exit scripts/synth_timing.tcl > $(SYN_DIR)/mataram_d2d/timing.$$mode.$$corner.log 2>&1 \
	  || { tail -30 $(SYN_DIR)/mataram_d2d/timing.$$mode.$$corner.log; exit 1; }; \
	  grep '^synth_timing\|^worst\|^tns' $(SYN_DIR)/mataram_d2d/timing.$$mode.$$corner.log; done; done

# equivalence of each synthesized netlist with the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in
# the real build folder with its inputs one folder below.
eq-d2d_module: EQ_BOXES :=
eq-d2d_module: EQ_CLOCKS := 'clk_core'
eq-d2d_module: EQ_EXTRA :=
eq-mataram_d2d: EQ_BOXES := --blackbox d2d_module
eq-mataram_d2d: EQ_CLOCKS := 'clk_core', 'clk_fab'
eq-mataram_d2d: EQ_EXTRA := control_rule: off

eq-%: $(SYN_DIR)/%/synth.v tools/eqcheck.yaml.in
	@rm -rf $(SYN_REAL_DIR)/eq_$* && mkdir -p $(SYN_REAL_DIR)/eq_$*/in
	$(GATESYN) ref --top $* $(EQ_BOXES) $(addprefix --lib ,$(SYN_LIBS)) --findings $(SYN_REAL_DIR)/eq_$*/in/findings.txt \
	  -o $(SYN_REAL_DIR)/eq_$*/in/ref.v $$(cat $(SYN_DIR)/$*/files.f) > $(SYN_REAL_DIR)/eq_$*/ref.log 2>&1 \
	  || { tail -20 $(SYN_REAL_DIR)/eq_$*/ref.log; exit 1; }
	@cp $< $(SYN_REAL_DIR)/eq_$*/in/synth.v
	@cp -r $(SYN_DIR)/$*/stages $(SYN_REAL_DIR)/eq_$*/in/stages
	@sed -e "s|@TOP@|$*|" -e "s|@LIBS@|$(call quoted,$(SYN_LIBS))|" -e "s|@CLOCKS@|$(EQ_CLOCKS)|" \
	  -e "s|@EXTRA@|$(EQ_EXTRA)|" tools/eqcheck.yaml.in > $(SYN_REAL_DIR)/eq_$*/job.yaml
	cd $(SYN_REAL_DIR)/eq_$* && $(EQCHECK) --config job.yaml > eq.log 2>&1; status=$$?; \
	  grep -m1 'Verdict' eq.log || tail -5 eq.log; exit $$status

# equivalence of the placed partition, scan included, with the synthesized netlist
# The placed netlist is proved equal to the synthesized one register by register,
# which eq-d2d_module proves equal to the RTL, so the two proofs together take the
# placed netlist to the RTL. A direct proof against the RTL did not end within 30
# minutes once placement repair rebuilt logic. The chains exist only in the
# layout, so scan_en is held low, the scan outputs are taken off both netlists,
# and the control rule is off because each chain's flops read their neighbours.
.PHONY: eq-placed-d2d_module
PLACED_EQ_DIR = $(SYN_REAL_DIR)/eq_placed_d2d_module
eq-placed-d2d_module: build/flow/d2d_module/3_place.odb $(SYN_DIR)/d2d_module/synth.v tools/eqcheck_netlists.yaml.in scripts/drop_port.py
	@rm -rf $(PLACED_EQ_DIR) && mkdir -p $(PLACED_EQ_DIR)/in
	echo "read_db $(realpath build/flow/d2d_module/3_place.odb); write_verilog -remove_cells {TAPCELL*} $(PLACED_EQ_DIR)/placed_full.v" \
	  > $(PLACED_EQ_DIR)/write_netlist.tcl
	$(ROUTER_EXE) -threads 4 -exit $(PLACED_EQ_DIR)/write_netlist.tcl > $(PLACED_EQ_DIR)/write_netlist.log 2>&1 \
	  || { tail -20 $(PLACED_EQ_DIR)/write_netlist.log; exit 1; }
	python3 scripts/drop_port.py $(PLACED_EQ_DIR)/placed_full.v $(PLACED_EQ_DIR)/in/placed.v d2d_module scan_out
	python3 scripts/drop_port.py $(SYN_DIR)/d2d_module/synth.v $(PLACED_EQ_DIR)/in/golden.v d2d_module scan_out
	@sed -e "s|@TOP@|d2d_module|" -e "s|@LIBS@|$(call quoted,$(SYN_LIBS))|" -e "s|@CLOCKS@|'clk_core'|" \
	  tools/eqcheck_netlists.yaml.in > $(PLACED_EQ_DIR)/job.yaml
	cd $(PLACED_EQ_DIR) && $(EQCHECK) --config job.yaml > eq.log 2>&1; status=$$?; \
	  grep -m1 'Verdict' eq.log || tail -5 eq.log; exit $$status
