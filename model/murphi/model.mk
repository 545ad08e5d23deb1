# -----------------------------------------------------------------------------
# model.mk : Murphi models of the read link and slots
# -----------------------------------------------------------------------------

MODEL_SRC   := model/murphi
MODEL_BUILD := $(BUILD)/model

# verifier threads, 0 for every hardware thread
MODEL_THREADS ?= 0

# variant name, source, constant overrides (NAME=VALUE, comma separated)
MODEL_PASS := \
  read_link:read_link: \
  slot_a0:slot_pipeline: \
  slot_b0:slot_pipeline:OUTSTANDING_LIMIT=2 \
  slot_a0_drain:slot_pipeline:TILE_LIMIT=true \
  slot_b0_drain:slot_pipeline:OUTSTANDING_LIMIT=2,TILE_LIMIT=true

# These must fail, and their logs must name one of the expected checks. The
# verifier runs threads, so of two checks that fail at one depth either can
# be reported.
MODEL_FAIL := \
  bad_fabric_reset:read_link:FABRIC_RESET=false \
  bad_credit_reset:read_link:CREDIT_RESET=0 \
  bad_complete_at_last_beat:slot_pipeline:COMPLETE_AT_LAST_BEAT=true \
  bad_discard_free_at_last_beat:slot_pipeline:DISCARD_FREE_AT_LAST_BEAT=true \
  bad_complete_at_last_flag:slot_pipeline:COMPLETE_AT_LAST_FLAG=true,QUEUE_DEPTH=3 \
  bad_pick_register:slot_pipeline:PICK_WITHOUT_GRANT=true \
  bad_pick_without_grant:slot_pipeline:PICK_WITHOUT_GRANT=true,CHECK_REGISTERS=false \
  bad_late_count_flag_register:slot_pipeline:OUTSTANDING_LIMIT=2,LATE_COUNT_FLAG=true \
  bad_late_count_flag:slot_pipeline:OUTSTANDING_LIMIT=2,LATE_COUNT_FLAG=true,CHECK_REGISTERS=false

model_expect_bad_fabric_reset              := idle slot has nothing in flight|credits conserved
model_expect_bad_credit_reset              := credits conserved
model_expect_bad_complete_at_last_beat     := complete slot has every word written
model_expect_bad_discard_free_at_last_beat := free slot has no words queued
model_expect_bad_complete_at_last_flag     := complete slot has every word written
model_expect_bad_pick_register             := registered pick is the lowest free slot
model_expect_bad_pick_without_grant        := tag granted while not FREE
model_expect_bad_late_count_flag_register  := flags match their counts
model_expect_bad_late_count_flag           := outstanding within the limit

model_name    = $(word 1,$(subst :, ,$(1)))
model_source  = $(word 2,$(subst :, ,$(1)))
model_options = $(subst $(MODEL_COMMA), ,$(word 3,$(subst :, ,$(1))))
MODEL_COMMA  := ,

# The message model keeps rumur's deadlock check. The cycle model always has
# an idle cycle, so its deadlock check is the drain liveness instead.
model_deadlock = $(if $(filter read_link,$(1)),stuttering,off)

# generate, compile and run one variant
define model_rules
$(MODEL_BUILD)/$(call model_name,$(1)).m: $(MODEL_SRC)/$(call model_source,$(1)).m $(MODEL_SRC)/model.mk
	@mkdir -p $(MODEL_BUILD)
	cp $$< $$@
	$(foreach option,$(call model_options,$(1)),sed -i 's/^\(  $(word 1,$(subst =, ,$(option))) *:\).*/\1 $(word 2,$(subst =, ,$(option)));/' $$@ && grep -q '^  $(word 1,$(subst =, ,$(option))) *: $(word 2,$(subst =, ,$(option)));' $$@ &&) true

$(MODEL_BUILD)/$(call model_name,$(1)): $(MODEL_BUILD)/$(call model_name,$(1)).m
	rumur --quiet --threads $(MODEL_THREADS) --deadlock-detection $(call model_deadlock,$(call model_source,$(1))) --output $$@.c $$<
	cc -O2 -mcx16 -o $$@ $$@.c -lpthread
endef

$(foreach variant,$(MODEL_PASS) $(MODEL_FAIL),$(eval $(call model_rules,$(variant))))

MODEL_PASS_NAMES := $(foreach variant,$(MODEL_PASS),$(call model_name,$(variant)))
MODEL_FAIL_NAMES := $(foreach variant,$(MODEL_FAIL),$(call model_name,$(variant)))

.PHONY: model model-tool $(addprefix model-,$(MODEL_PASS_NAMES) $(MODEL_FAIL_NAMES))

model: $(addprefix model-,$(MODEL_PASS_NAMES) $(MODEL_FAIL_NAMES))
	@echo "model: all variants gave the expected result"

model-tool:
	@command -v rumur >/dev/null || apt-get install -y rumur || { apt-get update && apt-get install -y rumur; }

$(addprefix $(MODEL_BUILD)/,$(addsuffix .m,$(MODEL_PASS_NAMES) $(MODEL_FAIL_NAMES))): | model-tool

$(addprefix model-,$(MODEL_PASS_NAMES)): model-%: $(MODEL_BUILD)/%
	$< > $(MODEL_BUILD)/$*.log 2>&1 || { tail -40 $(MODEL_BUILD)/$*.log; exit 1; }
	@grep -E '^[[:space:]]+[0-9]+ states' $(MODEL_BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /'

$(addprefix model-,$(MODEL_FAIL_NAMES)): model-%: $(MODEL_BUILD)/%
	@if $< > $(MODEL_BUILD)/$*.log 2>&1; then \
	  echo "$*: the deliberately wrong variant passed"; exit 1; \
	fi
	@grep -qE '$(model_expect_$*)' $(MODEL_BUILD)/$*.log || \
	  { echo "$*: failed, but not on '$(model_expect_$*)'"; exit 1; }
	@echo "$*: fails as expected on '$(model_expect_$*)'"
