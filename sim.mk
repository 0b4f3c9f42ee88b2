include tools/sim_tools.mk

SIM_DIR ?= $(BUILD_DIR)/sim
KIT_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_CELL_MODELS := $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT_MODELS)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
SIM_SRAM_MODELS := $(SRAM_VIEWS)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
	$(SRAM_VIEWS)/verilog/$(SRAM_512).v $(SRAM_VIEWS)/verilog/$(SRAM_256).v
SIM_RTL ?= $(abspath rtl/clf_pkg.sv $(filter-out rtl/clf_pkg.sv,$(sort $(TOP_RTL) $(FITTER_RTL))))

.PHONY: unit-benches sim-checks scan-sim scan-sim-test xprop-sim xprop-sim-netlist xprop-sim-test eq-check eq-check-top eq-check-test

sim-checks: scan-sim scan-sim-test xprop-sim xprop-sim-netlist xprop-sim-test eq-check eq-check-test

# NETLIST COPIES
# The checks read copies, so that a level rebuilt meanwhile cannot change a
# netlist under a running simulation.
SIM_NETLISTS := $(SIM_DIR)/netlists
SIM_FITTER_NETLIST := $(SIM_NETLISTS)/clf_fitter.v
SIM_TOP_NETLIST := $(SIM_NETLISTS)/clf_top.v
SIM_FITTER_CHAINS := $(SIM_NETLISTS)/clf_fitter_scan_chains.tsv
SIM_TOP_CHAINS := $(SIM_NETLISTS)/clf_top_scan_chains.tsv

# A level's netlist is written with its views.
$(FITTER)/views/clf_fitter.v: $(FITTER)/views/clf_fitter.lef ;
$(TOP)/views/clf_top.v: $(TOP)/views/clf_top.gds ;

$(SIM_FITTER_NETLIST): $(FITTER)/views/clf_fitter.v
	@mkdir -p $(@D)
	cp $< $@

SIM_TOP_SOURCE ?= $(TOP)/views/clf_top.v

$(SIM_TOP_NETLIST): $(SIM_TOP_SOURCE)
	@mkdir -p $(@D)
	cp $< $@

$(SIM_FITTER_CHAINS): $(FITTER)/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

$(SIM_TOP_CHAINS): $(TOP)/scan_chains.tsv
	@mkdir -p $(@D)
	cp $< $@

# RUN AND VERDICT
# sim_case NAME,FILES,TOP,OPTIONS,PLUSARGS: writes the run's log and exit code
# into its own folder; sim_pass and sim_fail then read them with the word that
# the testbench prints.
define sim_case
	@rm -rf $(SIM_DIR)/$(1) && mkdir -p $(SIM_DIR)/$(1)
	@printf '%s\n' $(2) > $(SIM_DIR)/$(1)/files.f
	$(call sim_run,$(SIM_DIR)/$(1),files.f,$(3),$(4),$(5),run.log); echo $$? > $(SIM_DIR)/$(1)/exit
endef

sim_pass = @if [ "$$(cat $(SIM_DIR)/$(1)/exit)" = 0 ] && grep -q '^$(2) PASS' $(SIM_DIR)/$(1)/run.log; then \
	grep -h '^$(2) PASS' $(SIM_DIR)/$(1)/run.log | sed 's/^/$(1): /'; \
	else tail -30 $(SIM_DIR)/$(1)/run.log; echo "$(1): FAIL (exit $$(cat $(SIM_DIR)/$(1)/exit))"; exit 1; fi

# A bad input passes this only when the run exits non-zero with the
# testbench's own failure line, not on a crash or a refused input.
sim_fail = @if [ "$$(cat $(SIM_DIR)/$(1)/exit)" != 0 ] && grep -q '$(2) FAIL' $(SIM_DIR)/$(1)/run.log; then \
	echo "$(1): fails as it must: $$(grep -h '$(2) FAIL' $(SIM_DIR)/$(1)/run.log | head -1)"; \
	else tail -30 $(SIM_DIR)/$(1)/run.log; echo "$(1): the bad input was not caught"; exit 1; fi

