# Worst late path of each register within 20 ps of missing, with its cause
# (logic, wire or skew), beside the stage's database
report_failing_paths -format tsv -slack_max 20 -max_count 200 \
  -file [file rootname $::env(OUT_DB)]_late.tsv
