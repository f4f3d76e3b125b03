# Release 1.3.1's power over the five epochs of traffic in its workload run
include = "signoff/lucuma_hhd_eco2.toml"

# First and last clock edge with a digest in the workload run, as make
# CONFIG=lucuma_hhd_eco2 traffic-window prints them (TRAFFIC WINDOW from_ns
# and to_ns, 3860 digests in 3860 cycles)
[power]
from_ns = 2069.595
to_ns = 4639.689
