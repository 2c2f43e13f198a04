# hand-off views of the hard macro and of its partition, collected from the final databases under one folder, with a
# checksum list in each
HANDOFF := $(BUILD)/handoff
HANDOFF_TOP := $(HANDOFF)/l2f_top$(G)$(R)
HANDOFF_BANK := $(HANDOFF)/l2f_bank$(G)

# the Liberty corners by the names of the kit's libraries
corner_slow := ss
corner_fast := ff
corner_typical := tt

HANDOFF_TOP_FILES := $(addprefix $(HANDOFF_TOP)/,l2f_top.gds l2f_top.lef l2f_top.v l2f_top.spef l2f_top.sdc \
  l2f_top_shift.sdc l2f_top_ss.lib l2f_top_ff.lib l2f_top_tt.lib)
HANDOFF_BANK_FILES := $(addprefix $(HANDOFF_BANK)/,l2f_bank.gds l2f_bank.lef l2f_bank.v l2f_bank.spef l2f_bank.sdc \
  l2f_bank_shift.sdc l2f_bank_ss.lib l2f_bank_ff.lib l2f_bank_tt.lib)

# make handoff collects both parts in both revisions; handoff-part only the part and revision that GRADE and REV
# name, as make signoff builds it. Revision B changes the top alone, so its part's bank is the released one.
.PHONY: handoff handoff-part
handoff: handoff-part
	$(if $(G)$(R),,$(MAKE) --no-print-directory handoff-part GRADE=1100)
	$(if $(G)$(R),,$(MAKE) --no-print-directory handoff-part REV=b)
	$(if $(G)$(R),,$(MAKE) --no-print-directory handoff-part GRADE=1100 REV=b)

handoff-part: $(HANDOFF_TOP)/SHA256SUMS $(if $(R),,$(HANDOFF_BANK)/SHA256SUMS)
	cat $^

# a view is copied where its source changed; each file must hold something
define handoff_copy
$(1): $(2)
	@mkdir -p $$(@D)
	test -s $$<
	cp $$< $$@
endef

# the macro: assembled GDS with the banks merged, abstract with the M9 supply straps as pins, final netlist,
# parasitics as the sign-off extracts them, both modes' constraints, and a timing model for each corner
$(eval $(call handoff_copy,$(HANDOFF_TOP)/l2f_top.gds,$(TOP)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/l2f_top.lef,$(TOP_VIEWS)/l2f_top.lef))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/l2f_top.v,$(TOP)/6_final.v))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/l2f_top.spef,$(TOP)/6_final_vias.spef))
# the constraints with each mean-arrival reference written out as the register clock pin it names on this layout,
# so that a timer without the sign-off command reads them (handoff_sdc.mk); their check is an own script of the
# sign-off run
$(eval $(call handoff_copy,$(HANDOFF_TOP)/l2f_top.sdc,$(HANDOFF_SDC_TOP)/$(notdir $(TOP_SDC))))
$(eval $(call handoff_copy,$(HANDOFF_TOP)/l2f_top_shift.sdc,$(HANDOFF_SDC_TOP)/$(notdir $(TOP_SHIFT_SDC))))
# the timing models are written beside the abstract, one session a corner
$(HANDOFF_TOP)/l2f_top_%.lib: $(TOP_VIEWS)/l2f_top.lef
	@mkdir -p $(@D)
	test -s $(TOP_VIEWS)/l2f_top_$(view_$*).lib
	cp $(TOP_VIEWS)/l2f_top_$(view_$*).lib $@
view_ss := slow
view_ff := fast
view_tt := typical

# the partition: abstract with the reserved M6 tracks free, final netlist, parasitics, the constraints with the
# final budgets written out as above, and a timing model for each corner
$(eval $(call handoff_copy,$(HANDOFF_BANK)/l2f_bank.gds,$(BANK)/6_final.gds))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/l2f_bank.lef,$(BANK_VIEWS)/l2f_bank.lef))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/l2f_bank.v,$(BANK)/6_final.v))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/l2f_bank.spef,$(BANK)/6_final_vias.spef))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/l2f_bank.sdc,$(HANDOFF_SDC_BANK)/$(notdir $(BANK_SDC))))
$(eval $(call handoff_copy,$(HANDOFF_BANK)/l2f_bank_shift.sdc,$(HANDOFF_SDC_BANK)/$(notdir $(BANK_SHIFT_SDC))))
$(foreach corner,slow fast typical,$(eval $(call handoff_copy,$(HANDOFF_BANK)/l2f_bank_$(corner_$(corner)).lib,\
  $(BANK_VIEWS)/l2f_bank_$(corner).lib)))

$(HANDOFF_TOP)/SHA256SUMS: $(HANDOFF_TOP_FILES)
	cd $(@D) && sha256sum $(notdir $(HANDOFF_TOP_FILES)) > $(@F)

$(HANDOFF_BANK)/SHA256SUMS: $(HANDOFF_BANK_FILES) $(BANK)/reports/check_abstract.txt
	cd $(@D) && sha256sum $(notdir $(HANDOFF_BANK_FILES)) > $(@F)
