{
 "comment": "STORE_ERR and IRQ_EN[8] on spare cells of release 2.0; signals are start nets found by their function, registers and most gates take spares of the hclk groups; the two gates that read weak start nets from afar (the size decode, the STATUS write) stand beside those nets' drivers, since a 67 um and a 14 um branch of them broke the 320 ps slew limit",
 "signals": {
  "rst": "R('u_clk_rst/u_bus_rst_sync/q') & ~P('test_mode') | P('hresetn') & P('test_mode')",
  "nrst": "~(R('u_clk_rst/u_bus_rst_sync/q') & ~P('test_mode') | P('hresetn') & P('test_mode'))",
  "p0": "R('u_ahb/phase[0]')",
  "np0": "~R('u_ahb/phase[0]')",
  "p1": "R('u_ahb/phase[1]')",
  "np1": "~R('u_ahb/phase[1]')",
  "p2": "R('u_ahb/phase[2]')",
  "store_seen": "R('u_ahb/u_store_sync/q')",
  "core_ready": "R('u_ahb/u_core_sync/q')",
  "store_request": "P('ahb_hsel') & P('ahb_hready') & P('ahb_htrans[1]') & (EQ('u_ahb/phase', 3, 0) | EQ('u_ahb/phase', 3, 1) | EQ('u_ahb/phase', 3, 4)) & P('ahb_hwrite') & (EQ('ahb_haddr', 12, 0x088, 2) | EQ('ahb_haddr', 12, 0x0a0, 2))",
  "bad_size": "~(EQ('ahb_hsize', 3, 2) & EQ('ahb_haddr', 2, 0))",
  "status_write": "EQ('u_ahb/phase', 3, 1) & EQ('u_ahb/data_word', 10, 0x002)",
  "hwdata8": "P('ahb_hwdata[8]')",
  "not_hwdata8": "~P('ahb_hwdata[8]')",
  "not_writing": "~EQ('u_ahb/phase', 3, 1)",
  "not_word_status": "~EQ('u_ahb/data_word', 10, 0x002)",
  "not_word_irq_en": "~EQ('u_ahb/data_word', 10, 0x003)",
  "reading": "EQ('u_ahb/phase', 3, 2)",
  "irq_next": "D('u_ahb/ahb_irq')",
  "rdata8_next": "D('u_ahb/ahb_hrdata[8]')"
 },
 "registers": {
  "u_ahb/store_err_flag": "flag_next",
  "u_ahb/irq_en[8]": "enable_next"
 },
 "gates": [
  ["request_phase_n", "nand2", {"A": "p1", "B": "np0"}],
  ["request_wait", "nor2", {"A": "request_phase_n", "B": "store_seen"}],
  ["store_wait", "ao22", {"A1": "np1", "A2": "p0", "B1": "request_wait", "B2": "request_wait"}],
  ["good_size", "inv", {"A": "bad_size"}, {"near": "A"}],
  ["store_end_n", "aoi22", {"A1": "store_request", "A2": "good_size", "B1": "p2", "B2": "store_wait"}],
  ["flag_set", "nor2", {"A": "store_end_n", "B": "core_ready"}],
  ["flag_clear_n", "nand2", {"A": "status_write", "B": "hwdata8"}, {"near": "A"}],
  ["flag_clear", "inv", {"A": "flag_clear_n"}],
  ["flag_hold", "nor2", {"A": "u_ahb/store_err_flag.QN", "B": "flag_clear"}],
  ["flag_next", "ao22", {"A1": "flag_set", "A2": "rst", "B1": "flag_hold", "B2": "rst"}],
  ["enable_write", "nor2", {"A": "not_writing", "B": "not_word_irq_en"}],
  ["enable_write_n", "inv", {"A": "enable_write"}],
  ["enable_mux_n", "ao22", {"A1": "enable_write", "A2": "not_hwdata8", "B1": "enable_write_n", "B2": "u_ahb/irq_en[8].QN"}],
  ["enable_next", "nor2", {"A": "enable_mux_n", "B": "nrst"}],
  ["flag_enabled", "nor2", {"A": "u_ahb/store_err_flag.QN", "B": "u_ahb/irq_en[8].QN"}],
  ["irq_new", "ao22", {"A1": "irq_next", "A2": "irq_next", "B1": "flag_enabled", "B2": "rst"}],
  ["rdata8_bit", "oai22", {"A1": "u_ahb/store_err_flag.QN", "A2": "not_word_status", "B1": "u_ahb/irq_en[8].QN", "B2": "not_word_irq_en"}],
  ["read_run_n", "nand2", {"A": "rst", "B": "reading"}],
  ["read_run", "inv", {"A": "read_run_n"}],
  ["rdata8_new", "ao22", {"A1": "rdata8_next", "A2": "rdata8_next", "B1": "rdata8_bit", "B2": "read_run"}]
 ],
 "drives": [
  ["u_ahb/ahb_irq", "D", "irq_new"],
  ["u_ahb/ahb_hrdata[8]", "D", "rdata8_new"]
 ]
}
