# Murphi models

BUILD := ../build/model
RUMUR := rumur
CC := cc
CFLAGS := -O2 -mcx16
THREADS := 2
PIPELINE_THREADS := 4
LIMIT := 300

# Mutations as constant/checked value/mutated value
PIPELINE_MUTANTS := \
	READ_NEW_WORD/false/true \
	EARLY_ENTRIES/3/2 \
	EARLY_STEPS/3/2 \
	LATE_ENTRIES/6/5 \
	STRICT_SCALE/false/true

# The copy's counterexample lies nine rules deep, past most of the state space, so the
# limit mutations take the pipeline's thread count to fail within the limit.
LIMIT_MUTANTS := \
	COPY_FROM_REGISTER/false/true \
	LIMIT_FROM_REGISTER/false/true

FIFO_FIXES := \
	CLEAR_WPTR_WITH_ACK \
	READY_FROM_NEXT \
	WHOLE_RESET_WINDOW \
	QUIESCE_UNTIL_FLUSHED \
	REFLUSH_IN_FLUSH_DONE \
	WAIT_ACK_LOW \
	ACK_FOLLOWS_IN_RESET

# Settings of one run: name, source, changed constants, threads, expected verdict
# Each changed constant is written as constant/checked value/run value.
define settings
RUNS += $(1)
$(BUILD)/$(1).result: $(2) Makefile
$(BUILD)/$(1).result: SOURCE := $(2)
$(BUILD)/$(1).result: CHANGES := $(3)
$(BUILD)/$(1).result: RUN_THREADS := $(4)
$(BUILD)/$(1).result: EXPECT := $(5)
endef

POWER_UP := POWER_UP/false/true

$(eval $(call settings,pipeline,pipeline.m,,$(PIPELINE_THREADS),pass))
$(eval $(call settings,fifo,fifo.m,,$(THREADS),pass))
$(eval $(call settings,fifo_power_up,fifo.m,$(POWER_UP),$(THREADS),pass))
$(foreach m,$(PIPELINE_MUTANTS),$(eval $(call settings,pipeline_$(firstword $(subst /, ,$(m))),pipeline.m,$(m),1,fail)))
$(foreach m,$(LIMIT_MUTANTS),$(eval $(call settings,pipeline_$(firstword $(subst /, ,$(m))),pipeline.m,$(m),$(PIPELINE_THREADS),fail)))
$(foreach f,$(FIFO_FIXES),$(eval $(call settings,fifo_without_$(f),fifo.m,$(f)/true/false,$(THREADS),fail)))
$(eval $(call settings,fifo_power_up_without_WAIT_ACK_LOW_IN_RUN,fifo.m,$(POWER_UP) WAIT_ACK_LOW_IN_RUN/true/false,$(THREADS),pass))

# Runs share the thread count given above
.NOTPARALLEL:

.PHONY: model clean

model: results.txt
	@if grep -q UNEXPECTED results.txt; then echo "model: FAIL, see models/results.txt"; exit 1; fi
	@echo "model: PASS, results in models/results.txt"

$(BUILD):
	mkdir -p $@

# Check one model and summarize rumur's own figures
$(BUILD)/%.result: | $(BUILD)
	@echo "model: $* running"
	@cp $(SOURCE) $(BUILD)/$*.m
	@for change in $(CHANGES); do \
		set -- $$(echo $$change | tr / ' '); \
		if ! grep -q "^  $$1 : $$2;" $(BUILD)/$*.m; then echo "model: $$1 : $$2 not found in $(SOURCE)"; exit 1; fi; \
		sed -i "s/^  $$1 : $$2;/  $$1 : $$3;/" $(BUILD)/$*.m; \
	done
	@$(RUMUR) --quiet --threads $(RUN_THREADS) --pack-state off --output $(BUILD)/$*.c $(BUILD)/$*.m
	@$(CC) $(CFLAGS) -o $(BUILD)/$* $(BUILD)/$*.c -lpthread
	@status=0; timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1 || status=$$?; \
	awk -v name="$*" -v want="$(EXPECT)" -v status="$$status" -v limit="$(LIMIT)" ' \
		/rules fired in/ { states = $$1; rules = $$3; time = $$7; sub(/\.$$/, "", time) } \
		/No error found/ { verdict = "pass" } \
		/error\(s\) found/ { verdict = "fail" } \
		/error trace for the error/ { getline; while ($$0 ~ /^[ \t]*$$/) getline; sub(/^[ \t]+/, ""); message = $$0 } \
		/^Rule .* fired\.$$/ { steps++ } \
		/ fired\.$$/ { last = $$0 } \
		END { \
			if (status == 124) verdict = "timeout"; \
			if (verdict == "") verdict = "none"; \
			if (verdict == "pass" && status != 0) verdict = "exit" status; \
			note = (verdict == want) ? "as expected" : "UNEXPECTED"; \
			printf "%-36s %-7s %-7s %10s %10s %6s  %s\n", name, want, verdict, states, rules, time, note; \
			if (verdict == "fail") { \
				sub(/ fired\.$$/, "", last); \
				printf "    %s\n    first failing rule, rule %d after the start state: %s\n", message, steps, last; \
			} \
		}' $(BUILD)/$*.log > $@
	@grep -h '^	cover' $(BUILD)/$*.log | sed 's/^	/    /' >> $@ || true
	@cat $@

results.txt: $(RUNS:%=$(BUILD)/%.result)
	@{ \
		echo "Murphi model results"; \
		echo; \
		echo "Written by make model with $$($(RUMUR) --version), $(CC) $(CFLAGS) and a limit of $(LIMIT) s a run."; \
		echo "Every run uses $(THREADS) threads, except the pipeline and its limit mutations, which use"; \
		echo "$(PIPELINE_THREADS), and the other pipeline mutations, which use one so that their"; \
		echo "counterexamples are shortest ones. A mutation must fail, except the power-up run without the"; \
		echo "wait in RUN, which passes because no checked property needs that wait (see Murphi model"; \
		echo "findings, Report FIFO). Times are rumur's own. A cover that a start cannot reach is written to"; \
		echo "hold in every state of that start."; \
		echo; \
		echo "What the models leave out:"; \
		for source in pipeline.m fifo.m; do \
			echo "  $$source"; \
			sed -n '2,/^$$/p' $$source | sed '/^$$/d; s/^-- /    /'; \
		done; \
		echo; \
		printf "%-36s %-7s %-7s %10s %10s %6s\n" model expect verdict states rules time; \
		cat $^; \
	} > $@

clean:
	rm -rf $(BUILD)
