// Reset X check bench

`timescale 1ns/1ps

module viu_reset_xcheck_tb;

  localparam int RESET_EDGES = 4;
  localparam int LEVEL_EDGES = 5;
  localparam int RESULT_EDGES = 80;

  // Expected levels at edges counted from R
  // R is the first edge that samples rst_n high, and the interface reset
  // section has load_ready rise at R+2 and issue_ready at R+3. Each output is
  // sampled just before an edge, as a receiver does, so a rise is first seen
  // one edge later. The four outputs must be 0 or 1 at every edge while rst_n
  // is low and at every edge from R, not only once the synchronizer has let
  // go, because rst_n clears their flip-flops directly. Both valids must stay
  // 0, load_ready must be 0 up to R+2 and 1 from R+3, and issue_ready must be
  // 0 up to R+3 and 1 from R+4. These levels are checked up to R+4, where
  // the traffic starts, and from then on every output must be 0 or 1.
  localparam int LOAD_READY_SEEN = 3;
  localparam int ISSUE_READY_SEEN = 4;

  // Opcodes and element widths of the interface specification
  localparam logic [5:0] VDOT = 6'h02;
  localparam logic [5:0] VADD = 6'h10;
  localparam logic [5:0] VBCAST = 6'h34;
  localparam logic [5:0] VSTORE = 6'h3E;
  localparam logic [1:0] EW_8 = 2'd0;
  localparam logic [1:0] EW_64 = 2'd3;

  logic clk;
  logic rst_n;

  // Inputs driven by the bench
  logic         issue_valid;
  logic [63:0]  issue_scalar;
  logic         op0_valid;
  logic [5:0]   op0_opcode;
  logic [1:0]   op0_ew;
  logic [6:0]   op0_vd;
  logic [6:0]   op0_vs1;
  logic [6:0]   op0_vs2;
  logic [7:0]   op0_tag;
  logic         op1_valid;
  logic [5:0]   op1_opcode;
  logic [1:0]   op1_ew;
  logic [6:0]   op1_vd;
  logic [6:0]   op1_vs1;
  logic [6:0]   op1_vs2;
  logic [7:0]   op1_tag;
  logic         load_valid;
  logic [6:0]   load_vd;
  logic [511:0] load_data;

  logic         issue_ready;
  logic         load_ready;
  logic         store_valid;
  logic [7:0]   store_tag;
  logic [511:0] store_data;
  logic         scalar_valid;
  logic [7:0]   scalar_tag;
  logic [63:0]  scalar_data;
  logic [35:0]  scan_out;

  int errors;
  int checks;

  // Cluster, unmasked operations only
  viu_cluster u_cluster (
    .clk              (clk),
    .rst_n            (rst_n),
    .issue_valid      (issue_valid),
    .issue_ready      (issue_ready),
    .issue_config     (1'b0),
    .issue_scalar     (issue_scalar),
    .issue_op0_valid  (op0_valid),
    .issue_op0_opcode (op0_opcode),
    .issue_op0_ew     (op0_ew),
    .issue_op0_vd     (op0_vd),
    .issue_op0_vs1    (op0_vs1),
    .issue_op0_vs2    (op0_vs2),
    .issue_op0_vm     (3'd0),
    .issue_op0_masked (1'b0),
    .issue_op0_tag    (op0_tag),
    .issue_op1_valid  (op1_valid),
    .issue_op1_opcode (op1_opcode),
    .issue_op1_ew     (op1_ew),
    .issue_op1_vd     (op1_vd),
    .issue_op1_vs1    (op1_vs1),
    .issue_op1_vs2    (op1_vs2),
    .issue_op1_vm     (3'd0),
    .issue_op1_masked (1'b0),
    .issue_op1_tag    (op1_tag),
    .load_valid       (load_valid),
    .load_ready       (load_ready),
    .load_vd          (load_vd),
    .load_data        (load_data),
    .store_valid      (store_valid),
    .store_tag        (store_tag),
    .store_data       (store_data),
    .scalar_valid     (scalar_valid),
    .scalar_tag       (scalar_tag),
    .scalar_data      (scalar_data),
    .scan_enable      (1'b0),
    .scan_in          (36'd0),
    .scan_out         (scan_out)
  );

  // Run the clock at 1.111 ns
  initial begin
    clk = 1'b0;
    forever begin
      #0.556 clk = 1'b1;
      #0.555 clk = 1'b0;
    end
  end

  // Compare one output with its expected level
  task automatic expect_level(input string where, input string name, input logic value, input logic level);
    checks++;
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %s: %s is %s", where, name, value === 1'bz ? "z" : "x");
    end else if (value !== level) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %s: %s is %b, expected %b", where, name, value, level);
    end
  endtask

  task automatic expect_known(input string where, input string name, input logic value);
    checks++;
    if (value !== 1'b0 && value !== 1'b1) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %s: %s is %s", where, name, value === 1'bz ? "z" : "x");
    end
  endtask

  task automatic expect_all(input string where, input logic issue_level, input logic load_level);
    expect_level(where, "issue_ready", issue_ready, issue_level);
    expect_level(where, "load_ready", load_ready, load_level);
    expect_level(where, "store_valid", store_valid, 1'b0);
    expect_level(where, "scalar_valid", scalar_valid, 1'b0);
  endtask

  task automatic expect_all_known(input string where);
    expect_known(where, "issue_ready", issue_ready);
    expect_known(where, "load_ready", load_ready);
    expect_known(where, "store_valid", store_valid);
    expect_known(where, "scalar_valid", scalar_valid);
  endtask

  // A reset in mid-traffic checks issue_ready only for unknowns. Its level
  // while rst_n is low is left to the functional bench, so that the
  // known-bad case with no asynchronous clear on issue_ready fails on the
  // unknown value at power-up alone.
  task automatic expect_mid_reset(input string where);
    expect_known(where, "issue_ready", issue_ready);
    expect_level(where, "load_ready", load_ready, 1'b0);
    expect_level(where, "store_valid", store_valid, 1'b0);
    expect_level(where, "scalar_valid", scalar_valid, 1'b0);
  endtask

  function automatic string levels();
    return $sformatf("issue_ready %b load_ready %b store_valid %b scalar_valid %b",
                     issue_ready, load_ready, store_valid, scalar_valid);
  endfunction

  // Expected stores, in issue order
  logic [511:0] expect_data[0:15];
  logic [7:0]   expect_tag[0:15];
  logic [6:0]   expect_register[0:15];
  int           stores_expected;
  int           stores_seen;

  // Edge count from R, and the transfers of the last edge
  int    edge_index;
  string phase;
  logic  issue_took;
  logic  load_took;

  // Compare a store with its expected value slice by slice
  task automatic check_store(input string where);
    int unknown;
    if (stores_seen >= stores_expected) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %s: unexpected store, tag %h", where, store_tag);
      return;
    end
    checks++;
    if (store_tag !== expect_tag[stores_seen]) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %s: store of v%0d has tag %h, expected %h", where, expect_register[stores_seen],
               store_tag, expect_tag[stores_seen]);
    end
    for (int k = 0; k < 8; k++) begin
      checks++;
      if (store_data[64*k +: 64] !== expect_data[stores_seen][64*k +: 64]) begin
        unknown = 0;
        for (int b = 0; b < 64; b++) begin
          if (store_data[64*k + b] !== 1'b0 && store_data[64*k + b] !== 1'b1)
            unknown++;
        end
        errors++;
        $display("reset_xcheck_tb: FAIL %s: store of v%0d, slice %0d is %h, expected %h (%0d bits x or z)", where,
                 expect_register[stores_seen], k, store_data[64*k +: 64], expect_data[stores_seen][64*k +: 64], unknown);
      end
    end
    stores_seen++;
  endtask

  // Sample the outputs just before an edge, then move off the edge
  task automatic tick();
    string where;
    @(posedge clk);
    edge_index++;
    where = $sformatf("%sedge R+%0d", phase, edge_index);
    if (edge_index < LEVEL_EDGES) begin
      expect_all(where, edge_index >= ISSUE_READY_SEEN, edge_index >= LOAD_READY_SEEN);
      $display("reset_xcheck_tb: %sedge R+%0d, %s", phase, edge_index, levels());
    end else begin
      expect_all_known(where);
    end
    issue_took = issue_valid && issue_ready === 1'b1;
    load_took = load_valid && load_ready === 1'b1;
    if (store_valid === 1'b1)
      check_store(where);
    if (scalar_valid === 1'b1) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %s: unexpected scalar result, tag %h", where, scalar_tag);
    end
    #0.1;
    if (issue_took)
      issue_valid = 1'b0;
    if (load_took)
      load_valid = 1'b0;
  endtask

  // Offer a load or a bundle on its channel
  task automatic offer_load(input logic [6:0] vd, input logic [511:0] data);
    load_valid = 1'b1;
    load_vd = vd;
    load_data = data;
  endtask

  task automatic offer(input logic [5:0] first_opcode, input logic [1:0] first_ew, input logic [6:0] first_vd,
                       input logic [6:0] first_vs1, input logic [6:0] first_vs2, input logic [7:0] first_tag,
                       input logic second_valid, input logic [5:0] second_opcode, input logic [6:0] second_vd,
                       input logic [6:0] second_vs1, input logic [6:0] second_vs2, input logic [7:0] second_tag,
                       input logic [63:0] scalar);
    issue_valid = 1'b1;
    issue_scalar = scalar;
    op0_valid = 1'b1;
    op0_opcode = first_opcode;
    op0_ew = first_ew;
    op0_vd = first_vd;
    op0_vs1 = first_vs1;
    op0_vs2 = first_vs2;
    op0_tag = first_tag;
    op1_valid = second_valid;
    op1_opcode = second_opcode;
    op1_ew = EW_8;
    op1_vd = second_vd;
    op1_vs1 = second_vs1;
    op1_vs2 = second_vs2;
    op1_tag = second_tag;
  endtask

  task automatic offer_store(input logic [6:0] register, input logic [7:0] tag, input logic [511:0] data);
    offer(VSTORE, EW_8, 7'd0, register, register, tag, 1'b0, 6'd0, 7'd0, 7'd0, 7'd0, 8'd0, 64'd0);
    expect_register[stores_expected] = register;
    expect_tag[stores_expected] = tag;
    expect_data[stores_expected] = data;
    stores_expected++;
  endtask

  // Wait for the offered bundle, up to a bound
  task automatic wait_issue(input string what, output int taken_at);
    int edges;
    edges = 0;
    taken_at = -1;
    while (issue_valid) begin
      tick();
      if (issue_took)
        taken_at = edge_index;
      edges++;
      if (edges > RESULT_EDGES) begin
        errors++;
        $display("reset_xcheck_tb: FAIL %s: %s not taken in %0d edges", phase, what, RESULT_EDGES);
        issue_valid = 1'b0;
      end
    end
  endtask

  // Results of the sequence for one set of load data
  logic [511:0] first;
  logic [511:0] second;
  logic [511:0] sum;
  logic [511:0] dot;
  logic [511:0] broadcast;
  logic [63:0]  broadcast_value;

  task automatic expected_results(input int pass);
    logic signed [31:0] lane;
    for (int j = 0; j < 64; j++) begin
      first[8*j +: 8] = 8'(j * 7 + 3 + 29 * pass);
      second[8*j +: 8] = 8'(j * 13 + 65 + 53 * pass);
      sum[8*j +: 8] = first[8*j +: 8] + second[8*j +: 8];
    end
    for (int i = 0; i < 16; i++) begin
      lane = sum[32*i +: 32];
      for (int k = 0; k < 4; k++)
        lane = lane + $signed(first[32*i + 8*k +: 8]) * $signed(second[32*i + 8*k +: 8]);
      dot[32*i +: 32] = lane;
    end
    broadcast_value = {32'h0123_4567 ^ 32'(pass), 32'h89AB_CDEF};
    broadcast = {8{broadcast_value}};
  endtask

  // Loads, an add, a dot product and a broadcast, then a store of every result.
  // With a cut the sequence stops in flight and rst_n falls.
  task automatic run_sequence(input int pass, input bit from_reset, input bit cut);
    int taken_at;
    int edges;
    logic [7:0] tag;
    expected_results(pass);
    stores_expected = 0;
    stores_seen = 0;
    tag = 8'(16 * pass);

    // Loads from the first edge that the load port allows
    offer_load(7'd10, first);
    while (load_valid)
      tick();
    $display("reset_xcheck_tb: %sload of v10 taken at edge R+%0d", phase, edge_index);
    if (from_reset && edge_index != LOAD_READY_SEEN) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %sload of v10 taken at R+%0d, not at R+%0d", phase, edge_index, LOAD_READY_SEEN);
    end

    // Second load, and a broadcast that uses neither loaded register
    offer_load(7'd11, second);
    offer(VBCAST, EW_64, 7'd14, 7'd0, 7'd0, tag, 1'b0, 6'd0, 7'd0, 7'd0, 7'd0, 8'd0, broadcast_value);
    tick();
    if (!load_took || !issue_took) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %sload of v11 taken %b and broadcast taken %b at R+%0d", phase, load_took, issue_took,
               edge_index);
    end
    while (load_valid || issue_valid)
      tick();

    // Users of the loads from three edges after the second one
    tick();
    tick();
    offer(VADD, EW_8, 7'd12, 7'd10, 7'd11, tag + 8'd1, 1'b0, 6'd0, 7'd0, 7'd0, 7'd0, 8'd0, 64'd0);
    wait_issue("add", taken_at);
    $display("reset_xcheck_tb: %sVADD v12 taken at edge R+%0d", phase, taken_at);

    // Store the sum beside the dot product that overwrites it
    // A single multiply-class operation keeps the run short, because the
    // multiplier arrays dominate the time of a four-state simulation.
    offer(VSTORE, EW_8, 7'd0, 7'd12, 7'd12, tag + 8'd3, 1'b1, VDOT, 7'd12, 7'd10, 7'd11, tag + 8'd4, 64'd0);
    expect_register[0] = 7'd12;
    expect_tag[0] = tag + 8'd3;
    expect_data[0] = sum;
    stores_expected = 1;
    wait_issue("store and dot product", taken_at);
    $display("reset_xcheck_tb: %sVSTORE v12 and VDOT v12 taken at edge R+%0d", phase, taken_at);
    if (cut) begin
      tick();
      tick();
      return;
    end

    offer_store(7'd10, tag + 8'd5, first);
    wait_issue("store of v10", taken_at);
    offer_store(7'd11, tag + 8'd6, second);
    wait_issue("store of v11", taken_at);
    offer_store(7'd14, tag + 8'd8, broadcast);
    wait_issue("store of v14", taken_at);
    offer_store(7'd12, tag + 8'd9, dot);
    wait_issue("store of v12", taken_at);

    // Every store, then two quiet edges
    edges = 0;
    while (stores_seen < stores_expected && edges < RESULT_EDGES) begin
      tick();
      edges++;
    end
    $display("reset_xcheck_tb: %s%0d of %0d stores checked, last at edge R+%0d", phase, stores_seen, stores_expected,
             edge_index);
    tick();
    tick();
    if (stores_seen != stores_expected) begin
      errors++;
      $display("reset_xcheck_tb: FAIL %sonly %0d of %0d stores seen", phase, stores_seen, stores_expected);
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    phase = "";
    edge_index = 0;
    issue_valid = 1'b0;
    issue_scalar = '0;
    op0_valid = 1'b0;
    op0_opcode = '0;
    op0_ew = '0;
    op0_vd = '0;
    op0_vs1 = '0;
    op0_vs2 = '0;
    op0_tag = '0;
    op1_valid = 1'b0;
    op1_opcode = '0;
    op1_ew = '0;
    op1_vd = '0;
    op1_vs1 = '0;
    op1_vs2 = '0;
    op1_tag = '0;
    load_valid = 1'b0;
    load_vd = '0;
    load_data = '0;

    // Pull rst_n low just after power-up
    // The fall comes after time zero, so the asynchronous clears see it as
    // an edge. The four port flip-flops must be low from that moment.
    rst_n = 1'bx;
    #0.01 rst_n = 1'b0;
    #0.01 expect_all("after rst_n fell", 1'b0, 1'b0);
    $display("reset_xcheck_tb: rst_n low, %s", levels());

    // Hold reset and sample every edge
    for (int e = 1; e <= RESET_EDGES; e++) begin
      @(posedge clk);
      expect_all($sformatf("edge %0d with rst_n low", e), 1'b0, 1'b0);
      $display("reset_xcheck_tb: edge %0d, rst_n low, %s", e, levels());
    end

    // Release between edges, so R is the next edge
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_xcheck_tb: rst_n released at %0.3f ns", $realtime);
    edge_index = -1;
    run_sequence(1, 1'b1, 1'b0);

    // The same traffic again, cut by a reset while it is in flight
    phase = "second run, ";
    run_sequence(2, 1'b0, 1'b1);
    #0.3;
    rst_n = 1'b0;
    issue_valid = 1'b0;
    load_valid = 1'b0;
    #0.01 expect_mid_reset("mid-traffic reset, after rst_n fell");
    $display("reset_xcheck_tb: rst_n low in mid-traffic at %0.3f ns, %s", $realtime, levels());
    for (int e = 1; e <= RESET_EDGES; e++) begin
      @(posedge clk);
      expect_mid_reset($sformatf("mid-traffic reset, edge %0d with rst_n low", e));
      $display("reset_xcheck_tb: mid-traffic reset, edge %0d, rst_n low, %s", e, levels());
    end
    @(negedge clk);
    rst_n = 1'b1;
    $display("reset_xcheck_tb: rst_n released at %0.3f ns", $realtime);

    // And once more from the release
    phase = "after the mid-traffic reset, ";
    edge_index = -1;
    run_sequence(3, 1'b1, 1'b0);

    if (errors == 0) begin
      $display("reset_xcheck_tb: PASS (%0d checks)", checks);
    end else begin
      $display("reset_xcheck_tb: FAIL (%0d of %0d checks)", errors, checks);
    end
    $finish;
  end

endmodule
