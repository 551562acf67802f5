# Speed grade 1.0 GHz: the figures of the constraints that follow the sample clock (ps).
# Each level's constraints read them, so this file comes first in every mode's list.

# Sample clock in mode func
set ::clk_period 1000

# Bounds of one sample clock period: the clk/hclk crossings of the register handshake and
# the assertion of rst_n and hresetn at the reset synchronizers
set ::crossing_bound 1000

# Share of each partition port's cycle outside the partition, the same for the beam and the
# adaptation partition: the partition keeps 250 ps
set ::partition_port_budget 750
