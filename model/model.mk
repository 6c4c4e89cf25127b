MODEL_SOURCE = model/murphi
MODEL_DIR = build/model
MODEL_THREADS = 2
MODEL_TIMEOUT = 300
RUMUR ?= rumur
MODEL_CC ?= cc

# name, model, constants set for the run, the result expected (pass, or
# the message that the run must stop on because it keeps a replaced rule),
# and a time limit in seconds where the run needs more than MODEL_TIMEOUT
define model_run
MODEL_RUNS += $(1)

$(MODEL_DIR)/$(1).result: $(MODEL_SOURCE)/$(2).m model/model.mk
	@mkdir -p $(MODEL_DIR)
	@cp $$< $(MODEL_DIR)/$(1).m
	@for setting in $(3); do \
	  name=$$$${setting%%=*}; value=$$$${setting#*=}; \
	  sed -i "s/^\(  $$$$name: \)[0-9]*;/\1$$$$value;/" $(MODEL_DIR)/$(1).m; \
	  grep -q "^  $$$$name: $$$$value;" $(MODEL_DIR)/$(1).m \
	    || { echo "model $(1): FAIL no constant $$$$name in $(2).m"; exit 1; }; \
	done
	$(RUMUR) --threads $(MODEL_THREADS) --deadlock-detection off --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	$(MODEL_CC) -O2 -mcx16 -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	@start=$$$$(date +%s); \
	timeout $(or $(5),$(MODEL_TIMEOUT)) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1; status=$$$$?; \
	seconds=$$$$(( $$$$(date +%s) - start )); \
	states=$$$$(grep -E '^[[:space:]]*[0-9]+ states, ' $(MODEL_DIR)/$(1).log | tail -1 | awk '{print $$$$1}'); \
	if [ $$$$status -eq 124 ]; then \
	  echo "model $(1): FAIL timed out after $(or $(5),$(MODEL_TIMEOUT)) s"; exit 1; \
	elif [ -z "$$$$states" ]; then \
	  echo "model $(1): FAIL no summary in $(MODEL_DIR)/$(1).log"; exit 1; \
	elif [ "$(4)" = pass ]; then \
	  if grep -q "No error found" $(MODEL_DIR)/$(1).log && ! grep -q "error(s) found" $(MODEL_DIR)/$(1).log; then \
	    echo "model $(1): PASS $$$$states states $$$$seconds s" | tee $$@; \
	  else \
	    echo "model $(1): FAIL, see $(MODEL_DIR)/$(1).log"; exit 1; \
	  fi; \
	elif grep -q "$(4)" $(MODEL_DIR)/$(1).log; then \
	  echo "model $(1): PASS stops on \"$(4)\" after $$$$states states $$$$seconds s" | tee $$@; \
	else \
	  echo "model $(1): FAIL did not stop on \"$(4)\""; exit 1; \
	fi
endef

# feed, table and host protocol
$(eval $(call model_run,protocol_collide,protocol,,pass))
$(eval $(call model_run,protocol_split,protocol,TABLE_SIZE=2,pass))
$(eval $(call model_run,protocol_deep,protocol,INSTRUMENTS=1 SEQS=5 FEED_DEPTH=3 QUEUE_DEPTH=2,pass))
$(eval $(call model_run,protocol_old_request,protocol,INSTRUMENTS=1 REQUEST_EVERY_GAP=0,no record lost unflagged))
$(eval $(call model_run,protocol_old_resync,protocol,INSTRUMENTS=1 RESYNC_CLEARED=0,no record lost unflagged))
$(eval $(call model_run,protocol_old_clear,protocol,INSTRUMENTS=1 CLEAR_BY_COMMAND=0,clear flags rolled the sequence back))

# sequencer pipeline
PROGRESS = FREE_ISSUE=0 HOST_COMMANDS=0 TRACK_DATA=0 CHECK_OUTPUT=1 CHECK_WAIT=1 ADDRS=2 INDEXES=2
PROGRESS_SIZE_WAIT ?= 3

$(eval $(call model_run,pipeline_data,pipeline,,pass))
$(eval $(call model_run,pipeline_data_buffer2,pipeline,BUFFER=2 HOST_COMMANDS=0,pass))
$(eval $(call model_run,pipeline_data_banks,pipeline,BANKS=2 ADDRS=1 INDEXES=2,pass))
$(eval $(call model_run,pipeline_room,pipeline,TRACK_DATA=0 CHECK_OUTPUT=1 BANKS=2 ADDRS=1 INDEXES=2,pass))
$(eval $(call model_run,pipeline_progress,pipeline,$(PROGRESS) OUT_DEPTH=4,pass))
$(eval $(call model_run,pipeline_progress_queue8,pipeline,$(PROGRESS) SPLIT_FEEDS=1,pass))
$(eval $(call model_run,pipeline_progress_size,pipeline,$(PROGRESS) OUT_DEPTH=8 WAIT_LIMIT=$(PROGRESS_SIZE_WAIT) CANONICAL_INDEXES=1,pass,900))
$(eval $(call model_run,pipeline_progress_size_unreduced,pipeline,$(PROGRESS) OUT_DEPTH=8 WAIT_LIMIT=$(PROGRESS_SIZE_WAIT),pass,1800))
$(eval $(call model_run,pipeline_progress_size_wait2,pipeline,$(PROGRESS) OUT_DEPTH=8 WAIT_LIMIT=2 CANONICAL_INDEXES=1,issue starved))
$(eval $(call model_run,pipeline_progress_host,pipeline,FREE_ISSUE=0 FEEDS=1 TRACK_DATA=0 CHECK_OUTPUT=1 CHECK_WAIT=1 ADDRS=2 INDEXES=2 OUT_DEPTH=4 WAIT_LIMIT=2,pass))
$(eval $(call model_run,pipeline_wrong_buffer_read,pipeline,READ_BUFFERED=0 ADDRS=2 INDEXES=2,compare saw a value other than the serial model's))
$(eval $(call model_run,pipeline_wrong_merge,pipeline,MERGE_STAYS_DIRTY=0 ADDRS=2 INDEXES=2,compare saw a value other than the serial model's))
$(eval $(call model_run,pipeline_wrong_evict,pipeline,SKIP_EVICTABLE=0 ADDRS=2 INDEXES=2,write into a full buffer))
$(eval $(call model_run,pipeline_wrong_wait,pipeline,READ_WAIT=0 ADDRS=2 INDEXES=2,write into a full buffer))
$(eval $(call model_run,pipeline_old_forward,pipeline,FORWARD_AT_READ_REGISTER=0 ADDRS=2 INDEXES=2,read of undefined value))
$(eval $(call model_run,pipeline_old_mark,pipeline,$(PROGRESS) HOLD_PASSED_MARK=0 OUT_DEPTH=4,issue starved))
$(eval $(call model_run,pipeline_old_room,pipeline,TRACK_DATA=0 CHECK_OUTPUT=1 BANKS=2 ADDRS=1 INDEXES=2 ROOM_AFTER_EDGE=0,record into a full output queue))

.PHONY: model model-long model-clean

# the real size without the index swap takes about eleven minutes
MODEL_LONG_RUNS = pipeline_progress_size_unreduced

model: $(foreach run,$(filter-out $(MODEL_LONG_RUNS),$(MODEL_RUNS)),$(MODEL_DIR)/$(run).result)
	@cat $^ > $(MODEL_DIR)/summary.txt
	@cat $(MODEL_DIR)/summary.txt

model-long: $(foreach run,$(MODEL_LONG_RUNS),$(MODEL_DIR)/$(run).result)
	@cat $^

model-clean:
	rm -rf $(MODEL_DIR)
