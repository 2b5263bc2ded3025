# the router's own breakdown of each failing register: logic, wire or skew
report_failing_paths -format tsv -max_count 200 -file $::env(RESULTS)/place/failing_paths.tsv
