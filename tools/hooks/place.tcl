# Placement hook

# List each failing register's worst path, and whether logic, wire or skew costs it the time
report_failing_paths -format tsv -max_count 200 -file $build/reports/6_place.failing.tsv
