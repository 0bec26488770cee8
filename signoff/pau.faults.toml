# FAULTS FROM THE DESIGN REVIEW
# Each patch is a deliberate test bug in a copy of the RTL. The benches build from the
# sources, so no build step is needed.

# A pass's best register written 11 cycles after its last read address (bound: 10).
# Records are unchanged, so only the bound's assertion in the search control can fail.
[[fault]]
patch = "tests/faults/pass_latency_11.patch"
fails = "bench"

# Second review, S1: the ring's tag and number checks removed, so a stale frame begins
# the reference.
[[fault]]
patch = "tests/faults/ref_tag_unchecked.patch"
fails = "bench"

# Second review, S3: a CLOSE takes no record credit.
[[fault]]
patch = "tests/faults/close_without_credit.patch"
fails = "bench"

# Frame numbers: the ring reads the number bytes of quarter line 0 only.
[[fault]]
patch = "tests/faults/number_line1_unchecked.patch"
fails = "bench"

# Frame numbers: a rejected frame's complete line stays counted in its request entry.
[[fault]]
patch = "tests/faults/rejected_lines_kept.patch"
fails = "bench"

# Frame numbers: the number counter cleared by the control reset.
[[fault]]
patch = "tests/faults/tag_restart.patch"
fails = "bench"
