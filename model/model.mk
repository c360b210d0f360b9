# ----------------------------------------------------------------------
# model.mk
# Murphi model checks of the replay protocol
# ----------------------------------------------------------------------

MODEL_DIR     := model
MODEL_BUILD   := build/model
MODEL_THREADS ?= 4
MODEL_RUN     := MODEL_THREADS=$(MODEL_THREADS) bash $(MODEL_DIR)/run_config.sh

MODEL_MESSAGES := $(MODEL_DIR)/replay_messages.m
MODEL_PIPELINE := $(MODEL_DIR)/replay_pipeline.m
MODEL_STALE    := order: stale status acted on

.PHONY: model
model:
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }
	@command -v rumur > /dev/null || { echo "rumur could not be installed"; exit 1; }
	@command -v cc > /dev/null || { echo "no C compiler found"; exit 1; }
	@status=0; \
	$(MODEL_RUN) replay_messages $(MODEL_MESSAGES) $(MODEL_BUILD) || status=1; \
	$(MODEL_RUN) replay_messages_no_stack_reset $(MODEL_MESSAGES) $(MODEL_BUILD) \
	    STACK_RESET false "$(MODEL_STALE)" || status=1; \
	$(MODEL_RUN) replay_messages_act_on_any_status $(MODEL_MESSAGES) $(MODEL_BUILD) \
	    ACT_ON_ANY_STATUS true "$(MODEL_STALE)" || status=1; \
	$(MODEL_RUN) replay_pipeline $(MODEL_PIPELINE) $(MODEL_BUILD) || status=1; \
	$(MODEL_RUN) replay_pipeline_act_on_any_status $(MODEL_PIPELINE) $(MODEL_BUILD) \
	    ACT_ON_ANY_STATUS true "$(MODEL_STALE)" || status=1; \
	exit $$status
