# slow mode: clk_core from clk_slow

set core_master clk_slow
set idle_master clk_fast
set stream_input_budget 815.0
set stream_output_budget 915.0

source constraints/common.sdc
source constraints/functional.sdc
