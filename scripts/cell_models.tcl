# Simulation models of the kit cells

# Read the functions of every cell of the three flavours from the kit's
# Liberty and write them as Verilog. The clock gate has a latch, which
# read_liberty leaves out, so the bench's own model stands in for it.
yosys -import
source flow/platform.tcl
set models $::env(MODELS)

foreach lib [cell_libs slow] {
  read_liberty -ignore_miss_func $lib
}
write_verilog -noattr $models
puts "cell models: wrote $models"
