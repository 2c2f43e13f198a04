# ---- revision B: the released top of the same grade, changed by an ECO. The change is derived from revision B's
# synthesized netlist (scripts/eco_cone.py), applied to the released database with its start cells locked, and
# routed incrementally; a second ECO round repairs timing with new cells only.
TOP_ECO := $(TOP)/eco
TOP_ECO_NEW_REGISTERS := ^u_fill\.u_fence\.turn\[

$(TOP_ECO)/edits.tcl: $(TOP_NETLIST) $(TOP_RELEASED)/6_final.v scripts/eco_cone.py
	mkdir -p $(TOP_ECO)
	python3 scripts/eco_cone.py --revised $(TOP_NETLIST) --released $(TOP_RELEASED)/6_final.v \
	  --liberty $(SLOW_LIBS) $(TOP_BANK_LIB) --new-registers '$(TOP_ECO_NEW_REGISTERS)' \
	  --edits $@ --report $(TOP_ECO)/cone.txt

$(TOP)/eco_b.key: $(TOP_ECO)/edits.tcl $(TOP_RELEASED)/6_final.odb FORCE
	$(call stamp,$@,$(TOP_ECO)/edits.tcl $(TOP_RELEASED)/6_final.odb $(TOP_RELEASED)/6_final.sdc flow/l2f_top/eco_b.tcl \
	  $(TOP_SETTINGS))

$(TOP)/5_eco_b.def: $(TOP)/eco_b.key
	mkdir -p $(TOP_RESULTS)
	cp $(TOP_RELEASED)/6_final.odb $(TOP_RESULTS)/6_released.odb
	cp $(TOP_RELEASED)/6_final.sdc $(TOP_RESULTS)/6_released.sdc
	$(TOP_FLOW_ENV) ECO_EDITS=$(abspath $(TOP_ECO)/edits.tcl) ECO_REMOVED=$(abspath $(TOP_ECO)/removed.txt) \
	  ECO_START_CELLS=$(abspath $(TOP_ECO)/start_cells.txt) \
	  ECO_TOUCHED=$(abspath $(TOP_ECO)/touched.txt) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  run RUN_SCRIPT=$(abspath flow/l2f_top/eco_b.tcl) RUN_LOG_NAME_STEM=5_eco_b)
	$(call save_top_stage,5_eco_b,5_eco_b)
	grep 'eco_b:' $(TOP_ORFS)/logs/asap7/l2f_top/base/5_eco_b.log

# second round: timing repaired on the first round's extracted wires, by new cells and by resizing the change's own
# cells, with every start cell and every net that the change left alone held
TOP_ECO_B_SETUP_MARGIN := 25
TOP_ECO_B_HOLD_MARGIN := 10

$(TOP)/5_eco_b_vias.spef: $(TOP)/5_eco_b.def scripts/extract_spef.tcl flow/cut_rc.tcl
	$(call extract_level,$<,$(TOP_BANK_LEF),$@)

$(TOP)/eco_b_repair.key: $(TOP)/5_eco_b_vias.spef FORCE
	$(call stamp,$@,$(TOP)/eco_b.key $(TOP)/5_eco_b_vias.spef flow/l2f_top/eco_b_repair.tcl $(ECO_REPAIR_SETTINGS),\
	  $(TOP_ECO_B_SETUP_MARGIN) $(TOP_ECO_B_HOLD_MARGIN))

$(TOP)/5_eco_b_repair.def: $(TOP)/eco_b_repair.key
	cp $(TOP)/5_eco_b.odb $(TOP_RESULTS)/5_eco_b.odb
	$(TOP_FLOW_ENV) ECO_SETUP_MARGIN=$(TOP_ECO_B_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_B_HOLD_MARGIN) \
	  ECO_SPEF=$(abspath $(TOP)/5_eco_b_vias.spef) ECO_START_CELLS=$(abspath $(TOP_ECO)/start_cells.txt) \
	  ECO_TOUCHED=$(abspath $(TOP_ECO)/touched.txt) ECO_REPAIR_TOUCHED=$(abspath $(TOP_ECO)/repair_touched.txt) \
	  ECO_REPAIR_SETTINGS=$(ECO_REPAIR_SETTINGS) ECO_REMOVED=$(abspath $(TOP_ECO)/removed.txt) \
	  $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  run RUN_SCRIPT=$(abspath flow/l2f_top/eco_b_repair.tcl) RUN_LOG_NAME_STEM=5_eco_b_repair)
	$(call save_top_stage,5_eco_b_repair,5_eco_b_repair)
	grep 'eco_b_repair:' $(TOP_ORFS)/logs/asap7/l2f_top/base/5_eco_b_repair.log

# final report with extraction, final DEF and netlist, and the GDS merged with the bank's, as for the released top
$(TOP)/final.key: $(TOP)/5_eco_b_repair.def FORCE
	$(call stamp,$@,$(TOP)/5_eco_b_repair.odb $(TOP_SETTINGS) flow/l2f_top/final_rc.tcl flow/l2f_top/gds_pins.py \
	  $(TOP_BANK_GDS))

$(TOP)/6_final.gds: $(TOP)/final.key
	cp $(TOP)/5_eco_b_repair.odb $(TOP_RESULTS)/5_route.odb
	cp $(TOP_RELEASED)/6_final.sdc $(TOP_RESULTS)/5_route.sdc
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST), \
	  do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report)
	cp $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.sdc \
	  $(TOP_RESULTS)/6_final.spef $(TOP)/
	$(TOP_FLOW_ENV) $(call run_pnr_flow,$(TOP_CONFIG),$(TOP_ORFS),$(TOP_NETLIST),do-gds)
	$(PYTHON_EXE) flow/l2f_top/gds_pins.py $(TOP_RESULTS)/6_final.gds l2f_bank $@ > $(TOP)/gds_pins.log
	cat $(TOP)/gds_pins.log

# the committed picture of the change's area: the change's cells red among the released ones, drawn from the final
# DEF (scripts/eco_picture.py)
TOP_ECO_IMAGE := doc/images/l2f_top$(G)_b_change.png
.PHONY: image-eco-top
image-eco-top: $(TOP_ECO_IMAGE)

$(TOP_ECO_IMAGE): $(TOP)/6_final.gds scripts/eco_picture.py
	mkdir -p $(dir $@)
	python3 scripts/eco_picture.py --def $(TOP)/6_final.def --start-cells $(TOP_ECO)/start_cells.txt \
	  --lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) --svg $(TOP)/change.svg
	convert $(TOP)/change.svg -colors 32 $@
