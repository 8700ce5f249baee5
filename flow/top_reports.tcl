# coefficient broadcast: the scheduler's command register to every partition's retiming
# register, and from there into the partitions
sta::redirect_file_begin $reports/$::env(STAGE)_broadcast.txt
report_checks -path_delay max -corner slow -through [get_nets command_coef*] -group_path_count 4 \
  -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded -digits 3
report_checks -path_delay max -corner slow -through [get_pins u_beam*/sch_coef*] -group_path_count 4 \
  -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded -digits 3
sta::redirect_file_end

# beam bus: top pin into the partition's input register, by the partition's view
sta::redirect_file_begin $reports/$::env(STAGE)_beam_partition.txt
report_checks -path_delay max -corner slow -through [get_pins u_beam*/beam_*] -group_path_count 4 \
  -endpoint_path_count 1 -fields {slew cap fanout} -format full_clock_expanded -digits 3
sta::redirect_file_end
