TOP := $(BUILD)/l2f_top$(G)$(R)
TOP_RTL := $(filter-out rtl/l2f_bank.v rtl/l2f_sram.v,$(sort $(wildcard rtl/*.v)))
# revision B is synthesized from the patched copies, and its layout is its part's released layout after the ECO
ifneq ($(REV),)
TOP_RTL := $(addprefix $(ECO_SRC)/,$(TOP_RTL))
TOP_RELEASED := $(BUILD)/l2f_top$(G)
endif
TOP_SDC := constraints/l2f_top$(G).sdc
TOP_SHIFT_SDC := constraints/l2f_top_shift.sdc
TOP_CONFIG := flow/l2f_top/config$(G).mk
TOP_FLOORPLAN_CONFIG := flow/l2f_top/config.mk
TOP_SETTINGS := $(TOP_CONFIG) $(if $(G),$(TOP_FLOORPLAN_CONFIG))
TOP_LATE_SCRIPTS := $(addprefix flow/l2f_top/,bank_chains.tcl bank_clock.tcl bumps.tcl image.tcl report_stage.tcl \
  pre_cts.tcl post_cts.tcl eco.tcl bank_budgets.tcl final_rc.tcl views.tcl abstract.tcl)
TOP_SCRIPTS := $(filter-out $(TOP_LATE_SCRIPTS),$(wildcard flow/l2f_top/*.tcl)) $(if $(G),$(wildcard flow/l2f_top$(G)/*.tcl))
TOP_NETLIST := $(TOP)/synth/l2f_top.v
TOP_ORFS := $(TOP)/orfs
TOP_RESULTS := $(TOP_ORFS)/results/asap7/l2f_top/base
TOP_IMAGE := doc/images/l2f_top$(G)_placed.png

# the bank as the top sees it: its abstract and its timing views, from its placed database; the layout flow reads
# the slow view
TOP_BANK_VIEWS ?= $(BANK)/views
TOP_BANK_LEF := $(TOP_BANK_VIEWS)/l2f_bank.lef
TOP_BANK_LIB := $(TOP_BANK_VIEWS)/l2f_bank_slow.lib
TOP_BANK_FAST_LIB := $(TOP_BANK_VIEWS)/l2f_bank_fast.lib
TOP_BANK_TYP_LIB := $(TOP_BANK_VIEWS)/l2f_bank_typical.lib
TOP_BANK_GDS ?= $(BANK)/6_final.gds

# the bank's scan chains as its own database holds them: the routed one where it exists
TOP_BANK_DB ?= $(firstword $(wildcard $(TOP_BANK_FINAL_DB)) $(BANK)/3_place.odb)
TOP_BANK_CHAINS := $(TOP)/bank_chains.txt

# the mean clock latency of the bank's port registers, from its routed database and parasitics
TOP_BANK_FINAL_DB ?= $(BANK)/6_final.odb
TOP_BANK_SPEF ?= $(BANK)/6_final_vias.spef
TOP_BANK_CLOCK := $(TOP)/bank_clock.txt

# the layout flow leaves scan_en and test_mode free, and reads the constraints again after the tree
TOP_FLOW_ENV := L2F_TEST_PORTS_FREE=1 L2F_BANK_LEF=$(abspath $(TOP_BANK_LEF)) L2F_BANK_LIB=$(abspath $(TOP_BANK_LIB)) \
  L2F_BANK_FAST_LIB=$(abspath $(TOP_BANK_FAST_LIB)) L2F_BANK_GDS=$(abspath $(TOP_BANK_GDS)) \
  L2F_BANK_CHAINS=$(abspath $(TOP_BANK_CHAINS)) L2F_BANK_CLOCK=$(abspath $(TOP_BANK_CLOCK)) \
  L2F_SDC=$(abspath $(TOP_SDC)) $(PNR_TOP_SETTINGS)

TOP_SYNTH_TARGETS := synth-top
TOP_PLACE_TARGETS := place-top report-top

.PHONY: synth-top floorplan-top place-top report-top image-top early-top
synth-top: $(TOP_NETLIST)
floorplan-top: $(TOP)/2_floorplan.def
place-top: $(TOP)/3_place.def
report-top: $(TOP)/reports/place.txt
image-top: $(TOP_IMAGE)
early-top: $(TOP)/early.txt

# synthesis, with the bank as a library cell behind its timing view
$(TOP)/synth.key: $(if $(REV),$(ECO_SRC)/applied.txt) FORCE
	@test -f $(TOP_BANK_LIB) -a -f $(TOP_BANK_LEF) || \
	  { echo "synth-top: the bank's views $(TOP_BANK_LEF) and $(TOP_BANK_LIB) are missing"; exit 1; }
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(TOP_BANK_LIB) tools/synth.tcl tools/tools.mk,$(SYNTH_LIBS) $(SYNTH_DONT_USE))

$(TOP_NETLIST): SYNTH_LIBS += $(TOP_BANK_LIB)
$(TOP_NETLIST): $(TOP)/synth.key
	$(call run_synthesis,l2f_top,$(TOP_RTL),$(TOP_SDC),$(TOP)/synth)

# floorplan: banks, spine regions, taps, power grid and pins; scan flops swapped in after the floorplan
$(TOP)/floorplan.key: $(TOP_NETLIST) FORCE
	$(call stamp,$@,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SETTINGS) $(TOP_SCRIPTS) $(TOP_BANK_LEF) tools/tools.mk)

$(TOP)/2_floorplan.def: $(TOP)/floorplan.key
	rm -rf $(TOP_ORFS)
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  do-yosys-canonicalize do-yosys do-1_synth do-floorplan)
	$(call save_top_stage,2_floorplan,2_floorplan)

# the bank's chain lengths, which the top's chains are balanced against
$(TOP_BANK_CHAINS): $(TOP_BANK_DB) flow/l2f_top/bank_chains.tcl
	mkdir -p $(dir $@)
	BANK_DB=$(abspath $<) CHAINS_FILE=$(abspath $@) \
	  $(call run_pnr_script,flow/l2f_top/bank_chains.tcl,$(TOP)/bank_chains.log)

# placement: global placement in stage bands, an incremental pass without them, scan stitching by location, design
# repair, detailed placement, and timing repair at ideal clocks
$(TOP)/place.key: $(TOP)/2_floorplan.def $(TOP_BANK_CHAINS) FORCE
	$(call stamp,$@,$(TOP)/floorplan.key $(TOP_SETTINGS) $(TOP_SCRIPTS) $(TOP_BANK_CHAINS) $(TOP_BANK_FAST_LIB) \
	  tools/noise_cures.tcl)

$(TOP)/3_place.def: $(TOP)/place.key
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST),do-place do-3_6_place_repair_timing)
	$(call save_top_stage,3_6_place_repair_timing,3_place)

# a stage's database and its DEF under a name of the top's: $(call save_top_stage,FLOW_NAME,NAME)
define save_top_stage
	cp $(TOP_RESULTS)/$(1).odb $(TOP)/$(2).odb
	ODB_FILE=$(TOP)/$(2).odb DEF_FILE=$(TOP)/$(2).def $(call run_pnr_script,$(FLOW_HOME)/scripts/write_def.tcl,$(TOP)/$(2).def.log)
endef

# slack by corner and clock, the worst paths, cells and utilization of a stage: $(call report_top_stage,STAGE,ODB,SDC)
# in the flow's results. After placement it adds a first global route, for congestion.
define report_top_stage
	mkdir -p $(TOP)/reports
	cp $(TOP)/$(2) $(TOP_RESULTS)/$(2)
	$(TOP_FLOW_ENV) TOP_REPORTS=$(abspath $(TOP)/reports) REPORT_STAGE=$(1) REPORT_ODB=$(2) REPORT_SDC=$(3) \
	  $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  run RUN_SCRIPT=$(abspath flow/l2f_top/report_stage.tcl) RUN_LOG_NAME_STEM=report_$(1)) > $(TOP)/reports/$(1).log
	cat $(TOP)/reports/$(1).txt
endef

$(TOP)/reports/place.txt: $(TOP)/3_place.def flow/l2f_top/report_stage.tcl
	$(call report_top_stage,place,3_place.odb,3_place.sdc)

# the committed picture of the placed top is made here from the placed DEF: drawn at 0.1 um a pixel, where the
# viewer still draws every cell, then scaled down
$(TOP_IMAGE): $(TOP)/3_place.def flow/l2f_top/image.tcl
	mkdir -p $(dir $@)
	IMAGE_DEF=$(abspath $<) IMAGE_PNG=$(abspath $(TOP)/l2f_top_placed_full.png) \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  ADDITIONAL_LEFS=$(abspath $(TOP_BANK_LEF)) $(call run_open_image,flow/l2f_top/image.tcl)
	convert $(TOP)/l2f_top_placed_full.png -filter Box -resize 900x -colors 128 $@

# sign-off's constraint and tap checks on the placed DEF, in their own folder
$(TOP)/early.txt: $(TOP)/3_place.def signoff/l2f_top$(G).toml $(TOP_SDC) $(TOP_SHIFT_SDC)
	signoff run signoff/l2f_top$(G).toml -D bank_views=$(TOP_BANK_VIEWS) -j $(THREADS) --out $(TOP)/signoff_early \
	  --early $< 2>&1 | tee $@

# bump feed points for the [power] table of signoff/l2f_top.toml, from the floorplan's M9 straps
.PHONY: bumps-top
bumps-top: $(TOP)/2_floorplan.def flow/l2f_top/bumps.tcl
	ODB_FILE=$(TOP)/2_floorplan.odb BUMPS_FILE=$(TOP)/bumps.toml \
	  $(call run_pnr_script,flow/l2f_top/bumps.tcl,$(TOP)/bumps.log)
	cat $(TOP)/bumps.log

# ---- back end: clock tree, routing, final layout and hand-off views, each stage saved with its DEF
TOP_VIEWS := $(TOP)/views

.PHONY: cts-top grt-top route-top final-top views-top report-cts-top report-grt-top report-route-top check-top \
  check-top-fails
cts-top: $(TOP)/4_cts.def
grt-top: $(TOP)/5_1_grt.def
route-top: $(TOP)/5_route.def
final-top: $(TOP)/6_final.gds
views-top: $(TOP_VIEWS)/l2f_top.lef
report-cts-top: $(TOP)/reports/cts.txt
report-grt-top: $(TOP)/reports/grt.txt
report-route-top: $(TOP)/reports/route.txt

# The bank's port registers' clock latency from its clock pin, at each corner, as the top's tree drives that pin:
# from the constraints without their driving cells (the views' file) and with the slew that the top's tree gives
# at the banks' clock pins, 19 to 28 ps at the slow corner and 9 to 13 ps at the fast one in flat-04. With the
# driving cell the latency read 190.4 ps at the slow corner against 179.9 ps in flat-04 (u_bank0), and the banks'
# port registers were aligned that much early.
TOP_BANK_CLOCK_FAST := $(TOP)/bank_clock_fast.txt
TOP_BANK_CLOCK_SLEW_slow := 25
TOP_BANK_CLOCK_SLEW_fast := 11
TOP_BANK_CLOCK_LIBS_slow := $(SLOW_LIBS)
TOP_BANK_CLOCK_LIBS_fast := $(FAST_LIBS)

define top_bank_clock
	mkdir -p $(dir $(2))
	BANK_LIBS="$(TOP_BANK_CLOCK_LIBS_$(1))" BANK_DB=$(TOP_BANK_FINAL_DB) BANK_SPEF=$(TOP_BANK_SPEF) \
	  BANK_SDC=$(BANK_VIEWS)/l2f_bank_views.sdc BANK_CLOCK_SLEW=$(TOP_BANK_CLOCK_SLEW_$(1)) CLOCK_FILE=$(2) \
	  $(call run_pnr_script,flow/l2f_top/bank_clock.tcl,$(2:.txt=.log))
	cat $(2)
endef

$(TOP_BANK_CLOCK): $(TOP_BANK_FINAL_DB) $(TOP_BANK_SPEF) $(BANK_VIEWS)/l2f_bank_views.sdc flow/l2f_top/bank_clock.tcl
	$(call top_bank_clock,slow,$@)

$(TOP_BANK_CLOCK_FAST): $(TOP_BANK_FINAL_DB) $(TOP_BANK_SPEF) $(BANK_VIEWS)/l2f_bank_views.sdc \
  flow/l2f_top/bank_clock.tcl
	$(call top_bank_clock,fast,$@)

# clock tree from the placement after its timing repair, which the flow's own tree step would not start from
$(TOP)/cts.key: $(TOP)/3_place.def $(TOP_BANK_CLOCK) FORCE
	$(call stamp,$@,$(TOP)/place.key $(TOP_SETTINGS) flow/l2f_top/pre_cts.tcl flow/l2f_top/post_cts.tcl $(TOP_BANK_LIB) \
	  $(TOP_BANK_FAST_LIB) $(TOP_BANK_CLOCK))

$(TOP)/4_cts.def: $(TOP)/cts.key
	cp $(TOP)/3_place.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST),do-4_1_cts do-4_cts)
	$(call save_top_stage,4_cts,4_cts)
	cp $(TOP_RESULTS)/4_cts.sdc $(TOP)/4_cts.sdc

# global route with repair, then detailed route and filler cells
$(TOP)/route.key: $(TOP)/4_cts.def FORCE
	$(call stamp,$@,$(TOP)/cts.key $(TOP_SETTINGS))

$(TOP)/5_1_grt.def: $(TOP)/route.key
	cp $(TOP)/4_cts.odb $(TOP_RESULTS)/4_cts.odb
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST),do-5_1_grt)
	$(call save_top_stage,5_1_grt,5_1_grt)
	cp $(TOP_RESULTS)/5_1_grt.sdc $(TOP)/5_1_grt.sdc

$(TOP)/5_route.def: $(TOP)/5_1_grt.def
	cp $(TOP)/5_1_grt.odb $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call save_top_stage,5_route,5_route)
	cp $(TOP_RESULTS)/5_route.sdc $(TOP)/5_route.sdc

# a last repair on the routed database, timed on extracted wires: the touched nets are routed again
.PHONY: eco-top
eco-top: $(TOP)/5_eco.def
# The setup margin: with the banks' clock pins trimmed after the tree, the repair after the tree took another
# course and the worst setup path (cmd_data[5] to the fill command gate's enable) came out of the ECO at 16.3 ps
# (31.7 ps before); with 25 ps asked here the flat preview on the flow's extraction read 41.1 ps
TOP_ECO_SETUP_MARGIN := 25
# sign-off timed a port path 2.2 ps worse for hold than this stage's extraction did (cmd_data[8] to
# u_fill.command_tag[0], fast corner, top-12), so the repair asks for a margin. It is 10 ps: top-13 and top-14
# were built with the bank ECO's 10 ps, which the Makefile sets before this file is read, where 5 ps was meant;
# the value is now the top's own and stays at what those runs used
TOP_ECO_HOLD_MARGIN := 10

# the ECO times the routed top on OpenROAD's extraction with the cuts' resistance, as the sign-off does: the
# router's own extraction, without them, read u_bank2's clock pin 10 ps early at the fast corner (runs/top-18.rst)
$(TOP)/5_route_vias.spef: $(TOP)/5_route.def scripts/extract_spef.tcl flow/cut_rc.tcl
	$(call extract_level,$<,$(TOP_BANK_LEF),$@)

$(TOP)/eco.key: $(TOP)/5_route_vias.spef FORCE
	$(call stamp,$@,$(TOP)/route.key $(TOP)/5_route_vias.spef flow/l2f_top/eco.tcl flow/l2f_top/dead_cells.tcl,\
	  $(TOP_ECO_SETUP_MARGIN) $(TOP_ECO_HOLD_MARGIN))

$(TOP)/5_eco.def: $(TOP)/eco.key
	cp $(TOP)/5_route.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP)/5_route.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW_ENV) ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
	  ECO_SPEF=$(abspath $(TOP)/5_route_vias.spef) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  run RUN_SCRIPT=$(abspath flow/l2f_top/eco.tcl) RUN_LOG_NAME_STEM=5_eco)
	$(call save_top_stage,5_eco,5_eco)

# The bank's ports are held to its hold budgets at both corners, on the ECO's routed wires as the sign-off extracts
# them, each port's count corrected by a flat run on the same layout: a port within the margin of its budget gets
# buffers on the top's side. Unbuffered ports then agreed with the flat run within 0.4 ps, but a port whose driver
# became a new buffer was counted up to 8.3 ps above the flat run at the fast corner (runs/top-18.rst), so the
# margin is 10 ps.
TOP_BANK_BUDGET_MARGIN := 10

$(TOP)/5_eco_vias.spef: $(TOP)/5_eco.def scripts/extract_spef.tcl flow/cut_rc.tcl
	$(call extract_level,$<,$(TOP_BANK_LEF),$@)

# the flat run on the ECO's layout, both corners in functional mode, that corrects the stage's count port by port
TOP_BUDGET_FLAT := $(TOP)/budget_flat

$(TOP)/5_eco.v: $(TOP)/5_eco.def scripts/write_netlist.tcl
	ODB_FILE=$(TOP)/5_eco.odb REMOVED_PORTS= NETLIST=$@ $(call run_pnr_script,scripts/write_netlist.tcl,$@.log)

define top_budget_flat
$(TOP_BUDGET_FLAT)/$(1)_func/ports.tsv: $(TOP)/5_eco.v $(TOP)/5_eco_vias.spef $(BANK)/6_final_vias.spef scripts/flat_timing.tcl
	mkdir -p $$(@D)
	FLAT_CORNER=$(1) FLAT_MODE=func FLAT_OUT=$$(@D) FLAT_LIBS="$$(FLAT_LIBS_$(1))" FLAT_BANK_NETLIST=$(BANK)/6_final.v \
	  FLAT_TOP_NETLIST=$(TOP)/5_eco.v FLAT_BANK_SPEF=$(BANK)/6_final_vias.spef FLAT_TOP_SPEF=$(TOP)/5_eco_vias.spef \
	  FLAT_BANK_SDC=$(BANK_SDC) FLAT_TOP_SDC=$(TOP_SDC) \
	  $$(call run_pnr_script,scripts/flat_timing.tcl,$$(@D)/session.log) || { tail -5 $$(@D)/session.log; exit 1; }
endef
$(foreach corner,slow fast,$(eval $(call top_budget_flat,$(corner))))

$(TOP)/budgets.key: $(TOP)/5_eco_vias.spef $(TOP_BANK_CLOCK) $(TOP_BANK_CLOCK_FAST) \
  $(TOP_BUDGET_FLAT)/slow_func/ports.tsv $(TOP_BUDGET_FLAT)/fast_func/ports.tsv FORCE
	$(call stamp,$@,$(TOP)/eco.key $(TOP)/5_eco_vias.spef flow/l2f_top/budgets.tcl flow/l2f_top/bank_budgets.tcl \
	  $(BANK_SDC) $(TOP_BANK_CLOCK) $(TOP_BANK_CLOCK_FAST) $(TOP_BUDGET_FLAT)/slow_func/ports.tsv \
	  $(TOP_BUDGET_FLAT)/fast_func/ports.tsv,$(TOP_BANK_BUDGET_MARGIN))

.PHONY: budgets-top
budgets-top: $(TOP)/5_budgets.def
$(TOP)/5_budgets.def: $(TOP)/budgets.key
	mkdir -p $(TOP)/reports
	cp $(TOP)/5_eco.odb $(TOP_RESULTS)/5_eco.odb
	$(TOP_FLOW_ENV) L2F_BANK_SDC=$(abspath $(BANK_SDC)) BUDGET_SPEF=$(abspath $(TOP)/5_eco_vias.spef) \
	  L2F_BANK_CLOCK_FAST=$(abspath $(TOP_BANK_CLOCK_FAST)) BANK_BUDGET_MARGIN=$(TOP_BANK_BUDGET_MARGIN) \
	  BANK_BUDGET_FLAT=$(abspath $(TOP_BUDGET_FLAT)) BANK_BUDGET_REPORT=$(abspath $(TOP)/reports/budgets) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  run RUN_SCRIPT=$(abspath flow/l2f_top/budgets.tcl) RUN_LOG_NAME_STEM=5_budgets)
	$(call save_top_stage,5_budgets,5_budgets)
	grep 'bank_budgets:\|budgets:' $(TOP_ORFS)/logs/asap7/l2f_top/base/5_budgets.log

# the final stage starts from the budget stage's database
TOP_ROUTED := 5_budgets

# the same count on the final layout, without repair, in functional mode as the flat run times it
.PHONY: budget-count-top
budget-count-top: $(TOP)/reports/final_budgets.txt
$(TOP)/reports/final_budgets.txt: $(TOP)/6_final_vias.spef $(TOP_BANK_CLOCK) $(TOP_BANK_CLOCK_FAST) \
  flow/l2f_top/bank_budgets.tcl scripts/budget_count.tcl
	mkdir -p $(dir $@)
	SLOW_LIBS="$(SLOW_LIBS) $(TOP_BANK_LIB)" FAST_LIBS="$(FAST_LIBS) $(TOP_BANK_FAST_LIB)" ODB_FILE=$(TOP)/6_final.odb \
	SPEF_FILE=$(TOP)/6_final_vias.spef L2F_SDC=$(TOP_SDC) L2F_BANK_SDC=$(BANK_SDC) L2F_BANK_CLOCK=$(TOP_BANK_CLOCK) \
	L2F_BANK_CLOCK_FAST=$(TOP_BANK_CLOCK_FAST) BANK_BUDGET_MARGIN=$(TOP_BANK_BUDGET_MARGIN) \
	BANK_BUDGET_REPORT=$(TOP)/reports/final_budgets $(call run_pnr_script,scripts/budget_count.tcl,$(TOP)/reports/final_budgets.log)
	grep 'bank_budgets:' $(TOP)/reports/final_budgets.log

ifeq ($(REV),)
$(TOP)/final.key: $(TOP)/$(TOP_ROUTED).def FORCE
	$(call stamp,$@,$(TOP)/$(TOP_ROUTED).odb $(TOP_SETTINGS) flow/l2f_top/final_rc.tcl flow/l2f_top/gds_pins.py \
	  $(TOP_BANK_GDS))

# final report with extraction, final DEF and netlist, and the GDS merged with the bank's by the open tools
$(TOP)/6_final.gds: $(TOP)/final.key
	cp $(TOP)/$(TOP_ROUTED).odb $(TOP_RESULTS)/5_route.odb
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	  $(TOP_RESULTS)/6_final.spef $(TOP)/
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST),do-gds)
	$(PYTHON_EXE) flow/l2f_top/gds_pins.py $(TOP_RESULTS)/6_final.gds l2f_bank $@ > $(TOP)/gds_pins.log
	cat $(TOP)/gds_pins.log
else
include flow/l2f_top/eco_b.mk
endif

# the committed picture of the routed top, drawn from the final DEF as the placed one is
TOP_ROUTED_IMAGE := doc/images/l2f_top$(G)_routed.png
.PHONY: image-routed-top
image-routed-top: $(TOP_ROUTED_IMAGE)

$(TOP_ROUTED_IMAGE): $(TOP)/6_final.gds flow/l2f_top/image.tcl
	mkdir -p $(dir $@)
	IMAGE_DEF=$(abspath $(TOP)/6_final.def) IMAGE_PNG=$(abspath $(TOP)/l2f_top_routed_full.png) \
	  TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	  SC_LEF="$(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	  ADDITIONAL_LEFS=$(abspath $(TOP_BANK_LEF)) $(call run_open_image,flow/l2f_top/image.tcl)
	convert $(TOP)/l2f_top_routed_full.png -filter Box -resize 900x -colors 128 $@

# timing of each stage, by corner and clock
$(TOP)/reports/cts.txt: $(TOP)/4_cts.def flow/l2f_top/report_stage.tcl
	$(call report_top_stage,cts,4_cts.odb,4_cts.sdc)

$(TOP)/reports/grt.txt: $(TOP)/5_1_grt.def flow/l2f_top/report_stage.tcl
	$(call report_top_stage,grt,5_1_grt.odb,5_1_grt.sdc)

$(TOP)/reports/route.txt: $(TOP)/5_route.def flow/l2f_top/report_stage.tcl
	$(call report_top_stage,route,$(TOP_ROUTED).odb,5_route.sdc)

# hand-off views of the final layout: abstract, netlist, parasitics, constraints, and a timing view for each corner,
# each corner in a session of its own
TOP_VIEW_LIBS_slow = $(SLOW_LIBS) $(TOP_BANK_LIB)
TOP_VIEW_LIBS_fast = $(FAST_LIBS) $(TOP_BANK_FAST_LIB)
TOP_VIEW_LIBS_typical = $(TYP_LIBS) $(TOP_BANK_TYP_LIB)

$(TOP)/6_final_vias.spef: $(TOP)/6_final.gds scripts/extract_spef.tcl flow/cut_rc.tcl
	$(call extract_level,$(TOP)/6_final.def,$(TOP_BANK_LEF),$@)

$(TOP_VIEWS)/l2f_top.lef: $(TOP)/6_final_vias.spef flow/l2f_top/views.tcl flow/l2f_top/abstract.tcl
	mkdir -p $(TOP_VIEWS)
	cp $(TOP)/6_final.gds $(TOP_VIEWS)/l2f_top.gds
	cp $(TOP)/6_final.v $(TOP_VIEWS)/l2f_top.v
	cp $(TOP)/6_final_vias.spef $(TOP_VIEWS)/l2f_top.spef
	cp $(TOP_SDC) $(TOP_VIEWS)/l2f_top.sdc
	grep -q '^set_driving_cell' $(TOP_SDC)
	grep -v '^set_driving_cell' $(TOP_SDC) > $(TOP_VIEWS)/l2f_top_views.sdc
	$(foreach corner,slow typical fast, \
	  VIEW_CORNER=$(corner) VIEW_LIBS="$(TOP_VIEW_LIBS_$(corner))" ODB_FILE=$(TOP)/6_final.odb \
	  SPEF_FILE=$(TOP)/6_final_vias.spef VIEW_SDC=$(TOP_VIEWS)/l2f_top_views.sdc VIEW_DIR=$(TOP_VIEWS) \
	  $(call run_pnr_script,flow/l2f_top/views.tcl,$(TOP_VIEWS)/views_$(corner).log);)
	ODB_FILE=$(TOP)/6_final.odb LEF_FILE=$@ \
	  $(call run_pnr_script,flow/l2f_top/abstract.tcl,$(TOP_VIEWS)/abstract.log)
	ls -l $(TOP_VIEWS)

# the floorplan check on the latest stage, and on a copy with u_bank1 mirrored, where it must fail
TOP_CHECK_DEF ?= $(lastword $(wildcard $(TOP)/3_place.def $(TOP)/5_route.def $(TOP)/6_final.def))
CHECK_TOP = DEF_FILE=$(1) CONFIG=$(TOP_FLOORPLAN_CONFIG) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(TOP_BANK_LEF)" \
  BANK_CHAINS=$(TOP_BANK_CHAINS) $(OPENROAD) -exit -no_init -threads $(THREADS) scripts/check_top_floorplan.tcl

check-top: $(TOP_CHECK_DEF) $(TOP_BANK_CHAINS) $(TOP_CONFIG) scripts/check_top_floorplan.tcl
	mkdir -p $(TOP)/reports
	$(call CHECK_TOP,$(TOP_CHECK_DEF)) 2>&1 | tee $(TOP)/reports/check_floorplan.txt.new
	mv $(TOP)/reports/check_floorplan.txt.new $(TOP)/reports/check_floorplan.txt

check-top-fails: $(TOP)/3_place.def $(TOP_BANK_CHAINS)
	mkdir -p $(TOP)/bad
	sed -E '/^ *- u_bank1 l2f_bank /s/\) N ;/) FN ;/' $< > $(TOP)/bad/mirrored_bank.def
	grep -q 'u_bank1 l2f_bank .* FN ;' $(TOP)/bad/mirrored_bank.def
	if $(call CHECK_TOP,$(TOP)/bad/mirrored_bank.def) > $(TOP)/bad/check.txt 2>&1; then \
	  echo "check-top-fails: the check passed a mirrored u_bank1"; exit 1; fi
	grep 'FAIL' $(TOP)/bad/check.txt
