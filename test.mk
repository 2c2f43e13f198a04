CI := $(BUILD)/ci

# $(call timed,STEP,COMMAND,SHOW): runs a one-line command, then SHOW whatever its result, and adds the wall time
# and exit status to $(CI)/times.txt
define timed
	@mkdir -p $(CI)
	@start=$$(date +%s); status=0; $(2) || status=$$?; $(if $(3),{ $(3); } || true;) \
	  echo "$(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CI)/times.txt; exit $$status
endef
CI_MAKE = $(MAKE) --no-print-directory BUILD=$(BUILD)

# three steps at a time, and every step that can run does, so that one failure does not hide another
.PHONY: test ci-steps
test:
	@mkdir -p $(CI)
	@rm -f $(CI)/times.txt
	@status=0; $(CI_MAKE) --keep-going -j 3 ci-steps || status=$$?; \
	  echo "step times:"; cat $(CI)/times.txt; exit $$status

# the tops' mutants take longest, so they start first and the banks' flows and checks run beside them
ci-steps: ci-function-top ci-function-top-b ci-stage-bank ci-stage-bank-faults ci-equivalence-bank ci-equivalence-bank-fault \
  ci-floorplan-bank ci-early-bank ci-early-top ci-function-bank ci-strip-clearance ci-function-grade ci-early-grade \
  ci-early-top-b ci-line-gen-rate

# ---- function: lock, design, bench, coverage and mutants of each level, each run in a folder of its own
.PHONY: ci-function-bank ci-function-top
ci-function-bank:
	$(call timed,function_bank,signoff run signoff/l2f_bank.toml \
	  --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(THREADS) --out $(CI)/function_bank)

ci-function-top:
	$(call timed,function_top,signoff run signoff/l2f_top.toml \
	  --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(THREADS) --out $(CI)/function_top)

# revision B: the patches in eco/ applied to copies of the RTL, bench and model of each part first
.PHONY: ci-eco-src ci-function-top-b
ci-eco-src:
	$(call timed,eco_src,$(CI_MAKE) eco-src && $(CI_MAKE) eco-src GRADE=1100)

ci-function-top-b: ci-eco-src
	$(call timed,function_top_b,signoff run signoff/l2f_top_b.toml \
	  --only lock$(comma)design$(comma)bench$(comma)coverage$(comma)mutants -j $(THREADS) --out $(CI)/function_top_b)

# the grade: the same RTL and bench as the 1,000 MHz part, so coverage and mutants are not repeated
.PHONY: ci-function-grade
ci-function-grade: ci-eco-src
	$(call timed,function_bank_1100,signoff run signoff/l2f_bank_1100.toml \
	  --only lock$(comma)design$(comma)bench -j $(THREADS) --out $(CI)/function_bank_1100)
	$(call timed,function_top_1100,signoff run signoff/l2f_top_1100.toml \
	  --only lock$(comma)design$(comma)bench -j $(THREADS) --out $(CI)/function_top_1100)
	$(call timed,function_top_1100_b,signoff run signoff/l2f_top_1100_b.toml \
	  --only lock$(comma)design$(comma)bench -j $(THREADS) --out $(CI)/function_top_1100_b)

# ---- bank: synthesis and the flow through placement, scan chains stitched after global placement
CI_SYNTH_BANK := $(CI)/synth_bank$(G)
CI_PLACE_BANK := $(CI)/place_bank$(G)
CI_BANK_NETLIST := $(CI_SYNTH_BANK)/l2f_bank.v
CI_BANK_GLOBAL := $(CI_PLACE_BANK)/3_3_place_gp
CI_BANK_PLACED := $(CI_PLACE_BANK)/3_place
CI_BANK_FLOW_RESULTS := $(CI_PLACE_BANK)/orfs/results/asap7/l2f_bank/base

