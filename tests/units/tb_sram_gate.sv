`timescale 1ps/10fs
module tb_sram_gate;

  logic         clk = 0;
  logic         ce = 0;
  logic         we = 0;
  logic [7:0]   addr = 0;
  logic [127:0] wd = 0;
  logic [127:0] rd;

  sram_256x128 dut (.clk, .ce, .we, .addr, .wd, .rd);

  always #476 clk = ~clk;

  // reference memory and expected read data
  logic [127:0] mem [256];
  logic [127:0] expected;
  logic         expect_valid = 0;
  int           edges = 0;
  int           enabled = 0;
  int           errors = 0;
  int           seed;

  always @(posedge dut.gclk) begin
    edges++;
    if (!ce) begin
      errors++;
      $display("BENCH FAIL memory clocked without ce at %0t", $time);
    end
  end

  task automatic step(input logic next_ce, input logic next_we, input logic [7:0] next_addr);
    ce <= next_ce;
    we <= next_we;
    addr <= next_addr;
    wd <= {$urandom, $urandom, $urandom, $urandom};
    @(posedge clk);
    if (next_ce) enabled++;
    #100;
    if (next_ce && !next_we) begin
      expected = mem[next_addr];
      expect_valid = 1;
    end
    if (next_ce && next_we) begin
      mem[next_addr] = wd;
      expect_valid = 0;
    end
    if (expect_valid && rd !== expected && errors < 10) begin
      errors++;
      $display("BENCH FAIL read %h, expected %h at %0t", rd, expected, $time);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));

    // fill, then reads and idle cycles; a read's data must hold through idle cycles
    for (int a = 0; a < 256; a++) step(1, 1, 8'(a));
    repeat (4000) begin
      case ($urandom_range(0, 3))
        0: step(1, 1, 8'($urandom));
        1: step(1, 0, 8'($urandom));
        default: step(0, $urandom_range(0, 1), 8'($urandom));
      endcase
    end
    step(0, 0, 0);

    if (edges != enabled) begin
      errors++;
      $display("BENCH FAIL %0d memory clock edges for %0d enabled cycles", edges, enabled);
    end
    $display("memory clock edges %0d of %0d cycles", edges, 256 + 4001);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
