{
 "comment": "Release 2.3: the input buffer's two flags live only while take is high, so a request that hresetn drops leaves no flag that a later request could claim. Each flag register's next state (release 2.2's D net, which still feeds claim's next state) is ANDed with take, from take's QN through an inverter of the old next state and a NOR2. Release 2.2's registers are named as the RTL names them (--earlier). Gates take spares of the clk_core groups nearest their neighbours.",
 "signals": {
  "take_n": "QN('u_grid_in/take')",
  "head_next": "D('u_grid_in/u_skid/out_flag')",
  "spare_next": "D('u_grid_in/u_skid/spare_flag')"
 },
 "registers": {},
 "gates": [
  [
   "head_next_n",
   "inv",
   {
    "A": "head_next"
   }
  ],
  [
   "head_kept",
   "nor2",
   {
    "A": "head_next_n",
    "B": "take_n"
   }
  ],
  [
   "spare_next_n",
   "inv",
   {
    "A": "spare_next"
   }
  ],
  [
   "spare_kept",
   "nor2",
   {
    "A": "spare_next_n",
    "B": "take_n"
   }
  ]
 ],
 "drives": [
  [
   "u_grid_in/u_skid/out_flag",
   "D",
   "head_kept"
  ],
  [
   "u_grid_in/u_skid/spare_flag",
   "D",
   "spare_kept"
  ]
 ]
}
