# sign-off of every level from a clean checkout: each level is built to GDS and its views, the sign-off command
# judges the bank and then the top, and the own scripts run last. A level that fails does not stop the next one,
# so that one run gives a verdict at every level; the target fails at the end if any step failed.
SIGNOFF_LOG := $(BUILD)/signoff-run$(G)$(R)
# A run compares its figures with runs/signoff.csv (the record check). After a change that moves them,
# make signoff-record runs the same steps and renews the file, which is then committed with the reason.
SIGNOFF_FLAGS ?=
# the checks' own parallel jobs; the layout flow keeps THREADS, so that its results repeat
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-build signoff-bank signoff-top signoff-own signoff-status-run

# The released part is signed off first, and then its revision B, an ECO on that part's released top (REV=b), whose
# bank is the released one. make signoff-b runs revision B alone on an existing build of the released part.
signoff: signoff-build
	status=0; $(MAKE) --no-print-directory signoff-steps || status=1; \
	  $(if $(R),,$(MAKE) --no-print-directory signoff REV=b || status=1;) exit $$status

.PHONY: signoff-steps
signoff-steps:
	$(call signoff_steps,signoff,signoff-own)

.PHONY: signoff-b signoff-1100-b
signoff-b:
	$(MAKE) --no-print-directory signoff REV=b
signoff-1100-b:
	$(MAKE) --no-print-directory signoff GRADE=1100 REV=b

.PHONY: signoff-record
signoff-record:
	$(MAKE) --no-print-directory signoff SIGNOFF_FLAGS=--record

# the 1,100 MHz grade, in build folders of its own
.PHONY: signoff-1100 signoff-1100-record
signoff-1100:
	$(MAKE) --no-print-directory signoff GRADE=1100
signoff-1100-record:
	$(MAKE) --no-print-directory signoff GRADE=1100 SIGNOFF_FLAGS=--record

# Each step's status is written whatever the step returns, since the recipe's shell stops at the first failing
# command; the target fails if a step failed or if a status line is missing.
# $(call signoff_steps,SIGNOFF_COMMAND,OWN_TARGET)
define signoff_steps
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/status.txt
	$(if $(R),,status=0; $(1) run signoff/l2f_bank$(G).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG)/l2f_bank$(G).log 2>&1 || \
	  status=$$?; echo "l2f_bank$(G) $$status $$(tail -1 $(SIGNOFF_LOG)/l2f_bank$(G).log)" >> $(SIGNOFF_LOG)/status.txt)
	status=0; $(1) run signoff/l2f_top$(G)$(R).toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG)/l2f_top$(G)$(R).log 2>&1 || \
	  status=$$?; echo "l2f_top$(G)$(R) $$status $$(tail -1 $(SIGNOFF_LOG)/l2f_top$(G)$(R).log)" >> $(SIGNOFF_LOG)/status.txt
	status=0; $(MAKE) --no-print-directory $(2) > $(SIGNOFF_LOG)/own.log 2>&1 || status=$$?; \
	  echo "own-scripts $$status see $(SIGNOFF_LOG)/own.log" >> $(SIGNOFF_LOG)/status.txt
	@cat $(SIGNOFF_LOG)/status.txt
	@test "$$(wc -l < $(SIGNOFF_LOG)/status.txt)" -eq $(if $(R),2,3) || { echo "signoff: a step wrote no status"; exit 1; }
	@! awk '$$2 != 0' $(SIGNOFF_LOG)/status.txt | grep -q .
endef

# The status lines must fail the target when the own scripts fail: the steps run with a stand-in for the sign-off
# command that only prints a verdict line, and an own target that fails.
.PHONY: signoff-status-fails signoff-own-bad
signoff-own-bad:
	@echo "signoff-own-bad: an own script that fails"; exit 1
signoff-status-fails:
	if $(MAKE) --no-print-directory signoff-status-run SIGNOFF_LOG=$(BUILD)/signoff-status-bad; then \
	  echo "signoff-status-fails: the steps passed with a failing own script"; exit 1; fi
	grep '^own-scripts [1-9]' $(BUILD)/signoff-status-bad/status.txt
signoff-status-run:
	$(call signoff_steps,echo SIGNOFF stand-in,signoff-own-bad)

# every level to GDS, its views and the hand-off folder
signoff-build: $(if $(R),,final-bank views-bank) final-top views-top handoff-part

# the project's own checks: scan shift through every chain, four-state reset check, flat timing, the top's static
# drop with the banks' current spread over their pins, targets, the top's M4 clearance to the banks' strip wires, and
# the hand-off constraints' port slacks against the committed constraints'
signoff-own: scan-sim xcheck flat ir-top targets strip-clearance handoff-sdc-check
