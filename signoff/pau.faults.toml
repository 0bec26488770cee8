# FAULTS FROM THE DESIGN REVIEW
# Each patch is a deliberate test bug in a copy of the RTL. The benches build from the
# sources, so no build step is needed.

# A pass's best register written 11 cycles after its last read address (bound: 10).
# Records are unchanged, so only the bound's assertion in the search control can fail.
[[fault]]
patch = "tests/faults/pass_latency_11.patch"
fails = "bench"

# Second review, S1: the ring's tag check removed. Since the stream positions the ring
# finds a reference by its place and, after a core reset, by the first frame's tag and
# signature, so for an agent that follows the integration notes the tag check no longer
# decides which start begins the reference, and no run can fail with it removed. The
# two stream-position faults below take its place (run r32).

# Second review, S3: a CLOSE takes no record credit.
[[fault]]
patch = "tests/faults/close_without_credit.patch"
fails = "bench"

# Stream positions: the ring ignores a start of frame's position.
[[fault]]
patch = "tests/faults/ref_position_unchecked.patch"
fails = "bench"

# Stream positions: the first start offered after a core reset is taken as the known frame.
[[fault]]
patch = "tests/faults/first_frame_unchecked.patch"
fails = "bench"

# Stream positions: the first frame's tag and signature taken when it is counted.
[[fault]]
patch = "tests/faults/first_frame_late.patch"
fails = "bench"

# Stream positions: the tag counter cleared by the control reset.
[[fault]]
patch = "tests/faults/tag_restart.patch"
fails = "bench"
