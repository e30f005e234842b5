MODEL_OUT ?= build/model
MODEL_THREADS ?= 4
MODEL_LIMIT ?= 300
MODEL_CC ?= gcc

# MESSAGE MODEL RUNS

ring_d1.source := link_messages
ring_d1.set := NOTIFY=false
ring_d1.expect := pass

notify_d1.source := link_messages
notify_d1.set := PACKETS=3
notify_d1.expect := pass

ring_d2.source := link_messages
ring_d2.set := DEPTH=2 NOTIFY=false
ring_d2.expect := pass

notify_d2.source := link_messages
notify_d2.set := DEPTH=2 PACKETS=2
notify_d2.expect := pass

strict_d1.source := link_messages
strict_d1.set := STRICT=true NOTIFY=false
strict_d1.expect := pass

turn_d1.source := link_messages
turn_d1.set := TURN=true PACKETS=5 NOTIFY=false
turn_d1.expect := pass

noturn_d1.source := link_messages
noturn_d1.set := TURN=true RESTART=false PACKETS=5 NOTIFY=false
noturn_d1.expect := deadlock

# PIPELINE MODEL RUNS

x_free_d2.source := link_pipeline
x_free_d2.set := DEPTH=2
x_free_d2.expect := pass

x_free_d5.source := link_pipeline
x_free_d5.set := DEPTH=5
x_free_d5.expect := pass

x_two_d5.source := link_pipeline
x_two_d5.set := DEPTH=5 SATURATE=true
x_two_d5.expect := pass

x_two_d2.source := link_pipeline
x_two_d2.set := DEPTH=2 SATURATE=true
x_two_d2.expect := pass

x_one_d5.source := link_pipeline
x_one_d5.set := DEPTH=5 SATURATE=true DATA_VCS=1
x_one_d5.expect := pass

y_one_d6.source := link_pipeline
y_one_d6.set := DEPTH=6 SATURATE=true DATA_VCS=1 FORWARD=2 BACKWARD=1
y_one_d6.expect := pass

# A loop one cycle shorter or longer than the pipeline must be refuted.
x_loop_6.source := link_pipeline
x_loop_6.set := DEPTH=5 SATURATE=true DATA_VCS=1 LOOP=6
x_loop_6.expect := invariant "saturated link carries

x_loop_8.source := link_pipeline
x_loop_8.set := DEPTH=5 SATURATE=true DATA_VCS=1 LOOP=8
x_loop_8.expect := invariant "a credit returns no sooner

link_messages.deadlock := stuttering
link_pipeline.deadlock := stuck

MODEL_RUNS := ring_d1 notify_d1 ring_d2 notify_d2 strict_d1 turn_d1 noturn_d1 \
  x_free_d2 x_free_d5 x_two_d5 x_two_d2 x_one_d5 y_one_d6 x_loop_6 x_loop_8

# RULES

model_set = $(foreach item,$($(1).set),-e 's/^  $(word 1,$(subst =, ,$(item))): [^;]*;/  $(word 1,$(subst =, ,$(item))): $(word 2,$(subst =, ,$(item)));/')

$(foreach run,$(MODEL_RUNS),$(eval $(MODEL_OUT)/$(run).m: model/$($(run).source).m model/model.mk))

$(MODEL_OUT)/%.m:
	@mkdir -p $(@D)
	sed $(call model_set,$*) model/$($*.source).m > $@
	@for item in $($*.set); do \
	  grep -q "^  $${item%%=*}: $${item#*=};" $@ || { echo "$*: no constant $${item%%=*}"; rm -f $@; exit 1; }; \
	done

$(MODEL_OUT)/%.c: $(MODEL_OUT)/%.m
	rumur --threads $(MODEL_THREADS) --deadlock-detection $($($*.source).deadlock) --output $@ $<

$(MODEL_OUT)/%.bin: $(MODEL_OUT)/%.c
	$(MODEL_CC) -std=c11 -O2 -mcx16 -o $@ $< -lpthread

# A run that is stopped by the time limit fails, because the model must then be cut down.
$(MODEL_OUT)/%.log: $(MODEL_OUT)/%.bin
	@start=$$(date +%s.%N); \
	status=0; timeout $(MODEL_LIMIT) $< > $@.run 2>&1 || status=$$?; \
	seconds=$$(awk "BEGIN { printf \"%.1f\", $$(date +%s.%N) - $$start }"); \
	states=$$(sed -n 's/^[[:space:]]*\([0-9]*\) states, .*/\1/p' $@.run | tail -n 1); \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MODEL_LIMIT) s"; exit 1; fi; \
	case '$($*.expect)' in \
	  pass) grep -q 'No error found' $@.run && [ $$status -eq 0 ] || { echo "$*: failed, see $@.run"; exit 1; } ;; \
	  *) grep -q -F '$($*.expect)' $@.run && [ $$status -ne 0 ] || { echo "$*: expected error not found, see $@.run"; exit 1; } ;; \
	esac; \
	mv $@.run $@; \
	printf '%-10s %-44s %10s states %7s s\n' $* '$($*.expect)' "$$states" "$$seconds" > $(MODEL_OUT)/$*.result

.PHONY: model
model: $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).log)
	@cat $(foreach run,$(MODEL_RUNS),$(MODEL_OUT)/$(run).result)
