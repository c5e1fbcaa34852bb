# Proofs that the surviving cluster_count mutants are never seen by a reader

FORMAL_BUILD := $(ROOT)/build/formal
FORMAL_TWIN := $(FORMAL_BUILD)/seg_cluster_control_twin.sv
MUTANT_PROOFS := original mutant17 mutant97 mutant17_four_lanes mutant97_four_lanes

.PHONY: mutant_proof mutant_proof_control

$(FORMAL_TWIN): rtl/seg_cluster_control.sv formal/make_copy.py
	python3 formal/make_copy.py --rtl $< --out $@

# Every task must report PASS; FAIL, UNKNOWN, TIMEOUT and ERROR all stop the target
mutant_proof: $(FORMAL_TWIN)
	@failed=0; \
	for task in $(MUTANT_PROOFS); do \
		(cd formal && sby -f -d $(FORMAL_BUILD)/$$task cluster_count.sby $$task) > $(FORMAL_BUILD)/$$task.log 2>&1 || true; \
		status=$$(cut -d' ' -f1 $(FORMAL_BUILD)/$$task/status 2>/dev/null || echo MISSING); \
		echo "mutant_proof: $$task $$status ($(FORMAL_BUILD)/$$task/logfile.txt)"; \
		[ "$$status" = PASS ] || failed=1; \
	done; \
	exit $$failed

# The control mutation inverts bit 1 as the value is taken in FINISH, which a reader must see,
# so the target passes only when the proof reports FAIL with a trace
mutant_proof_control: $(FORMAL_TWIN)
	@(cd formal && sby -f -d $(FORMAL_BUILD)/control cluster_count.sby control) > $(FORMAL_BUILD)/control.log 2>&1 || true; \
	status=$$(cut -d' ' -f1 $(FORMAL_BUILD)/control/status 2>/dev/null || echo MISSING); \
	echo "mutant_proof_control: control $$status, expected FAIL ($(FORMAL_BUILD)/control/logfile.txt)"; \
	grep -h "failed assertion" $(FORMAL_BUILD)/control/logfile.txt || true; \
	[ "$$status" = FAIL ] && [ -f $(FORMAL_BUILD)/control/engine_0/trace.vcd ]
