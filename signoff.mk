# Whole sign-off: every level from the committed files to GDS, the sign-off command and the project's own checks

SIGNOFF_OUT := $(BUILD)/signoff/$(DESIGN)

.PHONY: signoff

# rebuild, run the whole sign-off, then every own check; fail where either fails
signoff: final
	@mkdir -p $(dir $(SIGNOFF_OUT))
	$(SIGNOFF) run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT) | tee $(SIGNOFF_OUT).log
	@status=0; $(MAKE) -k verify checks || status=1; \
	    tail -1 $(SIGNOFF_OUT).log | grep -Eq '^SIGNOFF (PASS|OPEN)' || status=1; \
	    tail -1 $(SIGNOFF_OUT).log; exit $$status
