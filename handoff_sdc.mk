# constraints for the hand-off with the mean-arrival references written out, so that a timer without the sign-off's
# helper reads the same port budgets
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_SDC_TOLERANCE := 0.01

# The sessions run in OpenROAD on the final DEF, where the helper takes the same code path as in the sign-off's
# timing. The router's copy of the helper counts the SRAMs' clock pins into the mean and picked other registers at
# both levels (response_data[107] against response_valid in the bank, slow and fast corners loaded).
handoff_sdc_session = $(3) PLATFORM_DIR=$(PLATFORM_DIR) $(OPENROAD) -exit -no_init -threads $(THREADS) $(1) \
  > $(2) 2>&1 || { tail -5 $(2); exit 1; }

# The sessions read copies of the kit's SEQ libraries in which the ICG cells' CLK to GCLK fall arc for
# "(ENA) + (!ENA * SE)" has lost its when line. In shift mode (SE at 1) the timer would otherwise disable the
# unconditional rise arc beside it and leave every register behind a clock gate untimed, which the sign-off times.
HANDOFF_SDC_LIBERTY := $(HANDOFF_SDC)/liberty
handoff_sdc_libs = $(patsubst $(LIB_DIR)/asap7sc7p5t_SEQ_%,$(HANDOFF_SDC_LIBERTY)/asap7sc7p5t_SEQ_%,$(1))

$(HANDOFF_SDC_LIBERTY)/%.lib: $(LIB_DIR)/%.lib
	mkdir -p $(@D)
	awk '/^ *timing \(\) \{/ { gate_arc = 0 } /sdf_cond : "\(ENA\) \| \(~ENA & SE\)";/ { gate_arc = 1 } \
	  gate_arc && /^ *when : / { gate_arc = 0; next } { print }' $< > $@.new
	diff $< $@.new > $@.diff || test $$? -eq 1
	grep '^[<>]' $@.diff | sort | uniq -c | tee $@.removed
	test "$$(grep -c '^ *cell (ICG' $<)" -eq 10 -a "$$(wc -l < $@.removed)" -eq 1
	grep -q -x ' *10 < *when : "(ENA) + (!ENA \* SE)";' $@.removed
	mv $@.new $@

# $(call resolved_sdc_rules,NAME,DEF,MACRO_LEFS,SPEF,SLOW_LIBS,FAST_LIBS,SDC,OUT_SDC,REPORT_DIR), for $(eval):
# OUT_SDC is SDC with each reference taken on the layout with both corners loaded, and handoff-sdc-NAME checks that,
# read with one corner a session, it gives every port the slack that SDC gives with both loaded. The Liberty views
# and LEF files are named, not made prerequisites, so that this never starts another level's flow. The arguments are
# stripped, so a call can be split after a comma.
resolved_sdc_rules = $(call resolved_sdc_rules_of,$(strip $(1)),$(strip $(2)),$(strip $(3)),$(strip $(4)),$(strip \
  $(5)),$(strip $(6)),$(strip $(7)),$(strip $(8)),$(strip $(9)))

define resolved_sdc_rules_of
HANDOFF_SDC_LAYOUT_$(1) := DEF_FILE=$(2) MACRO_LEFS="$(3)" SPEF_FILE=$(4) SLOW_LIBS="$(5)" FAST_LIBS="$(6)"
HANDOFF_SDC_COPIES_$(1) := $(filter $(HANDOFF_SDC_LIBERTY)/%,$(5) $(6))

$(8): $(2) $(4) $(7) $$(HANDOFF_SDC_COPIES_$(1)) scripts/resolve_sdc.tcl scripts/sdc_session.tcl
	mkdir -p $$(@D) $(9)
	$$(call handoff_sdc_session,scripts/resolve_sdc.tcl,$(9)/resolve.log,$$(HANDOFF_SDC_LAYOUT_$(1)) \
	  SESSION_CORNERS="slow fast" SDC_FILE=$(7) OUT_SDC=$$@ REPORT_DIR=$(9))
	grep '^resolve_sdc:' $(9)/resolve.log

# port slacks of the committed file with both corners loaded, as it was resolved, and with each corner alone, as
# the sign-off reads it, and of the resolved file with each corner alone
$(9)/committed_both.tsv: $(2) $(4) $(7) $$(HANDOFF_SDC_COPIES_$(1)) scripts/port_slacks.tcl scripts/sdc_session.tcl
	mkdir -p $(9)
	$$(call handoff_sdc_session,scripts/port_slacks.tcl,$$(@:.tsv=.log),$$(HANDOFF_SDC_LAYOUT_$(1)) \
	  SESSION_CORNERS="slow fast" SDC_FILE=$(7) SLACKS=$$@)

