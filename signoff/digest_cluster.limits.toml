# Cluster top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 32000                  # ceiling: twice the top's own estimate of 16,000

[limits]
ir_drop_pct = 2.0              # share of the 3% rail budget; each lane holds 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"                  # each lane counts with the power of its own run

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Ingress credit: the reassembler is across the die
[[timing.port]]
name = "in_credit*"
modes = ["func"]
output_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Ingress beat
[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.578]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Egress, each way
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Ring: half the ring period
[[timing.port]]
name = "ring_in_*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = "ring_out_*"
modes = ["func", "shift"]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Every other port, scan included: half the period of its clock
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_ingress_bytes_per_cycle"
min = 15.0

# Outline at RTL freeze: four lane pairs, spine, foot and egress band
[[goal]]
figure = "die_area_um2"
max = 244200
