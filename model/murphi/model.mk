# Murphi models of the tile-list chunk protocol, run outside CI

MODEL_DIR := model/murphi
MODEL_RUN := MODEL_BUILD=build/model MODEL_THREADS=4 $(MODEL_DIR)/run.sh

.PHONY: model model-messages model-pipelines model-tools

model: model-messages model-pipelines

# Install rumur from Debian's packages where it is missing
model-tools:
	@command -v rumur > /dev/null || { apt-get update -q && apt-get install -y -q rumur; }

# Messages: full 8-entry chunks
model-messages: model-tools
	$(MODEL_RUN) $(MODEL_DIR)/messages.m messages_t1 THRESHOLD=1
	$(MODEL_RUN) $(MODEL_DIR)/messages.m messages_t0 THRESHOLD=0

# Pipelines: 3-entry chunks, and cut down as the model documentation says
model-pipelines: model-tools
	$(MODEL_RUN) $(MODEL_DIR)/pipelines.m pipelines_t1 THRESHOLD=1 PROGRESS=1
	$(MODEL_RUN) $(MODEL_DIR)/pipelines.m pipelines_t1_spare THRESHOLD=1 SPARE=1 EAGER=1 PROGRESS=2
	$(MODEL_RUN) $(MODEL_DIR)/pipelines.m pipelines_t0 THRESHOLD=0 EAGER=1 SHORT=1 PROGRESS=1
