# PROTOCOL MODELS

MODEL_SRC := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD := build/models
MODEL_TIMEOUT := 300
MODEL_THREADS := 8
MODEL_CC := cc -O2 -mcx16

# The seen-set is sized for 8 GiB when full, because growing it took most of the run time.
MODEL_RUMUR := rumur --threads $(MODEL_THREADS) --set-capacity 8589934592

# $(call model_build,run,model,constant=value ...)
define model_build
@mkdir -p $(MODEL_BUILD)
@command -v rumur > /dev/null || { apt-get update -qq && apt-get install -y rumur; }
sed -e '' $(foreach setting,$(3),-e 's/^  $(word 1,$(subst =, ,$(setting))): [0-9]*;/  $(word 1,$(subst =, ,$(setting))): $(word 2,$(subst =, ,$(setting)));/') \
	$(MODEL_SRC)/$(2).m > $(MODEL_BUILD)/$(1).m
$(MODEL_RUMUR) --quiet --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
$(MODEL_CC) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c -lpthread
endef

# The verifier exits with 0 when it finds nothing, 1 on an error and 124 on the timeout.
define model_pass
$(call model_build,$(1),$(2),$(3))
@start=$$(date +%s); \
	timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -ne 0 ]; then \
		grep -A 3 -e "error trace for" -e "not hit" $(MODEL_BUILD)/$(1).log; \
		echo "model $(1): FAILED (exit $$status, see $(MODEL_BUILD)/$(1).log)"; \
		exit 1; \
	fi; \
	echo "model $(1): no error, $$(grep -o '[0-9]* states' $(MODEL_BUILD)/$(1).log | tail -n 1) in $$((end - start)) s"
endef

define model_fault
$(call model_build,$(1),$(2),$(3))
@timeout $(MODEL_TIMEOUT) $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne 1 ] || ! grep -q "error trace for" $(MODEL_BUILD)/$(1).log; then \
		echo "model $(1): seeded fault NOT found (exit $$status)"; \
		exit 1; \
	fi; \
	echo "model $(1): caught, $$(grep -A 2 'error trace for' $(MODEL_BUILD)/$(1).log | tail -n 1 | sed 's/^[[:space:]]*//')"
endef

.PHONY: model model-faults

model:
	$(call model_pass,messages_one_bank,fld_messages,NODES=1)
	$(call model_pass,messages_two_banks,fld_messages,NODES=2)
	$(call model_pass,bank,fld_bank,)

# Each seeded fault must be reported
model-faults:
	$(call model_fault,messages_fault1,fld_messages,FAULT=1)
	$(call model_fault,messages_fault2,fld_messages,FAULT=2)
	$(call model_fault,messages_fault3,fld_messages,FAULT=3)
	$(call model_fault,messages_fault4,fld_messages,FAULT=4)
	$(call model_fault,messages_fault5,fld_messages,FAULT=5)
	$(call model_fault,messages_fault6,fld_messages,FAULT=6)
	$(call model_fault,messages_fault7,fld_messages,FAULT=7)
	$(call model_fault,messages_fault8,fld_messages,FAULT=8)
	$(call model_fault,messages_fault9,fld_messages,FAULT=9)
	$(call model_fault,bank_fault1,fld_bank,FAULT=1)
	$(call model_fault,bank_fault2,fld_bank,FAULT=2)
	$(call model_fault,bank_fault3,fld_bank,FAULT=3)
	$(call model_fault,bank_fault4,fld_bank,FAULT=4)
	$(call model_fault,bank_fault5,fld_bank,FAULT=5)
	$(call model_fault,bank_fault6,fld_bank,FAULT=6)