$(9)/committed_slow.tsv $(9)/committed_fast.tsv: $(9)/committed_%.tsv: $(2) $(4) $(7) $$(HANDOFF_SDC_COPIES_$(1)) \
  scripts/port_slacks.tcl scripts/sdc_session.tcl
	mkdir -p $(9)
	$$(call handoff_sdc_session,scripts/port_slacks.tcl,$$(@:.tsv=.log),$$(HANDOFF_SDC_LAYOUT_$(1)) \
	  SESSION_CORNERS=$$* SDC_FILE=$(7) SLACKS=$$@)

$(9)/resolved_slow.tsv $(9)/resolved_fast.tsv: $(9)/resolved_%.tsv: $(8) scripts/port_slacks.tcl scripts/sdc_session.tcl
	$$(call handoff_sdc_session,scripts/port_slacks.tcl,$$(@:.tsv=.log),$$(HANDOFF_SDC_LAYOUT_$(1)) \
	  SESSION_CORNERS=$$* SDC_FILE=$(8) SLACKS=$$@)

$(9)/check.txt: $(9)/committed_both.tsv $(9)/resolved_slow.tsv $(9)/resolved_fast.tsv scripts/compare_port_slacks.py
	$$(call handoff_sdc_check,$(1),$(9))

# the committed file with one corner alone, reported beside the check and not judged
.PHONY: handoff-sdc-$(1)-alone
handoff-sdc-$(1)-alone: $(9)/committed_slow.tsv $(9)/committed_fast.tsv $(9)/check.txt
	for corner in slow fast; do \
	  python3 scripts/compare_port_slacks.py --label $(1) --corner $$$$corner --tolerance $(HANDOFF_SDC_TOLERANCE) \
	    --alone $(9)/committed_$$$$corner.tsv $(9)/committed_both.tsv $(9)/resolved_$$$$corner.tsv | grep 'not judged'; \
	done

.PHONY: handoff-sdc-$(1) handoff-sdc-$(1)-fails
handoff-sdc-$(1): $(9)/check.txt

handoff-sdc-$(1)-fails: $(8) $(9)/committed_both.tsv scripts/port_slacks.tcl scripts/compare_port_slacks.py
	$$(call handoff_sdc_fails,$(1),$(8),$(9),$$(HANDOFF_SDC_LAYOUT_$(1)),$(9)/bad)
endef

# both corners compared, each printed before the result: $(call handoff_sdc_check,NAME,REPORT_DIR)
define handoff_sdc_check
	status=0; \
	for corner in slow fast; do \
	  python3 scripts/compare_port_slacks.py --label $(1) --corner $$corner --tolerance $(HANDOFF_SDC_TOLERANCE) \
	    $(2)/committed_both.tsv $(2)/resolved_$$corner.tsv || status=1; \
	done > $(2)/check.txt.new; \
	cat $(2)/check.txt.new; \
	mv $(2)/check.txt.new $(2)/check.txt; \
	exit $$status
endef

# The check must fail on a copy of the resolved file whose reference is moved to the register clock pin of the
# same clock farthest from it, timed at the slow corner. VARIABLE names the reference, the file's first if empty:
# $(call handoff_sdc_fails,NAME,OUT_SDC,REPORT_DIR,LAYOUT,BAD_DIR,VARIABLE)
define handoff_sdc_fails
	mkdir -p $(5)
	read -r name clock pin far offset < <(awk -F '\t' 'NR > 1 && ("$(6)" == "" || $$1 == "$(6)") { print; exit }' \
	  $(3)/references.tsv); \
	test -n "$$far" -a "$$far" != "$$pin"; \
	NAME=$$name PIN=$$pin FAR=$$far perl -pe 's/\Q$$ENV{PIN}\E/$$ENV{FAR}/ if /^\s*set $$ENV{NAME} \{-clock /' \
	  $(2) > $(5)/far_reference.sdc; \
	grep -F -- "$$far" $(5)/far_reference.sdc; \
	echo "$$far is $$offset ps from $$pin"
	$(call handoff_sdc_session,scripts/port_slacks.tcl,$(5)/resolved_slow.log,$(4) SESSION_CORNERS=slow \
	  SDC_FILE=$(5)/far_reference.sdc SLACKS=$(5)/resolved_slow.tsv)
	if python3 scripts/compare_port_slacks.py --label '$(1) far $(if $(6),$(6) )reference' --corner slow \
	  --tolerance $(HANDOFF_SDC_TOLERANCE) $(3)/committed_both.tsv $(5)/resolved_slow.tsv > $(5)/check.txt; then \
	  cat $(5)/check.txt; echo "$@: the check passed a far reference pin"; exit 1; fi
	grep 'FAIL' $(5)/check.txt
