# Protocol models of the connection manager, checked with rumur

MAKEFLAGS += --no-builtin-rules
.SUFFIXES:

BUILD ?= ../build/model
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16
THREADS ?= 4
LIMIT ?= 300

MODELS := link alloc

# The allocator model runs faster with its states unpacked, and still fits in
# about 200 MB.
RUMUR_FLAGS_alloc := --pack-state off

# Link model variants with one rule spoiled. Each must end with an error trace.
VARIANTS := link-idle-answer link-no-timeout link-stray-break
SWITCH_link-idle-answer := IDLE_ANSWERS_BREAK: true
SWITCH_link-no-timeout := BREAK_TIMEOUT: false
SWITCH_link-stray-break := STRAY_BREAK: true

.PHONY: all clean $(MODELS) $(VARIANTS)
.SECONDARY:

all: $(MODELS)

$(MODELS) $(VARIANTS): %: $(BUILD)/%
	timeout $(LIMIT) $<

$(addprefix $(BUILD)/,$(MODELS:=.c)): $(BUILD)/%.c: %.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) $(RUMUR_FLAGS_$*) --output $@ $<

$(addprefix $(BUILD)/,$(VARIANTS:=.m)): $(BUILD)/%.m: link.m | $(BUILD)
	sed 's/^  $(word 1,$(SWITCH_$*)) .*;$$/  $(SWITCH_$*);/' $< > $@
	grep -q '^  $(SWITCH_$*);$$' $@

$(addprefix $(BUILD)/,$(VARIANTS:=.c)): $(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(BUILD):
	mkdir -p $@

clean:
	rm -rf $(BUILD)
