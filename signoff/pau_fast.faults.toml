# FAULTS OF THE SPEED GRADE
# The bench runs on the grade's patched copy, so every fault remakes it.

# The released RTL: without the gates the reset checks must fail.
[[fault]]
name = "released_rtl"
build = "cp rtl/pau.sv build/fast_src/rtl/pau.sv"
fails = "bench"

# The faults of the design review, planted in the sources and carried into the copy.
[[fault]]
patch = "tests/faults/pass_latency_11.patch"
build = "make fast-src"
fails = "bench"

# Second review, S1: the ring's tag and number checks removed.
[[fault]]
patch = "tests/faults/ref_tag_unchecked.patch"
build = "make fast-src"
fails = "bench"

[[fault]]
patch = "tests/faults/close_without_credit.patch"
build = "make fast-src"
fails = "bench"

[[fault]]
patch = "tests/faults/tag_at_port.patch"
build = "make fast-src"
fails = "bench"

# Frame numbers: the ring reads the number bytes of quarter line 0 only.
[[fault]]
patch = "tests/faults/number_line1_unchecked.patch"
build = "make fast-src"
fails = "bench"

# Frame numbers: a rejected frame's complete line stays counted in its request entry.
[[fault]]
patch = "tests/faults/rejected_lines_kept.patch"
build = "make fast-src"
fails = "bench"

# Frame numbers: the number counter cleared by the control reset.
[[fault]]
patch = "tests/faults/tag_restart.patch"
build = "make fast-src"
fails = "bench"
