Agusan-SLRX interface specification
===================================

Agusan-SLRX has three port groups: the grid input from the FFT and the LLR
output to the LDPC decoder, both on clk_core, and a 32-bit AHB-Lite slave
on hclk. The arithmetic behind the ports is in the Agusan-SLRX
specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - clk_fast
     - in
     - 1
     -
     - PLL A, 1,050 MHz
   * - clk_slow
     - in
     - 1
     -
     - PLL B, 491.52 MHz
   * - hclk
     - in
     - 1
     -
     - fabric clock, 400 MHz
   * - scan_clk
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - rst_n
     - in
     - 1
     - async
     - clk_core domain reset, active low
   * - hresetn
     - in
     - 1
     - async
     - hclk domain reset, active low
   * - test_mode
     - in
     - 1
     - static
     - scan clocking and reset bypass
   * - scan_en
     - in
     - 1
     - scan_clk
     - scan shift enable
   * - scan_in
     - in
     - 16
     - scan_clk
     - chain inputs
   * - scan_out
     - out
     - 16
     - scan_clk
     - chain outputs, zero when test_mode is 0
   * - grid_valid
     - in
     - 1
     - clk_core
     - an RE is offered
   * - grid_ready
     - out
     - 1
     - clk_core
     - the RE is taken; low in core reset
   * - grid_data
     - in
     - 64
     - clk_core
     - ant0 I [15:0], ant0 Q [31:16], ant1 I [47:32], ant1 Q [63:48]
   * - grid_sym
     - in
     - 4
     - clk_core
     - symbol index within the slot
   * - grid_first
     - in
     - 1
     - clk_core
     - first RE of a slot
   * - grid_last
     - in
     - 1
     - clk_core
     - last RE of a symbol
   * - llr_valid
     - out
     - 1
     - clk_core
     - a beat is offered; low in core reset
   * - llr_ready
     - in
     - 1
     - clk_core
     - the beat is taken
   * - llr_data
     - out
     - 192
     - clk_core
     - LLR j at [6j+5:6j], signed, -31 to 31
   * - llr_count
     - out
     - 6
     - clk_core
     - valid LLRs in the beat, 1 to 32
   * - llr_last
     - out
     - 1
     - clk_core
     - last beat of a data symbol
   * - ahb_hsel
     - in
     - 1
     - hclk
     - slave select
   * - ahb_haddr
     - in
     - 12
     - hclk
     - byte address
   * - ahb_htrans
     - in
     - 2
     - hclk
     - transfer type
   * - ahb_hwrite
     - in
     - 1
     - hclk
     - write
   * - ahb_hsize
     - in
     - 3
     - hclk
     - transfer size; only 2 (word) is accepted
   * - ahb_hwdata
     - in
     - 32
     - hclk
     - write data
   * - ahb_hready
     - in
     - 1
     - hclk
     - bus ready
   * - ahb_hrdata
     - out
     - 32
     - hclk
     - read data
   * - ahb_hreadyout
     - out
     - 1
     - hclk
     - slave ready
   * - ahb_hresp
     - out
     - 1
     - hclk
     - ERROR response
   * - ahb_irq
     - out
     - 1
     - hclk
     - interrupt, level

Both streams use valid/ready. A transfer takes place in a cycle with both
high. grid_valid may not fall and the RE may not change until it is taken.
Neither port takes or offers a transfer while rst_n, or its synchronized
release, holds the core in reset.

Registers
---------

