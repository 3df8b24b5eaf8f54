# Link partition, loads, drivers and derates

set_load 5 [all_outputs]

# Leave the drivers out of a timing view, because write_timing_model would
# count the driver into every arc of the partition.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
