# ----------------------------------------------------------------------------
# Makefile  Model checks of the queue manager protocol
# ----------------------------------------------------------------------------

BUILD       ?= $(abspath $(CURDIR)/../build/model)
RUMUR       ?= rumur
CC          := cc
CFLAGS      := -O2 -mcx16 -pthread
THREADS     := 2
TIME_LIMIT  := 300
export BUILD RUMUR CC CFLAGS THREADS TIME_LIMIT

MODELS      := queue_messages queue_pipeline

# constants from the command line, for example SET="SLOTS=4 WORDS=3"
SET         ?=
FAULT       ?= 0

.PHONY: all large faults clean $(MODELS)

# ----------------------------------------------------------------------------
# Runs at the sizes of the plan
# ----------------------------------------------------------------------------

all: $(MODELS)

$(MODELS):
	@sh check_model.sh $@ $@ "$(SET) FAULT=$(FAULT)"

# ----------------------------------------------------------------------------
# Larger sizes, each still inside the time limit
# ----------------------------------------------------------------------------

large:
	@sh check_model.sh queue_messages queue_messages_large "SLOTS=4 WORDS=3"
	@sh check_model.sh queue_pipeline queue_pipeline_large "SLOTS=4 WORDS=4"

# ----------------------------------------------------------------------------
# Seeded faults, each of which must be reported with its own error
# ----------------------------------------------------------------------------

faults:
	@sh check_model.sh queue_messages queue_messages_fault_1 "FAULT=1" \
	    "every slot has one owner"
	@sh check_model.sh queue_pipeline queue_pipeline_fault_1 "FAULT=1" \
	    "read of undefined value in successor"
	@sh check_model.sh queue_pipeline queue_pipeline_fault_2 "FAULT=2" \
	    "every slot has one owner"
	@sh check_model.sh queue_pipeline queue_pipeline_fault_3 "FAULT=3" \
	    "write and read meet on one slot"

clean:
	rm -rf $(BUILD)