All registers are 32 bits wide and word aligned. Only word transfers
(HSIZE = 2) are accepted. Any other size, and any address not listed,
gives an ERROR response and no effect. Reads of fields not listed return
zero. Writes have no wait states except where stated.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x534C5258
   * - 0x008
     - STATUS
     - RO, W1C
     - see below
   * - 0x00C
     - IRQ_EN
     - RW
     - one enable per sticky STATUS bit, at the same position
   * - 0x010
     - RATE
     - RW
     - [0] SLOW: requested rate, 0 FAST, 1 SLOW
   * - 0x014
     - COMMIT
     - WO
     - any value commits the configuration set
   * - 0x020
     - CFG_FRAME
     - RW, C
     - [6:0] N_RB, [11:8] SYM_LAST, [13:12] MOD, [18:16] DELAY_CLASS,
       [22:20] TABLE
   * - 0x024
     - CFG_DMRS
     - RW, C
     - [13:0] DMRS_MASK
   * - 0x028
     - CFG_DOPPLER
     - RW, C
     - [2:0] IIR_SHIFT
   * - 0x02C
     - CFG_LLR
     - RW, C
     - [15:0] QAM_SCALE, [20:16] LLR_SHIFT
   * - 0x030 to 0x03C
     - CINIT0 to CINIT3
     - RW, C
     - [30:0] c_init of the i-th DMRS symbol of a slot
   * - 0x040 to 0x058
     - THRESH0 to THRESH6
     - RW, C
     - [15:0] class threshold i
   * - 0x080
     - WGT_ADDR
     - RW
     - [7:0] WORD, [9:8] MEM
   * - 0x084
     - WGT_LO
     - RW
     - bits 31:0 of the weight word
   * - 0x088
     - WGT_HI
     - RW, M
     - bits 63:32; a write stores {WGT_HI, WGT_LO}
   * - 0x090
     - TAP_ADDR
     - RW
     - [6:0] WORD
   * - 0x094 to 0x0A0
     - TAP_DATA0 to TAP_DATA3
     - RW, M (TAP_DATA3)
     - TAP_DATA i holds tap 2i in [15:0] and tap 2i+1 in [31:16]; a write
       of TAP_DATA3 stores all eight taps

C marks a configuration register: a write while CFG_PENDING is set gets
ERROR and is dropped. M marks a memory store: the bus waits (HREADYOUT
low) until clk_core has written the word, and WORD then increments,
wrapping within its field. While the core is in reset the store is not
made and the transfer ends with ERROR. Reset values are zero except
RATE.SLOW, which keeps its value unless rst_n is asserted too.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Meaning
   * - 0
     - CFG_PENDING
     - RO
     - a committed set waits for clk_core
   * - 1
     - CFG_TAKEN
     - W1C
     - clk_core took a committed set at a slot start
   * - 2
     - CFG_ERR
     - W1C
     - a commit was refused (unsupported pattern or N_RB)
   * - 3
     - RATE_BUSY
     - RO
     - a rate switch is in progress
   * - 4
     - RATE_DONE
     - W1C
     - a rate switch completed
   * - 5
     - RATE_SLOW
     - RO
     - the mux reports the slow side
   * - 6
     - CORE_RESET
     - RO
     - the clk_core domain is in reset
   * - 7
     - FRAME_ERR
     - W1C
     - an RE broke the slot framing (grid_last or grid_sym not as the
       configuration expects)

ahb_irq is the OR of the sticky bits masked by IRQ_EN.

A framing error drops the slot when none of its REs has gone further than
the input buffer. Otherwise the rest of the broken slot is completed
inside the block with zero REs, so its spans still drain and every counter
stays in step. Their LLRs leave as usual and are marked only by FRAME_ERR.
Port REs are dropped until the next grid_first, which opens the next slot.

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - weight or tap store against a datapath read of the same memory
     - the read goes first and the store takes the next free cycle; the
       read returns the whole old or the whole new word, and the order is
       free
   * - grid input write against a lane read of the same grid-buffer macro
     - never in one cycle (two-phase schedule); the write waits until the
       word that it replaces has been read
   * - COMMIT while CFG_PENDING
     - ERROR, no effect
   * - RATE write while RATE_BUSY
     - ERROR, no effect
   * - RATE write of the rate in force
     - no effect, RATE_DONE is not set
   * - COMMIT and a slot start in the same period
     - the set applies to the first slot that starts after clk_core has
       seen the request
   * - rate request during an open slot
     - the slot is received and drained first, then the clock switches

Resets
~~~~~~

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - rst_n alone
     - the core's control state clears; grid_ready and llr_valid fall at
       once; REs are accepted and dropped until a committed set is taken
       at a slot start, so no LLRs leave for the interrupted slot;
       clk_core keeps running at its rate; the SRAM contents stay; the AHB
       slave answers ERROR to memory stores
   * - hresetn alone
     - the registers clear, except RATE; a pending commit is dropped; the
       datapath keeps its configuration, rate and traffic
   * - both
     - power-on: everything above, and the rate returns to FAST through a
       normal handover

Each reset must be asserted for at least 100 ns. The first transfer may
follow in the first cycle after the synchronized release.
