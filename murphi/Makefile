BUILD ?= ../build/murphi
THREADS ?= 4
LIMIT ?= 300

RUMUR := rumur --threads $(THREADS) --pack-state off

# run name, model and constants changed from the model file
RUNS := halves:halves: pipeline:pipeline:

# rules and sizes that the models had to settle, each undone in one run that
# must then fail with the given error
COUNTEREXAMPLES := \
  halves:ZERO_AFTER_LIVE=false:reader_uses_a_write_pointer_while_it_changes \
  halves:REQUEST_WAIT=false:no_realignment_completes_after_the_last_drop \
  halves:ARM_AFTER_POINTER=false:word_overwritten_before_it_was_read \
  halves:FRAME_WORDS=2:words_of_different_frames_read_together_without_an_error \
  halves:HOLD_BEFORE_POINTER=false:lone_half_flushed_while_its_writer_writes \
  halves:HALF_FLUSH_WAIT=false:no_realignment_completes_after_the_last_drop \
  pipeline:ISSUE_AHEAD=false:word_read_before_its_write_was_published

.PHONY: all counterexamples run clean

all: | $(BUILD)
	@for entry in $(RUNS); do \
	  name=$${entry%%:*}; rest=$${entry#*:}; model=$${rest%%:*}; \
	  $(MAKE) --no-print-directory run NAME=$$name MODEL=$$model CHANGES=$${rest#*:} || exit 1; \
	done

counterexamples: | $(BUILD)
	@for entry in $(COUNTEREXAMPLES); do \
	  base=$${entry%%:*}; rest=$${entry#*:}; change=$${rest%%:*}; \
	  message=$$(echo $${rest#*:} | tr _ ' '); \
	  run=$$(echo " $(RUNS) " | tr ' ' '\n' | grep "^$$base:"); rest=$${run#*:}; \
	  model=$${rest%%:*}; changes=$${rest#*:}; changes=$${changes:+$$changes,}$$change; \
	  $(MAKE) --no-print-directory run NAME=$$base-$${change%%=*} MODEL=$$model CHANGES=$$changes \
	    EXPECT="$$message" || exit 1; \
	done

$(BUILD):
	mkdir -p $@

# one run: the model with its constants changed, checked in C within the time limit
run:
	@cp $(MODEL).m $(BUILD)/$(NAME).m
	@for change in $$(echo "$(CHANGES)" | tr , ' '); do \
	  constant=$${change%%=*}; value=$${change#*=}; \
	  grep -q "^  $$constant: " $(BUILD)/$(NAME).m || { echo "$(NAME): no constant $$constant"; exit 1; }; \
	  sed -i "s/^\(  $$constant:\) .*;/\1 $$value;/" $(BUILD)/$(NAME).m; \
	done
	@$(RUMUR) --quiet --output $(BUILD)/$(NAME).c $(BUILD)/$(NAME).m
	@cc -O2 -mcx16 -o $(BUILD)/$(NAME).bin $(BUILD)/$(NAME).c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(LIMIT) $(BUILD)/$(NAME).bin > $(BUILD)/$(NAME).log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	states=$$(grep -oE "[0-9]+ states" $(BUILD)/$(NAME).log | tail -1); \
	if [ $$status -eq 124 ]; then echo "$(NAME): time-out after $(LIMIT) s"; exit 1; fi; \
	if [ -z "$(EXPECT)" ]; then \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(NAME).log; then \
	    grep -A2 "error trace for the error" $(BUILD)/$(NAME).log; \
	    echo "$(NAME): failed (exit $$status), see $(BUILD)/$(NAME).log"; exit 1; \
	  fi; \
	  echo "$(NAME): no error, $$states, $$seconds s"; \
	elif [ $$status -ne 0 ] && grep -q "$(EXPECT)" $(BUILD)/$(NAME).log; then \
	  echo "$(NAME): fails as expected ($(EXPECT)), $$states"; \
	else \
	  echo "$(NAME): expected '$(EXPECT)' (exit $$status), see $(BUILD)/$(NAME).log"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
