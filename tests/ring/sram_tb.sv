// SRAM wrapper and macro model testbench

`timescale 1ns / 1ps

module sram_tb;

  // Clock
  real  half_ns;
  logic clk = 1'b0;
  logic running = 1'b0;

  always begin
    wait (running);
    #(half_ns) clk = ~clk;
  end

  // Inputs as driven, a quarter period after the rising edge
  logic         test_enable_drive = 1'b0;
  logic         ram_enable_drive = 1'b0;
  logic         ram_write_drive = 1'b0;
  logic [7:0]   ram_address_drive = '0;
  logic [127:0] ram_write_data_drive = '0;
  logic         file_read_enable_drive = 1'b0;
  logic [5:0]   file_read_address_drive = '0;
  logic         file_write_enable_drive = 1'b0;
  logic [5:0]   file_write_address_drive = '0;
  logic [63:0]  file_write_data_drive = '0;
  logic [63:0]  mask_drive = '0;

  // Pass them through flops on clk when asked, as the design does, to expose gated-clock races
  logic         registered = 1'b0;
  logic         test_enable_q = 1'b0;
  logic         ram_enable_q = 1'b0;
  logic         ram_write_q = 1'b0;
  logic [7:0]   ram_address_q = '0;
  logic [127:0] ram_write_data_q = '0;
  logic         file_read_enable_q = 1'b0;
  logic [5:0]   file_read_address_q = '0;
  logic         file_write_enable_q = 1'b0;
  logic [5:0]   file_write_address_q = '0;
  logic [63:0]  file_write_data_q = '0;
  logic [63:0]  mask_q = '0;

  always @(posedge clk) begin
    test_enable_q <= test_enable_drive;
    ram_enable_q <= ram_enable_drive;
    ram_write_q <= ram_write_drive;
    ram_address_q <= ram_address_drive;
    ram_write_data_q <= ram_write_data_drive;
    file_read_enable_q <= file_read_enable_drive;
    file_read_address_q <= file_read_address_drive;
    file_write_enable_q <= file_write_enable_drive;
    file_write_address_q <= file_write_address_drive;
    file_write_data_q <= file_write_data_drive;
    mask_q <= mask_drive;
  end

  logic         test_enable;
  logic         ram_enable;
  logic         ram_write;
  logic [7:0]   ram_address;
  logic [127:0] ram_write_data;
  logic         file_read_enable;
  logic [5:0]   file_read_address;
  logic         file_write_enable;
  logic [5:0]   file_write_address;
  logic [63:0]  file_write_data;
  logic [63:0]  mask;

  assign test_enable = registered ? test_enable_q : test_enable_drive;
  assign ram_enable = registered ? ram_enable_q : ram_enable_drive;
  assign ram_write = registered ? ram_write_q : ram_write_drive;
  assign ram_address = registered ? ram_address_q : ram_address_drive;
  assign ram_write_data = registered ? ram_write_data_q : ram_write_data_drive;
  assign file_read_enable = registered ? file_read_enable_q : file_read_enable_drive;
  assign file_read_address = registered ? file_read_address_q : file_read_address_drive;
  assign file_write_enable = registered ? file_write_enable_q : file_write_enable_drive;
  assign file_write_address = registered ? file_write_address_q : file_write_address_drive;
  assign file_write_data = registered ? file_write_data_q : file_write_data_drive;
  assign mask = registered ? mask_q : mask_drive;

  // Single-port RAM
  logic [127:0] ram_read_data;

  ceq_sram_256x128 u_ram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (ram_enable),
    .write       (ram_write),
    .address     (ram_address),
    .write_data  (ram_write_data),
    .read_data   (ram_read_data)
  );

  // Two-port register file
  logic [63:0] file_read_data;

  ceq_sram_64x64_2p u_file (
    .clk           (clk),
    .test_enable   (test_enable),
    .read_enable   (file_read_enable),
    .read_address  (file_read_address),
    .read_data     (file_read_data),
    .write_enable  (file_write_enable),
    .write_address (file_write_address),
    .write_data    (file_write_data)
  );

  // Register file model alone, for the write mask
  logic [63:0] masked_read_data;

  fakeregfile_64x64 u_masked (
    .rclk      (clk),
    .ren_in    (file_read_enable),
    .raddr_in  (file_read_address),
    .rdata_out (masked_read_data),
    .wclk      (clk),
    .wen_in    (file_write_enable),
    .waddr_in  (file_write_address),
    .wdata_in  (file_write_data),
    .wmask_in  (mask)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors > 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // Reference contents and expected outputs
  logic [127:0] ram_model [256];
  logic [63:0]  file_model [64];
  logic [63:0]  masked_model [64];
  logic [127:0] ram_expected = '0;
  logic [63:0]  file_expected = '0;
  logic [63:0]  masked_expected = '0;
  logic         ram_read_once = 1'b0;
  logic         file_read_once = 1'b0;
  int           ram_accesses = 0;
  int           file_reads = 0;
  int           file_writes = 0;

  always @(posedge clk) begin
    if (ram_enable) begin
      ram_accesses++;
      if (ram_write) begin
        ram_model[ram_address] = ram_write_data;
      end else begin
        ram_expected = ram_model[ram_address];
        ram_read_once = 1'b1;
      end
    end
    if (file_read_enable) begin
      file_reads++;
      file_expected = file_model[file_read_address];
      masked_expected = masked_model[file_read_address];
      file_read_once = 1'b1;
    end
    if (file_write_enable) begin
      file_writes++;
      file_model[file_write_address] = file_write_data;
      masked_model[file_write_address] = (masked_model[file_write_address] & ~mask) | (file_write_data & mask);
    end
  end

  // Count the edges each macro sees
  int ram_edges = 0;
  int read_edges = 0;
  int write_edges = 0;

  always @(posedge u_ram.macro_clk) begin
    ram_edges++;
  end

  always @(posedge u_file.read_clk) begin
    read_edges++;
  end

  always @(posedge u_file.write_clk) begin
    write_edges++;
  end

  // Compare outputs once they have settled
  always @(negedge clk) begin
    if (ram_read_once && ram_read_data !== ram_expected) begin
      fail($sformatf("RAM read %h, expected %h", ram_read_data, ram_expected));
    end
    if (file_read_once && file_read_data !== file_expected) begin
      fail($sformatf("register file read %h, expected %h", file_read_data, file_expected));
    end
    if (file_read_once && masked_read_data !== masked_expected) begin
      fail($sformatf("masked read %h, expected %h", masked_read_data, masked_expected));
    end
  end

  // Drive inputs a quarter period after the rising edge, while the gate latches are closed
  task automatic next_cycle();
    @(posedge clk);
    #(half_ns / 2.0);
  endtask

  // Let a registered access reach the macro
  task automatic drain();
    if (registered) begin
      next_cycle();
    end
  endtask

  task automatic idle();
    ram_enable_drive = 1'b0;
    ram_write_drive = 1'b0;
    file_read_enable_drive = 1'b0;
    file_write_enable_drive = 1'b0;
  endtask

  task automatic ram_access(input logic write, input logic [7:0] address, input logic [127:0] data);
    ram_enable_drive = 1'b1;
    ram_write_drive = write;
    ram_address_drive = address;
    ram_write_data_drive = data;
    next_cycle();
    idle();
  endtask

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  task automatic test_ram();
    $display("phase RAM: fill, read back, replace, random access");

    for (int a = 0; a < 256; a++) begin
      ram_access(1'b1, 8'(a), random_word());
    end
    for (int a = 0; a < 256; a++) begin
      ram_access(1'b0, 8'(a), '0);
    end

    // A write replaces the word rather than merging with it
    ram_access(1'b1, 8'h5A, {128{1'b1}});
    ram_access(1'b1, 8'h5A, {64{2'b01}});
    ram_access(1'b0, 8'h5A, '0);
    drain();
    if (ram_read_data !== {64{2'b01}}) begin
      fail("RAM write merged with the old word");
    end

    // Read data holds through writes and idle cycles
    ram_access(1'b1, 8'h5A, '0);
    repeat (3) next_cycle();
    if (ram_read_data !== {64{2'b01}}) begin
      fail("RAM read data did not hold");
    end

    for (int i = 0; i < 2000; i++) begin
      if ($urandom_range(0, 2) == 0) begin
        next_cycle();
      end else begin
        ram_access(1'($urandom), 8'($urandom), random_word());
      end
    end
  endtask

  task automatic test_file();
    $display("phase register file: both ports, same-address access, write mask");

    mask_drive = {64{1'b1}};
    for (int a = 0; a < 64; a++) begin
      file_write_enable_drive = 1'b1;
      file_write_address_drive = 6'(a);
      file_write_data_drive = {$urandom, $urandom};
      next_cycle();
    end
    idle();

    // A read and a write of one address at one edge return the old word
    file_read_enable_drive = 1'b1;
    file_write_enable_drive = 1'b1;
    file_read_address_drive = 6'd9;
    file_write_address_drive = 6'd9;
    file_write_data_drive = 64'h0123_4567_89AB_CDEF;
    next_cycle();
    idle();
    drain();
    if (file_read_data === 64'h0123_4567_89AB_CDEF) begin
      fail("same-edge read returned the new word");
    end
    file_read_enable_drive = 1'b1;
    next_cycle();
    idle();
    drain();
    if (file_read_data !== 64'h0123_4567_89AB_CDEF) begin
      fail("write to the register file lost");
    end

    for (int i = 0; i < 2000; i++) begin
      file_read_enable_drive = 1'($urandom);
      file_write_enable_drive = 1'($urandom);
      file_read_address_drive = 6'($urandom);
      file_write_address_drive = 6'($urandom);
      file_write_data_drive = {$urandom, $urandom};
      mask_drive = ($urandom_range(0, 3) == 0) ? {64{1'b1}} : {$urandom, $urandom};
      next_cycle();
    end
    idle();
  endtask

  task automatic test_forced_clock();
    int edges_before;
    logic [127:0] held;
    $display("phase test enable: gates open, macros idle");
    held = ram_read_data;
    edges_before = ram_edges;
    test_enable_drive = 1'b1;
    repeat (10) next_cycle();
    test_enable_drive = 1'b0;
    next_cycle();
    drain();
    if (ram_edges - edges_before != 10) begin
      fail($sformatf("test enable gave %0d RAM edges, expected 10", ram_edges - edges_before));
    end
    if (ram_read_data !== held) begin
      fail("RAM read data changed with test enable alone");
    end
  endtask

  // Watchdog
  initial begin
    #1ms;
    fail("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int period_ps;
    int seed;
    period_ps = 889;
    seed = 1;
    void'($value$plusargs("core_ps=%d", period_ps));
    void'($value$plusargs("seed=%d", seed));
    registered = $test$plusargs("registered");
    void'($urandom(seed));
    half_ns = period_ps / 2000.0;
    $display("clk %0d ps, seed %0d, inputs %s", period_ps, seed, registered ? "from flops" : "a quarter period late");
    for (int a = 0; a < 64; a++) begin
      masked_model[a] = '0;
    end
    running = 1'b1;
    next_cycle();

    // Start the masked model from zeros
    mask_drive = {64{1'b1}};
    file_write_data_drive = '0;
    file_write_enable_drive = 1'b1;
    for (int a = 0; a < 64; a++) begin
      file_write_address_drive = 6'(a);
      next_cycle();
    end
    idle();

    test_ram();
    test_file();

    // Macro clocks run only in access cycles
    if (ram_edges != ram_accesses) begin
      fail($sformatf("RAM clock had %0d edges for %0d accesses", ram_edges, ram_accesses));
    end
    if (read_edges != file_reads || write_edges != file_writes) begin
      fail($sformatf("register file clocks had %0d and %0d edges for %0d reads and %0d writes",
                     read_edges, write_edges, file_reads, file_writes));
    end
    $display("  %0d RAM accesses, %0d reads and %0d writes on the register file", ram_accesses, file_reads, file_writes);

    test_forced_clock();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
