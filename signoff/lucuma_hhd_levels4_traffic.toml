# Release 1.5's power over the five epochs of traffic in its workload run
include = "signoff/lucuma_hhd_levels4.toml"

# First and last clock edge with a digest in the workload run, as make
# CONFIG=lucuma_hhd_levels4 traffic-window prints them (TRAFFIC WINDOW
# from_ns and to_ns, 2580 digests in 2580 cycles)
[power]
from_ns = 2069.595
to_ns = 3787.209