# SCAN SHIFT
# Both levels' final netlists, the top with the four partitions as their own
# netlists. Chain lengths come from the stitching report of each level.
SCAN_TB := $(PROJECT)/tests/scan/scan_shift_tb.sv
SCAN_FITTER_FILES := $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(SIM_FITTER_NETLIST) $(SCAN_TB)
SCAN_TOP_FILES := $(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(SIM_FITTER_NETLIST) $(SIM_TOP_NETLIST) $(SCAN_TB)
SIM_FITTER_LENGTHS := $(SIM_DIR)/fitter_lengths.txt
SIM_TOP_LENGTHS := $(SIM_DIR)/top_lengths.txt

$(SIM_FITTER_LENGTHS): $(SIM_FITTER_CHAINS) scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py lengths --fitter $(SIM_FITTER_CHAINS) --out $@

$(SIM_TOP_LENGTHS): $(SIM_FITTER_CHAINS) $(SIM_TOP_CHAINS) scripts/scan_chains.py
	$(PYTHON) scripts/scan_chains.py lengths --fitter $(SIM_FITTER_CHAINS) --top $(SIM_TOP_CHAINS) --out $@

scan-sim: $(SIM_FITTER_NETLIST) $(SIM_TOP_NETLIST) $(SIM_FITTER_LENGTHS) $(SIM_TOP_LENGTHS)
	$(call sim_case,scan_fitter,$(SCAN_FITTER_FILES),scan_shift_tb,$(SIM_GATE_OPTIONS),+lengths=$(SIM_FITTER_LENGTHS))
	$(call sim_case,scan_top,$(SCAN_TOP_FILES),scan_shift_tb,$(SIM_GATE_OPTIONS) $(call SIM_DEFINE,SCAN_TOP),+lengths=$(SIM_TOP_LENGTHS))
	$(call sim_pass,scan_fitter,SCAN)
	$(call sim_pass,scan_top,SCAN)

# Each bad input must fail: a partition chain and the top's pclk chain one
# bit off in length, and a partition chain cut in a copy of the netlist.
SCAN_BAD := $(SIM_DIR)/scan_bad

scan-sim-test: $(SIM_FITTER_NETLIST) $(SIM_TOP_NETLIST) $(SIM_FITTER_LENGTHS) $(SIM_TOP_LENGTHS)
	@mkdir -p $(SCAN_BAD)
	awk '$$1 == 3 { $$2 = $$2 + 1 } 1' $(SIM_FITTER_LENGTHS) > $(SCAN_BAD)/fitter_longer.txt
	awk '$$1 == 23 { $$2 = $$2 - 1 } 1' $(SIM_TOP_LENGTHS) > $(SCAN_BAD)/top_shorter.txt
	! cmp -s $(SIM_FITTER_LENGTHS) $(SCAN_BAD)/fitter_longer.txt
	! cmp -s $(SIM_TOP_LENGTHS) $(SCAN_BAD)/top_shorter.txt
	$(PYTHON) scripts/scan_chains.py break --netlist $(SIM_FITTER_NETLIST) --chains $(SIM_FITTER_CHAINS) --chain 5 --out $(SCAN_BAD)/clf_fitter_cut.v
	$(call sim_case,scan_bad_fitter_length,$(SCAN_FITTER_FILES),scan_shift_tb,$(SIM_GATE_OPTIONS),+lengths=$(SCAN_BAD)/fitter_longer.txt)
	$(call sim_case,scan_bad_top_length,$(SCAN_TOP_FILES),scan_shift_tb,$(SIM_GATE_OPTIONS) $(call SIM_DEFINE,SCAN_TOP),+lengths=$(SCAN_BAD)/top_shorter.txt)
	$(call sim_case,scan_bad_cut_chain,$(subst $(SIM_FITTER_NETLIST),$(SCAN_BAD)/clf_fitter_cut.v,$(SCAN_FITTER_FILES)),scan_shift_tb,$(SIM_GATE_OPTIONS),+lengths=$(SIM_FITTER_LENGTHS))
	$(call sim_fail,scan_bad_fitter_length,SCAN)
	$(call sim_fail,scan_bad_top_length,SCAN)
	$(call sim_fail,scan_bad_cut_chain,SCAN)

# RESET
# Four states from power-up, idle inputs, both resets, an APB read, and no X
# or Z on the control outputs once a reset has acted.
XPROP_TB := $(PROJECT)/tests/scan/xprop_reset_tb.sv

xprop-sim:
	$(call sim_case,xprop_rtl,$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(SIM_RTL) $(XPROP_TB),xprop_reset_tb,)
	$(call sim_pass,xprop_rtl,XPROP)

xprop-sim-netlist: $(SIM_FITTER_NETLIST) $(SIM_TOP_NETLIST)
	$(call sim_case,xprop_netlist,$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(SIM_FITTER_NETLIST) $(SIM_TOP_NETLIST) $(XPROP_TB),xprop_reset_tb,$(SIM_GATE_OPTIONS))
	$(call sim_pass,xprop_netlist,XPROP)

# The bad input is a copy of the event output register with its reset taken out.
XPROP_BAD := $(SIM_DIR)/xprop_bad_source

xprop-sim-test:
	@mkdir -p $(XPROP_BAD)
	sed "s/^      evt_valid <= 1'b0;$$//" rtl/merger_skid.sv > $(XPROP_BAD)/merger_skid.sv
	! cmp -s rtl/merger_skid.sv $(XPROP_BAD)/merger_skid.sv
	$(call sim_case,xprop_bad_reset,$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS) $(subst $(abspath rtl/merger_skid.sv),$(XPROP_BAD)/merger_skid.sv,$(SIM_RTL)) $(XPROP_TB),xprop_reset_tb,)
	$(call sim_fail,xprop_bad_reset,XPROP)

