SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

BUILD := build
THREADS := 4

# speed grade: empty for the 1,000 MHz part, 1100 for the 1,100 MHz part, which has its own constraints, sign-off
# configurations, build folders and layout settings (flow/*/config_1100.mk, with its own scripts in flow/*_1100)
GRADE ?=
G := $(if $(GRADE),_$(GRADE))
# design revision: empty for the released design, b for revision B, made by an ECO on the released top of the same
# grade (eco/, flow/l2f_top/eco_b.mk), with folders and sign-off configurations of its own under the suffix _b
REV ?=
R := $(if $(REV),_$(REV))
SIGNOFF_HOME := /opt/signoff

include tools/tools.mk

# kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
MACRO_LIBS := $(LIB_DIR)/fakeram_256x128.lib
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram_256x128.lef

# cell libraries of one threshold voltage at one corner: $(call vt_libs,LVT,SS)
vt_libs = $(foreach group,INVBUF_$(1)_$(2)_nldm_220122 AO_$(1)_$(2)_nldm_211120 OA_$(1)_$(2)_nldm_211120 \
  SIMPLE_$(1)_$(2)_nldm_211120,$(LIB_DIR)/asap7sc7p5t_$(group).lib.gz)
seq_lib = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib

# synthesis at the slow corner: LVT first, which also gives the flops, then RVT and SLVT logic, macros last
SYNTH_LIBS := $(call vt_libs,LVT,SS) $(call seq_lib,LVT,SS) $(call vt_libs,RVT,SS) $(call vt_libs,SLVT,SS) \
  $(MACRO_LIBS)

# timing of a layout at both corners, every flavour
SLOW_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),SS) $(call seq_lib,$(vt),SS)) $(MACRO_LIBS)
FAST_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),FF) $(call seq_lib,$(vt),FF)) $(MACRO_LIBS)
# the typical corner, for the hand-off views and the top's power (the macro has one view)
TYP_LIBS := $(foreach vt,LVT RVT SLVT,$(call vt_libs,$(vt),TT) $(call seq_lib,$(vt),TT)) $(MACRO_LIBS)

# flops without a scan twin, scan flops (swapped in after the floorplan), latches, and the platform's own bars
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN* DHLx* DLLx*

# content stamps: $(call stamp,FILE,INPUT FILES,TEXT) keeps in FILE the sha256 of the inputs and of the text,
# and rewrites it only when that changes, so a stage reruns when its inputs change and not when they are touched.
# An extracted SPEF is hashed without its *DATE line, which holds the time it was written.
define stamp
	@mkdir -p $(dir $(1))
	@{ for input in $(2); do \
	    case $$input in \
	      *.spef) grep -v '^\*DATE ' $$input | sha256sum | sed "s|-\$$|$$input|";; \
	      *) sha256sum $$input;; \
	    esac; \
	  done; echo '$(strip $(3))' | sha256sum; } > $(1).new
	@if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); echo "stamp: $(notdir $(1)) changed"; fi
endef

.PHONY: FORCE
FORCE:

