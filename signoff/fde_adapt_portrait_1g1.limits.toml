# Adaptation partition (fde_adapt) of the portrait derivative, speed grade 1.1 GHz: the sample clock at 0.909 ns, every other limit as at 1.0 GHz
kind = "block"
kit = "asap7"
cells = 46000   # ceiling: twice the planned 23,000, since synthesis settings alone move the count by half

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Sample clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.010, 0.030]

# Scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]
