# Murphi models of the link protocol

BUILD ?= $(CURDIR)/../build/model
THREADS ?= 4
CC ?= cc
CFLAGS_MODEL = -std=c11 -O2 -mcx16
RUMUR = rumur --threads $(THREADS)

.PHONY: model messages messages-before-fresh-echo pipeline clean

model: messages messages-before-fresh-echo pipeline

# Run the message model three times: with CRC failures and no retraining (and
# the liveness check), with one retrain or core reset and no CRC failures, and
# with a core reset in a retraining that is back in session 0. The last two
# are safety only, because the liveness pass alone takes over five minutes in
# the second and adds about a minute to the third.
messages: $(BUILD)/messages_replay $(BUILD)/messages_training $(BUILD)/messages_session_zero
	@echo "model: messages, CRC failures"
	$(BUILD)/messages_replay > $(BUILD)/messages_replay.log 2>&1 || (tail -40 $(BUILD)/messages_replay.log; false)
	@grep -E "states, |error" $(BUILD)/messages_replay.log | tail -2
	@echo "model: messages, retraining and core reset"
	$(BUILD)/messages_training > $(BUILD)/messages_training.log 2>&1 || (tail -40 $(BUILD)/messages_training.log; false)
	@grep -E "states, |error" $(BUILD)/messages_training.log | tail -2
	@echo "model: messages, core reset in a retraining of session 0"
	$(BUILD)/messages_session_zero > $(BUILD)/messages_session_zero.log 2>&1 || (tail -40 $(BUILD)/messages_session_zero.log; false)
	@grep -E "states, |error" $(BUILD)/messages_session_zero.log | tail -2

# Run the session 0 case without the fresh echo rule, which must fail. Only an
# error trace counts, so a crash of the checker fails this target too.
messages-before-fresh-echo: $(BUILD)/messages_before_fresh_echo
	@echo "model: messages without the fresh echo rule, an error is expected"
	@$(BUILD)/messages_before_fresh_echo > $(BUILD)/messages_before_fresh_echo.log 2>&1; \
	if [ $$? -eq 0 ] || ! grep -q "error trace for the error" $(BUILD)/messages_before_fresh_echo.log; then \
	  tail -20 $(BUILD)/messages_before_fresh_echo.log; \
	  echo "model: no error found without the fresh echo rule"; \
	  exit 1; \
	fi
	@echo "model: error found as expected: $$(grep -A2 'error trace for the error' $(BUILD)/messages_before_fresh_echo.log | tail -1 | sed 's/^\s*//'),\
	 $$(grep -c '^Rule' $(BUILD)/messages_before_fresh_echo.log) steps"
	@grep -E "states, " $(BUILD)/messages_before_fresh_echo.log | tail -1

pipeline: $(BUILD)/pipeline
	@echo "model: pipeline"
	$(BUILD)/pipeline > $(BUILD)/pipeline.log 2>&1 || (tail -40 $(BUILD)/pipeline.log; false)
	@grep -E "states, |error" $(BUILD)/pipeline.log | tail -2

$(BUILD)/messages_replay.m: link_messages.m | $(BUILD)
	sed -e 's/^  CORRUPTIONS: .*/  CORRUPTIONS: 2;/' -e 's/^  DISRUPTIONS: .*/  DISRUPTIONS: 0;/' $< > $@

$(BUILD)/messages_training.m: link_messages.m | $(BUILD)
	sed -e 's/^  CORRUPTIONS: .*/  CORRUPTIONS: 0;/' -e 's/^  DISRUPTIONS: .*/  DISRUPTIONS: 1;/' \
	  -e 's/^  RETRAINS: .*/  RETRAINS: 1;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/messages_session_zero.m: link_messages.m | $(BUILD)
	sed -e 's/^  CORRUPTIONS: .*/  CORRUPTIONS: 0;/' -e 's/^  DISRUPTIONS: .*/  DISRUPTIONS: 1;/' \
	  -e 's/^  RETRAINING_START: .*/  RETRAINING_START: 1;/' -e '/^liveness/,$$d' $< > $@

$(BUILD)/messages_before_fresh_echo.m: $(BUILD)/messages_session_zero.m
	sed -e 's/^  FRESH_ECHO: .*/  FRESH_ECHO: 0;/' $< > $@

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
