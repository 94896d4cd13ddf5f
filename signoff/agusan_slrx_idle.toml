include = "signoff/agusan_slrx.toml"

# datapath idle after the last LLR beat of the workload (38591.9 ns), clk_core running
[power]
from_ns = 38600
to_ns = 38975
