`timescale 1ps/1ps

module tb_async_fifo;

  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst_n = 1'b1, rd_rst_n = 1'b1;

  always #4000 wr_clk = ~wr_clk;
  always #5556 rd_clk = ~rd_clk;

  logic       wr_valid = 1'b0, wr_ready, rd_valid, rd_ready = 1'b0;
  logic [7:0] wr_data = '0, rd_data;

  mce_async_fifo #(.WIDTH(8), .DEPTH(16)) dut (
    .wr_clk(wr_clk), .wr_rst_n(wr_rst_n), .wr_valid(wr_valid), .wr_ready(wr_ready), .wr_data(wr_data),
    .rd_clk(rd_clk), .rd_rst_n(rd_rst_n), .rd_valid(rd_valid), .rd_ready(rd_ready), .rd_data(rd_data)
  );

  int errors = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      $display("FAIL %s at %0t ps", what, $time);
      errors++;
    end
  endtask

  // every edge of either side in reset
  int reset_cycles = 0;

  always @(posedge wr_clk)
    if (!wr_rst_n) begin
      reset_cycles++;
      check(wr_ready === 1'b0, "wr_ready high while wr_rst_n is low");
    end

  always @(posedge rd_clk)
    if (!rd_rst_n) check(rd_valid === 1'b0, "rd_valid high while rd_rst_n is low");

  // words taken and words delivered
  logic [7:0] sent[$];
  int         delivered = 0;

  always @(posedge wr_clk)
    if (wr_rst_n && wr_valid && wr_ready) sent.push_back(wr_data);

  always @(posedge rd_clk)
    if (rd_rst_n && rd_valid && rd_ready) begin
      if (sent.size() == 0) check(1'b0, $sformatf("word %02x delivered that was never taken", rd_data));
      else check(rd_data === sent.pop_front(), $sformatf("word %02x delivered out of order", rd_data));
      delivered++;
    end

  // the write side offers a new word every cycle while enabled
  bit writing = 1'b0;
  int write_percent = 100;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) wr_data <= wr_data + 1'b1;
    wr_valid <= writing && ($urandom % 100) < write_percent;
  end

  int read_percent = 100;

  always @(posedge rd_clk) rd_ready <= ($urandom % 100) < read_percent;

  task automatic release_both();
    @(negedge wr_clk) wr_rst_n = 1'b1;
    @(posedge wr_clk) if (writing) check(wr_valid && wr_ready, "word not taken in the first cycle after the reset");
    @(negedge rd_clk) rd_rst_n = 1'b1;
  endtask

  task automatic drain();
    writing = 1'b0;
    read_percent = 100;
    repeat (40) @(posedge rd_clk);
    check(sent.size() == 0, $sformatf("%0d words taken and never delivered", sent.size()));
  endtask

  initial begin
    // both sides in reset with a word offered on every write clock
    #1000;
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    writing = 1'b1;
    repeat (20) @(posedge wr_clk);
    check(reset_cycles >= 19, "write clock not running in reset");
    writing = 1'b0;
    repeat (2) @(posedge wr_clk);
    release_both();
    repeat (10) @(posedge rd_clk);
    check(rd_valid === 1'b0, "a word offered in reset is delivered after it");

    // a word in the first write cycle after the reset, then a stream
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    repeat (3) @(posedge wr_clk);
    writing = 1'b1;
    @(posedge wr_clk);
    release_both();
    write_percent = 70;
    read_percent = 40;
    repeat (300) @(posedge wr_clk);
    drain();
    check(delivered > 100, $sformatf("only %0d words delivered", delivered));

    // both resets in mid-traffic, with the fifo partly full
    delivered = 0;
    writing = 1'b1;
    read_percent = 20;
    repeat (40) @(posedge wr_clk);
    wr_rst_n = 1'b0;
    rd_rst_n = 1'b0;
    sent.delete();
    write_percent = 100;
    repeat (10) @(posedge wr_clk);
    release_both();
    write_percent = 70;
    read_percent = 60;
    repeat (200) @(posedge wr_clk);
    drain();
    check(delivered > 50, $sformatf("only %0d words delivered after the reset in mid-traffic", delivered));

    if (errors == 0) $display("PASS tb_async_fifo");
    else $display("FAIL tb_async_fifo: %0d errors", errors);
    $finish;
  end

endmodule
