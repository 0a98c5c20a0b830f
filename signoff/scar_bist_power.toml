# The self-test's own power, once, on its activity: the bench run whose added test starts a self-test on good
# RAMs, from its start to its interrupt. The workload's power and its goal stay with signoff/scar.toml.
include = "signoff/scar.toml"

[power]
workload = "test=bypass,seed=12,then=bist"
from_ns = "bist_start_ns"
to_ns = "bist_end_ns"
