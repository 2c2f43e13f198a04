# sign-off of every level from a clean checkout: each level is built to GDS and its views, the sign-off command
# judges the bank and then the top, and the own scripts run last. A level that fails does not stop the next one,
# so that one run gives a verdict at every level; the target fails at the end if any step failed.
SIGNOFF_LOG := $(BUILD)/signoff-run
# each whole run renews the figures in runs/signoff.csv, which the record check compares the next run with;
# SIGNOFF_FLAGS= leaves them as they are
SIGNOFF_FLAGS ?= --record
# the checks' own parallel jobs; the layout flow keeps THREADS, so that its results repeat
SIGNOFF_JOBS ?= 8

.PHONY: signoff signoff-build signoff-bank signoff-top signoff-own

signoff: signoff-build
	@mkdir -p $(SIGNOFF_LOG)
	@rm -f $(SIGNOFF_LOG)/status.txt
	-signoff run signoff/l2f_bank.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG)/l2f_bank.log 2>&1; \
	  echo "l2f_bank $$? $$(tail -1 $(SIGNOFF_LOG)/l2f_bank.log)" >> $(SIGNOFF_LOG)/status.txt
	-signoff run signoff/l2f_top.toml $(SIGNOFF_FLAGS) -j $(SIGNOFF_JOBS) > $(SIGNOFF_LOG)/l2f_top.log 2>&1; \
	  echo "l2f_top $$? $$(tail -1 $(SIGNOFF_LOG)/l2f_top.log)" >> $(SIGNOFF_LOG)/status.txt
	-$(MAKE) --no-print-directory signoff-own > $(SIGNOFF_LOG)/own.log 2>&1; \
	  echo "own-scripts $$? see $(SIGNOFF_LOG)/own.log" >> $(SIGNOFF_LOG)/status.txt
	@cat $(SIGNOFF_LOG)/status.txt
	@! awk '$$2 != 0' $(SIGNOFF_LOG)/status.txt | grep -q .

# every level to GDS and its hand-off views
signoff-build: final-bank views-bank final-top views-top

# the project's own checks: scan shift through every chain, four-state reset check, flat timing, the top's static
# drop with the banks' current spread over their pins, targets
signoff-own: scan-sim xcheck flat ir-top targets