$(CI_BANK_NETLIST): $(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(CI_SYNTH_BANK)
	$(call run_synthesis,l2f_bank,$(BANK_RTL),$(BANK_SDC),$(CI_SYNTH_BANK))

# the global placement is checked as it stands, and the legal placement serves the floorplan check, the proof and
# the early sign-off. The flow's own make runs its steps in the order given only without the -j and -k of this one.
$(CI_BANK_PLACED).def: $(CI_BANK_NETLIST) $(BANK_CONFIG) $(BANK_SCRIPTS)
	rm -rf $(CI_PLACE_BANK)
	mkdir -p $(CI_PLACE_BANK)
	$(BANK_FLOW_ENV) MAKEFLAGS= $(call run_pnr_flow,$(BANK_CONFIG),$(CI_PLACE_BANK)/orfs,$(CI_BANK_NETLIST), \
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan do-place) > $(CI_PLACE_BANK)/flow.log 2>&1 || \
	  { tail -n 40 $(CI_PLACE_BANK)/flow.log; exit 1; }
	$(foreach stage,$(CI_BANK_GLOBAL) $(CI_BANK_PLACED), \
	  cp $(CI_BANK_FLOW_RESULTS)/$(notdir $(stage)).odb $(stage).odb; \
	  ODB_FILE=$(stage).odb DEF_FILE=$(stage).def \
	  $(call run_pnr_script,$(FLOW_HOME)/scripts/write_def.tcl,$(stage).def.log);)

.PHONY: ci-synth-bank ci-place-bank
ci-synth-bank:
	$(call timed,synth_bank,$(CI_MAKE) $(CI_BANK_NETLIST))

ci-place-bank: ci-synth-bank
	$(call timed,place_bank,$(CI_MAKE) $(CI_BANK_PLACED).def)

# ---- bank: checks after global placement in each mode, and of the supply grid again once the cells are legal
CI_STAGE_BANK := $(CI)/stage_bank
CHECK_PLACE_STAGE = DEF_FILE=$(1) SDC_FILE=$(2) PLACE_STAGE=$(3) LIBS="$(SLOW_LIBS)" PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_LEFS="$(MACRO_LEFS)" $(call run_pnr_script,scripts/check_place_stage.tcl,$(4))
SHOW_STAGE = grep -E '^(ok|FAIL|check_)' $(CI_STAGE_BANK)/$(1).log

.PHONY: ci-stage-bank
ci-stage-bank: ci-place-bank
	@rm -rf $(CI_STAGE_BANK)
	@mkdir -p $(CI_STAGE_BANK)
	$(call timed,stage_bank_func,$(call CHECK_PLACE_STAGE,$(CI_BANK_GLOBAL).def,$(BANK_SDC),global, \
	  $(CI_STAGE_BANK)/func.log),$(call SHOW_STAGE,func))
	$(call timed,stage_bank_shift,$(call CHECK_PLACE_STAGE,$(CI_BANK_GLOBAL).def,constraints/l2f_bank_shift.sdc,global, \
	  $(CI_STAGE_BANK)/shift.log),$(call SHOW_STAGE,shift))
	$(call timed,stage_bank_legal,$(call CHECK_PLACE_STAGE,$(CI_BANK_PLACED).def,$(BANK_SDC),legal, \
	  $(CI_STAGE_BANK)/legal.log),$(call SHOW_STAGE,legal))

# the same check on broken copies, each of which it must fail with its own line: $(call stage_fault,NAME,DEF,SDC,LINE)
CI_STAGE_FAULTS := $(CI)/stage_bank_faults
define stage_fault
	@if $(call CHECK_PLACE_STAGE,$(2),$(3),global,$(CI_STAGE_FAULTS)/$(1).log); then \
	  echo "stage fault $(1): the check passed"; exit 1; fi
	@grep -q '^FAIL $(4) ' $(CI_STAGE_FAULTS)/$(1).log || { echo "stage fault $(1): no FAIL $(4)"; exit 1; }
	@echo "stage fault $(1): $$(grep '^FAIL $(4) ' $(CI_STAGE_FAULTS)/$(1).log)"
endef

$(CI_STAGE_FAULTS)/passed: GLOBAL_DEF = $(CI_BANK_GLOBAL).def
$(CI_STAGE_FAULTS)/passed: $(CI_BANK_PLACED).def $(BANK_SDC) scripts/check_place_stage.tcl
	rm -rf $(CI_STAGE_FAULTS)
	mkdir -p $(CI_STAGE_FAULTS)
	sed 's/get_ports rst_n\]/get_ports rst_nx]/' $(BANK_SDC) > $(CI_STAGE_FAULTS)/unknown_port.sdc
	grep -q 'rst_nx' $(CI_STAGE_FAULTS)/unknown_port.sdc
	$(call stage_fault,unknown_port,$(GLOBAL_DEF),$(CI_STAGE_FAULTS)/unknown_port.sdc,constraints)
	grep -v 'scan_out' $(BANK_SDC) > $(CI_STAGE_FAULTS)/no_output_delay.sdc
	$(call stage_fault,no_output_delay,$(GLOBAL_DEF),$(CI_STAGE_FAULTS)/no_output_delay.sdc,timing_setup)
	awk '$$2 == "u_sram3.u_macro" { $$8 += 10 } 1' $(GLOBAL_DEF) > $(CI_STAGE_FAULTS)/off_track.def
	$(call stage_fault,off_track,$(CI_STAGE_FAULTS)/off_track.def,$(BANK_SDC),macro_places)
	awk 'NR == FNR { if ($$2 == "u_sram2.u_macro") x = $$7; next } $$2 == "u_sram3.u_macro" { $$7 = x } 1' \
	  $(GLOBAL_DEF) $(GLOBAL_DEF) > $(CI_STAGE_FAULTS)/overlap.def
	$(call stage_fault,overlap,$(CI_STAGE_FAULTS)/overlap.def,$(BANK_SDC),fixed_placement)
	sed -E 's/^( *- VSS \( PIN VSS \)) \( \* VSS \)/\1/' $(GLOBAL_DEF) > $(CI_STAGE_FAULTS)/open_supply.def
	$(call stage_fault,open_supply,$(CI_STAGE_FAULTS)/open_supply.def,$(BANK_SDC),supply_pins)
	awk '/^ *- VDD /{ vdd = 1 } /^ *- VSS /{ vdd = 0 } vdd && /^ *NEW M5 .* STRIPE \( [0-9]+ [0-9]+ \) \(/ \
	  { sub(/NEW M5 /, "NEW M7 ") } 1' $(GLOBAL_DEF) > $(CI_STAGE_FAULTS)/lifted_straps.def
	$(call stage_fault,lifted_straps,$(CI_STAGE_FAULTS)/lifted_straps.def,$(BANK_SDC),grid_VDD)
	touch $@

.PHONY: ci-stage-bank-faults
ci-stage-bank-faults: ci-place-bank
	$(call timed,stage_bank_faults,$(CI_MAKE) $(CI_STAGE_FAULTS)/passed)

# ---- bank: the placed netlist proved equal to the RTL, in functional mode with the scan outputs left out
CI_EQUIVALENCE_BANK := $(CI)/equivalence_bank
CI_EQUIVALENCE_FAULT := $(CI)/equivalence_bank_fault
EQUIVALENCE_REMOVED_PORTS := scan_out

$(CI_EQUIVALENCE_BANK)/inputs/l2f_bank.v: $(CI_BANK_PLACED).def scripts/write_netlist.tcl
	rm -rf $(CI_EQUIVALENCE_BANK)
	mkdir -p $(dir $@)
	ODB_FILE=$(CI_BANK_PLACED).odb NETLIST=$@.new REMOVED_PORTS="$(addsuffix *,$(EQUIVALENCE_REMOVED_PORTS))" \
	  $(call run_pnr_script,scripts/write_netlist.tcl,$(CI_EQUIVALENCE_BANK)/write_netlist.log)
	$(call write_reference,l2f_bank,$(BANK_RTL),$(EQUIVALENCE_REMOVED_PORTS),$(dir $@)reference.v)
	cp -r $(CI_SYNTH_BANK)/stages $(dir $@)stages
	$(call equivalence_job,bank,$(CI_EQUIVALENCE_BANK))
	mv $@.new $@

.PHONY: ci-equivalence-bank
ci-equivalence-bank: ci-place-bank
	$(call timed,equivalence_bank,$(CI_MAKE) $(CI_EQUIVALENCE_BANK)/inputs/l2f_bank.v && \
	  ( $(call run_equivalence,job.yaml,$(CI_EQUIVALENCE_BANK)) ) > $(CI_EQUIVALENCE_BANK)/run.log 2>&1, \
	  tail -n 1 $(CI_EQUIVALENCE_BANK)/run.log)

# the same proof of a copy with its first AND2 gate turned into an OR2, which must end not equivalent (exit 1)
.PHONY: ci-equivalence-bank-fault
ci-equivalence-bank-fault: ci-equivalence-bank
	@rm -rf $(CI_EQUIVALENCE_FAULT)
	@mkdir -p $(CI_EQUIVALENCE_FAULT)
	@cp -r $(CI_EQUIVALENCE_BANK)/inputs $(CI_EQUIVALENCE_BANK)/job.yaml $(CI_EQUIVALENCE_FAULT)/
	@sed -E '0,/^ *AND2x2_ASAP7_75t_[A-Z]+ /s/^( *)AND2x2_/\1OR2x2_/' $(CI_EQUIVALENCE_BANK)/inputs/l2f_bank.v \
	  > $(CI_EQUIVALENCE_FAULT)/inputs/l2f_bank.v
	@! cmp -s $(CI_EQUIVALENCE_BANK)/inputs/l2f_bank.v $(CI_EQUIVALENCE_FAULT)/inputs/l2f_bank.v
	$(call timed,equivalence_bank_fault,{ ( $(call run_equivalence,job.yaml,$(CI_EQUIVALENCE_FAULT)) ) \
	  > $(CI_EQUIVALENCE_FAULT)/run.log 2>&1; test $$? -eq 1; },tail -n 1 $(CI_EQUIVALENCE_FAULT)/run.log)

# ---- bank: floorplan and scan targets held against the placed design and the flow's settings
CI_FLOORPLAN_BANK := $(CI)/floorplan_bank

.PHONY: ci-floorplan-bank
ci-floorplan-bank: private BANK_NETLIST = $(CI_BANK_NETLIST)
ci-floorplan-bank: ci-place-bank
	@rm -rf $(CI_FLOORPLAN_BANK)
	@mkdir -p $(CI_FLOORPLAN_BANK)
	$(call timed,floorplan_bank,$(call CHECK_BANK,$(CI_BANK_PLACED).def) > $(CI_FLOORPLAN_BANK)/check.txt 2>&1, \
	  grep -E '^(ok|FAIL|check_)' $(CI_FLOORPLAN_BANK)/check.txt)

# ---- sign-off's early checks: the placed bank's DEF, and the top's netlist synthesized on views of that bank
.PHONY: ci-early-bank ci-early-top
ci-early-bank: ci-place-bank
	$(call timed,early_bank$(G),signoff run signoff/l2f_bank$(G).toml --early $(CI_BANK_PLACED).def -j $(THREADS) \
	  --out $(CI)/early_bank$(G))

CI_VIEWS_BANK := $(CI)/views_bank$(G)
CI_SYNTH_TOP := $(CI)/synth_top$(G)$(R)
TYPICAL_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),TT) $(call seq_lib,$(vt),TT)) $(MACRO_LIBS)

