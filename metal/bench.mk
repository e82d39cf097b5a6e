# LOSS_COUNT mutants: one sed each on a copy of the patched RTL, which the
# LOSS_COUNT runs must fail, while the unmutated copy passes them
METAL_MUTANT_BUILD ?= $(METAL_BUILD)/mutants
METAL_MUTANT_RUNS = +test=loss_count
METAL_MUTANTS = saturation clear stuck_bit stuck_answer_bit order_losses_only config_entries partial_decode read_clears

# file under rtl/ and the edit of each mutant
metal_mutant_saturation_file = egret_loss_count.sv
metal_mutant_saturation_edit = s/assign step = loss_entry \&\& !full;/assign step = loss_entry;/
metal_mutant_clear_file = egret_loss_count.sv
metal_mutant_clear_edit = s/assign clear = .*;/assign clear = 1'b0;/
metal_mutant_stuck_bit_file = egret_loss_count.sv
metal_mutant_stuck_bit_edit = s/count\[7:4\] <= count\[7:4\] + 4'd1;/count[7:4] <= (count[7:4] + 4'd1) \& 4'h7;/
metal_mutant_stuck_answer_bit_file = egret_loss_count.sv
metal_mutant_stuck_answer_bit_edit = s/read_hit ? count : 8'h00;/read_hit ? (count | 8'h04) : 8'h00;/
metal_mutant_order_losses_only_file = egret_front_end.sv
metal_mutant_order_losses_only_edit = s/first_stage_entry.kind == ENTRY_LOSS;/first_stage_entry.kind == ENTRY_LOSS \&\& first_stage_entry.data[1];/
metal_mutant_config_entries_file = egret_front_end.sv
metal_mutant_config_entries_edit = s/first_stage_entry.kind == ENTRY_LOSS;/first_stage_entry.kind == ENTRY_CONFIG;/
metal_mutant_partial_decode_file = egret_loss_count.sv
metal_mutant_partial_decode_edit = s/assign hit = access_index\[10:0\] == ADDRESS;/assign hit = access_index[6:0] == ADDRESS[6:0];/
metal_mutant_read_clears_file = egret_loss_count.sv
metal_mutant_read_clears_edit = s/ && !access_index\[11\]//

.PHONY: metal-mutants metal-mutant-unmutated $(addprefix metal-mutant-,$(METAL_MUTANTS))

metal-mutants: metal-mutant-unmutated $(addprefix metal-mutant-,$(METAL_MUTANTS))
	@echo "metal-mutants: the LOSS_COUNT runs pass on the patched RTL and kill all $(words $(METAL_MUTANTS)) mutants"

metal-mutant-unmutated: $(METAL_SOURCES)
	rm -rf $(METAL_MUTANT_BUILD)/unmutated
	mkdir -p $(METAL_MUTANT_BUILD)/unmutated
	cp -R $(METAL_BUILD)/rtl $(METAL_MUTANT_BUILD)/unmutated/rtl
	@BENCH_FILES="$(patsubst $(METAL_BUILD)/rtl/%,$(METAL_MUTANT_BUILD)/unmutated/rtl/%,$(METAL_RTL_FILES))" \
	BENCH_DESIGN=$(METAL_DESIGN) BENCH_TESTBENCH=$(METAL_BENCH_FILE) BENCH_BUILD=$(METAL_MUTANT_BUILD)/unmutated/bench \
		scripts/run_bench.sh $(METAL_MUTANT_RUNS) > $(METAL_MUTANT_BUILD)/unmutated/bench.log 2>&1 \
		|| { cat $(METAL_MUTANT_BUILD)/unmutated/bench.log; echo "metal-mutants: the LOSS_COUNT runs fail on the unmutated copy"; exit 1; }
	@grep -q -E '^test=loss_count.* pass' $(METAL_MUTANT_BUILD)/unmutated/bench.log \
		|| { echo "metal-mutants: no LOSS_COUNT run in $(METAL_DESIGN)"; exit 1; }
	@echo "metal-mutants: unmutated copy passes $$(grep -c -E '^test=loss_count.* pass' $(METAL_MUTANT_BUILD)/unmutated/bench.log) LOSS_COUNT runs"

# A mutant counts as killed only when it builds and a run fails.
$(addprefix metal-mutant-,$(METAL_MUTANTS)): metal-mutant-%: $(METAL_SOURCES)
	rm -rf $(METAL_MUTANT_BUILD)/$*
	mkdir -p $(METAL_MUTANT_BUILD)/$*
	cp -R $(METAL_BUILD)/rtl $(METAL_MUTANT_BUILD)/$*/rtl
	sed -i -e "$(metal_mutant_$*_edit)" $(METAL_MUTANT_BUILD)/$*/rtl/$(metal_mutant_$*_file)
	@! cmp -s $(METAL_BUILD)/rtl/$(metal_mutant_$*_file) $(METAL_MUTANT_BUILD)/$*/rtl/$(metal_mutant_$*_file) \
		|| { echo "metal-mutants: the edit of mutant $* changes nothing in $(metal_mutant_$*_file)"; exit 1; }
	@! BENCH_FILES="$(patsubst $(METAL_BUILD)/rtl/%,$(METAL_MUTANT_BUILD)/$*/rtl/%,$(METAL_RTL_FILES))" \
	BENCH_DESIGN=$(METAL_DESIGN) BENCH_TESTBENCH=$(METAL_BENCH_FILE) BENCH_BUILD=$(METAL_MUTANT_BUILD)/$*/bench \
		scripts/run_bench.sh $(METAL_MUTANT_RUNS) > $(METAL_MUTANT_BUILD)/$*/bench.log 2>&1 \
		|| { cat $(METAL_MUTANT_BUILD)/$*/bench.log; echo "metal-mutants: mutant $* survives the LOSS_COUNT runs"; exit 1; }
	@grep -q '^build ' $(METAL_MUTANT_BUILD)/$*/bench.log \
		|| { tail -20 $(METAL_MUTANT_BUILD)/$*/bench.log; echo "metal-mutants: mutant $* does not build"; exit 1; }
	@grep -q -E '^test=loss_count.* FAIL' $(METAL_MUTANT_BUILD)/$*/bench.log \
		|| { cat $(METAL_MUTANT_BUILD)/$*/bench.log; echo "metal-mutants: mutant $* failed without a failing LOSS_COUNT run"; exit 1; }
	@echo "metal-mutants: mutant $* killed by $$(grep -c -E '^test=loss_count.* FAIL' $(METAL_MUTANT_BUILD)/$*/bench.log) of $$(grep -c -E '^test=loss_count' $(METAL_MUTANT_BUILD)/$*/bench.log) runs"
