# Failing paths by register, from the place-and-route tool

set failing $::env(REPORTS_DIR)/3_place_failing.tsv
puts "report: failing registers in $failing"
report_failing_paths -format tsv -max_count 200 -file $failing
