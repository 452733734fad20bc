// -----------------------------------------------------------------------------
// macro_tb.sv : write and read-back test of the macro wrappers
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module macro_tb;

  logic clk = 1'b0;

  always #0.5 clk = ~clk;

  // Context macro wrapper
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;

  ram_256x128 u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_addr),
    .wdata  (ram_wdata),
    .rdata  (ram_rdata)
  );

  // Buffer macro wrapper
  logic        file_write;
  logic [6:0]  file_write_addr;
  logic [63:0] file_wdata;
  logic        file_read;
  logic [6:0]  file_read_addr;
  logic [63:0] file_rdata;

  regfile_128x64 u_regfile (
    .clk        (clk),
    .write      (file_write),
    .write_addr (file_write_addr),
    .wdata      (file_wdata),
    .read       (file_read),
    .read_addr  (file_read_addr),
    .rdata      (file_rdata)
  );

  int errors = 0;

  function automatic logic [127:0] ram_pattern(int addr, int pass);
    return {4{32'(addr * 32'h9E37_79B9 + pass * 32'h7F4A_7C15)}};
  endfunction

  function automatic logic [63:0] file_pattern(int addr, int pass);
    return {2{32'(addr * 32'h85EB_CA6B + pass * 32'hC2B2_AE35)}};
  endfunction

  task automatic check(string what, logic [127:0] seen, logic [127:0] expected);
    if (seen !== expected) begin
      errors++;
      $display("BENCH FAIL %s: read %h, expected %h", what, seen, expected);
    end
  endtask

  task automatic ram_cycle(logic enable, logic write, int addr, logic [127:0] data);
    @(negedge clk);
    ram_enable = enable;
    ram_write  = write;
    ram_addr   = 8'(addr);
    ram_wdata  = data;
  endtask

  task automatic file_cycle(logic write, int write_addr, logic [63:0] data, logic read, int read_addr);
    @(negedge clk);
    file_write      = write;
    file_write_addr = 7'(write_addr);
    file_wdata      = data;
    file_read       = read;
    file_read_addr  = 7'(read_addr);
  endtask

  initial begin
    ram_cycle(1'b0, 1'b0, 0, '0);
    file_cycle(1'b0, 0, '0, 1'b0, 0);

    // Every word written twice, so the second write must overwrite
    for (int pass = 0; pass < 2; pass++) begin
      for (int addr = 0; addr < 256; addr++) ram_cycle(1'b1, 1'b1, addr, ram_pattern(addr, pass));
    end
    for (int addr = 0; addr < 256; addr++) begin
      ram_cycle(1'b1, 1'b0, addr, '0);
      @(posedge clk);
      #0.1;
      check($sformatf("ram word %0d", addr), ram_rdata, ram_pattern(addr, 1));
    end

    // Zeros over a full word, as the reset sweep and a close write them
    ram_cycle(1'b1, 1'b1, 17, '0);
    ram_cycle(1'b1, 1'b0, 17, '0);
    @(posedge clk);
    #0.1;
    check("ram word 17 cleared", ram_rdata, '0);

    // A write cycle reads the old word
    ram_cycle(1'b1, 1'b1, 40, 128'h1234);
    @(posedge clk);
    #0.1;
    check("ram read during write", ram_rdata, ram_pattern(40, 1));

    // Output holds while the macro is idle
    ram_cycle(1'b0, 1'b0, 41, '0);
    @(posedge clk);
    #0.1;
    check("ram output held", ram_rdata, ram_pattern(40, 1));

    // Buffer: every entry twice, then read back
    for (int pass = 0; pass < 2; pass++) begin
      for (int addr = 0; addr < 128; addr++) file_cycle(1'b1, addr, file_pattern(addr, pass), 1'b0, 0);
    end
    for (int addr = 0; addr < 128; addr++) begin
      file_cycle(1'b0, 0, '0, 1'b1, addr);
      @(posedge clk);
      #0.1;
      check($sformatf("regfile entry %0d", addr), 128'(file_rdata), 128'(file_pattern(addr, 1)));
    end

    // Read and write of one entry in one cycle give the old entry
    file_cycle(1'b1, 9, 64'hDEAD_BEEF, 1'b1, 9);
    @(posedge clk);
    #0.1;
    check("regfile read during write", 128'(file_rdata), 128'(file_pattern(9, 1)));
    file_cycle(1'b0, 0, '0, 1'b1, 9);
    @(posedge clk);
    #0.1;
    check("regfile entry 9 rewritten", 128'(file_rdata), 128'(64'hDEAD_BEEF));

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
