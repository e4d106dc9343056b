# Murphi models of the link protocol

BUILD ?= $(CURDIR)/../build/model
THREADS ?= 4
CC ?= cc
CFLAGS_MODEL = -std=c11 -O2 -mcx16
RUMUR = rumur --threads $(THREADS)

.PHONY: model messages pipeline clean

model: messages pipeline

# Run the message model twice: with CRC failures and no retraining (and the
# liveness check), then with one retrain or core reset and no CRC failures
# (safety only, because the liveness pass alone takes over five minutes there)
messages: $(BUILD)/messages_replay $(BUILD)/messages_training
	@echo "model: messages, CRC failures"
	$(BUILD)/messages_replay > $(BUILD)/messages_replay.log 2>&1 || (tail -40 $(BUILD)/messages_replay.log; false)
	@grep -E "states, |error" $(BUILD)/messages_replay.log | tail -2
	@echo "model: messages, retraining and core reset"
	$(BUILD)/messages_training > $(BUILD)/messages_training.log 2>&1 || (tail -40 $(BUILD)/messages_training.log; false)
	@grep -E "states, |error" $(BUILD)/messages_training.log | tail -2

pipeline: $(BUILD)/pipeline
	@echo "model: pipeline"
	$(BUILD)/pipeline > $(BUILD)/pipeline.log 2>&1 || (tail -40 $(BUILD)/pipeline.log; false)
	@grep -E "states, |error" $(BUILD)/pipeline.log | tail -2

$(BUILD)/messages_replay.m: link_messages.m | $(BUILD)
	sed -e 's/^  CORRUPTIONS: .*/  CORRUPTIONS: 2;/' -e 's/^  DISRUPTIONS: .*/  DISRUPTIONS: 0;/' $< > $@

$(BUILD)/messages_training.m: link_messages.m | $(BUILD)
	sed -e 's/^  CORRUPTIONS: .*/  CORRUPTIONS: 0;/' -e 's/^  DISRUPTIONS: .*/  DISRUPTIONS: 1;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/pipeline.m: link_pipeline.m | $(BUILD)
	cp $< $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) $< --output $@

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS_MODEL) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
