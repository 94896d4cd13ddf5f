# fast mode: clk_core from clk_fast

set core_master clk_fast
set idle_master clk_slow
set stream_input_budget 380.0
set stream_output_budget 430.0

source constraints/common.sdc
source constraints/functional.sdc
