# laypnr: where the time of each late register path goes (logic, wire, skew), for the
# paths that miss and those within 50 ps of missing
report_failing_paths -slack_max 50 -max_count 100 -file $::report_dir/failing_paths.rpt
