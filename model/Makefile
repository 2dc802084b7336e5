BUILD := ../build/model
MODELS := noc_messages noc_reorder_pipe
RUMUR_FLAGS := --threads 2
CFLAGS := -O2 -mcx16 -std=c11

deadlock_noc_messages := stuck
deadlock_noc_reorder_pipe := stuttering
faults_noc_messages := 1 2 3 4 5 6 7
faults_noc_reorder_pipe := 1 2 3 4 5

model: $(MODELS:%=$(BUILD)/%)
	@for name in $(MODELS); do \
	  echo "== $$name"; \
	  start=$$(date +%s); \
	  $(BUILD)/$$name > $(BUILD)/$$name.log 2>&1; \
	  status=$$?; \
	  grep -E 'cover|error|failed|violated|deadlock|states,' $(BUILD)/$$name.log | grep -v 'thread'; \
	  echo "$$name: exit $$status after $$(( $$(date +%s) - start )) s"; \
	  [ $$status -eq 0 ] || exit 1; \
	done

# each seeded fault must be found
define check_fault
sed 's/^  FAULT: 0;/  FAULT: $(2);/' $(1).m > $(BUILD)/$(1)_fault$(2).m
rumur $(RUMUR_FLAGS) --deadlock-detection $(deadlock_$(1)) $(BUILD)/$(1)_fault$(2).m --output $(BUILD)/$(1)_fault$(2).c
cc $(CFLAGS) $(BUILD)/$(1)_fault$(2).c -o $(BUILD)/$(1)_fault$(2) -lpthread
@if $(BUILD)/$(1)_fault$(2) > $(BUILD)/$(1)_fault$(2).log 2>&1; then \
  echo "$(1) fault $(2): not found"; exit 1; \
fi
@echo "$(1) fault $(2): $$(grep -m1 -E 'failed|deadlock|violated' $(BUILD)/$(1)_fault$(2).log | tr -d '\t')"

endef

model-faults: | $(BUILD)
	$(foreach name,$(MODELS),$(foreach fault,$(faults_$(name)),$(call check_fault,$(name),$(fault))))

$(BUILD)/%.c: %.m | $(BUILD)
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	rumur $(RUMUR_FLAGS) --deadlock-detection $(deadlock_$*) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	cc $(CFLAGS) $< -o $@ -lpthread

$(BUILD):
	mkdir -p $@

.PHONY: model model-faults
.PRECIOUS: $(BUILD)/%.c
