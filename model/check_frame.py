#!/usr/bin/env python3
"""Compare the full-frame bench's dec_ beats and records with the reference model."""

import os
import sys
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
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
results = model.PauModel(first_number=0).run(pictures)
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
