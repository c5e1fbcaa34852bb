# Run records

# Correlation and margin record of a release run
# It reads what make layer_rc and make stage_margins left in the build and
# never starts a stage, so a missing file stops it. The runs that the layer RC
# was fitted on are read from flow/tech/layer_rc.csv, where the fit wrote them.
RECORD_INPUTS = $(addprefix $(BUILD)/layer_rc/,report.csv nets.csv wires.tsv) \
	$(foreach stage,place cts grt signoff,$(BUILD)/margins/$(stage).tsv) $(TECH)/layer_rc.tcl $(SPEF_SLOW) $(SPEF_FAST)

.PHONY: correlation_record
correlation_record:
	@if [ -z "$(strip $(RUN))" ]; then echo "correlation_record: name the run, for example make correlation_record RUN=rel1"; exit 1; fi
	@for file in $(RECORD_INPUTS); do \
		[ -f $$file ] || { echo "correlation_record: $$file is missing (make layer_rc and make stage_margins write it)"; exit 1; }; \
	done
	python3 scripts/correlation_record.py --run $(RUN) --build $(BUILD) --tech $(TECH) \
		--place-setup-margin $(PLACE_SETUP_MARGIN) --signoff-spef $(SPEF_SLOW) $(SPEF_FAST) \
		--out runs/correlation_$(RUN).rst
