# =============================================================================
# eco.mk : release 1.2, the functional ECO of the top on release 1.1's layout
# =============================================================================
# The RTL and bench stay as released. The ECO's changes are patches in eco/,
# applied here to copies under the ECO's own build folder, which the ECO's
# synthesis, bench and sign-off read.

ECO        := $(BUILD)/attn_cluster_eco1
ECO_RTL     = $(ECO)/rtl
ECO_TB      = $(ECO)/tb

.PHONY: eco-sources

eco-sources: $(ECO)/sources.done

# A fresh copy each time a patch or a released file changes; a patch that
# does not apply cleanly fails the target.
$(ECO)/sources.done: eco/rtl.patch $(wildcard eco/tb.patch) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/models/*.sv)
	@rm -rf $(ECO_RTL) $(ECO_TB) && mkdir -p $(ECO)
	@cp -r rtl $(ECO_RTL) && cp -r tb $(ECO_TB)
	@echo "  patch eco/rtl.patch -> $(ECO_RTL)"
	@patch -d $(ECO) -p1 --forward --batch --no-backup-if-mismatch < eco/rtl.patch > $(ECO)/patch.log
	@if [ -f eco/tb.patch ]; then echo "  patch eco/tb.patch -> $(ECO_TB)"; \
	    patch -d $(ECO) -p1 --forward --batch --no-backup-if-mismatch < eco/tb.patch >> $(ECO)/patch.log; fi
	@! grep -q -i -E 'fuzz|offset|rej' $(ECO)/patch.log || { cat $(ECO)/patch.log; echo "FAIL eco-sources: a patch did not apply exactly"; exit 1; }
	@touch $@