# one session a corner, since a session with several gives every view the slow corner's arcs
view_libs_slow = $(SLOW_LIBS)
view_libs_typical = $(TYPICAL_LIBS)
view_libs_fast = $(FAST_LIBS)

$(CI_VIEWS_BANK)/l2f_bank.lef: $(CI_BANK_PLACED).def scripts/placed_views.tcl
	rm -rf $(CI_VIEWS_BANK)
	mkdir -p $(CI_VIEWS_BANK)
	grep -v '^set_driving_cell' $(BANK_SDC) > $(CI_VIEWS_BANK)/l2f_bank_views.sdc
	$(foreach corner,slow typical fast, \
	  VIEW_LIBS="$(view_libs_$(corner))" VIEW_NAME=l2f_bank_$(corner) VIEW_LIB=$(CI_VIEWS_BANK)/l2f_bank_$(corner).lib \
	  VIEW_SDC=$(CI_VIEWS_BANK)/l2f_bank_views.sdc ODB_FILE=$(CI_BANK_PLACED).odb PLATFORM_DIR=$(PLATFORM_DIR) \
	  $(if $(filter slow,$(corner)),VIEW_LEF=$@.new) \
	  $(call run_pnr_script,scripts/placed_views.tcl,$(CI_VIEWS_BANK)/views_$(corner).log);)
	mv $@.new $@

