# FULL-FRAME RATE
# Two back-to-back frames at 2560x1440 through the top level in the four-state simulator,
# every output ready, timed at the ports. The bench writes what crossed the ports, and the
# reference model must give the same dec_ beats and records. Not part of ci.
.PHONY: frame-rate

FRAME_DIR = $(BUILD)/frame
FRAME_ARGS ?=
FRAME_BENCH_FILES = $(RTL_FILES) tb/models/*.v tb/pau_frame_tb.sv

frame-rate: export FRAME_MODEL_CHECK = $(FRAME_MODEL_SCRIPT)
frame-rate:
	@mkdir -p $(FRAME_DIR)
	@rm -f $(FRAME_DIR)/*.hex $(FRAME_DIR)/*.log
	@echo "frame-rate: logs in $(FRAME_DIR)"
	@$(call simulate,pau_frame_tb) $(FRAME_BENCH_FILES) +dump=$(FRAME_DIR) $(FRAME_ARGS) \
	    > $(FRAME_DIR)/frame_tb.log 2>&1 || { tail -20 $(FRAME_DIR)/frame_tb.log; exit 1; }
	@grep -q '^BENCH PASS' $(FRAME_DIR)/frame_tb.log || { tail -20 $(FRAME_DIR)/frame_tb.log; exit 1; }
	@$(PIN) python3 -c "$$FRAME_MODEL_CHECK" $(FRAME_DIR) > $(FRAME_DIR)/model_check.log 2>&1 \
	    || { tail -5 $(FRAME_DIR)/model_check.log; exit 1; }
	@grep -q '^MODEL CHECK PASSED' $(FRAME_DIR)/model_check.log || { tail -5 $(FRAME_DIR)/model_check.log; exit 1; }
	@cat $(FRAME_DIR)/model_check.log
	@grep -h '^FIGURE' $(FRAME_DIR)/frame_tb.log

# MODEL CHECK
# Reads the register writes, pixel beats, dec_ beats and records that the bench saw, runs
# the frames through the reference model and compares every dec_ beat and record.
define FRAME_MODEL_SCRIPT
import sys
sys.path.insert(0, "model")
import pau_model as model

folder = sys.argv[1]


def values(name):
    with open(folder + "/" + name) as handle:
        return [int(line, 16) for line in handle if line.strip()]


registers = dict((value >> 32, value & 0xFFFFFFFF) for value in values("cfg.hex"))
qtable = [(registers[0x020 + 4 * (i // 8)] >> (4 * (i % 8))) & 0xF for i in range(32)]
cfg = model.Config(wblk=registers[0x008] & 0x3F, hrow=(registers[0x008] >> 16) & 0xFF,
                   change_thr=registers[0x00C], static_thr=registers[0x010] & 0x3FFF,
                   static_frames=(registers[0x010] >> 16) & 0x7F, scene_thr=registers[0x014],
                   var_thr=(registers[0x018] & 0xFFFF, registers[0x018] >> 16, registers[0x01C]),
                   qtable=qtable)

frames = []
for beat in values("pix.hex"):
    if (beat >> 64) & 1:
        frames.append(bytearray())
    frames[-1] += (beat & ((1 << 64) - 1)).to_bytes(8, "little")
pictures = [model.Frame(cfg, [frame[y * cfg.width:(y + 1) * cfg.width] for y in range(cfg.height)])
            for frame in frames]
results = model.PauModel(first_tag=0).run(pictures)
if not results:
    print("MODEL CHECK FAILED: no frame in pix.hex")
    sys.exit(1)

dec_expected = [(tlast << 137) | (tuser << 128) | data for result in results for tlast, tuser, data in result.dec_beats]
rec_expected = [(tlast << 64) | data for result in results for tlast, data in result.records]
failed = False
for name, got, expected in (("dec_ beat", values("dec.hex"), dec_expected), ("record", values("rec.hex"), rec_expected)):
    for index in range(max(len(got), len(expected))):
        if index >= len(got) or index >= len(expected) or got[index] != expected[index]:
            print("MODEL CHECK FAILED: %s %d of %d, got %s, the model gives %s"
                  % (name, index, len(expected), "%x" % got[index] if index < len(got) else "none",
                     "%x" % expected[index] if index < len(expected) else "none"))
            failed = True
            break
if failed:
    sys.exit(1)
moved = sum(1 for bx, by, fields in results[-1].blocks if fields["dx"] or fields["dy"])
print("MODEL CHECK PASSED: %d frames of %dx%d, %d dec_ beats and %d records equal the model, "
      "%d blocks of the last frame with motion" % (len(frames), cfg.width, cfg.height, len(dec_expected),
                                                   len(rec_expected), moved))
endef