# UNIT BENCHES
# Each unit bench has its file list in tb/unit and runs from the project's root
# with the kit's cell and SRAM models.
UNIT_BENCHES := $(basename $(notdir $(wildcard tb/unit/*.f)))
UNIT_DIR ?= $(SIM_DIR)/unit
UNIT_ROOT ?= $(PROJECT)

unit-benches:
	@mkdir -p $(UNIT_DIR); failed=0; \
	for bench in $(UNIT_BENCHES); do \
		if $(call sim_run,$(UNIT_ROOT),tb/unit/$$bench.f,$${bench}_tb,$(SIM_CELL_MODELS) $(SIM_SRAM_MODELS),,$(UNIT_DIR)/$$bench.log); then \
			echo "PASS $$bench"; else echo "FAIL $$bench (log $(UNIT_DIR)/$$bench.log)"; failed=$$((failed + 1)); fi; \
	done; \
	test $$failed -eq 0

# EQUIVALENCE
# The last netlist of the flow against the RTL, with scan_en held at 0 and the
# scan outputs taken off both sides. The top compares its own logic, with the
# partitions as black boxes. test_mode is static within a mode, and the
# partition's check is told so for its rule against pulses on clears.
EQ_DIR := $(SIM_DIR)/eq
EQ_FITTER_LIBS := $(CELLS_SLOW) $(SRAM_VIEWS)/lib/$(SRAM_512)_slow_1p08V_125C.lib
EQ_TOP_LIBS := $(CELLS_SLOW) $(SRAM_VIEWS)/lib/$(SRAM_256)_slow_1p08V_125C.lib
EQ_FITTER_SDC ?= $(PROJECT)/constraints/clf_fitter.sdc
EQ_TOP_SDC ?= $(PROJECT)/constraints/clf_top.sdc

# eq_fitter FOLDER,NETLIST and eq_top FOLDER,NETLIST
eq_fitter = $(call eq_run,$(1),clf_fitter,$(2),$(EQ_FITTER_SDC),$(EQ_FITTER_LIBS),clk,rst_n,scan_out,,test_mode,$(abspath $(FITTER_RTL)))
eq_top = $(call eq_run,$(1),clf_top,$(2),$(EQ_TOP_SDC),$(EQ_TOP_LIBS),clk pclk,rst_n presetn,scan_out,clf_fitter,,$(abspath $(TOP_RTL)))

# eq_bad NETLIST,COPY: the copy has the netlist's first two-input NAND turned into a NOR
eq_bad = mkdir -p $(dir $(2)) && sed '0,/^ sg13g2_nand2_1 /s// sg13g2_nor2_1 /' $(1) > $(2) && ! cmp -s $(1) $(2)

# eq_expect_difference TARGET, after a run that left its exit in status
eq_expect_difference = if [ $$status = 1 ]; then echo "$(1): the changed gate is found, as it must be"; \
	else echo "$(1): exit $$status on a changed netlist, not 1"; exit 1; fi

.PHONY: eq-check-top-test

eq-check: $(SIM_FITTER_NETLIST)
	EQ_FLOW_SYNTH=$(FITTER)/synth.v $(call eq_fitter,$(EQ_DIR)/clf_fitter,$(SIM_FITTER_NETLIST))

eq-check-top: $(SIM_TOP_NETLIST)
	EQ_FLOW_SYNTH=$(TOP)/synth.v $(call eq_top,$(EQ_DIR)/clf_top,$(SIM_TOP_NETLIST))

# Each level's check must find the changed gate (exit 1).
eq-check-test: $(SIM_FITTER_NETLIST)
	$(call eq_bad,$(SIM_FITTER_NETLIST),$(EQ_DIR)/bad_source/clf_fitter.v)
	status=0; $(call eq_fitter,$(EQ_DIR)/clf_fitter_bad,$(EQ_DIR)/bad_source/clf_fitter.v) || status=$$?; \
	$(call eq_expect_difference,eq-check-test)

eq-check-top-test: $(SIM_TOP_NETLIST)
	$(call eq_bad,$(SIM_TOP_NETLIST),$(EQ_DIR)/bad_source/clf_top.v)
	status=0; $(call eq_top,$(EQ_DIR)/clf_top_bad,$(EQ_DIR)/bad_source/clf_top.v) || status=$$?; \
	$(call eq_expect_difference,eq-check-top-test)