# ---- l2f_bank
BANK := $(BUILD)/l2f_bank$(G)
BANK_RTL := rtl/l2f_bank.v rtl/l2f_sram.v rtl/l2f_clock_gate.v
BANK_SDC := constraints/l2f_bank$(G).sdc
BANK_SHIFT_SDC := constraints/l2f_bank_shift.sdc
BANK_CONFIG := flow/l2f_bank/config$(G).mk
# the settings file that holds the outline and layers, which the grade's includes
BANK_FLOORPLAN_CONFIG := flow/l2f_bank/config.mk
BANK_SETTINGS := $(BANK_CONFIG) $(if $(G),$(BANK_FLOORPLAN_CONFIG))
BANK_CTS_SCRIPTS := flow/l2f_bank/pre_cts.tcl flow/l2f_bank/post_cts.tcl
BANK_ECO_SCRIPT := flow/l2f_bank/eco.tcl
BANK_SCRIPTS := $(filter-out $(BANK_CTS_SCRIPTS) $(BANK_ECO_SCRIPT),$(wildcard flow/l2f_bank/*.tcl)) \
  $(if $(G),$(wildcard flow/l2f_bank$(G)/*.tcl))
BANK_NETLIST := $(BANK)/synth/l2f_bank.v
BANK_ORFS := $(BANK)/orfs
BANK_RESULTS := $(BANK_ORFS)/results/asap7/l2f_bank/base

# the layout flow leaves scan_en and test_mode free and reads the constraints again after the tree
BANK_FLOW_ENV := L2F_TEST_PORTS_FREE=1 L2F_SDC=$(abspath $(BANK_SDC))

.PHONY: synth-bank floorplan-bank place-bank cts-bank route-bank eco-bank final-bank views-bank
.PHONY: report-bank report-stages-bank image-bank check-bank check-routed-bank
synth-bank: $(BANK_NETLIST)
floorplan-bank: $(BANK)/2_floorplan.def
place-bank: $(BANK)/3_place.def
cts-bank: $(BANK)/4_cts.def
route-bank: $(BANK)/5_2_route.def
eco-bank: $(BANK)/5_3_eco.def
final-bank: $(BANK)/6_final.gds
views-bank: $(BANK)/views/l2f_bank.lef $(BANK)/views/l2f_bank_slow.lib $(BANK)/views/l2f_bank_fast.lib \
  $(BANK)/views/l2f_bank_typical.lib \
  $(BANK)/reports/check_abstract.txt
report-bank: $(BANK)/reports/placed.txt
image-bank: $(BANK)/l2f_bank_placed.png $(BANK)/l2f_bank_routed.png
check-bank: $(BANK)/reports/check_floorplan.txt

$(BANK)/synth.key: FORCE
	$(call stamp,$@,$(BANK_RTL) $(BANK_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(BANK_NETLIST): $(BANK)/synth.key
	$(call run_synthesis,l2f_bank,$(BANK_RTL),$(BANK_SDC),$(BANK)/synth)

# floorplan: netlist into the flow, floorplan, macros, taps, power grid; scan flops swapped in after the floorplan
$(BANK)/floorplan.key: $(BANK_NETLIST) FORCE
	$(call stamp,$@,$(BANK_NETLIST) $(BANK_SDC) $(BANK_SETTINGS) $(BANK_SCRIPTS) tools/tools.mk)

$(BANK)/2_floorplan.def: $(BANK)/floorplan.key
	rm -rf $(BANK_ORFS)
	$(BANK_FLOW_ENV) $(call run_pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_NETLIST), \
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan)
	$(call save_stage,2_floorplan)

# placement: global placement, scan stitching by location, repair, detailed placement
$(BANK)/place.key: $(BANK)/2_floorplan.def FORCE
	$(call stamp,$@,$(BANK)/floorplan.key $(BANK_SETTINGS) $(BANK_SCRIPTS) tools/tools.mk)

$(BANK)/3_place.def: $(BANK)/place.key
	$(BANK_FLOW_ENV) $(call run_pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_NETLIST),do-place)
	$(call save_stage,3_place)

# clock tree: the SRAMs' clocks join the register tree, and setup and hold are repaired over the built tree
$(BANK)/cts.key: $(BANK)/3_place.def FORCE
	$(call stamp,$@,$(BANK)/place.key $(BANK_CTS_SCRIPTS) tools/tools.mk)

$(BANK)/4_cts.def: $(BANK)/cts.key
	$(BANK_FLOW_ENV) $(call run_pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_NETLIST),do-cts)
	$(call save_stage,4_cts)

# routing: global route with its repairs and antennas, then detailed route
$(BANK)/route.key: $(BANK)/4_cts.def FORCE
	$(call stamp,$@,$(BANK)/cts.key tools/tools.mk)

$(BANK)/5_2_route.def: $(BANK)/route.key
	$(BANK_FLOW_ENV) $(call run_pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_NETLIST),do-5_1_grt do-5_2_route)
	$(call save_stage,5_2_route)

# ECO on the routed database: on extracted wires, hold is repaired up to 10 ps where routing left less, the new
# cells are placed with the others locked, and their nets routed again
ECO_HOLD_MARGIN := 10

$(BANK)/eco.key: $(BANK)/5_2_route.def FORCE
	$(call stamp,$@,$(BANK)/route.key $(BANK_ECO_SCRIPT) $(ECO_HOLD_REPAIR) tools/tools.mk,$(ECO_HOLD_MARGIN))

$(BANK)/5_3_eco.def: $(BANK)/eco.key
	$(BANK_FLOW_ENV) REPORT_DIR=$(BANK)/reports/eco ODB_FILE=$(BANK)/5_2_route.odb OUT_ODB=$(BANK)/5_3_eco.odb \
	LAYER_PARASITICS_FILE=$(abspath flow/l2f_bank/set_rc.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_HOLD_REPAIR=$(ECO_HOLD_REPAIR) DONT_USE_CELLS="$(SYNTH_DONT_USE)" \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" $(call run_pnr_script,$(BANK_ECO_SCRIPT),$(BANK)/eco.log)
	grep 'eco:' $(BANK)/eco.log
	ODB_FILE=$(BANK)/5_3_eco.odb DEF_FILE=$@ $(call run_pnr_script,$(FLOW_HOME)/scripts/write_def.tcl,$@.log)

# final: filler cells, the final database and DEF, and the GDS streamed by the open tools, in which the SRAM
# macros stay empty cells as the platform allows. The flow's fill step reads the routed database by its own name,
# so the ECO's result takes that name in the flow's results.
$(BANK)/final.key: $(BANK)/5_3_eco.def FORCE
	$(call stamp,$@,$(BANK)/eco.key tools/tools.mk)

$(BANK)/6_final.gds: $(BANK)/final.key
	cp $(BANK)/5_3_eco.odb $(BANK_RESULTS)/5_2_route.odb
	$(BANK_FLOW_ENV) $(call run_pnr_flow,$(BANK_CONFIG),$(BANK_ORFS),$(BANK_NETLIST), \
	  do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	$(call save_stage,6_final)
	cp $(BANK_RESULTS)/6_final.v $(BANK_RESULTS)/6_final.spef $(BANK)/
	cp $(BANK_RESULTS)/6_final.gds $@

# The parasitics that the flow hands on come from OpenROAD's extractor with the cuts' resistance, as the sign-off
# extracts them: the router's own extraction leaves the cuts out (tools/README.rst). $(call extract_level,...) is in
# flat.mk.
$(BANK)/6_final_vias.spef: $(BANK)/6_final.gds scripts/extract_spef.tcl flow/cut_rc.tcl
	$(call extract_level,$(BANK)/6_final.def,$(MACRO_LEFS),$@)

# views for the top: one Liberty model a corner, each in a session with that corner alone, from the constraints
# without their driving cells, and the abstract, in which the reserved M6 tracks stay free
BANK_VIEWS := $(BANK)/views
VIEW_LIBS_slow := $(SLOW_LIBS)
VIEW_LIBS_fast := $(FAST_LIBS)
VIEW_LIBS_typical := $(TYP_LIBS)

$(BANK_VIEWS)/l2f_bank_views.sdc: $(BANK_SDC)
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell' $<
	grep -v '^set_driving_cell' $< > $@

$(BANK_VIEWS)/l2f_bank_%.lib: $(BANK)/6_final_vias.spef $(BANK_VIEWS)/l2f_bank_views.sdc scripts/write_views.tcl
	CORNER=$* LIBS="$(VIEW_LIBS_$*)" VIEWS_DIR=$(BANK_VIEWS) ODB_FILE=$(BANK)/6_final.odb \
	SPEF_FILE=$(BANK)/6_final_vias.spef VIEWS_SDC=$(BANK_VIEWS)/l2f_bank_views.sdc \
	  $(call run_pnr_script,scripts/write_views.tcl,$(BANK_VIEWS)/$*.log)
	test -s $@

$(BANK_VIEWS)/l2f_bank_exact.lef: $(BANK)/6_final.gds scripts/write_views.tcl
	mkdir -p $(dir $@)
	ODB_FILE=$(BANK)/6_final.odb EXACT_LEF=$@ $(call run_pnr_script,scripts/write_views.tcl,$(BANK_VIEWS)/lef.log)
	test -s $@

$(BANK_VIEWS)/l2f_bank.lef: $(BANK_VIEWS)/l2f_bank_exact.lef scripts/abstract_lef.tcl
	tclsh scripts/abstract_lef.tcl $< $@

$(BANK)/reports/check_abstract.txt: $(BANK_VIEWS)/l2f_bank.lef scripts/check_abstract.tcl
	mkdir -p $(dir $@)
	tclsh scripts/check_abstract.tcl $< | tee $@.new
	mv $@.new $@

# the abstract check must fail on a copy with an M6 obstruction over a reserved track (0.016 + 0.192 * 500 um)
.PHONY: check-views-bank-fails
check-views-bank-fails: $(BANK_VIEWS)/l2f_bank.lef
	mkdir -p $(BANK)/bad
	sed '/^  OBS/a\      LAYER M6 ;\n        RECT  10 96.0 20 96.05 ;' $< > $(BANK)/bad/covered_track.lef
	grep -q 'RECT  10 96.0 20 96.05' $(BANK)/bad/covered_track.lef
	if tclsh scripts/check_abstract.tcl $(BANK)/bad/covered_track.lef > $(BANK)/bad/check_abstract.txt; then \
	  echo "check-views-bank-fails: the check passed a covered track"; exit 1; fi
	grep 'FAIL' $(BANK)/bad/check_abstract.txt

# timing of each stage's database at both corners, as the sign-off reads the constraints: placement estimates
# after the clock tree, extracted wires after routing and the ECO, the final extraction at the end
define report_stage
$(BANK)/reports/$(1)/timing.txt: $(BANK)/$(2).def scripts/report_timing.tcl
	REPORT_DIR=$$(dir $$@) ODB_FILE=$(BANK)/$(2).odb PARASITICS=$(3) L2F_SDC=$(abspath $(BANK_SDC)) \
	LAYER_PARASITICS_FILE=$(abspath flow/l2f_bank/set_rc.tcl) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $$(call run_pnr_script,scripts/report_timing.tcl,$(BANK)/reports/$(1).log)
	cat $$@
endef
$(eval $(call report_stage,cts,4_cts,placement))
$(eval $(call report_stage,route,5_2_route,extracted))
$(eval $(call report_stage,eco,5_3_eco,extracted))
$(eval $(call report_stage,final,6_final,$(abspath $(BANK)/6_final.spef)))
$(BANK)/reports/final/timing.txt: $(BANK)/6_final.gds

report-stages-bank: $(foreach stage,cts route eco final,$(BANK)/reports/$(stage)/timing.txt)

# the floorplan check on the final, routed DEF
$(BANK)/reports/check_routed.txt: $(BANK)/6_final.gds $(BANK_NETLIST) $(BANK_CONFIG) scripts/check_floorplan.tcl
	mkdir -p $(dir $@)
	$(call CHECK_BANK,$(BANK)/6_final.def) 2>&1 | tee $@.new
	mv $@.new $@

check-routed-bank: $(BANK)/reports/check_routed.txt

# the check must fail on a copy of the final DEF with one M6 wire moved onto a reserved track (0.016 + 0.192 * 500 um)
.PHONY: check-routed-bank-fails
check-routed-bank-fails: $(BANK)/6_final.gds
	mkdir -p $(BANK)/bad
	perl -pe 'if (/^NETS / .. /^END NETS/) { $$n += s/(NEW M6 \( \d+ )\d+( \) \( \d+ \* \))/$${1}96016$$2/ if !$$n }' \
	  $(BANK)/6_final.def > $(BANK)/bad/reserved_wire.def
	grep -q 'NEW M6 ( [0-9]* 96016 )' $(BANK)/bad/reserved_wire.def
	if $(call CHECK_BANK,$(BANK)/bad/reserved_wire.def) > $(BANK)/bad/check_routed.txt 2>&1; then \
	  echo "check-routed-bank-fails: the check passed a wire on a reserved track"; exit 1; fi
	grep 'FAIL' $(BANK)/bad/check_routed.txt

# a stage's database and its DEF, beside the flow's own results
define save_stage
	cp $(BANK_RESULTS)/$(1).odb $(BANK)/$(1).odb
	ODB_FILE=$(BANK)/$(1).odb DEF_FILE=$(BANK)/$(1).def $(call run_pnr_script,$(FLOW_HOME)/scripts/write_def.tcl,$(BANK)/$(1).def.log)
endef

# timing and a first global route of the placed bank
$(BANK)/reports/placed.txt: $(BANK)/3_place.def scripts/report_placed.tcl
	mkdir -p $(dir $@)
	L2F_SDC=$(abspath $(BANK_SDC)) ODB_FILE=$(BANK)/3_place.odb REPORT_DIR=$(dir $@) PLATFORM_DIR=$(PLATFORM_DIR) \
	SLOW_LIBS="$(SLOW_LIBS)" FAST_LIBS="$(FAST_LIBS)" \
	  $(call run_pnr_script,scripts/report_placed.tcl,$(BANK)/reports/placed.log)
	grep -A12 'Final congestion report' $(BANK)/reports/placed.log >> $@
	cat $@

$(BANK)/l2f_bank_placed.png: $(BANK)/3_place.def scripts/layout_image.tcl
	DEF_FILE=$(BANK)/3_place.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" \
	  $(call run_open_image,scripts/layout_image.tcl)

$(BANK)/l2f_bank_routed.png: $(BANK)/6_final.gds scripts/layout_image.tcl
	DEF_FILE=$(BANK)/6_final.def IMAGE=$@ PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS)" \
	HIDDEN_LAYERS="M1 M2 M3 M4" WIDTH=360 $(call run_open_image,scripts/layout_image.tcl)
	test $$(stat -c %s $@) -lt 300000

CHECK_BANK = DEF_FILE=$(1) NETLIST=$(BANK_NETLIST) CONFIG=$(BANK_FLOORPLAN_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) \
  MACRO_LEFS="$(MACRO_LEFS)" $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_floorplan.tcl

$(BANK)/reports/check_floorplan.txt: $(BANK)/3_place.def $(BANK_NETLIST) $(BANK_CONFIG) scripts/check_floorplan.tcl
	mkdir -p $(dir $@)
	$(call CHECK_BANK,$(BANK)/3_place.def) 2>&1 | tee $@.new
	mv $@.new $@

# the check must fail on a placed bank with one macro turned by 90 degrees
.PHONY: check-bank-fails
check-bank-fails: $(BANK)/3_place.def
	mkdir -p $(BANK)/bad
	sed -E '/^ *- u_sram0\.u_macro /s/ (N|FN) ;/ E ;/' $< > $(BANK)/bad/turned_macro.def
	grep -q 'u_sram0.u_macro fakeram_256x128 .* E ;' $(BANK)/bad/turned_macro.def
	if $(call CHECK_BANK,$(BANK)/bad/turned_macro.def) > $(BANK)/bad/check.txt 2>&1; then \
	  echo "check-bank-fails: the check passed a turned macro"; exit 1; fi
	grep 'FAIL' $(BANK)/bad/check.txt

# ---- l2f_top: flow/l2f_top/top.mk adds its targets to TOP_SYNTH_TARGETS and TOP_PLACE_TARGETS, with the stamp and
# run_ rules above and the bank's results under $(BANK)
TOP_SYNTH_TARGETS :=
TOP_PLACE_TARGETS :=
include eco.mk
-include flow/l2f_top/top.mk
include model/model.mk

.PHONY: synth place
synth: synth-bank $(TOP_SYNTH_TARGETS)
place: place-bank $(TOP_PLACE_TARGETS)
include test.mk
include unit.mk
include signoff_own.mk
include flat.mk
include signoff.mk
include handoff_sdc.mk
include handoff.mk
