{
 "comment": "Release 2.2: each RE that the port accepts carries take as its flag through the two-entry input buffer, and adopting a set clears the flag of the entry that becomes the head; a slot takes the committed set only if its first RE's flag is set. claim (take and the head's flag) is a register of its own, loaded from take's next state and the flag's, and takes over the loads of take. expect_first takes the pending set's first symbol only when the head of the next cycle will claim it, so the comparison at the slot start still reads a register; its next state is formed for a pop and for a held head apart and chosen by the buffer's load enable, which arrives last and reaches the new gates through a buffer beside its driver. Registers and gates take spares of the clk_core groups nearest their neighbours. The load enable is found as the start net whose word is set wherever a data register's next state differs from its value.",
 "signals": {
  "take_n": "QN('u_grid_in/take')",
  "c1": "EQ('u_grid_in/u_skid/count', 2, 1)",
  "nc1": "~EQ('u_grid_in/u_skid/count', 2, 1)",
  "c2": "EQ('u_grid_in/u_skid/count', 2, 2)",
  "nc2": "~EQ('u_grid_in/u_skid/count', 2, 2)",
  "en": "ANY(DW(f'u_grid_in/u_skid/out_data[{i}]') ^ R(f'u_grid_in/u_skid/out_data[{i}]') for i in range(6, 70))",
  "nen": "~ANY(DW(f'u_grid_in/u_skid/out_data[{i}]') ^ R(f'u_grid_in/u_skid/out_data[{i}]') for i in range(6, 70))",
  "adopt": {
   "function": "~R('u_grid_in/state[1]') & ~R('u_grid_in/u_hold_sync/q') & ~(R('u_grid_in/dmrs_next') & R('u_grid_in/h_wait')) & (R('u_grid_in/u_skid/count[0]') | R('u_grid_in/u_skid/count[1]')) & R('u_grid_in/u_skid/out_data[1]') & R('u_grid_in/take')",
   "copy": "root"
  },
  "first_sym0_n": "~R('u_grid_in/first_sym[0]')",
  "first_sym1_n": "~R('u_grid_in/first_sym[1]')",
  "first_sym2_n": "~R('u_grid_in/first_sym[2]')",
  "first_sym3_n": "~R('u_grid_in/first_sym[3]')",
  "next_first0_n": "~R('u_grid_in/next_first[0]')",
  "next_first1_n": "~R('u_grid_in/next_first[1]')",
  "next_first2_n": "~R('u_grid_in/next_first[2]')",
  "next_first3_n": "~R('u_grid_in/next_first[3]')",
  "pending_n": "~R('u_grid_in/pending')",
  "seen_n": "~R('u_grid_in/u_commit_sync/q')",
  "ack": "R('u_grid_in/commit_ack')",
  "pending": "R('u_grid_in/pending')",
  "seen": "R('u_grid_in/u_commit_sync/q')",
  "take_next": "D('u_grid_in/take')"
 },
 "registers": {
  "u_grid_in/u_skid/out_flag": "head_next",
  "u_grid_in/u_skid/spare_flag": "spare_next",
  "u_grid_in/claim": "claim_next"
 },
 "gates": [
  [
   "en_buf",
   "buf",
   {
    "A": "en"
   },
   {
    "near": "A"
   }
  ],
  [
   "nen_buf",
   "buf",
   {
    "A": "nen"
   },
   {
    "near": "A"
   }
  ],
  [
   "pick_n",
   "ao22",
   {
    "A1": "u_grid_in/u_skid/spare_flag.QN",
    "A2": "c2",
    "B1": "take_n",
    "B2": "nc2"
   }
  ],
  [
   "pick",
   "aoi22",
   {
    "A1": "u_grid_in/u_skid/spare_flag.QN",
    "A2": "c2",
    "B1": "take_n",
    "B2": "nc2"
   }
  ],
  [
   "kept_n",
   "ao22",
   {
    "A1": "pick_n",
    "A2": "pick_n",
    "B1": "adopt",
    "B2": "adopt"
   }
  ],
  [
   "head_next",
   "aoi22",
   {
    "A1": "kept_n",
    "A2": "en_buf",
    "B1": "u_grid_in/u_skid/out_flag.QN",
    "B2": "nen_buf"
   }
  ],
  [
   "spare_next",
   "aoi22",
   {
    "A1": "take_n",
    "A2": "c1",
    "B1": "u_grid_in/u_skid/spare_flag.QN",
    "B2": "nc1"
   }
  ],
  [
   "claim_next_n",
   "nand2",
   {
    "A": "take_next",
    "B": "head_next"
   }
  ],
  [
   "claim_next",
   "inv",
   {
    "A": "claim_next_n"
   }
  ],
  [
   "requested_n",
   "nand2",
   {
    "A": "pending",
    "B": "seen"
   }
  ],
  [
   "open",
   "nor2",
   {
    "A": "requested_n",
    "B": "ack"
   }
  ],
  [
   "first_pop",
   "ao22",
   {
    "A1": "open",
    "A2": "pick",
    "B1": "adopt",
    "B2": "adopt"
   }
  ],
  [
   "first_pop_n",
   "aoi22",
   {
    "A1": "open",
    "A2": "pick",
    "B1": "adopt",
    "B2": "adopt"
   }
  ],
  [
   "requested",
   "nor2",
   {
    "A": "pending_n",
    "B": "seen_n"
   }
  ],
  [
   "fresh_hold",
   "nor2",
   {
    "A": "ack",
    "B": "u_grid_in/u_skid/out_flag.QN"
   }
  ],
  [
   "first_hold_n",
   "nand2",
   {
    "A": "requested",
    "B": "fresh_hold"
   }
  ],
  [
   "first_hold",
   "inv",
   {
    "A": "first_hold_n"
   }
  ],
  [
   "expect0_pop",
   "aoi22",
   {
    "A1": "next_first0_n",
    "A2": "first_pop",
    "B1": "first_sym0_n",
    "B2": "first_pop_n"
   }
  ],
  [
   "expect0_hold",
   "aoi22",
   {
    "A1": "next_first0_n",
    "A2": "first_hold",
    "B1": "first_sym0_n",
    "B2": "first_hold_n"
   }
  ],
  [
   "expect0_next",
   "ao22",
   {
    "A1": "expect0_pop",
    "A2": "en_buf",
    "B1": "expect0_hold",
    "B2": "nen_buf"
   }
  ],
  [
   "expect1_pop",
   "aoi22",
   {
    "A1": "next_first1_n",
    "A2": "first_pop",
    "B1": "first_sym1_n",
    "B2": "first_pop_n"
   }
  ],
  [
   "expect1_hold",
   "aoi22",
   {
    "A1": "next_first1_n",
    "A2": "first_hold",
    "B1": "first_sym1_n",
    "B2": "first_hold_n"
   }
  ],
  [
   "expect1_next",
   "ao22",
   {
    "A1": "expect1_pop",
    "A2": "en_buf",
    "B1": "expect1_hold",
    "B2": "nen_buf"
   }
  ],
  [
   "expect2_pop",
   "aoi22",
   {
    "A1": "next_first2_n",
    "A2": "first_pop",
    "B1": "first_sym2_n",
    "B2": "first_pop_n"
   }
  ],
  [
   "expect2_hold",
   "aoi22",
   {
    "A1": "next_first2_n",
    "A2": "first_hold",
    "B1": "first_sym2_n",
    "B2": "first_hold_n"
   }
  ],
  [
   "expect2_next",
   "ao22",
   {
    "A1": "expect2_pop",
    "A2": "en_buf",
    "B1": "expect2_hold",
    "B2": "nen_buf"
   }
  ],
  [
   "expect3_pop",
   "aoi22",
   {
    "A1": "next_first3_n",
    "A2": "first_pop",
    "B1": "first_sym3_n",
    "B2": "first_pop_n"
   }
  ],
  [
   "expect3_hold",
   "aoi22",
   {
    "A1": "next_first3_n",
    "A2": "first_hold",
    "B1": "first_sym3_n",
    "B2": "first_hold_n"
   }
  ],
  [
   "expect3_next",
   "ao22",
   {
    "A1": "expect3_pop",
    "A2": "en_buf",
    "B1": "expect3_hold",
    "B2": "nen_buf"
   }
  ]
 ],
 "drives": [
  [
   "u_grid_in/expect_first[0]",
   "D",
   "expect0_next"
  ],
  [
   "u_grid_in/expect_first[1]",
   "D",
   "expect1_next"
  ],
  [
   "u_grid_in/expect_first[2]",
   "D",
   "expect2_next"
  ],
  [
   "u_grid_in/expect_first[3]",
   "D",
   "expect3_next"
  ]
 ],
 "moves": [
  [
   "u_grid_in/take",
   "QN",
   "u_grid_in/claim"
  ]
 ]
}