# FAULTS OF THE ECO CONFIGURATIONS
# The bench of the ECO runs on the patched copy, so every fault remakes it.

# The released RTL: without the gates the new reset checks must fail.
[[fault]]
name = "released_rtl"
build = "cp rtl/pau.sv build/eco_src/rtl/pau.sv"
fails = "bench"

# The faults of the design review, planted in the sources and carried into the copy.
[[fault]]
patch = "tests/faults/pass_latency_11.patch"
build = "make eco-src"
fails = "bench"

# The tag check's fault is left out, as in pau.faults.toml.

[[fault]]
patch = "tests/faults/close_without_credit.patch"
build = "make eco-src"
fails = "bench"

# Tags counted at the handshake on pix_: a start cut by a core reset uses one up, which tag_cut sees.
[[fault]]
patch = "tests/faults/tag_at_port.patch"
build = "make eco-src"
fails = "bench"

# Stream positions: the ring ignores a start of frame's position.
[[fault]]
patch = "tests/faults/ref_position_unchecked.patch"
build = "make eco-src"
fails = "bench"

# Stream positions: the first start offered after a core reset is taken as the known frame.
[[fault]]
patch = "tests/faults/first_frame_unchecked.patch"
build = "make eco-src"
fails = "bench"

# Stream positions: the first frame's tag and signature taken when it is counted.
[[fault]]
patch = "tests/faults/first_frame_late.patch"
build = "make eco-src"
fails = "bench"

# Stream positions: the tag counter cleared by the control reset.
[[fault]]
patch = "tests/faults/tag_restart.patch"
build = "make eco-src"
fails = "bench"
