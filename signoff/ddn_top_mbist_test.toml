# The 1.5 top's power and static drop on the activity of a memory test, in which all 36 SRAMs are
# accessed in every cycle: the run short starts a test by MBIST_CTRL between its cases, and the window
# is that test, from the edge that takes it to the rise of mbist_done.
include = "signoff/ddn_top_mbist.toml"
name = "ddn_top_mbist_test"

[power]
workload = "+test=short +seed=2 +cases=build/eco/crossing/src/tests/cases"
from_ns = "mbist_test_from_ns"
to_ns = "mbist_test_to_ns"