$(CI_SYNTH_TOP)/l2f_top.v: SYNTH_LIBS += $(CI_VIEWS_BANK)/l2f_bank_slow.lib
$(CI_SYNTH_TOP)/l2f_top.v: $(CI_VIEWS_BANK)/l2f_bank.lef $(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk
	rm -rf $(CI_SYNTH_TOP)
	$(call run_synthesis,l2f_top,$(TOP_RTL),$(TOP_SDC),$(CI_SYNTH_TOP))

.PHONY: ci-views-bank ci-synth-top
ci-views-bank: ci-place-bank
	$(call timed,views_bank,$(CI_MAKE) $(CI_VIEWS_BANK)/l2f_bank.lef)

ci-synth-top: ci-views-bank
	$(call timed,synth_top,$(CI_MAKE) $(CI_SYNTH_TOP)/l2f_top.v)

ci-early-top: ci-synth-top
	$(call timed,early_top$(G)$(R),signoff run signoff/l2f_top$(G)$(R).toml -D bank_views=$(CI_VIEWS_BANK) \
	  --early $(CI_SYNTH_TOP)/l2f_top.v -j $(THREADS) --out $(CI)/early_top$(G)$(R))

# revision B's top on the same bank views; the grade's bank placed and its tops synthesized in folders of their own,
# one after the other, since each make of the grade shares the grade's bank folders
.PHONY: ci-early-top-b ci-early-grade
ci-early-top-b: ci-views-bank ci-eco-src
	$(CI_MAKE) REV=b ci-early-top

ci-early-grade: ci-eco-src
	$(CI_MAKE) GRADE=1100 ci-early-bank ci-early-top
	$(CI_MAKE) GRADE=1100 REV=b ci-early-top

# ---- the line generator's unit bench, and its failure on a reference with a line taken out
.PHONY: ci-line-gen-rate
ci-line-gen-rate:
	$(call timed,line_gen_rate,$(CI_MAKE) line-gen-rate)
	$(call timed,line_gen_rate_fails,$(CI_MAKE) line-gen-rate-fails)

# ---- the check of the top's M4 clearance to the bank's strip wires, on its stand-in cases
.PHONY: ci-strip-clearance
ci-strip-clearance:
	$(call timed,strip_clearance,$(CI_MAKE) strip-clearance-fails)
