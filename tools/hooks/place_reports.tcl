# Worst late path of every register and port that is within 20 ps of failing,
# with its logic depth and wire share, for the run records.
report_failing_paths -format tsv -slack_max 20 -file $::build/placed_failing.tsv
