// Unit testbench of rtc_meta_buffer: a record source and a model of the top's record queue
`timescale 1ns/1ps
module tb_rtc_meta_buffer;

  localparam int MAX_RECORDS = 2048;
  localparam int TOP_ENTRIES = 2;

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  // Slice reset scheme
  logic rst_pin_n = 1'b0;
  logic rst_q_n;
  logic port_rst_n;

  always_ff @(posedge clk) begin
    rst_q_n <= rst_pin_n;
  end

  assign port_rst_n = rst_pin_n & rst_q_n;

  logic        rec_valid;
  logic [31:0] rec_data;
  logic        meta_valid;
  logic [31:0] meta_data;
  logic        meta_credit;

  rtc_meta_buffer dut (
    .clk         (clk),
    .rst_n       (rst_q_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (1'b0),
    .rec_valid   (rec_valid),
    .rec_data    (rec_data),
    .meta_valid  (meta_valid),
    .meta_data   (meta_data),
    .meta_credit (meta_credit)
  );

  logic [31:0] record [MAX_RECORDS];
  int          push_cycle [MAX_RECORDS];
  int          num_records;

  // Traffic settings
  bit running;
  int min_spacing;
  int spacing_spread;
  int top_pop_pct;
  int credit_delay;
  int cycle;
  int errors;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Record source
  // No more than 256 records are left unsent, the depth of the buffer. The slice itself has at most 16.
  int pushed;
  int checked;
  int wait_cycles;

  always @(posedge clk) begin
    rec_valid <= 1'b0;
    rec_data <= $urandom;
    if (!running) begin
      pushed = 0;
      wait_cycles = 0;
    end else if (wait_cycles > 0) begin
      wait_cycles = wait_cycles - 1;
    end else if (pushed < num_records && pushed - checked < 256) begin
      rec_valid <= 1'b1;
      rec_data <= record[pushed];
      push_cycle[pushed] = cycle;
      pushed = pushed + 1;
      wait_cycles = min_spacing - 1 + ((spacing_spread > 0) ? int'($urandom % spacing_spread) : 0);
    end
  end

  // Top record queue model
  int top_count;
  logic [15:0] credit_line;

  always @(posedge clk) begin
    if (!rst_pin_n) begin
      top_count = 0;
      credit_line = '0;
      meta_credit <= 1'b0;
    end else begin
      credit_line = credit_line << 1;
      if (top_count > 0 && ($urandom % 100) < top_pop_pct) begin
        top_count = top_count - 1;
        credit_line[0] = 1'b1;
      end
      meta_credit <= credit_line[credit_delay - 1];
      if (meta_valid) begin
        top_count = top_count + 1;
        if (top_count > TOP_ENTRIES) begin
          $display("ERROR cycle %0d: top record queue overflow, %0d entries", cycle, top_count);
          errors = errors + 1;
        end
      end
    end
  end

  // Record checks
  int worst_latency;
  bit pin_was_low;

  always @(posedge clk) begin
    if (pin_was_low && meta_valid) begin
      $display("ERROR cycle %0d: meta_valid after an edge in reset", cycle);
      errors = errors + 1;
    end
    pin_was_low = !rst_pin_n;
    if (meta_valid) begin
      if (checked >= num_records) begin
        $display("ERROR cycle %0d: record beyond the last one", cycle);
        errors = errors + 1;
      end else begin
        if (meta_data !== record[checked]) begin
          $display("ERROR cycle %0d: record %0d is %h, expected %h", cycle, checked, meta_data, record[checked]);
          errors = errors + 1;
        end
        if (cycle - push_cycle[checked] > worst_latency) begin
          worst_latency = cycle - push_cycle[checked];
        end
        checked = checked + 1;
      end
    end
  end

  task automatic start_phase(input int count);
    for (int r = 0; r < count; r++) begin
      record[r] = $urandom;
    end
    num_records = count;
    checked = 0;
    worst_latency = 0;
    running <= 1'b1;
  endtask

  task automatic wait_phase(input int limit);
    int waited;
    waited = 0;
    while (checked < num_records && waited < limit) begin
      @(posedge clk);
      waited = waited + 1;
    end
    if (checked < num_records) begin
      $display("ERROR: phase stalled after %0d of %0d records", checked, num_records);
      errors = errors + 1;
    end
    repeat (4) @(posedge clk);
    running <= 1'b0;
    @(posedge clk);
  endtask

  // The reset pin changes at the falling edge, away from the edge that samples it, to avoid a race with
  // the simulator's ordering of the initial block against the clocked logic.
  task automatic reset_for(input int cycles);
    @(negedge clk);
    reset_now(cycles);
  endtask

  // Called at a falling edge
  task automatic reset_now(input int cycles);
    rst_pin_n = 1'b0;
    repeat (cycles) @(posedge clk);
    @(negedge clk);
    rst_pin_n = 1'b1;
    repeat (3) @(posedge clk);
  endtask

  initial begin
    errors = 0;
    cycle = 0;
    running = 1'b0;
    min_spacing = 16;
    spacing_spread = 0;
    top_pop_pct = 100;
    credit_delay = 2;
    reset_for(8);

    // One record every 16 cycles, credits back at once
    start_phase(100);
    wait_phase(5000);
    // Counted between the edges that raise rec_valid and sample meta_valid, so 5 means meta_valid rises four
    // cycles after rec_valid.
    $display("records every 16 cycles: worst push-to-send latency %0d cycles", worst_latency);
    if (worst_latency > 5) begin
      $display("ERROR: a record waited in the buffer with credits available");
      errors = errors + 1;
    end

    // Dense pushes and a slow top, past the SRAM wrap
    min_spacing = 1;
    spacing_spread = 6;
    top_pop_pct = 20;
    credit_delay = 5;
    start_phase(700);
    wait_phase(50000);

    // Top stalled long enough to fill most of the SRAM
    min_spacing = 2;
    spacing_spread = 0;
    top_pop_pct = 0;
    start_phase(250);
    repeat (700) @(posedge clk);
    top_pop_pct = 50;
    wait_phase(50000);

    // Reset in mid-traffic, then traffic again
    min_spacing = 3;
    spacing_spread = 8;
    top_pop_pct = 30;
    start_phase(200);
    repeat (300) @(posedge clk);

    // The pin falls just before the edge that would raise meta_valid.
    do begin
      @(negedge clk);
    end while (!dut.send_go);
    running <= 1'b0;
    reset_now(8);
    start_phase(200);
    wait_phase(20000);

    if (errors == 0) begin
      $display("TEST PASS");
    end else begin
      $display("TEST FAIL: %0d errors", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #300us;
    $display("TEST FAIL: watchdog");
    $finish;
  end

endmodule
