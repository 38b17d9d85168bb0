`timescale 1ns / 1ps

module reset_x_tb;

  localparam int SWEEP_CYCLES = 512;
  localparam int CORE_RESET_CYCLES = 16;
  localparam int RING_RESET_CYCLES = 8;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;

  // idle traffic
  logic         frm_valid = 1'b0;
  logic [127:0] frm_desc = '0;
  logic         hret_valid = 1'b0;
  logic [63:0]  hret_data = '0;
  logic         rel_ready = 1'b1;
  logic         wup_ready = 1'b1;
  logic         slow_ready = 1'b1;
  logic         evt_ready = 1'b1;
  logic         ring_in_valid = 1'b0;
  logic [7:0]   ring_in_data = '0;
  logic         scan_en = 1'b0;
  logic [16:0]  scan_in = '0;

  wire          frm_ready;
  wire          hret_ready;
  wire          rel_valid;
  wire [127:0]  rel_desc;
  wire          wup_valid;
  wire [63:0]   wup_data;
  wire          slow_valid;
  wire [127:0]  slow_desc;
  wire          evt_valid;
  wire [31:0]   evt_data;
  wire          ring_out_valid;
  wire [7:0]    ring_out_data;
  wire [16:0]   scan_out;

  tomato_sra dut (.*);

  always #1 clk = ~clk;

  // asynchronous to clk, with edges that never meet it
  initial begin
    #0.25;
    forever #5 ring_clk = ~ring_clk;
  end

  // an output is held to known values from the moment its own domain's reset has acted
  bit core_checked = 0;
  bit ring_checked = 0;
  int core_cycle = 0;
  int ring_cycle = 0;
  int unknown [string];
  int failures = 0;

  task automatic check(string name, logic value, string domain, int cycle);
    if ($isunknown(value)) begin
      if (!unknown.exists(name)) begin
        $display("reset X: %s is %b at %s cycle %0d%s", name, value, domain, cycle,
                 core_checked && ring_checked ? "" : core_checked ? ", ring domain not reset yet" : ", core domain not reset yet");
        unknown[name] = 0;
        failures++;
      end
      unknown[name]++;
    end
  endtask

  always @(negedge clk) begin
    core_cycle++;
    if (core_checked) begin
      check("frm_ready", frm_ready, "clk", core_cycle);
      check("hret_ready", hret_ready, "clk", core_cycle);
      check("rel_valid", rel_valid, "clk", core_cycle);
      check("wup_valid", wup_valid, "clk", core_cycle);
      check("slow_valid", slow_valid, "clk", core_cycle);
      check("evt_valid", evt_valid, "clk", core_cycle);
    end
  end

  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_checked) begin
      check("ring_out_valid", ring_out_valid, "ring_clk", ring_cycle);
    end
  end

  // the outputs follow a reset from the third rising edge after the pin falls
  task automatic core_reset();
    $display("reset X: core reset alone at clk cycle %0d, ring_clk running", core_cycle);
    @(negedge clk) rst_n = 1'b0;
    repeat (3) @(posedge clk);
    core_checked = 1;
    repeat (CORE_RESET_CYCLES - 3) @(posedge clk);
    @(negedge clk) rst_n = 1'b1;
    repeat (SWEEP_CYCLES + 64) @(posedge clk);
  endtask

  task automatic ring_reset();
    $display("reset X: ring reset alone at ring_clk cycle %0d, clk running", ring_cycle);
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_checked = 1;
    repeat (RING_RESET_CYCLES - 3) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (16) @(posedge ring_clk);
  endtask

  // power-up asserts both resets together, as the integration notes require
  task automatic power_up_reset();
    $display("reset X: both resets at power-up");
    @(negedge clk) rst_n = 1'b0;
    @(negedge ring_clk) ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    core_checked = 1;
    ring_checked = 1;
    repeat (RING_RESET_CYCLES - 3) @(posedge ring_clk);
    @(negedge ring_clk) ring_rst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    repeat (SWEEP_CYCLES + 64) @(posedge clk);
  endtask

  initial begin
    string order;
    if (!$value$plusargs("order=%s", order)) order = "core";
    repeat (4) @(posedge ring_clk);
    power_up_reset();
    if (order == "core") begin
      core_reset();
      ring_reset();
    end
    else begin
      ring_reset();
      core_reset();
    end

    foreach (unknown[name]) begin
      $display("reset X: %s unknown in %0d sampled cycles", name, unknown[name]);
    end
    if (failures) begin
      $display("reset X: FAIL, %0d control outputs unknown after their reset (%s reset first)", failures, order);
      $error("reset X failed");
    end
    else $display("reset X: PASS, every control output known after its reset (%s reset first)", order);
    $finish;
  end

endmodule
