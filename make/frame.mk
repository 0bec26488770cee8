# FULL-FRAME RATE
# Two back-to-back frames at 2560x1440 through the top level in the four-state simulator,
# every output ready, timed at the ports. The bench writes what crossed the ports, and the
# reference model must give the same dec_ beats and records. Not part of ci.
.PHONY: frame-rate

FRAME_DIR = $(BUILD)/frame
FRAME_ARGS ?=
FRAME_BENCH_FILES = $(RTL_FILES) tb/models/*.v $(FRAME_DIR)/src/tb/pau_frame_tb.sv

# The bench file is locked, so the frame number fields come as a patch to a copy.
frame-rate:
	@rm -rf $(FRAME_DIR)/src && mkdir -p $(FRAME_DIR)/src/tb
	@cp tb/pau_frame_tb.sv $(FRAME_DIR)/src/tb/
	@patch -s -p1 -d $(FRAME_DIR)/src < tests/frame.patch
	@rm -f $(FRAME_DIR)/*.hex $(FRAME_DIR)/*.log
	@echo "frame-rate: logs in $(FRAME_DIR)"
	@$(call simulate_zero_start,pau_frame_tb) $(FRAME_BENCH_FILES) +dump=$(FRAME_DIR) $(FRAME_ARGS) \
	    > $(FRAME_DIR)/frame_tb.log 2>&1 || { tail -20 $(FRAME_DIR)/frame_tb.log; exit 1; }
	@grep -q '^BENCH PASS' $(FRAME_DIR)/frame_tb.log || { tail -20 $(FRAME_DIR)/frame_tb.log; exit 1; }
	@$(PIN) python3 model/check_frame.py $(FRAME_DIR) > $(FRAME_DIR)/model_check.log 2>&1 \
	    || { tail -5 $(FRAME_DIR)/model_check.log; exit 1; }
	@grep -q '^MODEL CHECK PASSED' $(FRAME_DIR)/model_check.log || { tail -5 $(FRAME_DIR)/model_check.log; exit 1; }
	@cat $(FRAME_DIR)/model_check.log
	@grep -h '^FIGURE' $(FRAME_DIR)/frame_tb.log