endef

# the 1,000 MHz part, or the grade that GRADE names: each level's functional and shift constraints
HANDOFF_SDC_BANK := $(HANDOFF_SDC)/l2f_bank$(G)
HANDOFF_SDC_TOP := $(HANDOFF_SDC)/l2f_top$(G)$(R)
handoff_sdc_name = $(basename $(notdir $(1)))

$(foreach sdc,$(BANK_SDC) $(BANK_SHIFT_SDC),$(eval $(call resolved_sdc_rules,$(call handoff_sdc_name,$(sdc)), \
  $(BANK)/6_final.def,$(MACRO_LEFS),$(BANK)/6_final_vias.spef,$(call handoff_sdc_libs,$(SLOW_LIBS)), \
  $(call handoff_sdc_libs,$(FAST_LIBS)),$(sdc), \
  $(HANDOFF_SDC_BANK)/$(notdir $(sdc)),$(HANDOFF_SDC_BANK)/reports/$(call handoff_sdc_name,$(sdc)))))
$(foreach sdc,$(TOP_SDC) $(TOP_SHIFT_SDC),$(eval $(call resolved_sdc_rules,$(call handoff_sdc_name,$(sdc)), \
  $(TOP)/6_final.def,$(TOP_BANK_LEF),$(TOP)/6_final_vias.spef,$(call handoff_sdc_libs,$(SLOW_LIBS)) $(TOP_BANK_LIB), \
  $(call handoff_sdc_libs,$(FAST_LIBS)) $(TOP_BANK_FAST_LIB),$(sdc),$(HANDOFF_SDC_TOP)/$(notdir $(sdc)), \
  $(HANDOFF_SDC_TOP)/reports/$(call handoff_sdc_name,$(sdc)))))

HANDOFF_SDC_NAMES := $(call handoff_sdc_name,$(BANK_SDC) $(BANK_SHIFT_SDC) $(TOP_SDC) $(TOP_SHIFT_SDC))
HANDOFF_SDC_CHECKS := $(addsuffix /check.txt, \
  $(addprefix $(HANDOFF_SDC_BANK)/reports/,$(call handoff_sdc_name,$(BANK_SDC) $(BANK_SHIFT_SDC))) \
  $(addprefix $(HANDOFF_SDC_TOP)/reports/,$(call handoff_sdc_name,$(TOP_SDC) $(TOP_SHIFT_SDC))))

.PHONY: handoff-sdc handoff-sdc-fails handoff-sdc-alone
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_SDC_NAMES))
	cat $(HANDOFF_SDC_CHECKS)

handoff-sdc-alone: $(addprefix handoff-sdc-,$(addsuffix -alone,$(HANDOFF_SDC_NAMES)))

# two sessions at once, as an own script of the sign-off run
.PHONY: handoff-sdc-check
handoff-sdc-check:
	$(MAKE) --no-print-directory -j2 handoff-sdc

# the top's functional file once more with its axil_clk reference moved, which the register port is timed from
HANDOFF_SDC_TOP_NAME := $(call handoff_sdc_name,$(TOP_SDC))
HANDOFF_SDC_TOP_REPORTS := $(HANDOFF_SDC_TOP)/reports/$(HANDOFF_SDC_TOP_NAME)

.PHONY: handoff-sdc-$(HANDOFF_SDC_TOP_NAME)-register-fails
handoff-sdc-$(HANDOFF_SDC_TOP_NAME)-register-fails: $(HANDOFF_SDC_TOP)/$(notdir $(TOP_SDC)) \
  $(HANDOFF_SDC_TOP_REPORTS)/committed_both.tsv scripts/port_slacks.tcl scripts/compare_port_slacks.py
	$(call handoff_sdc_fails,$(HANDOFF_SDC_TOP_NAME),$(HANDOFF_SDC_TOP)/$(notdir $(TOP_SDC)),$(HANDOFF_SDC_TOP_REPORTS), \
	  $(HANDOFF_SDC_LAYOUT_$(HANDOFF_SDC_TOP_NAME)),$(HANDOFF_SDC_TOP_REPORTS)/bad_register,register)

handoff-sdc-fails: $(addprefix handoff-sdc-,$(addsuffix -fails,$(HANDOFF_SDC_NAMES))) \
  handoff-sdc-$(HANDOFF_SDC_TOP_NAME)-register-fails
