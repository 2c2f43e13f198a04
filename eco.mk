# ---- revision B: copies of the RTL, bench and models with the patches in eco/ applied, one for each grade, so that
# both parts can be built side by side. The committed files stay as released, so the released parts rebuild as they
# were.
ECO_SRC := $(BUILD)/eco_src$(G)
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_SOURCES := $(sort $(wildcard rtl/*.v tb/* model/*.sv model/*.m))

.PHONY: eco-src
eco-src: $(ECO_SRC)/applied.txt

$(ECO_SRC)/patched.key: FORCE
	$(call stamp,$@,$(ECO_SOURCES) $(ECO_PATCHES))

$(ECO_SRC)/applied.txt: $(ECO_SRC)/patched.key
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $@
	mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -d $(ECO_SRC) --no-backup-if-mismatch --batch < $$patch || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	  echo "$$patch $$(sha256sum < $$patch | cut -c1-16)" >> $@.new; \
	done
	mv $@.new $@
	cat $@
